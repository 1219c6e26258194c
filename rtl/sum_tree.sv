// Pipelined sum of many terms: a carry-save tree, then one carry-propagate adder.
module sum_tree #(
  parameter int TERMS      = 25,
  parameter int TERM_WIDTH = 17,
  parameter int SUM_WIDTH  = 22
) (
  input  logic                                clk,
  input  logic                                test_enable,
  input  logic [1:0]                          stage_enable,  // carry save, sum
  input  logic [TERMS-1:0][TERM_WIDTH-1:0]    terms,
  output logic [SUM_WIDTH-1:0]                sum
);

  // TREE SHAPE
  function automatic int rows_after(int levels);
    int rows;
    rows = TERMS;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int levels;
    rows   = TERMS;
    levels = 0;
    while (rows > 2) begin
      rows   = rows - rows / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // STAGE CLOCKS
  logic carry_save_clk;
  logic sum_clk;

  clock_gate u_carry_save_gate (
    .clk        (clk),
    .enable     (stage_enable[0]),
    .test_enable(test_enable),
    .gated_clk  (carry_save_clk)
  );

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (stage_enable[1]),
    .test_enable(test_enable),
    .gated_clk  (sum_clk)
  );

  // CARRY SAVE
  // Each level adds rows three at a time with full adders. The sum fits in
  // SUM_WIDTH bits, so carries shifted out of the top are always zero.
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int ROWS = rows_after(l);

    logic [ROWS-1:0][SUM_WIDTH-1:0] row;

    if (l == 0) begin : load
      for (genvar t = 0; t < TERMS; t++) begin : term
        assign row[t] = SUM_WIDTH'(terms[t]);
      end
    end else begin : compress
      localparam int ABOVE  = rows_after(l - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [SUM_WIDTH-1:0] a;
        logic [SUM_WIDTH-1:0] b;
        logic [SUM_WIDTH-1:0] c;

        assign a              = level[l-1].row[3*g];
        assign b              = level[l-1].row[3*g+1];
        assign c              = level[l-1].row[3*g+2];
        assign row[2*g]       = a ^ b ^ c;
        assign row[2*g+1]     = {((a[SUM_WIDTH-2:0] & b[SUM_WIDTH-2:0]) | (a[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]) | (b[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0])), 1'b0};
      end

      for (genvar r = 0; r < ABOVE % 3; r++) begin : pass
        assign row[2*GROUPS+r] = level[l-1].row[3*GROUPS+r];
      end
    end
  end

  logic [1:0][SUM_WIDTH-1:0] carry_save;

  always_ff @(posedge carry_save_clk) begin
    carry_save <= level[LEVELS].row;
  end

  // SUM
  always_ff @(posedge sum_clk) begin
    sum <= carry_save[0] + carry_save[1];
  end

endmodule
