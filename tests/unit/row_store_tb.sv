// Row store of the low-power derivative, driven through the top and checked at the SRAM pins.
module row_store_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESETS
  logic pix_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic pix_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  always #4.63 pix_clk = ~pix_clk;
  always #10 cfg_clk = ~cfg_clk;

  // PORTS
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
  logic [31:0] bist_dout;
  logic        bist_ready;
  logic [7:0]  scan_out;

  nr3d dut (
    .pix_clk    (pix_clk),
    .cfg_clk    (cfg_clk),
    .pix_rst_n  (pix_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .in_tdata   (in_tdata),
    .in_tvalid  (in_tvalid),
    .in_tuser   (in_tuser),
    .in_tlast   (in_tlast),
    .in_tready  (in_tready),
    .out_tdata  (out_tdata),
    .out_tvalid (out_tvalid),
    .out_tuser  (out_tuser),
    .out_tlast  (out_tlast),
    .out_tready (out_tready),
    .prev_tdata (prev_tdata),
    .prev_tvalid(prev_tvalid),
    .prev_tuser (prev_tuser),
    .prev_tlast (prev_tlast),
    .prev_tready(prev_tready),
    .reg_req    (reg_req),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .bist_en    (1'b0),
    .bist_men   (6'd0),
    .bist_wen   (1'b0),
    .bist_ren   (1'b0),
    .bist_addr  (10'd0),
    .bist_din   (32'd0),
    .bist_bm    (32'd0),
    .bist_rsel  (3'd0),
    .bist_dout  (bist_dout),
    .bist_ready (bist_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $realtime, message);
  endfunction

  // FRAMES
  // Pixels are {C, Y}. The previous frame has the same size and its own values.
  localparam int MAX_W = 16;
  localparam int MAX_H = 16;

  int          width;
  int          height;
  logic        stalls;
  logic [15:0] frame_in   [MAX_H][MAX_W];
  logic [15:0] frame_prev [MAX_H][MAX_W];
  int          out_beats;

  function automatic int clamp(int row);
    return row < 0 ? 0 : row > height - 1 ? height - 1 : row;
  endfunction

  // REGISTERS
  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;
    @(posedge cfg_clk);
    #1;
    reg_req = 1'b1;
    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    if (reg_ack !== 1'b1) begin
      $display("FAIL row_store: no reg_ack");
      $fatal(1);
    end
    result = reg_rdata;
    #1;
    reg_req = 1'b0;
  endtask

  task automatic commit_frame_size();
    logic [31:0] status;
    int polls;
    reg_access(1'b1, 8'h04, {4'd0, 12'(height), 4'd0, 12'(width)}, status);
    reg_access(1'b1, 8'h00, {31'd0, temporal}, status);
    reg_access(1'b1, 8'h20, 32'h1, status);
    polls = 0;
    do begin
      reg_access(1'b0, 8'h24, 32'h0, status);
      polls++;
    end while (status[2] !== 1'b0 && polls < 200);
    if (status[2] !== 1'b0) begin
      $display("FAIL row_store: COMMIT_PENDING stays 1");
      $fatal(1);
    end
  endtask

  // STREAM DRIVERS
  // Beats change just after a rising edge, and a beat is taken at the edge after a falling edge
  // that sees valid and the registered ready together.
  task automatic send_input();
    @(posedge pix_clk);
    #1;
    for (int index = 0; index < width * height; index++) begin
      while (stalls && $urandom_range(3) == 0) begin
        in_tvalid = 1'b0;
        @(posedge pix_clk);
        #1;
      end
      in_tvalid = 1'b1;
      in_tdata = frame_in[index / width][index % width];
      in_tuser = index == 0;
      in_tlast = index % width == width - 1;
      do @(negedge pix_clk); while (in_tready !== 1'b1);
      @(posedge pix_clk);
      #1;
    end
    in_tvalid = 1'b0;
  endtask

  task automatic send_previous();
    @(posedge pix_clk);
    #1;
    for (int index = 0; index < width * height; index++) begin
      while (stalls && $urandom_range(3) == 0) begin
        prev_tvalid = 1'b0;
        @(posedge pix_clk);
        #1;
      end
      prev_tvalid = 1'b1;
      prev_tdata = frame_prev[index / width][index % width];
      prev_tuser = index == 0;
      prev_tlast = index % width == width - 1;
      do @(negedge pix_clk); while (prev_tready !== 1'b1);
      @(posedge pix_clk);
      #1;
    end
    prev_tvalid = 1'b0;
  endtask

  always @(negedge pix_clk)
    if (out_tvalid === 1'b1 && out_tready === 1'b1)
      out_beats++;

  always @(posedge pix_clk) begin
    #1;
    out_tready = !stalls || $urandom_range(4) != 0;
  end

  // SRAM PINS
  // Line SRAMs 0 to 3 and previous-frame SRAMs 0 and 1, as 0 to 5
  logic [5:0]       pin_men;
  logic [5:0]       pin_wen;
  logic [5:0]       pin_ren;
  logic [5:0][9:0]  pin_addr;
  logic [5:0][31:0] pin_din;

`define ROW_STORE_PINS(index, path) \
  assign pin_men[index]  = path.A_MEN; \
  assign pin_wen[index]  = path.A_WEN; \
  assign pin_ren[index]  = path.A_REN; \
  assign pin_addr[index] = path.A_ADDR; \
  assign pin_din[index]  = path.A_DIN;

  `ROW_STORE_PINS(0, dut.u_line_buffer.g_row[0].u_sram.u_macro)
  `ROW_STORE_PINS(1, dut.u_line_buffer.g_row[1].u_sram.u_macro)
  `ROW_STORE_PINS(2, dut.u_line_buffer.g_row[2].u_sram.u_macro)
  `ROW_STORE_PINS(3, dut.u_line_buffer.g_row[3].u_sram.u_macro)
  `ROW_STORE_PINS(4, dut.u_prev_buffer.u_cascade.g_row[0].u_sram.u_macro)
  `ROW_STORE_PINS(5, dut.u_prev_buffer.u_cascade.g_row[1].u_sram.u_macro)

  // SLOT MONITOR
  // Sampled at the falling edge, so each value is the one that the next rising edge acts on. Rows
  // and columns are counted from the slot enable and the frame width, H rows and two flush rows.
  logic             frame_on = 1'b0;
  logic             temporal;
  int               slot_x;
  int               slot_y;
  int               line_writes;
  int               prev_writes;
  int               slots;
  int               idle_cycles;
  logic             column_due = 1'b0;
  logic             prev_due = 1'b0;
  logic [4:0][15:0] column_expected;
  logic [2:0][15:0] prev_expected;
  logic [1:0][31:0] prev_stored_held;
  logic [2:0][15:0] prev_column_held;
  logic [2:0][2:0][7:0] prev_y_held;
  logic [7:0]       prev_c_held;

  always @(negedge pix_clk) begin
    logic go;
    logic odd;
    int   pair;
    go   = dut.column_go;
    odd  = slot_x % 2 == 1;
    pair = slot_x / 2;

    // Stage-2 columns loaded at the edge after the last slot
    if (column_due && dut.u_window.column !== column_expected)
      fail($sformatf("stage-2 column %h, expected %h", dut.u_window.column, column_expected));
    if (prev_due && dut.u_prev_window.column !== prev_expected)
      fail($sformatf("previous-frame stage-2 column %h, expected %h", dut.u_prev_window.column, prev_expected));
    column_due = 1'b0;
    prev_due = 1'b0;

    if (!frame_on) begin
      if (pin_men != '0)
        fail($sformatf("SRAM access between frames, A_MEN %b", pin_men));
    end else begin
      if (pin_men != '0 && !go)
        fail($sformatf("SRAM access without the slot enable, A_MEN %b", pin_men));

      for (int k = 0; k < 6; k++) begin
        // Writes: row y into line SRAM y mod 4 and previous-frame row y - 1 into SRAM (y - 1) mod 2,
        // pair p in slot 2p + 1 at address p
        if (pin_men[k] && pin_wen[k]) begin
          logic [31:0] pair_expected;
          if (k < 4) begin
            line_writes++;
            if (slot_y >= height)
              fail($sformatf("line SRAM %0d written in flush row %0d", k, slot_y));
            else if (k != slot_y % 4)
              fail($sformatf("row %0d written into line SRAM %0d", slot_y, k));
            else
              pair_expected = {frame_in[slot_y][2 * pair + 1], frame_in[slot_y][2 * pair]};
          end else begin
            prev_writes++;
            if (slot_y < 1 || slot_y > height || !temporal)
              fail($sformatf("previous-frame SRAM %0d written in row %0d", k - 4, slot_y));
            else if (k - 4 != (slot_y - 1) % 2)
              fail($sformatf("previous-frame row %0d written into SRAM %0d", slot_y - 1, k - 4));
            else
              pair_expected = {frame_prev[slot_y - 1][2 * pair + 1], frame_prev[slot_y - 1][2 * pair]};
          end
          if (!odd || pin_addr[k] != 10'(pair))
            fail($sformatf("SRAM %0d written at address %0d in column %0d", k, pin_addr[k], slot_x));
          else if (pin_din[k] !== pair_expected)
            fail($sformatf("SRAM %0d written with %h in column %0d of row %0d, expected %h", k, pin_din[k],
                           slot_x, slot_y, pair_expected));
        end

        // Reads: in slot 2p pair p + 1, or pair 0 of the next row in slot W - 2. Row y may read the
        // SRAMs of rows 0 to y of this frame, row y's for the next row's window.
        if (pin_men[k] && pin_ren[k]) begin
          if (odd || pin_addr[k] != (slot_x == width - 2 ? 10'd0 : 10'(pair + 1)))
            fail($sformatf("SRAM %0d read at address %0d in column %0d", k, pin_addr[k], slot_x));
          if (k < 4 && slot_y < 4 && k > slot_y)
            fail($sformatf("row %0d reads line SRAM %0d, which holds no row of this frame", slot_y, k));
          if (k >= 4 && (!temporal || (slot_y < 3 && k - 4 > slot_y - 1)))
            fail($sformatf("row %0d reads previous-frame SRAM %0d, which holds no row of this frame", slot_y, k - 4));
        end
        if (pin_men[k] && pin_wen[k] == pin_ren[k])
          fail($sformatf("SRAM %0d enabled with A_WEN %b and A_REN %b", k, pin_wen[k], pin_ren[k]));
      end

      // Every odd slot of a row that takes a beat writes its SRAM
      if (go && odd && slot_y < height && (pin_men[3:0] & pin_wen[3:0]) != 4'(1 << (slot_y % 4)))
        fail($sformatf("odd slot %0d of row %0d writes line SRAMs %b", slot_x, slot_y, pin_men[3:0] & pin_wen[3:0]));
      if (go && odd && temporal && slot_y >= 1 && slot_y <= height
          && (pin_men[5:4] & pin_wen[5:4]) != 2'(1 << ((slot_y - 1) % 2)))
        fail($sformatf("odd slot %0d of row %0d writes previous-frame SRAMs %b", slot_x, slot_y, pin_men[5:4] & pin_wen[5:4]));

      // Without the previous-frame stream its pin registers and window hold still, with their
      // clock gates closed
      if (!temporal && (dut.prev_stored !== prev_stored_held || dut.u_prev_window.column !== prev_column_held
                        || dut.prev_y !== prev_y_held || dut.prev_c !== prev_c_held))
        fail("previous-frame pin registers or window moved in a frame without the previous-frame stream");
      if (!temporal && (dut.u_prev_buffer.u_cascade.g_row[0].u_sram.capture !== 1'b0
                        || dut.u_prev_buffer.u_cascade.g_row[1].u_sram.capture !== 1'b0))
        fail("previous-frame pin register gate open in a frame without the previous-frame stream");

      // Stage-2 column of this slot: row j is row y - j, and the previous frame's y - 1 - j,
      // clamped to the frame
      if (!go && slot_y < height + 2)
        idle_cycles++;
      if (go) begin
        slots++;
        for (int j = 0; j < 5; j++)
          column_expected[j] = frame_in[clamp(slot_y - j)][slot_x];
        for (int j = 0; j < 3; j++)
          prev_expected[j] = frame_prev[clamp(slot_y - 1 - j)][slot_x];
        column_due = 1'b1;
        prev_due = temporal && slot_y >= 1;
        slot_x++;
        if (slot_x == width) begin
          slot_x = 0;
          slot_y++;
        end
      end
    end
  end

  // SCENARIO
  localparam int HEIGHTS[4] = '{5, 6, 7, 9};

  task automatic run_frame(input int frame_width, input int frame_height, input logic with_stalls,
                           input logic with_previous = 1'b1);
    int waited;
    width = frame_width;
    height = frame_height;
    stalls = with_stalls;
    temporal = with_previous;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        frame_in[y][x] = 16'($urandom);
        frame_prev[y][x] = 16'($urandom);
      end
    end
    commit_frame_size();

    @(negedge pix_clk);
    prev_stored_held = dut.prev_stored;
    prev_column_held = dut.u_prev_window.column;
    prev_y_held = dut.prev_y;
    prev_c_held = dut.prev_c;
    slot_x = 0;
    slot_y = 0;
    line_writes = 0;
    prev_writes = 0;
    slots = 0;
    idle_cycles = 0;
    out_beats = 0;
    frame_on = 1'b1;
    fork
      send_input();
      if (temporal)
        send_previous();
    join
    waited = 0;
    while (out_beats < width * height && waited < 20000) begin
      @(negedge pix_clk);
      waited++;
    end
    repeat (40) @(negedge pix_clk);
    frame_on = 1'b0;

    if (out_beats != width * height)
      fail($sformatf("%0d x %0d frame gave %0d output beats", width, height, out_beats));
    if (slot_y != height + 2 || slot_x != 0)
      fail($sformatf("%0d x %0d frame ran %0d rows and %0d columns of slots", width, height, slot_y, slot_x));
    if (line_writes != width * height / 2 || prev_writes != (temporal ? width * height / 2 : 0))
      fail($sformatf("%0d x %0d frame made %0d line and %0d previous-frame writes", width, height,
                     line_writes, prev_writes));
    $display("frame %0d x %0d, previous frame %0s: %0d slots, %0d cycles without one, %0d line and %0d previous-frame writes",
             width, height, temporal ? "read" : "off", slots, idle_cycles, line_writes, prev_writes);
  endtask

  initial begin
    int seed;
    $timeformat(-9, 2, " ns", 0);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    repeat (4) @(posedge cfg_clk);
    #1;
    pix_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (20) @(posedge cfg_clk);

    for (int pass = 0; pass < 2; pass++)
      for (int w = 8; w <= 10; w += 2)
        foreach (HEIGHTS[index])
          run_frame(w, HEIGHTS[index], pass == 1);
    run_frame(8, 5, 1'b1, 1'b0);
    run_frame(10, 9, 1'b1, 1'b0);
    run_frame(10, 6, 1'b1);

    if (errors == 0) begin
      $display("PASS row_store");
      $finish;
    end else begin
      $display("FAIL row_store: %0d errors", errors);
      $fatal(1);
    end
  end

  // WATCHDOG
  initial begin
    #5ms;
    $display("FAIL row_store: watchdog");
    $fatal(1);
  end

endmodule
