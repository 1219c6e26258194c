// Two stored rows of the previous frame, in the same SRAM cascade as the line buffer.
module prev_buffer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic            men,
  input  logic            wen,
  input  logic            ren,
  input  logic [9:0]      addr,
  input  logic [31:0]     live_pair,
  input  logic            capture,

  input  logic            bist_mode,
  input  logic [1:0]      bist_men,
  input  logic            bist_wen,
  input  logic            bist_ren,
  input  logic [9:0]      bist_addr,
  input  logic [31:0]     bist_din,
  input  logic [31:0]     bist_bm,
  input  logic [1:0]      bist_capture,

  output logic [1:0][31:0] rows
);

  line_buffer #(
    .ROWS(2)
  ) u_cascade (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .men         (men),
    .wen         (wen),
    .ren         (ren),
    .addr        (addr),
    .live_pair   (live_pair),
    .capture     (capture),
    .bist_mode   (bist_mode),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm),
    .bist_capture(bist_capture),
    .rows        (rows)
  );

endmodule
