// Temporal blend of the filtered pixel with the previous frame.
module blend (
  input  logic              clk,
  input  logic              test_enable,
  input  logic [1:0]        stage_enable,  // product, add
  input  logic              temporal,      // blending applies to this pixel
  input  logic [3:0]        factor,
  input  logic [7:0]        current_y,
  input  logic [7:0]        current_c,
  input  logic [7:0]        previous_y,
  input  logic [7:0]        previous_c,
  output logic [15:0]       blended        // {C, Y}
);

  // STAGE CLOCKS
  logic product_clk;
  logic add_clk;

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (stage_enable[0]),
    .test_enable(test_enable),
    .gated_clk  (product_clk)
  );

  clock_gate u_add_gate (
    .clk        (clk),
    .enable     (stage_enable[1]),
    .test_enable(test_enable),
    .gated_clk  (add_clk)
  );

  // PRODUCT
  // Without blending the factor is 16 and the previous values are forced to
  // 0, which returns the current value exactly and saves carrying it to the
  // add stage. The forcing also keeps an unread previous-frame window, which
  // may be unknown in simulation, out of the result.
  logic [7:0]         used_y;
  logic [7:0]         used_c;
  logic signed [5:0]  scale;
  logic signed [8:0]  difference_y;
  logic signed [8:0]  difference_c;
  logic signed [12:0] product_y;
  logic signed [12:0] product_c;
  logic [7:0]         base_y;
  logic [7:0]         base_c;

  assign used_y       = temporal ? previous_y : 8'd0;
  assign used_c       = temporal ? previous_c : 8'd0;
  assign scale        = temporal ? $signed({2'b0, factor}) : 6'sd16;
  assign difference_y = $signed({1'b0, current_y}) - $signed({1'b0, used_y});
  assign difference_c = $signed({1'b0, current_c}) - $signed({1'b0, used_c});

  always_ff @(posedge product_clk) begin
    product_y <= 13'(scale) * 13'(difference_y);
    product_c <= 13'(scale) * 13'(difference_c);
    base_y    <= used_y;
    base_c    <= used_c;
  end

  // ROUND AND ADD
  // The result lies between the previous and the current value, so the low
  // eight bits are the whole of it.
  logic [7:0]         step_y;
  logic [7:0]         step_c;
  logic [7:0]         sum_y;
  logic [7:0]         sum_c;

  assign step_y = 8'((product_y + 13'sd8) >>> 4);
  assign step_c = 8'((product_c + 13'sd8) >>> 4);
  assign sum_y  = step_y + base_y;
  assign sum_c  = step_c + base_c;

  always_ff @(posedge add_clk) begin
    blended <= {sum_c, sum_y};
  end

endmodule
