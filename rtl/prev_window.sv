// Previous-frame 3x3 luma window and center chroma, moving with the current window.
module prev_window #(
  parameter int LAG = 2
) (
  input  logic                  clk,
  input  logic                  test_enable,

  // STAGE 2
  input  logic                  column_go,
  input  logic [15:0]           live,           // previous-frame pixel {C, Y}
  input  logic [1:0][31:0]      stored,
  input  logic                  column_odd,
  input  logic [2:0][2:0]       row_select,     // one-hot source per row, 0 live, k SRAM k-1

  // STAGE 3
  input  logic                  advance_back,
  input  logic                  move,
  input  logic                  load,
  input  logic                  border,
  input  logic [LAG-1:0]        pending_write,

  output logic [2:0][2:0][7:0]  prev_y,
  output logic [7:0]            prev_c,
  output logic [15:0]           column_live
);

  localparam int SPAN   = LAG + 2;    // columns -1 .. LAG around the center
  localparam int NEWEST = SPAN - 1;
  localparam int CENTER = 1;

  // STAGE 2 COLUMN
  logic             column_clk;
  logic [2:0][15:0] column;
  logic [2:0][15:0] column_next;
  logic [1:0][15:0] stored_pixel;

  for (genvar k = 0; k < 2; k++) begin : g_half
    assign stored_pixel[k] = column_odd ? stored[k][31:16] : stored[k][15:0];
  end

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      column_next[j] = row_select[j][0] ? live : '0;
      for (int k = 0; k < 2; k++) begin
        column_next[j] = column_next[j] | (row_select[j][k+1] ? stored_pixel[k] : '0);
      end
    end
  end

  clock_gate u_column_gate (
    .clk        (clk),
    .enable     (column_go),
    .test_enable(test_enable),
    .gated_clk  (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column <= column_next;
  end

  assign column_live = column[0];

  // STAGE 3 PENDING COLUMNS
  logic [LAG-1:0][2:0][7:0] pending_y;
  logic [LAG-1:0][7:0]      pending_c;

  for (genvar k = 0; k < LAG; k++) begin : g_pending
    logic             pending_clk;
    logic [2:0][7:0]  held_y;
    logic [7:0]       held_c;

    clock_gate u_pending_gate (
      .clk        (clk),
      .enable     (advance_back & pending_write[k]),
      .test_enable(test_enable),
      .gated_clk  (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      for (int j = 0; j < 3; j++) begin
        held_y[j] <= column[j][7:0];
      end
      held_c <= column[CENTER][15:8];
    end

    assign pending_y[k] = held_y;
    assign pending_c[k] = held_c;
  end

  // STAGE 3 WINDOW
  // Luma for every position, chroma only from the center on, where it is still needed.
  logic                        window_clk;
  logic [2:0][SPAN-1:0][7:0]   cells_y;
  logic [2:0][SPAN-1:0][7:0]   cells_y_next;
  logic [SPAN-1:CENTER][7:0]   cells_c;
  logic [SPAN-1:CENTER][7:0]   cells_c_next;

  for (genvar p = 0; p < SPAN; p++) begin : g_cell
    localparam int OFFSET = p - CENTER;

    for (genvar j = 0; j < 3; j++) begin : g_row
      logic [7:0] loaded;
      logic [7:0] shifted;

      if (OFFSET <= 0) begin : g_left
        assign loaded = pending_y[0][j];
      end else if (OFFSET < LAG) begin : g_pending
        assign loaded = pending_y[OFFSET][j];
      end else begin : g_newest
        assign loaded = column[j][7:0];
      end

      if (p == NEWEST) begin : g_shift_newest
        assign shifted = border ? cells_y[j][NEWEST] : column[j][7:0];
      end else begin : g_shift
        assign shifted = cells_y[j][p+1];
      end

      assign cells_y_next[j][p] = load ? loaded : shifted;
    end

    if (p >= CENTER) begin : g_chroma
      logic [7:0] loaded;
      logic [7:0] shifted;

      if (OFFSET == 0) begin : g_left
        assign loaded = pending_c[0];
      end else if (OFFSET < LAG) begin : g_pending
        assign loaded = pending_c[OFFSET];
      end else begin : g_newest
        assign loaded = column[CENTER][15:8];
      end

      if (p == NEWEST) begin : g_shift_newest
        assign shifted = border ? cells_c[NEWEST] : column[CENTER][15:8];
      end else begin : g_shift
        assign shifted = cells_c[p+1];
      end

      assign cells_c_next[p] = load ? loaded : shifted;
    end
  end

  clock_gate u_window_gate (
    .clk        (clk),
    .enable     (advance_back & move),
    .test_enable(test_enable),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    cells_y <= cells_y_next;
    cells_c <= cells_c_next;
  end

  // Row j is j rows above the live previous-frame row, so the top window row is j = 2.
  for (genvar i = 0; i < 3; i++) begin : g_window_row
    for (genvar d = 0; d < 3; d++) begin : g_window_column
      assign prev_y[i][d] = cells_y[2-i][d];
    end
  end

  assign prev_c = cells_c[CENTER];

endmodule
