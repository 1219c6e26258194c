// Restoring division of two dividends by one divisor, two quotient bits a stage.
module divider #(
  parameter int DIVISOR_WIDTH = 14
) (
  input  logic                                 clk,
  input  logic                                 test_enable,
  input  logic [3:0]                           stage_enable,
  input  logic [1:0][DIVISOR_WIDTH+7:0]        dividend,  // below 256 * divisor
  input  logic [DIVISOR_WIDTH-1:0]             divisor,
  output logic [1:0][7:0]                      quotient
);

  localparam int WIDTH  = DIVISOR_WIDTH + 8;
  localparam int STAGES = 4;

  for (genvar j = 0; j < STAGES; j++) begin : stage
    localparam int HIGH = 7 - 2 * j;              // first quotient bit of the stage
    localparam int KEPT = DIVISOR_WIDTH + HIGH - 1;  // remainder bits left after it

    logic gated_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[j]),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    // STAGE INPUTS
    logic [1:0][WIDTH-1:0]      start;
    logic [DIVISOR_WIDTH-1:0]   divisor_in;

    if (j == 0) begin : first
      assign start      = dividend;
      assign divisor_in = divisor;
    end else begin : next
      assign start[0]   = WIDTH'(stage[j-1].carry.remainder[0]);
      assign start[1]   = WIDTH'(stage[j-1].carry.remainder[1]);
      assign divisor_in = stage[j-1].carry.divisor_kept;
    end

    // TWO SUBTRACT STEPS
    logic [1:0][1:0] bits;

    for (genvar n = 0; n < 2; n++) begin : lane
      logic [WIDTH:0]   upper_trial;
      logic [WIDTH-1:0] middle;
      logic [WIDTH:0]   lower_trial;

      assign upper_trial   = {1'b0, start[n]} - ({1'b0, WIDTH'(divisor_in)} << HIGH);
      assign bits[n][1]    = ~upper_trial[WIDTH];
      assign middle        = bits[n][1] ? upper_trial[WIDTH-1:0] : start[n];
      assign lower_trial   = {1'b0, middle} - ({1'b0, WIDTH'(divisor_in)} << (HIGH - 1));
      assign bits[n][0]    = ~lower_trial[WIDTH];
    end

    // STAGE REGISTERS
    logic [1:0][2*j+1:0] partial;

    if (j == 0) begin : head
      always_ff @(posedge gated_clk) begin
        partial <= bits;
      end
    end else begin : append
      always_ff @(posedge gated_clk) begin
        partial[0] <= {stage[j-1].partial[0], bits[0]};
        partial[1] <= {stage[j-1].partial[1], bits[1]};
      end
    end

    // The last stage keeps no remainder
    if (j < STAGES - 1) begin : carry
      logic [1:0][KEPT-1:0]     remainder;
      logic [DIVISOR_WIDTH-1:0] divisor_kept;

      always_ff @(posedge gated_clk) begin
        remainder[0] <= KEPT'(bits[0][0] ? lane[0].lower_trial : {1'b0, lane[0].middle});
        remainder[1] <= KEPT'(bits[1][0] ? lane[1].lower_trial : {1'b0, lane[1].middle});
        divisor_kept <= divisor_in;
      end
    end
  end

  assign quotient = stage[STAGES-1].partial;

endmodule
