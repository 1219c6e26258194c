// Current-frame window: row selection at stage 2, column shift and clamping at stage 3.
module window #(
  parameter int WINDOW_WIDTH = 5,
  parameter int LAG          = 2
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,

  // STAGE 2
  input  logic                               column_go,
  input  logic [15:0]                        live,           // input pixel {C, Y}
  input  logic [3:0][31:0]                   stored,         // pin registers, pair of the column
  input  logic                               column_odd,
  input  logic [4:0][4:0]                    row_select,     // one-hot source per row, 0 live, k SRAM k-1

  // STAGE 3
  input  logic                               advance_back,
  input  logic                               move,
  input  logic                               load,
  input  logic                               border,
  input  logic [LAG-1:0]                     pending_write,
  input  logic                               stage2_odd,     // parity of the column held at stage 2
  input  logic                               stage2_out,
  input  logic                               stage2_first,
  input  logic                               stage2_last,
  input  logic                               stage2_center_odd,
  input  logic                               blend,

  output logic                               win_valid,
  output logic                               win_first,
  output logic                               win_last,
  output logic                               win_blend,
  output logic                               win_odd,
  output logic [4:0][WINDOW_WIDTH-1:0][7:0]  win_y,
  output logic [4:0][WINDOW_WIDTH-1:0][7:0]  win_cb,
  output logic [4:0][WINDOW_WIDTH-1:0][7:0]  win_cr,
  output logic [15:0]                        column_live     // stage-2 live row, the even half of a written pair
);

  localparam int HALF   = (WINDOW_WIDTH - 1) / 2;
  localparam int SPAN   = HALF + LAG + 1;   // columns -HALF .. LAG around the center
  localparam int NEWEST = SPAN - 1;

  typedef struct packed {
    logic [7:0] cr;
    logic [7:0] cb;
    logic [7:0] y;
  } pixel_t;

  // STAGE 2 COLUMN
  logic             column_clk;
  logic [4:0][15:0] column;
  logic [4:0][15:0] column_next;
  logic [3:0][15:0] stored_pixel;

  for (genvar k = 0; k < 4; k++) begin : g_half
    assign stored_pixel[k] = column_odd ? stored[k][31:16] : stored[k][15:0];
  end

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      column_next[j] = row_select[j][0] ? live : '0;
      for (int k = 0; k < 4; k++) begin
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
  // The first LAG columns of a line wait here while the window still clamps the previous line.
  logic [LAG-1:0][4:0][15:0] pending;

  for (genvar k = 0; k < LAG; k++) begin : g_pending
    logic             pending_clk;
    logic [4:0][15:0] held;

    clock_gate u_pending_gate (
      .clk        (clk),
      .enable     (advance_back & pending_write[k]),
      .test_enable(test_enable),
      .gated_clk  (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      held <= column;
    end

    assign pending[k] = held;
  end

  // STAGE 3 WINDOW
  // Every position keeps its pair's Cb and Cr, so a replicated border column keeps its own pair.
  logic                     window_clk;
  pixel_t [4:0][SPAN-1:0]   cells;
  pixel_t [4:0][SPAN-1:0]   cells_next;

  for (genvar j = 0; j < 5; j++) begin : g_cell_row
    pixel_t newest;
    pixel_t newest_next;

    assign newest = cells[j][NEWEST];

    // Newest position: shift in the stage-2 column, or replicate it at the right border
    always_comb begin
      newest_next = newest;
      if (!border) begin
        newest_next.y  = column[j][7:0];
        newest_next.cr = column[j][15:8];
        if (!stage2_odd) begin
          newest_next.cb = column[j][15:8];
        end
      end
    end

    for (genvar p = 0; p < SPAN; p++) begin : g_cell
      localparam int OFFSET = p - HALF;
      pixel_t loaded;
      pixel_t shifted;

      // First window of a line, with columns left of 0 replicating column 0
      if (OFFSET <= 0) begin : g_left
        assign loaded = '{cr: pending[1][j][15:8], cb: pending[0][j][15:8], y: pending[0][j][7:0]};
      end else if (OFFSET < LAG && OFFSET % 2 == 1) begin : g_odd
        assign loaded = '{cr: pending[OFFSET][j][15:8], cb: pending[OFFSET-1][j][15:8], y: pending[OFFSET][j][7:0]};
      end else if (OFFSET < LAG) begin : g_even
        assign loaded = '{cr: pending[OFFSET+1][j][15:8], cb: pending[OFFSET][j][15:8], y: pending[OFFSET][j][7:0]};
      end else begin : g_newest
        assign loaded = '{cr: column[j][15:8], cb: column[j][15:8], y: column[j][7:0]};
      end

      // Shift, completing the pair of the column before an odd newest column
      if (p == NEWEST) begin : g_shift_newest
        assign shifted = newest_next;
      end else if (p == NEWEST - 1) begin : g_shift_pair
        assign shifted = '{cr: (border || !stage2_odd) ? newest.cr : column[j][15:8], cb: newest.cb, y: newest.y};
      end else begin : g_shift
        assign shifted = cells[j][p+1];
      end

      assign cells_next[j][p] = load ? loaded : shifted;
    end
  end

  clock_gate u_window_gate (
    .clk        (clk),
    .enable     (advance_back & move),
    .test_enable(test_enable),
    .gated_clk  (window_clk)
  );

  always_ff @(posedge window_clk) begin
    cells <= cells_next;
  end

  // Row j of the cells is j rows above the live row, so the top window row is j = 4.
  // At width 5 the newest column lies inside the window. When it is even its Cr has not arrived,
  // which is harmless because only an even center, using Cb, sees it there.
  for (genvar i = 0; i < 5; i++) begin : g_window_row
    for (genvar d = 0; d < WINDOW_WIDTH; d++) begin : g_window_column
      assign win_y[i][d]  = cells[4-i][d].y;
      assign win_cb[i][d] = cells[4-i][d].cb;
      assign win_cr[i][d] = cells[4-i][d].cr;
    end
  end

  // STAGE 3 CONTROL
  // The valid drops whenever the back end moves without a new window, so no window is taken twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_first <= 1'b0;
      win_last  <= 1'b0;
      win_odd   <= 1'b0;
      win_blend <= 1'b0;
    end else if (advance_back) begin
      win_valid <= stage2_out;
      win_first <= stage2_first;
      win_last  <= stage2_last;
      win_odd   <= stage2_center_odd;
      win_blend <= blend;
    end
  end

endmodule
