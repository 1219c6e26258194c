// Single-port 1024 x 32 SRAM with its read data register at the pins.
module sram_1024x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [31:0] din,
  input  logic        capture,        // load the pin register from the read data

  input  logic        bist_mode,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,

  output logic [31:0] dout
);

  logic [31:0] read_data;
  logic        pin_clk;

  // MACRO
  // A_DLY at 1 selects the datasheet's timing. The BIST clock is the same net as the functional clock.
  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (men),
    .A_WEN      (wen),
    .A_REN      (ren),
    .A_ADDR     (addr),
    .A_DIN      (din),
    .A_DLY      (1'b1),
    .A_DOUT     (read_data),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_mode),
    .A_BIST_MEN (bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_din),
    .A_BIST_BM  (bist_bm)
  );

  // PIN REGISTER
  // Nothing sits between A_DOUT and this register, because the slow-corner read takes most of the period.
  clock_gate u_pin_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(test_enable),
    .gated_clk  (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    dout <= read_data;
  end

  // BIST SWITCH RULE
  // The datasheet forbids any access in the cycle before and the cycle after A_BIST_EN changes,
  // and the timing views have no arc on that pin to show it.
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n) && bist_mode != $past(bist_mode)) begin
      assert (!(men || bist_men) && !$past(men || bist_men))
        else $error("SRAM access within one cycle of an A_BIST_EN change");
    end
  end

endmodule
