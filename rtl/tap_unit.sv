// One window position: distance to the center and range weight.
module tap_unit (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [2:0]  stage_enable,    // copy, distance, weight
  input  logic [7:0]  neighbor_y,
  input  logic [7:0]  neighbor_c,      // component that the center carries
  input  logic [7:0]  center_y,        // row copy
  input  logic [7:0]  center_c,        // row copy
  input  logic [8:0]  lo,              // row copy
  input  logic [2:0]  shift,           // row copy
  output logic [3:0]  range_weight,
  output logic [7:0]  value_y,
  output logic [7:0]  value_c
);

  // STAGE CLOCKS
  logic copy_clk;
  logic distance_clk;
  logic weight_clk;

  clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (stage_enable[0]),
    .test_enable(test_enable),
    .gated_clk  (copy_clk)
  );

  clock_gate u_distance_gate (
    .clk        (clk),
    .enable     (stage_enable[1]),
    .test_enable(test_enable),
    .gated_clk  (distance_clk)
  );

  clock_gate u_weight_gate (
    .clk        (clk),
    .enable     (stage_enable[2]),
    .test_enable(test_enable),
    .gated_clk  (weight_clk)
  );

  // COPY
  logic [7:0] copy_y;
  logic [7:0] copy_c;

  always_ff @(posedge copy_clk) begin
    copy_y <= neighbor_y;
    copy_c <= neighbor_c;
  end

  // DISTANCE
  logic [7:0] difference_y;
  logic [7:0] difference_c;
  logic [8:0] distance;
  logic [7:0] distance_y;
  logic [7:0] distance_c;

  assign difference_y = (copy_y > center_y) ? copy_y - center_y : center_y - copy_y;
  assign difference_c = (copy_c > center_c) ? copy_c - center_c : center_c - copy_c;

  always_ff @(posedge distance_clk) begin
    distance   <= {1'b0, difference_y} + {1'b0, difference_c};
    distance_y <= copy_y;
    distance_c <= copy_c;
  end

  // RANGE WEIGHT
  logic [9:0] excess;        // distance - LO, negative at or below LO
  logic [8:0] steps;

  assign excess = {1'b0, distance} - {1'b0, lo};
  assign steps  = excess[8:0] >> shift;

  // 15 - steps saturates at 0 for steps of 15 and above
  always_ff @(posedge weight_clk) begin
    if (excess[9]) begin
      range_weight <= 4'd15;
    end else if (|steps[8:4]) begin
      range_weight <= 4'd0;
    end else begin
      range_weight <= ~steps[3:0];
    end
    value_y <= distance_y;
    value_c <= distance_c;
  end

endmodule
