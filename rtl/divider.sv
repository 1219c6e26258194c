// Restoring division of two dividends by one divisor, two quotient bits a stage.
module divider #(
  parameter int DIVISOR_WIDTH = 14
) (
  input  logic                            clk,
  input  logic                            test_enable,
  input  logic [3:0]                      stage_enable,
  input  logic [1:0][DIVISOR_WIDTH+7:0]   dividend,        // below 256 * divisor
  input  logic [DIVISOR_WIDTH-1:0]        divisor,
  input  logic [DIVISOR_WIDTH+1:0]        divisor_triple,  // 3 * divisor
  output logic [1:0][7:0]                 quotient
);

  localparam int WIDTH  = DIVISOR_WIDTH + 8;
  localparam int STAGES = 4;

  // Each stage tries 1, 2 and 3 times the divisor side by side and keeps the
  // largest that fits, so only one subtraction lies on the path.
  for (genvar j = 0; j < STAGES; j++) begin : stage
    localparam int SHIFT = 6 - 2 * j;              // weight of the low quotient bit
    localparam int KEPT  = DIVISOR_WIDTH + SHIFT;  // remainder bits left after the stage

    logic gated_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[j]),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    // STAGE INPUTS
    logic [1:0][WIDTH-1:0]      start;
    logic [DIVISOR_WIDTH-1:0]   one;
    logic [DIVISOR_WIDTH+1:0]   three;

    if (j == 0) begin : first
      assign start = dividend;
      assign one   = divisor;
      assign three = divisor_triple;
    end else begin : next
      assign start[0] = WIDTH'(stage[j-1].carry.remainder[0]);
      assign start[1] = WIDTH'(stage[j-1].carry.remainder[1]);
      assign one      = stage[j-1].carry.one_kept;
      assign three    = stage[j-1].carry.three_kept;
    end

    // TRIALS
    logic [1:0][1:0] digit;

    for (genvar n = 0; n < 2; n++) begin : lane
      if (j < STAGES - 1) begin : trial
        logic [WIDTH:0]   trial_one;
        logic [WIDTH:0]   trial_two;
        logic [WIDTH:0]   trial_three;
        logic [KEPT-1:0]  rest;

        assign trial_one   = {1'b0, start[n]} - ({1'b0, WIDTH'(one)} << SHIFT);
        assign trial_two   = {1'b0, start[n]} - ({1'b0, WIDTH'(one)} << (SHIFT + 1));
        assign trial_three = {1'b0, start[n]} - ({1'b0, WIDTH'(three)} << SHIFT);

        always_comb begin
          if (!trial_three[WIDTH]) begin
            digit[n] = 2'd3;
            rest     = KEPT'(trial_three);
          end else if (!trial_two[WIDTH]) begin
            digit[n] = 2'd2;
            rest     = KEPT'(trial_two);
          end else if (!trial_one[WIDTH]) begin
            digit[n] = 2'd1;
            rest     = KEPT'(trial_one);
          end else begin
            digit[n] = 2'd0;
            rest     = KEPT'(start[n]);
          end
        end
      end else begin : compare
        // the last digit needs no remainder
        always_comb begin
          if (start[n] >= WIDTH'(three)) begin
            digit[n] = 2'd3;
          end else if (start[n] >= WIDTH'({one, 1'b0})) begin
            digit[n] = 2'd2;
          end else if (start[n] >= WIDTH'(one)) begin
            digit[n] = 2'd1;
          end else begin
            digit[n] = 2'd0;
          end
        end
      end
    end

    // STAGE REGISTERS
    logic [1:0][2*j+1:0] partial;

    if (j == 0) begin : head
      always_ff @(posedge gated_clk) begin
        partial <= digit;
      end
    end else begin : append
      always_ff @(posedge gated_clk) begin
        partial[0] <= {stage[j-1].partial[0], digit[0]};
        partial[1] <= {stage[j-1].partial[1], digit[1]};
      end
    end

    if (j < STAGES - 1) begin : carry
      logic [1:0][KEPT-1:0]       remainder;
      logic [DIVISOR_WIDTH-1:0]   one_kept;
      logic [DIVISOR_WIDTH+1:0]   three_kept;

      always_ff @(posedge gated_clk) begin
        remainder[0] <= lane[0].trial.rest;
        remainder[1] <= lane[1].trial.rest;
        one_kept     <= one;
        three_kept   <= three;
      end
    end
  end

  assign quotient = stage[STAGES-1].partial;

endmodule
