// Carry-save adder tree: many rows in, a few registered rows out.
module sum_tree #(
  parameter int TERMS   = 25,
  parameter int WIDTH   = 16,
  parameter int OUTPUTS = 2     // 1 adds the last two rows before the register
) (
  input  logic                          clk,
  input  logic                          test_enable,
  input  logic                          stage_enable,
  input  logic [TERMS-1:0][WIDTH-1:0]   terms,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows
);

  // TREE SHAPE
  localparam int LIMIT = (OUTPUTS < 2) ? 2 : OUTPUTS;

  function automatic int rows_after(int levels);
    int count;
    count = TERMS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = TERMS;
    levels = 0;
    while (count > LIMIT) begin
      count  = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int LEFT   = rows_after(LEVELS);

  // CARRY SAVE
  // Each level adds rows three at a time with full adders. The callers size
  // WIDTH for the whole sum, so carries shifted out of the top are zero.
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int ROWS = rows_after(l);

    logic [ROWS-1:0][WIDTH-1:0] row;

    if (l == 0) begin : load
      assign row = terms;
    end else begin : compress
      localparam int ABOVE  = rows_after(l - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a          = level[l-1].row[3*g];
        assign b          = level[l-1].row[3*g+1];
        assign c          = level[l-1].row[3*g+2];
        assign row[2*g]   = a ^ b ^ c;
        assign row[2*g+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
      end

      for (genvar r = 0; r < ABOVE % 3; r++) begin : pass
        assign row[2*GROUPS+r] = level[l-1].row[3*GROUPS+r];
      end
    end
  end

  // STAGE REGISTER
  logic gated_clk;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (stage_enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  if (OUTPUTS == 1 && LEFT == 1) begin : single
    always_ff @(posedge gated_clk) begin
      rows <= level[LEVELS].row;
    end
  end else if (OUTPUTS == 1) begin : add
    always_ff @(posedge gated_clk) begin
      rows <= level[LEVELS].row[0] + level[LEVELS].row[1];
    end
  end else begin : keep
    // Fewer rows than outputs are padded with zero rows after the register
    logic [LEFT-1:0][WIDTH-1:0] kept;

    always_ff @(posedge gated_clk) begin
      kept <= level[LEVELS].row;
    end

    assign rows = (OUTPUTS * WIDTH)'(kept);
  end

endmodule
