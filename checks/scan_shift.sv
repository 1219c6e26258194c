// Scan shift simulation: a random pattern through each chain of the nr3d netlist.
`timescale 1ns / 1ps

module scan_shift;

  `include "scan_chains.svh"

  localparam int      CHAINS       = 8;
  localparam realtime SHIFT_HALF   = 25ns;   // 20 MHz, both clocks
  localparam int      WINDOW       = 256;    // bits compared on each chain
  localparam int      REPORT_LIMIT = 10;

  // PORTS
  logic        pix_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;

  logic [15:0] in_tdata = '0;
  logic        in_tvalid = 1'b0;
  logic        in_tuser = 1'b0;
  logic        in_tlast = 1'b0;
  logic        in_tready;

  logic [15:0] out_tdata;
  logic        out_tvalid;
  logic        out_tuser;
  logic        out_tlast;
  logic        out_tready = 1'b0;

  logic [15:0] prev_tdata = '0;
  logic        prev_tvalid = 1'b0;
  logic        prev_tuser = 1'b0;
  logic        prev_tlast = 1'b0;
  logic        prev_tready;

  logic        reg_req = 1'b0;
  logic        reg_wr = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Release 4.0 widens the BIST data to 64 bits
  localparam int BIST_BITS = `ifdef BIST_64 64 `else 32 `endif;

  logic        bist_en = 1'b0;
  logic [5:0]  bist_men = '0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [9:0]  bist_addr = '0;
  logic [BIST_BITS-1:0] bist_din = '0;
  logic [BIST_BITS-1:0] bist_bm = '0;
  logic [2:0]  bist_rsel = '0;
  logic [BIST_BITS-1:0] bist_dout;
  logic        bist_ready;

  // Test mode takes the reset synchronizers out, so the reset ports held high
  // keep every flop out of reset while it shifts.
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  nr3d dut (.*);

  // CLOCKS
  always #(SHIFT_HALF) pix_clk = ~pix_clk;
  always #(SHIFT_HALF) cfg_clk = ~cfg_clk;

  // SHIFT
  // The bit driven in cycle n enters the chain at the next rising edge and
  // must appear on scan_out in cycle n + length, and not before.
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int failures;
  logic expected;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end

    for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
      @(negedge pix_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain] && compared[chain] < WINDOW) begin
          expected = pattern[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("SCAN SHIFT chain %0d cycle %0d: scan_out is %b, %b shifted in %0d cycles before",
                       chain, cycle, scan_out[chain], expected, CHAIN_LENGTH[chain]);
            end
          end
        end
        scan_in[chain] = 1'($urandom);
        pattern[chain].push_back(scan_in[chain]);
      end
    end

    // VERDICT
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN SHIFT chain %0d: length %0d, %0d bits compared, %0d wrong",
               chain, CHAIN_LENGTH[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] != WINDOW) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains shift at their traced lengths", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift simulation failed");
    end
    $finish;
  end

endmodule
