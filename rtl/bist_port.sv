// SRAM test port: input registers, hand-over to the test controller and read data return.
module bist_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             bist_en,
  input  logic [5:0]       bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [9:0]       bist_addr,
  input  logic [31:0]      bist_din,
  input  logic [31:0]      bist_bm,
  input  logic [2:0]       bist_rsel,
  output logic [31:0]      bist_dout,
  output logic             bist_ready,

  input  logic             allow,          // pixel side idle with the pipeline drained
  output logic             request,        // registered bist_en, holds off the next frame
  output logic             active,         // SRAMs switched to the test port

  output logic [5:0]       sram_men,
  output logic             sram_wen,
  output logic             sram_ren,
  output logic [9:0]       sram_addr,
  output logic [31:0]      sram_din,
  output logic [31:0]      sram_bm,
  output logic [5:0]       sram_capture,   // pin register load, the cycle after a test read
  input  logic [5:0][31:0] sram_dout
);

  logic       grant;
  logic       access;
  logic [5:0] read;
  logic       read_any;
  logic       dout_load;
  logic [2:0] select_sram;
  logic [2:0] select_read;
  logic [2:0] select_pin;
  logic       input_clk;
  logic       dout_clk;

  // HAND-OVER
  // A_BIST_EN rises with bist_ready and falls one edge after it, so the SRAMs see no access in the
  // cycle before or after either change. The first test access reaches them two edges after the rise.
  assign grant  = request & bist_en & allow & ~active;
  assign access = bist_en & bist_ready & (bist_wen | bist_ren);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request    <= 1'b0;
      active     <= 1'b0;
      bist_ready <= 1'b0;
      sram_men   <= '0;
      read       <= '0;
      read_any   <= 1'b0;
      dout_load  <= 1'b0;
    end else begin
      request    <= bist_en;
      active     <= grant | (active & request);
      bist_ready <= bist_en & (grant | bist_ready);
      sram_men   <= access ? bist_men : '0;
      read       <= sram_ren ? sram_men : '0;
      read_any   <= sram_ren & (|sram_men);
      dout_load  <= read_any;
    end
  end

  // ACCESS REGISTERS
  clock_gate u_input_gate (
    .clk        (clk),
    .enable     (bist_ready),
    .test_enable(test_enable),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    sram_wen    <= bist_wen;
    sram_ren    <= bist_ren;
    sram_addr   <= bist_addr;
    sram_din    <= bist_din;
    sram_bm     <= bist_bm;
    select_sram <= bist_rsel;
  end

  assign sram_capture = read;

  // READ DATA
  // bist_rsel follows its read through the SRAM edge and the pin register to bist_dout.
  always_ff @(posedge clk) begin
    select_read <= select_sram;
    select_pin  <= select_read;
  end

  // The gate also opens in reset, so that the output register sees a clock
  // edge while its reset is low. A reset that is already low when simulation
  // starts has no falling edge, and the register would otherwise keep its
  // start value.
  clock_gate u_dout_gate (
    .clk        (clk),
    .enable     (dout_load | ~rst_n),
    .test_enable(test_enable),
    .gated_clk  (dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= '0;
    end else begin
      bist_dout <= (select_pin < 3'd6) ? sram_dout[select_pin] : '0;
    end
  end

endmodule
