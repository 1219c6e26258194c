// Cascade of SRAMs holding the latest stored rows, two pixels per word.
module line_buffer #(
  parameter int ROWS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  men,
  input  logic                  wen,
  input  logic                  ren,
  input  logic [9:0]            addr,
  input  logic [31:0]           live_pair,     // newest row, written into the first SRAM
  input  logic                  capture,

  input  logic                  bist_mode,
  input  logic [ROWS-1:0]       bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [9:0]            bist_addr,
  input  logic [31:0]           bist_din,
  input  logic [31:0]           bist_bm,
  input  logic [ROWS-1:0]       bist_capture,

  output logic [ROWS-1:0][31:0] rows           // row k is k+1 rows older than the live row
);

  // CASCADE
  // Each SRAM writes the pair that the SRAM before it read two slots earlier. That pair is still
  // in the earlier SRAM's pin register at the write edge, which also loads the next pair.
  for (genvar k = 0; k < ROWS; k++) begin : g_row
    logic [31:0] write_data;

    if (k == 0) begin : g_live
      assign write_data = live_pair;
    end else begin : g_stored
      assign write_data = rows[k-1];
    end

    sram_1024x32 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_enable(test_enable),
      .men        (men),
      .wen        (wen),
      .ren        (ren),
      .addr       (addr),
      .din        (write_data),
      .capture    (capture | bist_capture[k]),
      .bist_mode  (bist_mode),
      .bist_men   (bist_men[k]),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr),
      .bist_din   (bist_din),
      .bist_bm    (bist_bm),
      .dout       (rows[k])
    );
  end

endmodule
