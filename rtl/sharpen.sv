// Luma sharpening: cored and scaled 3x3 high-pass, added back to the filtered luma.
module sharpen (
  input  logic                    clk,
  input  logic                    test_enable,
  input  logic [4:0]              stage_enable,  // high-pass, coring, gain, rounding, add
  input  logic [2:0][2:0][7:0]    luma,          // unfiltered 3x3 window [dy+1][dx+1]
  input  logic [10:0]             core,
  input  logic [7:0]              gain,          // 4.4 fixed point
  output logic signed [9:0]       term,
  input  logic [7:0]              filtered_y,
  input  logic signed [9:0]       delayed_term,
  output logic [7:0]              sharpened_y
);

  // STAGE CLOCKS
  logic [4:0] gated_clk;

  for (genvar s = 0; s < 5; s++) begin : gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[s]),
      .test_enable(test_enable),
      .gated_clk  (gated_clk[s])
    );
  end

  // HIGH-PASS PARTIAL SUMS
  logic [9:0] upper_sum;   // row above and left neighbor
  logic [9:0] lower_sum;   // row below and right neighbor
  logic [7:0] center;

  always_ff @(posedge gated_clk[0]) begin
    upper_sum <= (10'(luma[0][0]) + 10'(luma[0][1])) + (10'(luma[0][2]) + 10'(luma[1][0]));
    lower_sum <= (10'(luma[2][0]) + 10'(luma[2][1])) + (10'(luma[2][2]) + 10'(luma[1][2]));
    center    <= luma[1][1];
  end

  // CORING
  // hp - CORE and hp + CORE are formed side by side. At most one of
  // "above at or over 0" and "below under 0" holds, and neither means
  // abs(hp) <= CORE.
  logic signed [12:0] above;
  logic signed [12:0] below;
  logic signed [11:0] cored;

  assign above = $signed({2'b0, center, 3'b0}) - $signed({3'b0, upper_sum}) - $signed({3'b0, lower_sum}) - $signed({2'b0, core});
  assign below = $signed({2'b0, center, 3'b0}) - $signed({3'b0, upper_sum}) - $signed({3'b0, lower_sum}) + $signed({2'b0, core});

  always_ff @(posedge gated_clk[1]) begin
    if (!above[12]) begin
      cored <= above[11:0];
    end else if (below[12]) begin
      cored <= below[11:0];
    end else begin
      cored <= '0;
    end
  end

  // GAIN
  logic signed [19:0] scaled;

  always_ff @(posedge gated_clk[2]) begin
    scaled <= 20'(cored) * 20'($signed({1'b0, gain}));
  end

  // ROUNDING
  // The term is limited to -512..511, which leaves every clamped sum as it was.
  logic signed [15:0] rounded;

  assign rounded = 16'((scaled + 20'sd8) >>> 4);

  always_ff @(posedge gated_clk[3]) begin
    if (rounded > 16'sd511) begin
      term <= 10'sd511;
    end else if (rounded < -16'sd512) begin
      term <= -10'sd512;
    end else begin
      term <= rounded[9:0];
    end
  end

  // ADD AND CLAMP
  logic signed [10:0] total;

  assign total = $signed({3'b0, filtered_y}) + 11'(delayed_term);

  always_ff @(posedge gated_clk[4]) begin
    if (total[10]) begin
      sharpened_y <= 8'd0;
    end else if (total[9:8] != 2'b00) begin
      sharpened_y <= 8'd255;
    end else begin
      sharpened_y <= total[7:0];
    end
  end

endmodule
