// Four-state reset check: no output of nr3d is unknown once reset is asserted.
`timescale 1ns / 1ps

module nr3d_xcheck;

  localparam realtime PIX_HALF      = 4.63ns;
  localparam realtime CFG_HALF      = 10.0ns;
  localparam realtime CFG_OFFSET    = 3.17ns;   // keeps the clocks apart from the first edge
  localparam int      RESET_EDGES   = 4;        // minimum reset length of the interface
  localparam int      IDLE_CYCLES   = 300;
  localparam int      FRAME_WIDTH   = 16;
  localparam int      FRAME_HEIGHT  = 8;
  localparam int      PIXELS        = FRAME_WIDTH * FRAME_HEIGHT;
  localparam int      WAIT_LIMIT    = 4000;     // pixel cycles for any one step
  localparam int      REPORT_LIMIT  = 20;

  localparam logic [7:0] CTRL       = 8'h00;
  localparam logic [7:0] FRAME_SIZE = 8'h04;
  localparam logic [7:0] COMMIT     = 8'h20;
  localparam logic [7:0] STATUS     = 8'h24;

  // PORTS
  logic        pix_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        pix_rst_n;
  logic        cfg_rst_n;

  logic [15:0] in_tdata;
  logic        in_tvalid;
  logic        in_tuser;
  logic        in_tlast;
  logic        in_tready;

  logic [15:0] out_tdata;
  logic        out_tvalid;
  logic        out_tuser;
  logic        out_tlast;
  logic        out_tready;

  logic [15:0] prev_tdata;
  logic        prev_tvalid;
  logic        prev_tuser;
  logic        prev_tlast;
  logic        prev_tready;

  logic        reg_req;
  logic        reg_wr;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Release 4.0 widens the BIST data to 64 bits
  localparam int BIST_BITS = `ifdef BIST_64 64 `else 32 `endif;

  logic        bist_en;
  logic [5:0]  bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [9:0]  bist_addr;
  logic [BIST_BITS-1:0] bist_din;
  logic [BIST_BITS-1:0] bist_bm;
  logic [2:0]  bist_rsel;
  logic [BIST_BITS-1:0] bist_dout;
  logic        bist_ready;

  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  nr3d dut (.*);

  // CLOCKS
  always #(PIX_HALF) pix_clk = ~pix_clk;

  initial begin
    #(CFG_OFFSET);
    forever #(CFG_HALF) cfg_clk = ~cfg_clk;
  end

  // OUTPUT CHECKS
  bit checking;
  bit data_quiet;   // no access or beat yet, so data outputs keep their reset value
  int failures;
  int pix_checked;
  int cfg_checked;

  function automatic void flag(string what);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("XCHECK %0.2f ns: %s", $realtime, what);
    end
  endfunction

  function automatic void expect_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      flag($sformatf("%s is %0h, unknown", name, value));
    end
  endfunction

  function automatic void expect_zero(string name, logic [31:0] value, string reason);
    if (value !== '0) begin
      flag($sformatf("%s is %0h, not 0 %s", name, value, reason));
    end
  endfunction

  always @(negedge pix_clk) begin
    if (checking) begin
      pix_checked++;

      expect_known("in_tready", in_tready);
      expect_known("prev_tready", prev_tready);
      expect_known("out_tvalid", out_tvalid);
      expect_known("out_tuser", out_tuser);
      expect_known("out_tlast", out_tlast);
      expect_known("bist_ready", bist_ready);
      expect_known("out_tdata", out_tdata);
      expect_known("bist_dout", bist_dout);
      expect_known("scan_out[6:0]", scan_out[6:0]);

      if (pix_rst_n === 1'b0) begin
        expect_zero("in_tready", in_tready, "in pixel reset");
        expect_zero("prev_tready", prev_tready, "in pixel reset");
        expect_zero("out_tvalid", out_tvalid, "in pixel reset");
        expect_zero("out_tuser", out_tuser, "in pixel reset");
        expect_zero("out_tlast", out_tlast, "in pixel reset");
        expect_zero("bist_ready", bist_ready, "in pixel reset");
      end

      if (data_quiet) begin
        expect_zero("out_tdata", out_tdata, "before any beat");
        expect_zero("bist_dout", bist_dout, "before any BIST read");
        expect_zero("scan_out[6:0]", scan_out[6:0], "with scan off");
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      cfg_checked++;

      expect_known("reg_ack", reg_ack);
      expect_known("reg_rdata", reg_rdata);
      expect_known("scan_out[7]", scan_out[7]);

      if (cfg_rst_n === 1'b0) begin
        expect_zero("reg_ack", reg_ack, "in configuration reset");
      end

      if (data_quiet) begin
        expect_zero("reg_rdata", reg_rdata, "before any read");
        expect_zero("scan_out[7]", scan_out[7], "with scan off");
      end
    end
  end

  // REGISTER PORT
  task automatic register_access(input logic write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int cycles;

    @(negedge cfg_clk);
    reg_req   = 1'b1;
    reg_wr    = write;
    reg_addr  = address;
    reg_wdata = data;

    // The acknowledge seen in the middle of a cycle is the one at the next
    // edge, which completes the access. The request drops after that edge,
    // before the block samples it again.
    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < WAIT_LIMIT);

    if (reg_ack !== 1'b1) begin
      flag($sformatf("register access at %h not acknowledged", address));
    end
    read_data = reg_rdata;

    @(negedge cfg_clk);
    reg_req = 1'b0;
    reg_wr  = 1'b0;
  endtask

  // STREAMS
  int pixels_in;
  int previous_in;
  int pixels_out;

  function automatic logic [15:0] pixel_value(int beat, int seed);
    return 16'((beat * 37 + seed) ^ (beat << 7));
  endfunction

  task automatic stream_input();
    int cycles = 0;

    while (pixels_in < PIXELS && cycles < WAIT_LIMIT) begin
      @(negedge pix_clk);
      cycles++;
      in_tvalid = 1'b1;
      in_tdata  = pixel_value(pixels_in, 11);
      in_tuser  = pixels_in == 0;
      in_tlast  = pixels_in % FRAME_WIDTH == FRAME_WIDTH - 1;
      // in_tready is registered, so its value now holds at the next edge
      if (in_tready === 1'b1) begin
        pixels_in++;
      end
    end

    @(negedge pix_clk);
    in_tvalid = 1'b0;
    in_tuser  = 1'b0;
    in_tlast  = 1'b0;
  endtask

  task automatic stream_previous();
    int cycles = 0;

    while (previous_in < PIXELS && cycles < WAIT_LIMIT) begin
      @(negedge pix_clk);
      cycles++;
      prev_tvalid = 1'b1;
      prev_tdata  = pixel_value(previous_in, 5);
      prev_tuser  = previous_in == 0;
      prev_tlast  = previous_in % FRAME_WIDTH == FRAME_WIDTH - 1;
      if (prev_tready === 1'b1) begin
        previous_in++;
      end
    end

    @(negedge pix_clk);
    prev_tvalid = 1'b0;
    prev_tuser  = 1'b0;
    prev_tlast  = 1'b0;
  endtask

  always @(negedge pix_clk) begin
    if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
      pixels_out++;
    end
  end

  // SEQUENCE
  logic [31:0] status;

  initial begin
    in_tdata    = '0;
    in_tvalid   = 1'b0;
    in_tuser    = 1'b0;
    in_tlast    = 1'b0;
    out_tready  = 1'b1;
    prev_tdata  = '0;
    prev_tvalid = 1'b0;
    prev_tuser  = 1'b0;
    prev_tlast  = 1'b0;
    reg_req     = 1'b0;
    reg_wr      = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    bist_en     = 1'b0;
    bist_men    = '0;
    bist_wen    = 1'b0;
    bist_ren    = 1'b0;
    bist_addr   = '0;
    bist_din    = '0;
    bist_bm     = '0;
    bist_rsel   = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    pix_rst_n   = 1'b1;
    cfg_rst_n   = 1'b1;

    // BOTH RESETS FROM AN UNKNOWN STATE
    // Asserted before the first clock edge, so that no register has loaded a
    // known value through its data input.
    #1ns;
    pix_rst_n  = 1'b0;
    cfg_rst_n  = 1'b0;
    checking   = 1'b1;
    data_quiet = 1'b1;

    fork
      begin
        repeat (RESET_EDGES) @(posedge pix_clk);
        #1ns;
        pix_rst_n = 1'b1;
      end
      begin
        repeat (RESET_EDGES) @(posedge cfg_clk);
        #1ns;
        cfg_rst_n = 1'b1;
      end
    join

    // IDLE
    repeat (IDLE_CYCLES) @(posedge pix_clk);
    data_quiet = 1'b0;

    // ONE SMALL FRAME
    register_access(1'b1, FRAME_SIZE, 32'(FRAME_HEIGHT << 16 | FRAME_WIDTH), status);
    register_access(1'b1, CTRL, 32'h1, status);
    register_access(1'b1, COMMIT, 32'h1, status);
    status = 32'h4;
    for (int polls = 0; polls < 100 && status[2] !== 1'b0; polls++) begin
      register_access(1'b0, STATUS, '0, status);
    end
    if (status[2] !== 1'b0) begin
      flag($sformatf("commit still pending, STATUS %h", status));
    end

    fork
      stream_input();
      stream_previous();
    join

    for (int cycles = 0; cycles < WAIT_LIMIT && pixels_out < PIXELS; cycles++) begin
      @(posedge pix_clk);
    end
    if (pixels_in != PIXELS || previous_in != PIXELS || pixels_out != PIXELS) begin
      flag($sformatf("frame of %0d pixels: %0d in, %0d previous, %0d out",
                     PIXELS, pixels_in, previous_in, pixels_out));
    end

    // IDLE AFTER THE FRAME
    repeat (IDLE_CYCLES) @(posedge pix_clk);
    checking = 1'b0;

    if (failures == 0 && pix_checked > 0 && cfg_checked > 0) begin
      $display("XCHECK PASS: %0d pixel and %0d configuration cycles, every output known, %0d of %0d pixels out",
               pix_checked, cfg_checked, pixels_out, PIXELS);
    end else begin
      $display("XCHECK FAIL: %0d faults over %0d pixel and %0d configuration cycles",
               failures, pix_checked, cfg_checked);
      $fatal(1, "four-state reset check failed");
    end
    $finish;
  end

endmodule
