// Motion measure: 3x3 SAD against the previous frame, mapped to the blend factor.
module motion (
  input  logic                    clk,
  input  logic                    test_enable,
  input  logic [2:0]              stage_enable,  // differences, SAD, factor
  input  logic [2:0][2:0][7:0]    luma,          // unfiltered 3x3 window [dy+1][dx+1]
  input  logic [2:0][2:0][7:0]    previous,      // previous-frame 3x3 luma
  input  logic [2:0][11:0]        threshold,     // T1, T2, T3
  input  logic [3:0][3:0]         factor_table,  // K0 .. K3
  output logic [3:0]              factor
);

  // STAGE CLOCKS
  logic [2:0] gated_clk;

  for (genvar s = 0; s < 3; s++) begin : gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[s]),
      .test_enable(test_enable),
      .gated_clk  (gated_clk[s])
    );
  end

  // ROW DIFFERENCES
  logic [2:0][2:0][7:0] difference;
  logic [2:0][9:0]      row_sum;

  for (genvar dy = 0; dy < 3; dy++) begin : row
    for (genvar dx = 0; dx < 3; dx++) begin : column
      assign difference[dy][dx] = (luma[dy][dx] > previous[dy][dx]) ? luma[dy][dx] - previous[dy][dx]
                                                                    : previous[dy][dx] - luma[dy][dx];
    end

    always_ff @(posedge gated_clk[0]) begin
      row_sum[dy] <= 10'(difference[dy][0]) + 10'(difference[dy][1]) + 10'(difference[dy][2]);
    end
  end

  // SAD
  logic [11:0] sad;

  always_ff @(posedge gated_clk[1]) begin
    sad <= 12'(row_sum[0]) + 12'(row_sum[1]) + 12'(row_sum[2]);
  end

  // FACTOR
  always_ff @(posedge gated_clk[2]) begin
    if (sad < threshold[0]) begin
      factor <= factor_table[0];
    end else if (sad < threshold[1]) begin
      factor <= factor_table[1];
    end else if (sad < threshold[2]) begin
      factor <= factor_table[2];
    end else begin
      factor <= factor_table[3];
    end
  end

endmodule
