`timescale 1ns/1ps

module nr3d_tb;

  `include "cases.svh"

  // WINDOW WIDTH
  // Sign-off builds the default width. Other widths are built with BENCH_WINDOW_WIDTH and their own cases.
`ifdef BENCH_WINDOW_WIDTH
  localparam int WINDOW_WIDTH = `BENCH_WINDOW_WIDTH;
`else
  localparam int WINDOW_WIDTH = 3;
`endif

  // LIMITS
  localparam int LAG = WINDOW_WIDTH == 7 ? 4 : 2;
  localparam int LATENCY_BOUND = 24;
  localparam int SLOT_PIXELS = 16384;           // largest frame whose latency is measured
  localparam int ERRORS_SHOWN = 20;
  localparam int FRAMES_KEPT = 1024;

  // RANDOM STREAMS
  localparam int STREAM_INPUT = 0;
  localparam int STREAM_PREV = 1;
  localparam int STREAM_OUTPUT = 2;
  localparam int STREAM_SCENARIO = 3;
  localparam int STREAM_NOISE = 4;

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_RANGE = 8'h08;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h20;
  localparam logic [7:0] ADDRESS_STATUS = 8'h24;
  localparam logic [31:0] STREAM_ERR = 32'h1;
  localparam logic [31:0] PREV_ERR = 32'h2;
  localparam logic [31:0] COMMIT_PENDING = 32'h4;

  // TYPES
  typedef struct packed {
    logic [15:0] data;
    logic        user;
    logic        last;
    logic        opens;        // first beat of a frame as the bench sent it
    logic        closes;       // last beat of a frame as the bench sent it
    logic        marked;       // the beat whose time an error check counts from
    int          gap;          // idle cycles ahead of the beat
    int          tag;          // slot * SLOT_PIXELS + index, or -1
    int          frame;        // the bench's frame number
  } beat_t;

  typedef struct packed {
    int   case_id;
    int   width;
    int   height;
    int   lines;
    int   checked_lines;
    int   alternatives;
    int   first_image;
    int   second_image;
    int   slot;
    int   serial;
    int   input_frame;         // the bench's number of the input frame
    logic prev_marked;         // values after the marked previous-frame beat are free
  } frame_t;

  typedef struct packed {
    longint      due;
    logic [31:0] value;
    logic [31:0] known;
  } bist_read_t;

  // CLOCKS AND RESETS
  real pix_period;
  real cfg_period;
  real pix_drive;
  real cfg_drive;
  logic pix_clk;
  logic cfg_clk;
  logic pix_rst_n;
  logic cfg_rst_n;

  // PORTS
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
  logic        bist_en;
  logic [5:0]  bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [9:0]  bist_addr;
  logic [31:0] bist_din;
  logic [31:0] bist_bm;
  logic [2:0]  bist_rsel;
  logic [31:0] bist_dout;
  logic        bist_ready;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

`ifdef BENCH_WINDOW_WIDTH
  nr3d #(.WINDOW_WIDTH(WINDOW_WIDTH)) dut (
`else
  nr3d dut (
`endif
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
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .bist_rsel  (bist_rsel),
    .bist_dout  (bist_dout),
    .bist_ready (bist_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // TEST DATA
  logic [15:0] pixels [0:PIXEL_WORDS-1];
  logic [31:0] cases [0:CASE_COUNT*CASE_WORDS-1];

  // RUN STATE
  string  test_name;
  string  cases_folder;
  int     error_count;
  longint pix_cycle;
  int     pix_edges_since_reset;
  longint cfg_cycle;
  longint watchdog_cycles;
  logic   checks_on;
  logic   cfg_checks_on;
  longint unsigned random_state [0:4];
  logic   ready_to_run = 1'b0;
  logic   trace;
  logic   run_done = 1'b0;

  // FIGURES
  int     input_stall_cycles;
  int     output_gap_cycles;
  int     latency_max;
  int     frames_checked;
  int     beats_checked;
  logic   latency_asserted;

  // ERRORS AND THE END OF A RUN
  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN)
      $display("ERROR at %0.2f ns: %s", $realtime, message);
    if (error_count == ERRORS_SHOWN)
      $display("ERROR further errors are counted only");
  endfunction

  function automatic void finish_run();
    $display("SUMMARY %s: %0d frames checked, %0d beats compared, %0d pixel cycles, %0d errors",
             test_name, frames_checked, beats_checked, pix_cycle, error_count);
    $display("FIGURE cycles %0d", pix_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL in %s with %0d errors", test_name, error_count);
    $finish;
  endfunction

  // An abort ends the run from a process of its own, which keeps every caller small.
  logic aborting;

  function automatic void abort(string message);
    fail(message);
    aborting = 1'b1;
  endfunction

  initial begin
    aborting = 1'b0;
    wait (aborting === 1'b1);
    finish_run();
  end

  // RANDOM NUMBERS
  function automatic int unsigned random_next(int stream);
    longint unsigned state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    random_state[stream] = state;
    return state[63:32];
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random_next(stream) % limit);
  endfunction

  function automatic logic chance(int stream, int percent);
    return percent > 0 && random_below(stream, 100) < percent;
  endfunction

  // CASE RECORDS
  `define CASE_WORD(id, field) int'(cases[(id) * CASE_WORDS + (field)])
  `define CASE_WIDTH(id) `CASE_WORD(id, FIELD_WIDTH)
  `define CASE_HEIGHT(id) `CASE_WORD(id, FIELD_HEIGHT)

  // REGISTER RESET VALUES AND FIELDS
  function automatic logic [31:0] register_reset(int index);
    case (index)
      1: return 32'h0400_0500;
      2: return 32'h0002_0010;
      3: return 32'h1235_7ACF;
      4: return 32'h0000_0001;
      5: return 32'h0008_0008;
      6: return 32'h00C0_0040;
      7: return 32'hFC84_0200;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] register_mask(int index);
    case (index)
      0: return 32'h0000_0001;
      1: return 32'h0FFF_0FFF;
      2: return 32'h0007_01FF;
      3: return 32'hFFFF_FFFF;
      4: return 32'h0000_000F;
      5: return 32'h00FF_07FF;
      6: return 32'h0FFF_0FFF;
      7: return 32'hFFFF_0FFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic is_register(logic [7:0] address);
    return address[1:0] == 2'b00 && address < ADDRESS_COMMIT;
  endfunction

  // CLOCKS
  initial begin
    pix_period = 9.26;
    cfg_period = 20.0;
    if ($value$plusargs("period_ns=%f", pix_period))
      $display("pix_clk period %0.3f ns", pix_period);
    pix_drive = 0.2 * pix_period;
    cfg_drive = 0.3 * cfg_period;
    pix_clk = 1'b0;
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  // The configuration clock starts 3.713 ns late so that its edges never meet a pixel clock edge.
  initial begin
    cfg_clk = 1'b0;
    #3.713;
    forever begin
      cfg_clk = 1'b1;
      #(cfg_period / 2.0);
      cfg_clk = 1'b0;
      #(cfg_period / 2.0);
    end
  end

  // STIMULUS STATE
  beat_t  input_queue[$];
  beat_t  input_beat;
  logic   input_busy;
  int     input_wait;
  int     input_gap_percent;
  logic   sensor_mode;
  int     input_lost [0:63];
  int     in_tag;
  logic   in_opens;
  logic   in_closes;
  logic   in_marked;
  int     in_frame;

  beat_t  prev_queue[$];
  beat_t  prev_beat;
  logic   prev_busy;
  int     prev_wait;
  int     prev_gap_percent;
  logic   prev_flood;
  logic   prev_marked;
  logic   prev_closes;

  int     output_stall_percent;
  logic   output_blocked;
  logic   bist_driven;

  beat_t  scratch[$];
  int     frame_counter;

  // INPUT SOURCE
  // In sensor mode a beat is offered for one cycle only, and lost if it is not taken.
  initial begin
    input_busy = 1'b0;
    input_wait = -1;
    in_tvalid = 1'b0;
    in_tdata = 16'h0000;
    in_tuser = 1'b0;
    in_tlast = 1'b0;
    in_tag = -1;
    in_opens = 1'b0;
    in_closes = 1'b0;
    in_marked = 1'b0;
    in_frame = 0;
    forever begin
      @(posedge pix_clk);
      if (input_busy && in_tvalid === 1'b1 && in_tready === 1'b1) begin
        input_busy = 1'b0;
      end else if (input_busy && sensor_mode) begin
        input_busy = 1'b0;
        input_lost[input_beat.frame % 64]++;
      end
      #(pix_drive);
      if (!input_busy && input_queue.size() > 0) begin
        if (input_wait < 0)
          input_wait = input_queue[0].gap;
        if (input_wait > 0) begin
          input_wait--;
        end else if (sensor_mode || !chance(STREAM_INPUT, input_gap_percent)) begin
          input_beat = input_queue.pop_front();
          input_busy = 1'b1;
          input_wait = -1;
        end
      end
      if (input_busy) begin
        in_tvalid = 1'b1;
        in_tdata = input_beat.data;
        in_tuser = input_beat.user;
        in_tlast = input_beat.last;
        in_tag = input_beat.tag;
        in_opens = input_beat.opens;
        in_closes = input_beat.closes;
        in_marked = input_beat.marked;
        in_frame = input_beat.frame;
      end else begin
        in_tvalid = 1'b0;
        in_tdata = 16'(random_next(STREAM_INPUT));
        in_tuser = random_next(STREAM_INPUT) % 2 == 1;
        in_tlast = random_next(STREAM_INPUT) % 2 == 1;
        in_tag = -1;
        in_opens = 1'b0;
        in_closes = 1'b0;
        in_marked = 1'b0;
      end
    end
  end

  // PREVIOUS-FRAME SOURCE
  // In flood mode junk beats are offered whenever nothing else is, for runs in which blending stays off.
  initial begin
    prev_busy = 1'b0;
    prev_wait = -1;
    prev_tvalid = 1'b0;
    prev_tdata = 16'h0000;
    prev_tuser = 1'b0;
    prev_tlast = 1'b0;
    prev_marked = 1'b0;
    prev_closes = 1'b0;
    forever begin
      @(posedge pix_clk);
      if (prev_busy && prev_tvalid === 1'b1 && prev_tready === 1'b1)
        prev_busy = 1'b0;
      #(pix_drive);
      if (!prev_busy && prev_queue.size() == 0 && prev_flood)
        send_junk(1);
      if (!prev_busy && prev_queue.size() > 0) begin
        if (prev_wait < 0)
          prev_wait = prev_queue[0].gap;
        if (prev_wait > 0) begin
          prev_wait--;
        end else if (!chance(STREAM_PREV, prev_gap_percent)) begin
          prev_beat = prev_queue.pop_front();
          prev_busy = 1'b1;
          prev_wait = -1;
        end
      end
      if (prev_busy) begin
        prev_tvalid = 1'b1;
        prev_tdata = prev_beat.data;
        prev_tuser = prev_beat.user;
        prev_tlast = prev_beat.last;
        prev_marked = prev_beat.marked;
        prev_closes = prev_beat.closes;
      end else begin
        prev_tvalid = 1'b0;
        prev_tdata = 16'(random_next(STREAM_PREV));
        prev_tuser = random_next(STREAM_PREV) % 2 == 1;
        prev_tlast = random_next(STREAM_PREV) % 2 == 1;
        prev_marked = 1'b0;
        prev_closes = 1'b0;
      end
    end
  end

  // OUTPUT READY
  initial begin
    out_tready = 1'b1;
    forever begin
      @(posedge pix_clk);
      #(pix_drive);
      out_tready = !output_blocked && !chance(STREAM_OUTPUT, output_stall_percent);
    end
  end

  // UNUSED INPUTS
  // Scan inputs and, outside BIST, every BIST input but bist_en toggle at random to show they are ignored.
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    bist_en = 1'b0;
    bist_men = 6'h00;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = 10'h000;
    bist_din = 32'h0;
    bist_bm = 32'h0;
    bist_rsel = 3'h0;
    forever begin
      @(posedge pix_clk);
      #(pix_drive);
      scan_in = 8'(random_next(STREAM_NOISE));
      if (!bist_driven) begin
        bist_en = 1'b0;
        bist_men = 6'(random_next(STREAM_NOISE));
        bist_wen = random_next(STREAM_NOISE) % 2 == 1;
        bist_ren = random_next(STREAM_NOISE) % 2 == 1;
        bist_addr = 10'(random_next(STREAM_NOISE));
        bist_din = random_next(STREAM_NOISE);
        bist_bm = random_next(STREAM_NOISE);
        bist_rsel = 3'(random_next(STREAM_NOISE));
      end
    end
  end

  // PIXEL-SIDE MONITOR STATE
  int     accept_edge [0:1][0:SLOT_PIXELS-1];
  logic   in_frame_open;
  int     started_frame;
  longint inputs_accepted;
  logic   input_mark_seen;
  real    input_mark_time;
  logic   no_frame_start;
  longint frame_start_edge [0:63];

  longint prevs_accepted;
  logic   prev_mark_seen;
  longint prev_mark_edge;
  real    prev_mark_time;
  logic   prev_must_idle;
  logic   prev_between;
  logic   prev_quiet_check;
  int     flushing_frame;

  frame_t expect_queue[$];
  int     out_index;
  int     out_alive;
  logic   out_seen;
  longint out_first_edge;
  logic   out_stalled;
  logic [17:0] out_stalled_payload;
  logic [17:0] out_hold_payload;
  logic   out_frame_open;
  int     frame_outcome [0:FRAMES_KEPT-1];
  int     frame_serial;
  int     frames_done;
  longint last_output_edge;

  logic [31:0] sram_value [0:5][0:1023];
  logic [31:0] sram_known [0:5][0:1023];
  int          sram_generation [0:5][0:1023];
  int          frames_sent;
  bist_read_t  bist_pending[$];
  logic [31:0] bist_expected;
  logic [31:0] bist_expected_known;
  logic        bist_en_before;
  longint      bist_reads;
  longint      bist_writes;

  // RELEASE TIMING STATE
  logic   pix_in_reset;
  logic   bist_held;                 // bist_en 1 from the pixel reset up to edge 4
  logic   tready_rule;               // armed by a run whose reset meets the conditions of the in_tready rule
  logic   tready_temporal;           // TEMPORAL_EN of the set that the pixel side will hold
  logic   tready_power_up;           // both resets, the configuration reset released last
  int     cfg_after_edge5;           // cfg_clk edges since pixel edge 5, or -1
  real    request_first_time;        // cfg_clk edge after which the earliest and the latest count start, or -1
  real    request_last_time;
  int     pix_after_first;
  int     pix_after_last;
  int     tready_earliest;
  int     tready_latest;

  // PIXEL-SIDE MONITOR
  always @(posedge pix_clk) begin
    pix_cycle++;
    if (pix_cycle > watchdog_cycles)
      abort($sformatf("watchdog: %s did not finish within %0d pixel cycles", test_name, watchdog_cycles));
    if (checks_on) begin
      if (pix_rst_n !== 1'b1) begin
        pixel_reset_checks();
      end else begin
        pix_edges_since_reset++;
        release_monitor();
        input_monitor();
        prev_monitor();
        output_monitor();
        bist_monitor();
      end
    end
  end

  function automatic void pixel_reset_checks();
    if (!pix_in_reset)
      bist_held = 1'b1;
    pix_in_reset = 1'b1;
    if (bist_en !== 1'b1)
      bist_held = 1'b0;
    if (in_tready !== 1'b0 || prev_tready !== 1'b0 || out_tvalid !== 1'b0 || bist_ready !== 1'b0)
      fail($sformatf("pixel reset: in_tready %b prev_tready %b out_tvalid %b bist_ready %b, all must be 0",
                     in_tready, prev_tready, out_tvalid, bist_ready));
    if (out_tdata !== 16'h0 || out_tuser !== 1'b0 || out_tlast !== 1'b0 || bist_dout !== 32'h0)
      fail("pixel reset: data outputs are not 0");
    pix_edges_since_reset = 0;
    out_index = 0;
    out_seen = 1'b0;
    out_stalled = 1'b0;
    out_hold_payload = 18'h0;
    out_frame_open = 1'b0;
    in_frame_open = 1'b0;
    prev_between = 1'b0;
    flushing_frame = -1;
    bist_pending.delete();
    bist_expected = 32'h0;
    bist_expected_known = 32'hFFFF_FFFF;
    bist_en_before = 1'b0;
  endfunction

  // Edge n is the n-th pix_clk edge at which pix_rst_n is 1, and the monitor sees at edge n what edge n - 1 drove.
  // No output rises before edge 4, where bist_ready rises if bist_en is held. in_tready rises three edges after the
  // pixel side sees the copy request, which a run arms for a reset that the rule covers.
  function automatic void release_monitor();
    int edge_number;
    edge_number = pix_edges_since_reset;
    pix_in_reset = 1'b0;
    if (edge_number <= 4) begin
      if (in_tready === 1'b1 || prev_tready === 1'b1 || out_tvalid === 1'b1 || bist_ready === 1'b1)
        fail($sformatf("in_tready %b prev_tready %b out_tvalid %b bist_ready %b at pixel edge %0d after the %s",
                       in_tready, prev_tready, out_tvalid, bist_ready, edge_number - 1,
                       "release, none may rise before edge 4"));
      if (bist_en !== 1'b1)
        bist_held = 1'b0;
    end
    if (edge_number == 5 && bist_held && bist_ready !== 1'b1)
      fail("bist_ready did not rise at pixel edge 4 after the release with bist_en held");
    if (edge_number == 5 && tready_rule && !tready_power_up)
      cfg_after_edge5 = 0;
    if (!tready_rule || request_first_time < 0.0)
      return;

    // IN_TREADY AFTER THE COPY REQUEST
    if ($realtime > request_first_time) begin
      pix_after_first++;
      if (pix_after_first == 1)
        tready_earliest = edge_number + 3;
    end
    if (request_last_time >= 0.0 && $realtime > request_last_time) begin
      pix_after_last++;
      if (pix_after_last == 2)
        tready_latest = edge_number + 3;
    end
    if (in_tready === 1'b1) begin
      if (tready_earliest < 0 || edge_number - 1 < tready_earliest)
        fail($sformatf("in_tready rose at pixel edge %0d after the release, before the copy request allows",
                       edge_number - 1));
      else if (tready_latest >= 0 && edge_number - 1 > tready_latest)
        fail($sformatf("in_tready rose at pixel edge %0d after the release, the copy request gives edges %0d to %0d",
                       edge_number - 1, tready_earliest, tready_latest));
      if (prev_tready !== tready_temporal)
        fail($sformatf("prev_tready is %b when in_tready rises after a reset, TEMPORAL_EN is %b", prev_tready,
                       tready_temporal));
      if (trace)
        $display("TRACE %0.2f ns: in_tready rose at pixel edge %0d, the rule gives %0d to %0d", $realtime,
                 edge_number - 1, tready_earliest, tready_latest);
      tready_rule = 1'b0;
    end else if (prev_tready !== 1'b0) begin
      fail("prev_tready rose before in_tready after a reset");
    end else if (tready_latest >= 0 && edge_number - 1 > tready_latest) begin
      fail($sformatf("in_tready had not risen by pixel edge %0d after the release", tready_latest));
      tready_rule = 1'b0;
    end
  endfunction

  // A run arms the rule before the reset whose release it covers.
  function automatic void arm_tready_rule(logic temporal, logic power_up);
    tready_rule = 1'b1;
    tready_temporal = temporal;
    tready_power_up = power_up;
    cfg_after_edge5 = -1;
    request_first_time = -1.0;
    request_last_time = -1.0;
    pix_after_first = 0;
    pix_after_last = 0;
    tready_earliest = -1;
    tready_latest = -1;
  endfunction

  function automatic void input_monitor();
    if (in_tready !== 1'b0 && in_tready !== 1'b1)
      fail("in_tready is unknown");
    if (in_tvalid === 1'b1 && in_tready === 1'b1) begin
      inputs_accepted++;
      if (flushing_frame >= 0)
        fail($sformatf("an input beat was taken during the flush or drain of frame %0d", flushing_frame));
      if (in_tag >= 0)
        accept_edge[in_tag / SLOT_PIXELS][in_tag % SLOT_PIXELS] = int'(pix_cycle);
      if (in_opens) begin
        in_frame_open = 1'b1;
        started_frame = in_frame;
        if (trace)
          $display("TRACE %0.2f ns: frame %0d starts, %0d previous-frame beats taken so far", $realtime, in_frame,
                   prevs_accepted);
        frame_start_edge[in_frame % 64] = pix_cycle;
        if (no_frame_start)
          fail("a frame started while BIST was requested");
      end
      if (in_opens)
        prev_between = 1'b0;
      if (in_closes) begin
        in_frame_open = 1'b0;
        foreach (expect_queue[index])
          if (expect_queue[index].input_frame == in_frame && expect_queue[index].lines == expect_queue[index].height)
            flushing_frame = in_frame;
      end
      if (in_marked) begin
        input_mark_seen = 1'b1;
        input_mark_time = $realtime;
      end
    end else if (in_frame_open && in_tvalid === 1'b1) begin
      input_stall_cycles++;
    end
  endfunction

  function automatic void prev_monitor();
    if (prev_tready !== 1'b0 && prev_tready !== 1'b1)
      fail("prev_tready is unknown");
    if (prev_tvalid === 1'b1 && prev_tready === 1'b1) begin
      prevs_accepted++;
      if (prev_flood)
        fail("a previous-frame beat was taken while temporal blending was off");
      if (prev_between && prev_quiet_check)
        fail("a previous-frame beat was taken between the end of one previous frame and the next frame's start");
      if (prev_closes)
        prev_between = 1'b1;
      if (prev_marked) begin
        prev_mark_seen = 1'b1;
        prev_mark_edge = pix_cycle;
        prev_mark_time = $realtime;
      end
    end
    if (prev_must_idle && (in_frame_open || out_frame_open) && prev_tready !== 1'b0)
      fail("prev_tready is 1 in a frame with temporal blending off");
  endfunction

  function automatic void output_monitor();
    logic [17:0] payload;
    payload = {out_tuser, out_tlast, out_tdata};
    if (out_tvalid !== 1'b0 && out_tvalid !== 1'b1) begin
      fail("out_tvalid is unknown");
      return;
    end
    if (out_stalled && (out_tvalid !== 1'b1 || payload !== out_stalled_payload))
      fail("the output beat changed or was withdrawn while out_tready was 0");
    if (out_tvalid === 1'b0 && payload !== out_hold_payload)
      fail($sformatf("out_tdata, out_tuser or out_tlast changed without a transfer (%h after %h)",
                     payload, out_hold_payload));
    if (out_tvalid === 1'b1 && !out_seen) begin
      out_seen = 1'b1;
      out_first_edge = pix_cycle;
    end
    if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
      output_beat();
      out_seen = 1'b0;
      out_stalled = 1'b0;
      out_hold_payload = payload;
      last_output_edge = pix_cycle;
    end else begin
      out_stalled = out_tvalid === 1'b1;
      out_stalled_payload = payload;
      if (out_frame_open && out_tready === 1'b1 && out_tvalid === 1'b0)
        output_gap_cycles++;
    end
  endfunction

  function automatic void output_beat();
    frame_t frame;
    int x;
    int y;
    int alive;
    logic checked;
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected output beat %h (tuser %b, tlast %b)", out_tdata, out_tuser, out_tlast));
      return;
    end
    frame = expect_queue[0];
    x = out_index % frame.width;
    y = out_index / frame.width;
    if (out_index == 0) begin
      out_alive = (1 << frame.alternatives) - 1;
      out_frame_open = 1'b1;
    end
    if (out_tuser !== (out_index == 0) || out_tlast !== (x == frame.width - 1))
      fail($sformatf("case %0d pixel (%0d, %0d): tuser %b tlast %b, framing expects %b %b", frame.case_id, x, y,
                     out_tuser, out_tlast, out_index == 0, x == frame.width - 1));
    checked = y < frame.checked_lines;
    if (frame.prev_marked && prev_mark_seen && out_first_edge > prev_mark_edge)
      checked = 1'b0;
    if (checked) begin
      alive = out_alive;
      if (pixels[frame.first_image + out_index] !== out_tdata)
        alive = alive & ~1;
      if (frame.alternatives > 1 && pixels[frame.second_image + out_index] !== out_tdata)
        alive = alive & ~2;
      if (alive == 0 && out_alive != 0) begin
        if (frame.alternatives > 1)
          fail($sformatf("case %0d pixel (%0d, %0d): output %h, expected %h or %h", frame.case_id, x, y, out_tdata,
                         pixels[frame.first_image + out_index], pixels[frame.second_image + out_index]));
        else
          fail($sformatf("case %0d pixel (%0d, %0d): output %h, expected %h", frame.case_id, x, y, out_tdata,
                         pixels[frame.first_image + out_index]));
      end
      out_alive = alive;
      beats_checked++;
    end
    if (frame.slot >= 0)
      latency_check(frame, x, y);
    out_index++;
    if (out_index == frame.lines * frame.width) begin
      if (trace)
        $display("TRACE %0.2f ns: output of case %0d complete, outcome %0d, %0d previous-frame beats taken so far",
                 $realtime, frame.case_id, out_alive, prevs_accepted);
      frame_outcome[frame.serial % FRAMES_KEPT] = out_alive;
      if (frame.input_frame == flushing_frame)
        flushing_frame = -1;
      frames_done++;
      if (out_alive != 0 && frame.checked_lines > 0)
        frames_checked++;
      out_index = 0;
      out_frame_open = 1'b0;
      void'(expect_queue.pop_front());
    end
  endfunction

  function automatic void latency_check(frame_t frame, int x, int y);
    int completing;
    int bound;
    int latency;
    completing = x + LAG < frame.width ? x + LAG : frame.width - 1;
    if (y <= frame.height - 3) begin
      completing = completing + (y + 2) * frame.width;
      bound = LATENCY_BOUND;
    end else begin
      completing = completing + (frame.height - 1) * frame.width;
      bound = (y == frame.height - 2 ? frame.width : 2 * frame.width) + LATENCY_BOUND;
    end
    latency = int'(out_first_edge) - accept_edge[frame.slot][completing];
    if (y <= frame.height - 3 && latency > latency_max)
      latency_max = latency;
    if (latency_asserted && latency > bound)
      fail($sformatf("case %0d pixel (%0d, %0d): latency %0d cycles, the bound is %0d", frame.case_id, x, y,
                     latency, bound));
  endfunction

  function automatic void bist_monitor();
    bist_read_t read;
    int select;
    logic [31:0] word;
    while (bist_pending.size() > 0 && bist_pending[0].due <= pix_cycle) begin
      read = bist_pending.pop_front();
      bist_expected = read.value;
      bist_expected_known = read.known;
    end
    if (((bist_dout ^ bist_expected) & bist_expected_known) !== 32'h0)
      fail($sformatf("bist_dout %h, expected %h (bits %h known)", bist_dout, bist_expected, bist_expected_known));
    if (bist_ready !== 1'b0 && bist_ready !== 1'b1)
      fail("bist_ready is unknown");
    if (!bist_en_before && bist_ready === 1'b1)
      fail("bist_ready is 1 one edge after bist_en was 0");
    if (bist_ready === 1'b1 && (in_tready !== 1'b0 || out_tvalid !== 1'b0))
      fail("in_tready or out_tvalid is 1 while the SRAMs belong to BIST");
    if (bist_en === 1'b1 && bist_ready === 1'b1 && (bist_wen === 1'b1 || bist_ren === 1'b1)) begin
      for (int sram = 0; sram < 6; sram++) begin
        if (bist_men[sram] === 1'b1 && bist_wen === 1'b1) begin
          sram_value[sram][bist_addr] = (sram_value[sram][bist_addr] & ~bist_bm) | (bist_din & bist_bm);
          sram_known[sram][bist_addr] = sram_known_bits(sram, int'(bist_addr)) | bist_bm;
          sram_generation[sram][bist_addr] = frames_sent;
          bist_writes++;
        end
      end
      if (bist_ren === 1'b1) begin
        select = int'(bist_rsel);
        read.due = pix_cycle + 4;
        if (select > 5) begin
          read.value = 32'h0;
          read.known = 32'hFFFF_FFFF;
        end else if (bist_men[select] === 1'b1) begin
          word = sram_value[select][bist_addr];
          read.value = word;
          read.known = sram_known_bits(select, int'(bist_addr));
        end else begin
          read.value = 32'h0;
          read.known = 32'h0;
        end
        bist_pending.push_back(read);
        bist_reads++;
      end
    end
    bist_en_before = bist_en === 1'b1;
  endfunction

  // A frame overwrites the line buffers, so what BIST wrote before it is no longer known.
  function automatic logic [31:0] sram_known_bits(int sram, int address);
    return sram_generation[sram][address] == frames_sent ? sram_known[sram][address] : 32'h0;
  endfunction

  // CONFIGURATION-SIDE MONITOR
  int          cfg_settle;
  int          cfg_edges_since_reset;
  logic        request_sampled;
  logic        request_due;
  logic        request_was_read;
  logic [31:0] read_hold;
  logic [31:0] register_model [0:7];
  real         cfg_drive_time;
  real         pix_drive_time;

  always @(posedge cfg_clk) begin
    cfg_cycle++;
    if (cfg_checks_on) begin
      if (cfg_rst_n !== 1'b1) begin
        if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
          fail("configuration reset: reg_ack and reg_rdata must be 0");
        cfg_settle = 2;
        cfg_edges_since_reset = 0;
        read_hold = 32'h0;
        request_sampled = 1'b0;
        request_due = 1'b0;
      end else begin
        register_monitor();
      end
    end
    copy_request_edges();
  end

  // The copy request that a pixel reset alone raises leaves at cfg_clk edge c + 3, where c is the first edge after
  // pixel edge 5, or a cycle later if the acknowledge is seen an edge late. After power-up, with pixel edge 5 before
  // configuration edge 2, it leaves at configuration edge 7.
  function automatic void copy_request_edges();
    if (!tready_rule || request_last_time >= 0.0)
      return;
    if (cfg_after_edge5 >= 0) begin
      cfg_after_edge5++;
      if (cfg_after_edge5 == 4)
        request_first_time = $realtime;
      if (cfg_after_edge5 == 5)
        request_last_time = $realtime;
    end else if (tready_power_up && cfg_rst_n === 1'b1 && cfg_edges_since_reset == 2 && pix_edges_since_reset < 5) begin
      fail("pixel edge 5 came after configuration edge 2 at power-up, so the in_tready rule does not apply");
      tready_rule = 1'b0;
    end else if (tready_power_up && cfg_rst_n === 1'b1 && cfg_edges_since_reset == 7) begin
      request_first_time = $realtime;
      request_last_time = $realtime;
    end
  endfunction

  // Edges 1 and 2 after a configuration reset fall in the synchronized reset, and a request is first taken at edge 3.
  function automatic void register_monitor();
    cfg_edges_since_reset++;
    if (reg_ack === 1'b1) begin
      if (!request_sampled)
        fail("reg_ack is 1 without a request at the edge before");
      if (cfg_edges_since_reset <= 3)
        fail($sformatf("reg_ack rose at configuration edge %0d after the release, a request is first taken at edge 3",
                       cfg_edges_since_reset - 1));
      if (request_sampled && request_was_read)
        read_hold = reg_rdata;
    end else if (reg_ack !== 1'b0) begin
      fail("reg_ack is unknown");
    end else if (request_due) begin
      fail("a register request was not acknowledged in the next cycle");
    end
    if (reg_rdata !== read_hold)
      fail($sformatf("reg_rdata changed to %h without a read", reg_rdata));
    request_sampled = reg_ack === 1'b0 && reg_req === 1'b1;
    request_due = request_sampled && cfg_settle == 0;
    request_was_read = reg_wr === 1'b0;
    if (cfg_settle > 0)
      cfg_settle--;
  endfunction

  // TIME
  task automatic pix_step();
    @(posedge pix_clk);
    #(pix_drive);
    pix_drive_time = $realtime;
  endtask

  task automatic wait_pix(int cycles);
    repeat (cycles) @(posedge pix_clk);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  task automatic cfg_align();
    if ($realtime != cfg_drive_time) begin
      @(posedge cfg_clk);
      #(cfg_drive);
      cfg_drive_time = $realtime;
    end
  endtask

  // REGISTER DRIVER
  // One process performs every access, so the scenario's calls stay small.
  logic        command_waiting;
  logic        command_done;
  logic        command_write;
  logic [7:0]  command_address;
  logic [31:0] command_data;
  logic [31:0] command_expected;
  logic [31:0] command_mask;
  logic        command_model;
  logic [31:0] command_result;
  string       command_note;

  task automatic reg_idle();
    reg_req = 1'b0;
    reg_wr = random_next(STREAM_SCENARIO) % 2 == 1;
    reg_addr = 8'(random_next(STREAM_SCENARIO));
    reg_wdata = random_next(STREAM_SCENARIO);
  endtask

  initial begin
    int waited;
    logic [31:0] expected;
    logic [31:0] mask;
    command_waiting = 1'b0;
    command_done = 1'b0;
    forever begin
      wait (command_waiting === 1'b1);
      command_waiting = 1'b0;
      cfg_align();
      reg_req = 1'b1;
      reg_wr = command_write;
      reg_addr = command_address;
      reg_wdata = command_write ? command_data : random_next(STREAM_SCENARIO);
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 64);
      if (reg_ack !== 1'b1)
        abort($sformatf("no reg_ack for %s of address %h", command_write ? "a write" : "a read", command_address));
      command_result = reg_rdata;
      if (trace)
        $display("TRACE %0.2f ns: register %s %h data %h", $realtime, command_write ? "write" : "read",
                 command_address, command_write ? command_data : command_result);
      if (command_write && is_register(command_address))
        register_model[command_address >> 2] = command_data & register_mask(command_address >> 2);
      expected = command_expected;
      mask = command_mask;
      if (command_model) begin
        expected = is_register(command_address) ? register_model[command_address >> 2] : 32'h0;
        mask = 32'hFFFF_FFFF;
      end
      if (!command_write && command_address == ADDRESS_STATUS && command_result[31:3] !== 29'h0)
        fail($sformatf("STATUS reads %h, its unused bits must be 0", command_result));
      if (!command_write && (command_result & mask) !== (expected & mask))
        fail($sformatf("register %h reads %h%s, expected %h in bits %h", command_address, command_result,
                       command_note, expected, mask));
      #(cfg_drive);
      cfg_drive_time = $realtime;
      reg_idle();
      command_done = 1'b1;
    end
  end

  task automatic reg_command(input logic write, input logic [7:0] address, input logic [31:0] data,
                             input logic model, input logic [31:0] expected, input logic [31:0] mask,
                             input string note);
    command_write = write;
    command_address = address;
    command_data = data;
    command_model = model;
    command_expected = expected;
    command_mask = mask;
    command_note = note;
    command_done = 1'b0;
    command_waiting = 1'b1;
    wait (command_done === 1'b1);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    reg_command(1'b1, address, data, 1'b0, 32'h0, 32'h0, "");
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_command(1'b0, address, 32'h0, address != ADDRESS_STATUS, 32'h0, 32'h0, "");
    data = command_result;
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_command(1'b0, ADDRESS_STATUS, 32'h0, 1'b0, 32'h0, 32'h0, "");
    status = command_result;
  endtask

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string when);
    reg_command(1'b0, ADDRESS_STATUS, 32'h0, 1'b0, expected, mask, {" ", when});
  endtask

  task automatic check_all_registers();
    logic [31:0] value;
    for (int index = 0; index < 8; index++)
      reg_read(8'(4 * index), value);
    reg_read(ADDRESS_COMMIT, value);
  endtask

  task automatic write_case_registers(input int id);
    for (int index = 0; index < 8; index++)
      reg_write(8'(4 * index), cases[id * CASE_WORDS + FIELD_REGISTERS + index]);
  endtask

  // The STATUS read after the commit also moves the request across before the caller offers a frame.
  task automatic commit(output logic pending);
    logic [31:0] status;
    reg_write(ADDRESS_COMMIT, 32'h1);
    read_status(status);
    pending = status[2];
  endtask

  task automatic commit_during_frame();
    logic pending;
    commit(pending);
    if (!pending)
      fail("COMMIT_PENDING is 0 right after a commit while a frame is in progress");
  endtask

  task automatic wait_commit_taken();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[2] !== 1'b0 && polls < 2000);
    if (status[2] !== 1'b0)
      abort("COMMIT_PENDING never returned to 0");
  endtask

  task automatic load_case(input int id);
    logic pending;
    write_case_registers(id);
    commit(pending);
    wait_commit_taken();
  endtask

  task automatic expect_flag_by(input real event_time, input logic [31:0] flag, input string what);
    logic [31:0] status;
    while ($realtime < event_time + 12.0 * cfg_period + 3.0 * pix_period)
      @(posedge cfg_clk);
    read_status(status);
    if ((status & flag) != flag)
      fail($sformatf("STATUS %h, flag %h not set within 12 cfg_clk cycles of %s", status, flag, what));
  endtask

  task automatic clear_flags(input logic [31:0] flags);
    reg_write(ADDRESS_STATUS, flags);
    check_status(32'h0, flags, "after a write of 1 to clear");
  endtask

  // RESETS
  // A reset falls 0.3 of its own clock's cycle after the call, away from any edge that the caller waited for, and
  // rises between two edges once the given number of its clock's edges has passed.
  task automatic pix_reset_pulse(input int edges, input logic drop_expected);
    #(0.3 * pix_period);
    pix_rst_n = 1'b0;
    if (drop_expected)
      expect_queue.delete();
    repeat (edges) @(posedge pix_clk);
    #(0.45 * pix_period);
    pix_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input int edges);
    #(0.3 * cfg_period);
    cfg_rst_n = 1'b0;
    for (int index = 0; index < 8; index++)
      register_model[index] = register_reset(index);
    repeat (edges) @(posedge cfg_clk);
    #(0.45 * cfg_period);
    cfg_rst_n = 1'b1;
  endtask

  // Both resets fall before the first edge of either clock. A flop whose asynchronous reset is already low when the
  // simulation starts, as behind a synchronizer that starts at 0, takes the reset only at its first clock edge, so the
  // outputs are judged from the second edge of this reset on. The pixel side then waits for the reset set, with
  // blending off, until the configuration side sends it.
  task automatic power_up();
    arm_tready_rule(1'b0, 1'b1);
    #1.0;
    pix_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        @(posedge pix_clk);
        #(pix_drive);
        checks_on = 1'b1;
        repeat (3) @(posedge pix_clk);
        #(0.45 * pix_period);
        pix_rst_n = 1'b1;
      end
      begin
        @(posedge cfg_clk);
        #(cfg_drive);
        cfg_checks_on = 1'b1;
        repeat (3) @(posedge cfg_clk);
        #(0.45 * cfg_period);
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  // FRAMES
  function automatic void build_frame(int id, int slot, int line_gap, int frame_gap);
    beat_t beat;
    int width;
    int height;
    int base;
    width = `CASE_WIDTH(id);
    height = `CASE_HEIGHT(id);
    base = `CASE_WORD(id, FIELD_INPUT);
    frame_counter++;
    scratch.delete();
    for (int index = 0; index < width * height; index++) begin
      beat.data = pixels[base + index];
      beat.user = index == 0;
      beat.last = index % width == width - 1;
      beat.opens = index == 0;
      beat.closes = index == width * height - 1;
      beat.marked = 1'b0;
      beat.gap = index == 0 ? frame_gap : (index % width == 0 ? line_gap : 0);
      beat.tag = slot >= 0 ? slot * SLOT_PIXELS + index : -1;
      beat.frame = frame_counter;
      scratch.push_back(beat);
    end
  endfunction

  function automatic void build_prev(int id, int gap);
    beat_t beat;
    int width;
    int height;
    int base;
    width = `CASE_WIDTH(id);
    height = `CASE_HEIGHT(id);
    base = `CASE_WORD(id, FIELD_PREV);
    scratch.delete();
    for (int index = 0; index < width * height; index++) begin
      beat.data = pixels[base + index];
      beat.user = index == 0;
      beat.last = index % width == width - 1;
      beat.opens = index == 0;
      beat.closes = index == width * height - 1;
      beat.marked = 1'b0;
      beat.gap = index == 0 ? gap : 0;
      beat.tag = -1;
      beat.frame = 0;
      scratch.push_back(beat);
    end
  endfunction

  function automatic int scratch_index(int id, int x, int y);
    return y * `CASE_WIDTH(id) + x;
  endfunction

  function automatic void queue_input();
    foreach (scratch[index])
      input_queue.push_back(scratch[index]);
    frames_sent++;
  endfunction

  function automatic void queue_prev();
    foreach (scratch[index])
      prev_queue.push_back(scratch[index]);
  endfunction

  function automatic int send_frame(int id, int slot = -1, int line_gap = 0, int frame_gap = 0);
    build_frame(id, slot, line_gap, frame_gap);
    queue_input();
    return frame_counter;
  endfunction

  function automatic void send_prev(int id);
    build_prev(id, 0);
    queue_prev();
  endfunction

  function automatic void send_junk(int count);
    beat_t beat;
    for (int index = 0; index < count; index++) begin
      beat.data = 16'(random_next(STREAM_SCENARIO));
      beat.user = 1'b0;
      beat.last = 1'b0;
      beat.opens = 1'b0;
      beat.closes = 1'b0;
      beat.marked = 1'b0;
      beat.gap = 0;
      beat.tag = -1;
      beat.frame = 0;
      prev_queue.push_back(beat);
    end
  endfunction

  function automatic int expect_case(int id, int slot = -1, int lines = -1, int checked = -1, int other = -1,
                                     logic marked = 1'b0);
    frame_t frame;
    frame.case_id = id;
    frame.width = `CASE_WIDTH(id);
    frame.height = `CASE_HEIGHT(id);
    frame.lines = lines < 0 ? frame.height : lines;
    frame.checked_lines = checked < 0 ? frame.lines : checked;
    frame.alternatives = other >= 0 ? 2 : 1;
    frame.first_image = `CASE_WORD(id, FIELD_EXPECTED);
    frame.second_image = other >= 0 ? `CASE_WORD(other, FIELD_EXPECTED) : 0;
    frame.slot = slot;
    frame.serial = frame_serial;
    frame.input_frame = frame_counter;
    frame.prev_marked = marked;
    frame_outcome[frame_serial % FRAMES_KEPT] = -1;
    frame_serial++;
    expect_queue.push_back(frame);
    return frame.serial;
  endfunction

  function automatic int expect_damaged(int id, int line);
    if (line == 0)
      return -1;
    return expect_case(id, -1, line, line > 2 ? line - 2 : 0);
  endfunction

  // The case of a frame closed early holds every line that comes out, the last two from the model's early close.
  function automatic int expect_closed(int id, int line);
    return expect_case(id, -1, line, line);
  endfunction

  // WAITING
  task automatic wait_started(input int frame, input int limit = 200000);
    int waited;
    waited = 0;
    while (started_frame < frame && waited < limit) begin
      @(posedge pix_clk);
      waited++;
    end
    if (started_frame < frame)
      abort($sformatf("frame %0d was never accepted", frame));
  endtask

  task automatic wait_outcome(input int serial, input int limit = 200000);
    int waited;
    waited = 0;
    while (frame_outcome[serial % FRAMES_KEPT] < 0 && waited < limit) begin
      @(posedge pix_clk);
      waited++;
    end
    if (frame_outcome[serial % FRAMES_KEPT] < 0)
      abort($sformatf("the output of frame %0d never completed (%0d of its beats seen)", serial, out_index));
  endtask

  task automatic wait_drained(input int limit = 200000);
    int waited;
    waited = 0;
    while ((expect_queue.size() > 0 || input_queue.size() > 0 || input_busy) && waited < limit) begin
      @(posedge pix_clk);
      waited++;
    end
    if (expect_queue.size() > 0 || input_queue.size() > 0 || input_busy)
      abort($sformatf("the streams did not drain: %0d frames expected, %0d input beats waiting",
                      expect_queue.size(), input_queue.size()));
  endtask

  task automatic wait_input_mark(input int limit = 100000);
    int waited;
    waited = 0;
    while (!input_mark_seen && waited < limit) begin
      @(posedge pix_clk);
      waited++;
    end
    if (!input_mark_seen)
      abort($sformatf("the marked input beat was never accepted (%0d input and %0d previous-frame beats taken, %0d and %0d waiting)",
                      inputs_accepted, prevs_accepted, input_queue.size(), prev_queue.size()));
  endtask

  task automatic wait_prev_mark(input int limit = 100000);
    int waited;
    waited = 0;
    while (!prev_mark_seen && waited < limit) begin
      @(posedge pix_clk);
      waited++;
    end
    if (!prev_mark_seen)
      abort("the marked previous-frame beat was never accepted");
  endtask

  // FRAME SEQUENCES
  // The registers of the next frame are written ahead, and its commit is issued once the frame before has started,
  // so every frame uses exactly the set of its own case. A commit made while the transfer before it is still
  // closing would be remembered and load the bank later, with the writes that follow it, so each commit first
  // waits for COMMIT_PENDING to read 0.
  task automatic play_frames(input int ids[$], input int line_gap, input int frame_gap, input logic timed);
    int frame;
    int serial;
    load_case(ids[0]);
    if (ids.size() > 1)
      write_case_registers(ids[1]);
    for (int index = 0; index < ids.size(); index++) begin
      if (`CASE_WORD(ids[index], FIELD_BLEND) != 0)
        send_prev(ids[index]);
      frame = send_frame(ids[index], timed ? index % 2 : -1, line_gap, index == 0 ? 0 : frame_gap);
      serial = expect_case(ids[index], timed ? index % 2 : -1);
      wait_started(frame);
      if (index + 1 < ids.size()) begin
        wait_commit_taken();
        commit_during_frame();
        if (index + 2 < ids.size())
          write_case_registers(ids[index + 2]);
      end
    end
    wait_outcome(serial);
  endtask

  // RUNS
  task automatic run_workload();
    int ids[$];
    watchdog_cycles = 60000;
    prev_quiet_check = 1'b1;
    latency_asserted = 1'b1;
    power_up();
    ids = '{CASE_WORKLOAD_0, CASE_WORKLOAD_1, CASE_WORKLOAD_2};
    play_frames(ids, 0, 4 * 128, 1'b1);
    wait_drained();
    if (input_stall_cycles != 0)
      fail($sformatf("in_tready was 0 in %0d cycles within frames", input_stall_cycles));
    if (output_gap_cycles != 0)
      fail($sformatf("out_tvalid was 0 in %0d cycles within frames", output_gap_cycles));
    $display("FIGURE input_stall_cycles %0d", input_stall_cycles);
    $display("FIGURE output_gap_cycles %0d", output_gap_cycles);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic run_backtoback();
    int first;
    int serial;
    longint moved;
    watchdog_cycles = 60000;
    latency_asserted = 1'b1;
    power_up();
    load_case(CASE_BACKTOBACK_0);
    prev_must_idle = 1'b1;
    prev_flood = 1'b1;
    first = send_frame(CASE_BACKTOBACK_0, 0);
    void'(expect_case(CASE_BACKTOBACK_0, 0));
    void'(send_frame(CASE_BACKTOBACK_1, 1));
    void'(expect_case(CASE_BACKTOBACK_1, 1));
    void'(send_frame(CASE_BACKTOBACK_2, 0));
    serial = expect_case(CASE_BACKTOBACK_2, 0);
    wait_outcome(serial);
    wait_drained();
    if (input_stall_cycles != 0)
      fail($sformatf("in_tready was 0 in %0d cycles within frames", input_stall_cycles));
    if (output_gap_cycles != 0)
      fail($sformatf("out_tvalid was 0 in %0d cycles within frames", output_gap_cycles));
    moved = 3 * `CASE_WIDTH(CASE_BACKTOBACK_0) * `CASE_HEIGHT(CASE_BACKTOBACK_0);
    $display("FIGURE backtoback_pixels_per_kilocycle %0d",
             moved * 1000 / (last_output_edge - frame_start_edge[first % 64] + 1));
  endtask

  task automatic run_stalls();
    int ids[$];
    int frame;
    int serial;
    longint accepted;
    watchdog_cycles = 20000;
    prev_quiet_check = 1'b1;
    input_gap_percent = 30;
    prev_gap_percent = 30;
    output_stall_percent = 40;
    power_up();
    ids = '{CASE_STALLS_0, CASE_STALLS_1, CASE_STALLS_2, CASE_STALLS_3, CASE_STALLS_4};
    play_frames(ids, 0, 0, 1'b0);
    wait_drained();

    // LONG BACK-PRESSURE
    // With the output held off, all three streams must stop, and no beat may be lost.
    input_gap_percent = 0;
    prev_gap_percent = 0;
    output_stall_percent = 0;
    send_prev(CASE_STALLS_4);
    frame = send_frame(CASE_STALLS_4);
    serial = expect_case(CASE_STALLS_4);
    wait_started(frame);
    wait_pix(5 * `CASE_WIDTH(CASE_STALLS_4));
    output_blocked = 1'b1;
    wait_pix(100);
    accepted = inputs_accepted + prevs_accepted;
    wait_pix(300);
    if (inputs_accepted + prevs_accepted != accepted)
      fail($sformatf("%0d beats were taken while the output was held off", inputs_accepted + prevs_accepted - accepted));
    output_blocked = 1'b0;
    wait_outcome(serial);
    wait_drained();

    // SLOW PREVIOUS FRAME
    // Only the DMA is slow, so slots that read the previous frame alone, as in the flush, must wait for it.
    prev_gap_percent = 75;
    send_prev(CASE_STALLS_4);
    void'(send_frame(CASE_STALLS_4));
    serial = expect_case(CASE_STALLS_4);
    wait_outcome(serial);
    wait_drained();
  endtask

  task automatic run_blanking();
    int ids[$];
    watchdog_cycles = 10000;
    prev_quiet_check = 1'b1;
    latency_asserted = 1'b1;
    power_up();
    ids = '{CASE_BLANKING_0, CASE_BLANKING_1};
    play_frames(ids, 42 - 32, 42 - 32 + 4 * 42, 1'b1);
    wait_drained();
    if (input_stall_cycles != 0)
      fail($sformatf("in_tready was 0 in %0d cycles within frames", input_stall_cycles));
    $display("SUMMARY largest latency over lines 0 to H-3: %0d cycles", latency_max);
  endtask

  task automatic run_single();
    int serial;
    watchdog_cycles = 5000;
    prev_quiet_check = 1'b1;
    latency_asserted = 1'b1;
    power_up();
    load_case(CASE_SINGLE_0);
    send_prev(CASE_SINGLE_0);
    void'(send_frame(CASE_SINGLE_0, 0));
    serial = expect_case(CASE_SINGLE_0, 0);
    wait_outcome(serial, 5000);
  endtask

  task automatic run_params();
    int ids[$];
    int frame;
    int serial;
    int polls;
    logic fallen;
    logic [31:0] status;
    watchdog_cycles = 50000;
    prev_quiet_check = 1'b1;
    latency_asserted = 1'b1;
    power_up();
    ids = '{CASE_PARAMS_0, CASE_PARAMS_1, CASE_PARAMS_2, CASE_PARAMS_3, CASE_PARAMS_4, CASE_PARAMS_5,
            CASE_PARAMS_6, CASE_PARAMS_7, CASE_PARAMS_8, CASE_PARAMS_9};
    play_frames(ids, 0, 0, 1'b1);
    wait_drained();

    // COMMIT DURING A PENDING COMMIT
    // The frame offered at once may start between the two transfers, so it may use either set.
    load_case(CASE_PARAMS_PENDING_X);
    write_case_registers(CASE_PARAMS_PENDING_Y_FIRST);
    frame = send_frame(CASE_PARAMS_PENDING_X);
    void'(expect_case(CASE_PARAMS_PENDING_X));
    wait_started(frame);
    commit_during_frame();
    write_case_registers(CASE_PARAMS_PENDING_Y_SECOND);
    commit_during_frame();
    void'(send_frame(CASE_PARAMS_PENDING_Y_FIRST));
    serial = expect_case(CASE_PARAMS_PENDING_Y_FIRST, -1, -1, -1, CASE_PARAMS_PENDING_Y_SECOND);
    fallen = 1'b0;
    polls = 0;
    while (polls < 2000 && (frame_outcome[serial % FRAMES_KEPT] < 0 || !fallen || polls < 20)) begin
      read_status(status);
      if (status[2] === 1'b0)
        fallen = 1'b1;
      else if (fallen)
        fail("COMMIT_PENDING fell and rose again between two remembered commits");
      polls++;
    end
    if (!fallen)
      fail("COMMIT_PENDING never fell after two remembered commits");
    wait_outcome(serial);
    $display("SUMMARY the frame between two remembered commits matched set %0d of 2 (3 is both)",
             frame_outcome[serial % FRAMES_KEPT]);
    void'(send_frame(CASE_PARAMS_PENDING_Z));
    serial = expect_case(CASE_PARAMS_PENDING_Z);
    wait_outcome(serial);

    // WRITES DURING A PENDING COMMIT
    write_case_registers(CASE_PARAMS_PENDING_Q1);
    frame = send_frame(CASE_PARAMS_PENDING_Z);
    void'(expect_case(CASE_PARAMS_PENDING_Z));
    wait_started(frame);
    wait_commit_taken();
    commit_during_frame();
    write_case_registers(CASE_PARAMS_PENDING_Q2);
    frame = send_frame(CASE_PARAMS_PENDING_Q1);
    void'(expect_case(CASE_PARAMS_PENDING_Q1));
    wait_started(frame);
    wait_commit_taken();
    commit_during_frame();
    void'(send_frame(CASE_PARAMS_PENDING_Q2));
    serial = expect_case(CASE_PARAMS_PENDING_Q2);
    wait_outcome(serial);
    wait_drained();

    // WRITES IN EVERY CYCLE AROUND A COMMIT
    wait_commit_taken();
    write_case_registers(CASE_PARAMS_PENDING_Q3);
    reg_write(ADDRESS_COMMIT, 32'h1);
    write_case_registers(CASE_PARAMS_PENDING_Q4);
    wait_commit_taken();
    frame = send_frame(CASE_PARAMS_PENDING_Q3);
    void'(expect_case(CASE_PARAMS_PENDING_Q3));
    wait_started(frame);
    wait_commit_taken();
    commit_during_frame();
    void'(send_frame(CASE_PARAMS_PENDING_Q4));
    serial = expect_case(CASE_PARAMS_PENDING_Q4);
    wait_outcome(serial);
    wait_drained();
  endtask

  task automatic good_frame(input int id, input int slot);
    int serial;
    if (`CASE_WORD(id, FIELD_BLEND) != 0)
      send_prev(id);
    void'(send_frame(id, slot, 0, 0));
    serial = expect_case(id, slot);
    wait_outcome(serial);
    wait_drained();
    wait_pix(40);
  endtask

  // DAMAGED INPUT FRAMES
  task automatic after_damage(input int next);
    wait_input_mark();
    expect_flag_by(input_mark_time, STREAM_ERR, "the mismatching input beat");
    wait_drained();
    wait_pix(40);
    clear_flags(STREAM_ERR);
    input_mark_seen = 1'b0;
    good_frame(next, -1);
    check_status(32'h0, STREAM_ERR | PREV_ERR, "after a good frame");
  endtask

  function automatic void mark(int index, logic last, logic user);
    scratch[index].marked = 1'b1;
    scratch[index].last = last;
    scratch[index].user = user;
  endfunction

  task automatic run_errors();
    int serial;
    int frame;
    int plain;
    watchdog_cycles = 20000;
    latency_asserted = 1'b1;
    power_up();
    load_case(CASE_ERRORS_GOOD_0);
    prev_must_idle = 1'b1;
    good_frame(CASE_ERRORS_GOOD_0, 0);

    // DROPPED PIXEL
    build_frame(CASE_ERRORS_DROP, -1, 0, 0);
    mark(scratch_index(CASE_ERRORS_DROP, 15, 4), 1'b1, 1'b0);
    scratch.delete(scratch_index(CASE_ERRORS_DROP, 5, 4));
    queue_input();
    void'(expect_closed(CASE_ERRORS_DROP_CLOSED, 4));
    after_damage(CASE_ERRORS_GOOD_1);

    // TLAST EARLY
    build_frame(CASE_ERRORS_TLAST_EARLY, -1, 0, 0);
    mark(scratch_index(CASE_ERRORS_TLAST_EARLY, 7, 3), 1'b1, 1'b0);
    queue_input();
    void'(expect_closed(CASE_ERRORS_TLAST_EARLY_CLOSED, 3));
    after_damage(CASE_ERRORS_GOOD_2);

    // TLAST LATE
    build_frame(CASE_ERRORS_TLAST_LATE, -1, 0, 0);
    mark(scratch_index(CASE_ERRORS_TLAST_LATE, 15, 5), 1'b0, 1'b0);
    scratch[scratch_index(CASE_ERRORS_TLAST_LATE, 0, 6)].last = 1'b1;
    queue_input();
    void'(expect_closed(CASE_ERRORS_TLAST_LATE_CLOSED, 5));
    after_damage(CASE_ERRORS_GOOD_3);

    // TUSER EARLY
    // The frame restarts in line 3, and the restarted frame is lost with it.
    build_frame(CASE_ERRORS_TUSER_EARLY, -1, 0, 0);
    while (scratch.size() > scratch_index(CASE_ERRORS_TUSER_EARLY, 5, 3))
      void'(scratch.pop_back());
    scratch[scratch.size() - 1].closes = 1'b1;
    queue_input();
    build_frame(CASE_ERRORS_RESTART, -1, 0, 0);
    mark(0, 1'b0, 1'b1);
    queue_input();
    void'(expect_closed(CASE_ERRORS_TUSER_EARLY_CLOSED, 3));
    after_damage(CASE_ERRORS_GOOD_4);

    // TUSER MISSING
    // A frame without TUSER is discarded while the block is idle, without an error.
    build_frame(CASE_ERRORS_TUSER_MISSING, -1, 0, 0);
    scratch[0].user = 1'b0;
    queue_input();
    wait_drained();
    wait_pix(40);
    good_frame(CASE_ERRORS_GOOD_5, -1);
    check_status(32'h0, STREAM_ERR, "after a frame without TUSER");

    // ERROR IN LINE 0
    build_frame(CASE_ERRORS_LINE0, -1, 0, 0);
    mark(scratch_index(CASE_ERRORS_LINE0, 3, 0), 1'b1, 1'b0);
    queue_input();
    after_damage(CASE_ERRORS_GOOD_6);

    // ERROR IN LINE 1
    build_frame(CASE_ERRORS_LINE1, -1, 0, 0);
    mark(scratch_index(CASE_ERRORS_LINE1, 5, 1), 1'b0, 1'b1);
    queue_input();
    void'(expect_closed(CASE_ERRORS_LINE1_CLOSED, 1));
    after_damage(CASE_ERRORS_GOOD_7);

    // ERROR IN THE LAST LINE
    build_frame(CASE_ERRORS_LAST_LINE, -1, 0, 0);
    mark(scratch_index(CASE_ERRORS_LAST_LINE, 9, 7), 1'b1, 1'b0);
    queue_input();
    void'(expect_closed(CASE_ERRORS_LAST_LINE_CLOSED, 7));
    after_damage(CASE_ERRORS_GOOD_8);

    // DAMAGED FRAME WITH BLENDING
    // The previous-frame beats that the damaged frame left behind make the next frame unaligned.
    prev_must_idle = 1'b0;
    load_case(CASE_ERRORS_TEMPORAL_0);
    good_frame(CASE_ERRORS_TEMPORAL_0, -1);
    send_prev(CASE_ERRORS_TEMPORAL_1);
    build_frame(CASE_ERRORS_TEMPORAL_1, -1, 0, 0);
    mark(scratch_index(CASE_ERRORS_TEMPORAL_1, 6, 4), 1'b1, 1'b0);
    queue_input();
    void'(expect_damaged(CASE_ERRORS_TEMPORAL_1, 4));
    wait_input_mark();
    expect_flag_by(input_mark_time, STREAM_ERR, "the mismatching input beat");
    wait_drained();
    wait_pix(40);
    input_mark_seen = 1'b0;
    send_prev(CASE_ERRORS_TEMPORAL_3);
    void'(send_frame(CASE_ERRORS_TEMPORAL_2));
    serial = expect_case(CASE_ERRORS_TEMPORAL_2);
    wait_outcome(serial);
    check_status(STREAM_ERR | PREV_ERR, STREAM_ERR | PREV_ERR, "after a frame without its previous frame");
    clear_flags(STREAM_ERR | PREV_ERR);
    void'(send_frame(CASE_ERRORS_TEMPORAL_3));
    serial = expect_case(CASE_ERRORS_TEMPORAL_3);
    wait_outcome(serial);
    check_status(32'h0, STREAM_ERR | PREV_ERR, "after an aligned frame");

    // PREVIOUS FRAME BEHIND JUNK
    send_junk(3);
    send_prev(CASE_ERRORS_JUNK_1);
    build_frame(CASE_ERRORS_JUNK_0, -1, 0, 0);
    scratch[scratch_index(CASE_ERRORS_JUNK_0, LAG + 2, 1)].marked = 1'b1;
    queue_input();
    serial = expect_case(CASE_ERRORS_JUNK_0);
    wait_input_mark();
    expect_flag_by(input_mark_time, PREV_ERR, "the first previous-frame read");
    wait_outcome(serial);
    input_mark_seen = 1'b0;
    clear_flags(PREV_ERR);
    void'(send_frame(CASE_ERRORS_JUNK_1));
    serial = expect_case(CASE_ERRORS_JUNK_1);
    wait_outcome(serial);
    check_status(32'h0, PREV_ERR, "after an aligned frame");

    // PREVIOUS-FRAME TLAST MISSING
    // Whether the next frame finds its previous frame aligned depends on how much of the damaged one was read,
    // so its previous frame is offered only when that is known.
    prev_mark_seen = 1'b0;
    build_prev(CASE_ERRORS_PREV_TLAST_0, 0);
    scratch[scratch_index(CASE_ERRORS_PREV_TLAST_0, 15, 3)].last = 1'b0;
    scratch[scratch_index(CASE_ERRORS_PREV_TLAST_0, 15, 3)].marked = 1'b1;
    queue_prev();
    send_prev(CASE_ERRORS_PREV_TLAST_1);
    build_frame(CASE_ERRORS_PREV_TLAST_0, -1, 0, 0);
    scratch[scratch_index(CASE_ERRORS_PREV_TLAST_0, 1, 5)].marked = 1'b1;
    queue_input();
    serial = expect_case(CASE_ERRORS_PREV_TLAST_0, -1, -1, -1, -1, 1'b1);
    wait_input_mark();
    expect_flag_by(input_mark_time, PREV_ERR, "the mismatching previous-frame beat");
    wait_outcome(serial);
    input_mark_seen = 1'b0;
    clear_flags(PREV_ERR);
    void'(send_frame(CASE_ERRORS_PREV_TLAST_1));
    serial = expect_case(CASE_ERRORS_PREV_TLAST_1, -1, -1, -1, CASE_ERRORS_PREV_TLAST_1_PLAIN);
    wait_outcome(serial);
    plain = frame_outcome[serial % FRAMES_KEPT] == 2 ? 1 : 0;
    if (plain)
      $display("SUMMARY the frame after a previous-frame mismatch was not aligned");
    else
      $display("SUMMARY the frame after a previous-frame mismatch was aligned");
    if (frame_outcome[serial % FRAMES_KEPT] != 3)
      check_status(plain ? PREV_ERR : 32'h0, PREV_ERR, "after the frame that follows a previous-frame mismatch");
    clear_flags(PREV_ERR);
    if (!plain)
      send_prev(CASE_ERRORS_PREV_TLAST_2);
    void'(send_frame(CASE_ERRORS_PREV_TLAST_2));
    serial = expect_case(CASE_ERRORS_PREV_TLAST_2);
    wait_outcome(serial);

    // PREVIOUS FRAME RESTARTED EARLY
    // The DMA cuts its frame after five lines and starts the next one. Whether the beat with the early TUSER is
    // read into the damaged frame or kept as the next frame's first beat is left open, so the next frame may be
    // blended with the restarted previous frame or not at all. Its successor's previous frame is offered once
    // that is known.
    prev_mark_seen = 1'b0;
    build_prev(CASE_ERRORS_PREV_TUSER_0, 0);
    while (scratch.size() > scratch_index(CASE_ERRORS_PREV_TUSER_0, 0, 5))
      void'(scratch.pop_back());
    queue_prev();
    build_prev(CASE_ERRORS_PREV_TUSER_1, 0);
    scratch[0].marked = 1'b1;
    queue_prev();
    void'(send_frame(CASE_ERRORS_PREV_TUSER_0));
    serial = expect_case(CASE_ERRORS_PREV_TUSER_0, -1, -1, -1, -1, 1'b1);
    wait_prev_mark();
    wait_outcome(serial);
    check_status(PREV_ERR, PREV_ERR, "after a previous frame restarted early");
    clear_flags(PREV_ERR);
    void'(send_frame(CASE_ERRORS_PREV_TUSER_1));
    serial = expect_case(CASE_ERRORS_PREV_TUSER_1, -1, -1, -1, CASE_ERRORS_PREV_TUSER_1_PLAIN);
    wait_outcome(serial);
    plain = frame_outcome[serial % FRAMES_KEPT] == 2 ? 1 : 0;
    if (plain)
      $display("SUMMARY the frame after an early previous-frame TUSER was not aligned");
    else
      $display("SUMMARY the frame after an early previous-frame TUSER was blended with the restarted frame");
    if (frame_outcome[serial % FRAMES_KEPT] != 3)
      check_status(plain ? PREV_ERR : 32'h0, PREV_ERR, "after the frame that follows an early previous-frame TUSER");
    clear_flags(PREV_ERR);
    send_prev(CASE_ERRORS_PREV_TUSER_2);
    void'(send_frame(CASE_ERRORS_PREV_TUSER_2));
    serial = expect_case(CASE_ERRORS_PREV_TUSER_2);
    wait_outcome(serial);
    check_status(32'h0, STREAM_ERR | PREV_ERR, "at the end");
  endtask

  // The sensor offers 32 x 16 pixels in a 42 x 20 raster and never waits for in_tready.
  task automatic run_stream();
    int ids[$];
    int lost;
    watchdog_cycles = 20000;
    ids = '{CASE_STREAM_0, CASE_STREAM_1, CASE_STREAM_2, CASE_STREAM_3, CASE_STREAM_4, CASE_STREAM_5,
            CASE_STREAM_6, CASE_STREAM_7};
    power_up();
    load_case(CASE_STREAM_0);
    prev_must_idle = 1'b1;
    prev_flood = 1'b1;
    sensor_mode = 1'b1;
    foreach (ids[index]) begin
      build_frame(ids[index], -1, 10, index == 0 ? 0 : 10 + 4 * 42);
      case (index)
        1: begin
          mark(scratch_index(ids[index], 31, 7), 1'b1, 1'b0);
          scratch.delete(scratch_index(ids[index], 5, 7));
        end
        3: begin
          while (scratch.size() > scratch_index(ids[index], 0, 10))
            void'(scratch.pop_back());
          scratch[scratch.size() - 1].closes = 1'b1;
        end
        4: begin
          scratch[0].gap = 10;
          scratch[0].marked = 1'b1;
        end
        6: mark(scratch_index(ids[index], 12, 15), 1'b1, 1'b0);
        default: ;
      endcase
      queue_input();
      case (index)
        1: void'(expect_damaged(ids[index], 7));
        3: void'(expect_damaged(ids[index], 10));
        4: ;
        6: void'(expect_damaged(ids[index], 15));
        default: void'(expect_case(ids[index]));
      endcase
    end
    wait_drained();
    foreach (ids[index]) begin
      lost = input_lost[(frame_counter - 7 + index) % 64];
      $display("SUMMARY sensor frame %0d lost %0d beats", index, lost);
      if (lost != 0 && (index == 0 || index == 2 || index == 5 || index == 7))
        fail($sformatf("sensor frame %0d lost %0d beats, but only a damaged frame and the one that starts in its close may",
                       index, lost));
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] pattern;
    int serial;
    watchdog_cycles = 15000;
    power_up();

    // RESET VALUES
    check_all_registers();
    check_status(32'h0, 32'hFFFF_FFFF, "after reset");

    // FIELDS
    for (int index = 0; index < 8; index++) begin
      reg_write(8'(4 * index), 32'hFFFF_FFFF);
      reg_read(8'(4 * index), value);
      reg_write(8'(4 * index), 32'h0000_0000);
      reg_read(8'(4 * index), value);
      reg_write(8'(4 * index), 32'h5555_5555);
      reg_read(8'(4 * index), value);
      reg_write(8'(4 * index), 32'hAAAA_AAAA);
      reg_read(8'(4 * index), value);
      pattern = random_next(STREAM_SCENARIO);
      reg_write(8'(4 * index), pattern);
      reg_read(8'(4 * index), value);
    end
    check_all_registers();

    // COMMIT AND STATUS WRITES THAT CHANGE NOTHING
    reg_write(ADDRESS_COMMIT, 32'hFFFF_FFFE);
    check_status(32'h0, 32'hFFFF_FFFF, "after a write of 0 to COMMIT");
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFC);
    check_status(32'h0, 32'hFFFF_FFFF, "after a write to COMMIT_PENDING");

    // UNMAPPED ADDRESSES
    for (int address = 0; address < 256; address++) begin
      if (!is_register(8'(address)) && address != ADDRESS_COMMIT && address != ADDRESS_STATUS) begin
        reg_write(8'(address), 32'hFFFF_FFFF);
        reg_read(8'(address), value);
      end
    end
    check_all_registers();
    check_status(32'h0, 32'hFFFF_FFFF, "after writes to unmapped addresses");

    // STREAM_ERR
    load_case(CASE_REGISTERS_0);
    build_frame(CASE_REGISTERS_0, -1, 0, 0);
    mark(scratch_index(CASE_REGISTERS_0, 3, 2), 1'b1, 1'b0);
    queue_input();
    void'(expect_damaged(CASE_REGISTERS_0, 2));
    wait_input_mark();
    expect_flag_by(input_mark_time, STREAM_ERR, "the mismatching input beat");
    wait_drained();
    input_mark_seen = 1'b0;
    reg_write(ADDRESS_STATUS, 32'h0);
    check_status(STREAM_ERR, 32'hFFFF_FFFF, "after a write of 0");
    reg_write(ADDRESS_STATUS, PREV_ERR | COMMIT_PENDING);
    check_status(STREAM_ERR, 32'hFFFF_FFFF, "after a write of 1 to the other bits");
    reg_write(ADDRESS_STATUS, STREAM_ERR);
    check_status(32'h0, 32'hFFFF_FFFF, "after a write of 1 to STREAM_ERR");

    // PREV_ERR
    // An aligned frame goes first, so the junk below is not taken for what a pixel reset leaves in the stream.
    load_case(CASE_REGISTERS_1);
    send_prev(CASE_REGISTERS_2);
    void'(send_frame(CASE_REGISTERS_2));
    serial = expect_case(CASE_REGISTERS_2);
    wait_outcome(serial);
    send_junk(2);
    send_prev(CASE_REGISTERS_2);
    build_frame(CASE_REGISTERS_1, -1, 0, 0);
    scratch[scratch_index(CASE_REGISTERS_1, LAG + 2, 1)].marked = 1'b1;
    queue_input();
    serial = expect_case(CASE_REGISTERS_1);
    wait_input_mark();
    expect_flag_by(input_mark_time, PREV_ERR, "the first previous-frame read");
    wait_outcome(serial);
    reg_write(ADDRESS_STATUS, STREAM_ERR);
    check_status(PREV_ERR, 32'hFFFF_FFFF, "after a write of 1 to STREAM_ERR");
    reg_write(ADDRESS_STATUS, PREV_ERR);
    check_status(32'h0, 32'hFFFF_FFFF, "after a write of 1 to PREV_ERR");
    void'(send_frame(CASE_REGISTERS_2));
    serial = expect_case(CASE_REGISTERS_2);
    wait_outcome(serial);
    check_status(32'h0, 32'hFFFF_FFFF, "at the end");
    check_all_registers();
  endtask

  // REQUEST OVER A CONFIGURATION RESET
  task automatic cfg_reset_with_request(input logic [7:0] address, input logic [31:0] data);
    int waited;
    cfg_align();
    reg_req = 1'b1;
    reg_wr = 1'b1;
    reg_addr = ADDRESS_CTRL;
    reg_wdata = 32'h1;
    cfg_rst_n = 1'b0;
    for (int index = 0; index < 8; index++)
      register_model[index] = register_reset(index);
    repeat (2) @(posedge cfg_clk);
    #(cfg_drive);
    reg_addr = address;
    reg_wdata = data;
    repeat (2) @(posedge cfg_clk);
    #(0.45 * cfg_period);
    cfg_rst_n = 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 8);
    if (reg_ack !== 1'b1)
      fail("a request held over the configuration reset was not served");
    else if (waited > 5)
      fail($sformatf("a request held over the configuration reset took %0d cycles after the release", waited));
    #(cfg_drive);
    cfg_drive_time = $realtime;
    reg_idle();
    register_model[address >> 2] = data & register_mask(address >> 2);
  endtask

  task automatic sweep_frame(input int first, input int second, output int outcome);
    int serial;
    void'(send_frame(CASE_RESETS_SWEEP_FIRST));
    serial = expect_case(first, -1, -1, -1, second);
    wait_outcome(serial);
    outcome = frame_outcome[serial % FRAMES_KEPT];
    wait_drained();
  endtask

  task automatic power_up_set_check();
    localparam int RESET_WIDTH = 1280;
    beat_t beat;
    frame_t frame;
    logic [31:0] status;
    logic blending_seen;
    blending_seen = 1'b0;
    frame_counter++;
    for (int index = 0; index <= RESET_WIDTH; index++) begin
      beat.data = 16'(random_next(STREAM_SCENARIO));
      beat.user = index == 0;
      beat.last = index >= RESET_WIDTH - 1;
      beat.opens = index == 0;
      beat.closes = 1'b0;
      beat.marked = index == RESET_WIDTH;
      beat.gap = 0;
      beat.tag = -1;
      beat.frame = frame_counter;
      if (index < RESET_WIDTH)
        input_queue.push_back(beat);
      else
        scratch = '{beat};
    end
    frames_sent++;
    while (input_queue.size() > 0 || input_busy) begin
      @(posedge pix_clk);
      blending_seen |= prev_tready === 1'b1;
    end
    wait_cfg(20);
    read_status(status);
    if (status & STREAM_ERR)
      fail($sformatf("STATUS %h after a 1280-pixel line with nothing committed: the reset width was not in use", status));
    frame.case_id = CASE_RESETS_FIRST_A;
    frame.width = RESET_WIDTH;
    frame.height = 1024;
    frame.lines = 1;
    frame.checked_lines = 0;
    frame.alternatives = 1;
    frame.first_image = 0;
    frame.second_image = 0;
    frame.slot = -1;
    frame.serial = frame_serial;
    frame.input_frame = frame_counter;
    frame.prev_marked = 1'b0;
    frame_outcome[frame_serial % FRAMES_KEPT] = -1;
    frame_serial++;
    expect_queue.push_back(frame);
    input_queue.push_back(scratch[0]);
    wait_input_mark();
    expect_flag_by(input_mark_time, STREAM_ERR, "a one-pixel second line");
    while (expect_queue.size() > 0 || input_queue.size() > 0 || input_busy) begin
      @(posedge pix_clk);
      blending_seen |= prev_tready === 1'b1;
    end
    if (blending_seen)
      fail("prev_tready rose with nothing committed: blending is not off after power-up");
    wait_drained();
    input_mark_seen = 1'b0;
    clear_flags(STREAM_ERR);
  endtask

  task automatic run_resets();
    int serial;
    int frame;
    int outcome;
    int first_count;
    int second_count;
    int waited;
    watchdog_cycles = 40000;
    latency_asserted = 1'b0;
    power_up();

    // POWER-UP SET
    // With nothing committed the pixel side must run with the reset values, whatever the commit bank held at power-up:
    // a 1280-pixel line is whole and blending is off. A line one pixel long then closes the frame after one line.
    power_up_set_check();

    // POWER-UP FROM A RANDOM STATE
    load_case(CASE_RESETS_FIRST_A);
    good_frame(CASE_RESETS_FIRST_A, -1);
    build_frame(CASE_RESETS_BAD, -1, 0, 0);
    mark(scratch_index(CASE_RESETS_BAD, 6, 2), 1'b1, 1'b0);
    queue_input();
    void'(expect_damaged(CASE_RESETS_BAD, 2));
    wait_input_mark();
    expect_flag_by(input_mark_time, STREAM_ERR, "the mismatching input beat");
    wait_drained();
    input_mark_seen = 1'b0;

    // PIXEL RESET IN MID-FRAME
    // The register file and STATUS keep their contents, and the next frame uses the committed set.
    load_case(CASE_RESETS_MOVING_0);
    good_frame(CASE_RESETS_MOVING_0, -1);
    input_gap_percent = 20;
    send_prev(CASE_RESETS_MOVING_1);
    frame = send_frame(CASE_RESETS_MOVING_1);
    void'(expect_case(CASE_RESETS_MOVING_1));
    wait_started(frame);
    wait_pix(100 + random_below(STREAM_SCENARIO, 200));
    arm_tready_rule(`CASE_WORD(CASE_RESETS_MOVING_0, FIELD_REGISTERS) % 2 == 1, 1'b0);
    fork
      pix_reset_pulse(4, 1'b1);
      begin
        check_status(STREAM_ERR, 32'hFFFF_FFFF, "during a pixel reset");
        check_all_registers();
      end
    join
    input_gap_percent = 0;
    send_prev(CASE_RESETS_MOVING_2);
    void'(send_frame(CASE_RESETS_MOVING_2, -1, 0, 50));
    serial = expect_case(CASE_RESETS_MOVING_2);
    wait_outcome(serial);
    wait_drained();
    check_status(STREAM_ERR, 32'hFFFF_FFFF, "after a pixel reset");
    check_all_registers();

    // PIXEL RESET WITH A FRAME WAITING
    // The waiting TUSER beat must be taken in the first cycle that in_tready is 1.
    load_case(CASE_RESETS_FIRST_B);
    void'(send_frame(CASE_RESETS_FIRST_B));
    serial = expect_case(CASE_RESETS_FIRST_B);
    arm_tready_rule(`CASE_WORD(CASE_RESETS_FIRST_B, FIELD_REGISTERS) % 2 == 1, 1'b0);
    pix_reset_pulse(4, 1'b0);
    waited = 0;
    while (in_tready !== 1'b1 && waited < 1000) begin
      @(posedge pix_clk);
      waited++;
    end
    $display("SUMMARY in_tready rose %0d cycles after the pixel reset", waited);
    wait_outcome(serial);
    wait_drained();

    // CONFIGURATION RESET IN MID-FRAME
    // The frame keeps its set, STATUS clears, and a request held over the reset is served at its end.
    input_gap_percent = 50;
    frame = send_frame(CASE_RESETS_FIRST_C);
    serial = expect_case(CASE_RESETS_FIRST_C);
    wait_started(frame);
    cfg_reset_with_request(ADDRESS_RANGE, 32'h0005_0123);
    check_all_registers();
    check_status(32'h0, 32'hFFFF_FFFF, "after a configuration reset");
    wait_outcome(serial);
    input_gap_percent = 0;
    void'(send_frame(CASE_RESETS_FIRST_D));
    serial = expect_case(CASE_RESETS_FIRST_D);
    wait_outcome(serial);
    wait_drained();

    // CONFIGURATION RESET IN EACH CYCLE OF A TRANSFER
    first_count = 0;
    second_count = 0;
    for (int delay = 0; delay < 13; delay++) begin
      load_case(CASE_RESETS_SWEEP_FIRST);
      write_case_registers(CASE_RESETS_SWEEP_SECOND);
      reg_write(ADDRESS_COMMIT, 32'h1);
      if (delay == 12)
        wait_commit_taken();
      else
        wait_cfg(delay);
      cfg_reset_pulse(4);
      if (delay == 12) begin
        void'(send_frame(CASE_RESETS_SWEEP_FIRST));
        serial = expect_case(CASE_RESETS_SWEEP_SECOND);
        wait_outcome(serial);
        wait_drained();
      end else begin
        sweep_frame(CASE_RESETS_SWEEP_FIRST, CASE_RESETS_SWEEP_SECOND, outcome);
        if (outcome == 1)
          first_count++;
        if (outcome == 2)
          second_count++;
      end
    end
    $display("SUMMARY configuration resets during a transfer: %0d frames with the old set, %0d with the new",
             first_count, second_count);

    // PIXEL RESET IN EACH CYCLE OF A TRANSFER
    for (int delay = 0; delay < 20; delay++) begin
      load_case(CASE_RESETS_SWEEP_FIRST);
      write_case_registers(CASE_RESETS_SWEEP_SECOND);
      reg_write(ADDRESS_COMMIT, 32'h1);
      wait_pix(delay);
      pix_reset_pulse(4, 1'b0);
      void'(send_frame(CASE_RESETS_SWEEP_FIRST));
      serial = expect_case(CASE_RESETS_SWEEP_SECOND);
      wait_outcome(serial);
      wait_drained();
    end

    // BOTH RESETS IN EACH CYCLE OF A TRANSFER
    for (int delay = 0; delay < 12; delay++) begin
      load_case(CASE_RESETS_SWEEP_FIRST);
      write_case_registers(CASE_RESETS_SWEEP_SECOND);
      reg_write(ADDRESS_COMMIT, 32'h1);
      wait_cfg(delay);
      case (delay % 3)
        0: fork
          pix_reset_pulse(4, 1'b0);
          cfg_reset_pulse(4);
        join
        1: fork
          cfg_reset_pulse(4);
          begin
            wait_pix(1);
            pix_reset_pulse(4, 1'b0);
          end
        join
        default: fork
          pix_reset_pulse(4, 1'b0);
          begin
            wait_cfg(1);
            cfg_reset_pulse(4);
          end
        join
      endcase
      check_all_registers();
      wait_cfg(30);
      load_case(CASE_RESETS_SWEEP_THIRD);
      void'(send_frame(CASE_RESETS_SWEEP_FIRST));
      serial = expect_case(CASE_RESETS_SWEEP_THIRD);
      wait_outcome(serial);
      wait_drained();
    end

    // CONFIGURATION RESET WITH A COMMIT PENDING IN MID-FRAME
    load_case(CASE_RESETS_SWEEP_FIRST);
    write_case_registers(CASE_RESETS_SWEEP_SECOND);
    input_gap_percent = 30;
    frame = send_frame(CASE_RESETS_SWEEP_FIRST);
    serial = expect_case(CASE_RESETS_SWEEP_FIRST);
    wait_started(frame);
    commit_during_frame();
    cfg_reset_pulse(4);
    wait_outcome(serial);
    input_gap_percent = 0;
    sweep_frame(CASE_RESETS_SWEEP_FIRST, CASE_RESETS_SWEEP_SECOND, outcome);
  endtask

  // BIST DRIVER
  task automatic bist_cycle(input logic [5:0] men, input logic wen, input logic ren, input int address,
                            input logic [31:0] data, input logic [31:0] mask, input int select);
    pix_step();
    bist_men = men;
    bist_wen = wen;
    bist_ren = ren;
    bist_addr = 10'(address);
    bist_din = data;
    bist_bm = mask;
    bist_rsel = 3'(select);
  endtask

  task automatic bist_idle(input int cycles);
    repeat (cycles)
      bist_cycle(6'h00, 1'b0, 1'b0, random_below(STREAM_SCENARIO, 1024), random_next(STREAM_SCENARIO),
                 random_next(STREAM_SCENARIO), random_below(STREAM_SCENARIO, 8));
  endtask

  task automatic bist_enter();
    int waited;
    bist_driven = 1'b1;
    pix_step();
    bist_en = 1'b1;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    waited = 0;
    while (bist_ready !== 1'b1 && waited < 20000) begin
      @(posedge pix_clk);
      waited++;
    end
    if (bist_ready !== 1'b1)
      abort("bist_ready never rose");
    #(pix_drive);
  endtask

  task automatic bist_leave();
    pix_step();
    bist_en = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_idle(4);
    bist_driven = 1'b0;
  endtask

  function automatic logic [31:0] bist_pattern(int sram, int address);
    return {4'(sram), 10'(address), ~10'(address), 8'(address * 7 + sram * 31)};
  endfunction

  task automatic bist_program();
    int addresses[$];
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      addresses.push_back(1 << bit_index);
      addresses.push_back(1023 - (1 << bit_index));
    end
    addresses.push_back(0);
    addresses.push_back(1023);

    // ADDRESSES OF EACH SRAM
    for (int sram = 0; sram < 6; sram++)
      foreach (addresses[index])
        bist_cycle(6'(1 << sram), 1'b1, 1'b0, addresses[index], bist_pattern(sram, addresses[index]),
                   32'hFFFF_FFFF, random_below(STREAM_SCENARIO, 8));
    for (int sram = 0; sram < 6; sram++)
      foreach (addresses[index])
        bist_cycle(6'(1 << sram), 1'b0, 1'b1, addresses[index], random_next(STREAM_SCENARIO),
                   random_next(STREAM_SCENARIO), sram);
    bist_idle(6);

    // EVERY BIT BOTH WAYS
    for (int step = 0; step < 4; step++) begin
      logic [31:0] word;
      word = step == 0 ? 32'hFFFF_FFFF : step == 1 ? 32'h0000_0000 : step == 2 ? 32'h5555_5555 : 32'hAAAA_AAAA;
      bist_cycle(6'h3F, 1'b1, 1'b0, 300 + step, word, 32'hFFFF_FFFF, 0);
      for (int sram = 0; sram < 6; sram++)
        bist_cycle(6'h3F, 1'b0, 1'b1, 300 + step, 32'h0, 32'h0, sram);
    end

    // BIT MASKS
    for (int sram = 0; sram < 6; sram++) begin
      bist_cycle(6'(1 << sram), 1'b1, 1'b0, 310, 32'hFFFF_FFFF, 32'hFFFF_FFFF, sram);
      bist_cycle(6'(1 << sram), 1'b1, 1'b0, 310, 32'h0000_0000, 32'h0F0F_0F0F, sram);
      bist_cycle(6'(1 << sram), 1'b0, 1'b1, 310, 32'h0, 32'h0, sram);
      bist_cycle(6'(1 << sram), 1'b1, 1'b0, 311, 32'h0000_0000, 32'hFFFF_FFFF, sram);
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        bist_cycle(6'(1 << sram), 1'b1, 1'b0, 311, 32'hFFFF_FFFF, 32'h1 << bit_index, sram);
        if (bit_index % 4 == 3)
          bist_cycle(6'(1 << sram), 1'b0, 1'b1, 311, 32'h0, 32'h0, sram);
      end
    end

    // WRITE-THROUGH
    for (int sram = 0; sram < 6; sram++)
      bist_cycle(6'(1 << sram), 1'b1, 1'b1, 320 + sram, random_next(STREAM_SCENARIO), 32'hFFFF_00FF, sram);
    bist_idle(2);

    // READ SELECT
    bist_cycle(6'h3F, 1'b0, 1'b1, 0, 32'h0, 32'h0, 6);
    bist_cycle(6'h3F, 1'b0, 1'b1, 1, 32'h0, 32'h0, 7);
    bist_idle(5);
    for (int step = 0; step < 24; step++)
      bist_cycle(6'h3F, 1'b0, 1'b1, addresses[step % addresses.size()], 32'h0, 32'h0, step % 6);
    bist_idle(6);
  endtask

  task automatic run_bist();
    int serial;
    int next;
    int frame;
    watchdog_cycles = 10000;
    prev_quiet_check = 1'b1;
    power_up();
    load_case(CASE_BIST_0);

    // TWO SESSIONS BETWEEN FRAMES
    bist_enter();
    bist_program();
    for (int index = 0; index < 64; index++)
      bist_cycle(6'h3F, 1'b1, 1'b0, 700 + index, bist_pattern(index % 6, 700 + index), 32'hFFFF_FFFF, 0);
    // The write offered at the edge where bist_en is already 0 must not be taken.
    pix_step();
    bist_en = 1'b0;
    bist_men = 6'h3F;
    bist_wen = 1'b1;
    bist_addr = 10'd700;
    bist_din = 32'hDEAD_BEEF;
    bist_bm = 32'hFFFF_FFFF;
    bist_idle(6);
    // Writes offered before bist_ready rises must not be taken either.
    pix_step();
    bist_en = 1'b1;
    begin
      int waited;
      waited = 0;
      while (bist_ready !== 1'b1 && waited < 2000) begin
        bist_men = 6'h3F;
        bist_wen = 1'b1;
        bist_ren = 1'b0;
        bist_addr = 10'(700 + waited % 64);
        bist_din = random_next(STREAM_SCENARIO);
        bist_bm = 32'hFFFF_FFFF;
        pix_step();
        waited++;
      end
      if (bist_ready !== 1'b1)
        abort("bist_ready never rose on a second request");
    end
    bist_wen = 1'b0;
    for (int index = 0; index < 64; index++)
      bist_cycle(6'h3F, 1'b0, 1'b1, 700 + index, 32'h0, 32'h0, index % 6);
    bist_idle(6);

    // PIXEL RESET WITH BIST_EN HELD
    // The reset falls in the middle of test traffic. bist_ready must rise again at pixel edge 4 after the release,
    // which the pixel-side monitor checks. Every access is a write-through to an address of its own, so each one
    // taken, the one in the first cycle of bist_ready included, returns its data on bist_dout.
    fork
      begin
        wait_pix(3);
        pix_reset_pulse(4, 1'b0);
      end
      for (int index = 0; index < 24; index++)
        bist_cycle(6'h3F, 1'b1, 1'b1, 900 + index, random_next(STREAM_SCENARIO), 32'hFFFF_FFFF, index % 6);
    join
    bist_program();
    bist_leave();

    // REQUEST IN MID-FRAME
    // The frame in progress finishes exactly, and the next one waits for the end of the test.
    input_gap_percent = 40;
    send_prev(CASE_BIST_0);
    frame = send_frame(CASE_BIST_0);
    serial = expect_case(CASE_BIST_0);
    wait_started(frame);
    wait_pix(30);
    bist_driven = 1'b1;
    pix_step();
    bist_en = 1'b1;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    input_gap_percent = 0;
    send_prev(CASE_BIST_1);
    build_frame(CASE_BIST_1, -1, 0, 0);
    foreach (scratch[index])
      input_queue.push_back(scratch[index]);
    next = expect_case(CASE_BIST_1);
    no_frame_start = 1'b1;
    while (bist_ready !== 1'b1) begin
      @(posedge pix_clk);
      if (bist_ready === 1'b1 && frame_outcome[serial % FRAMES_KEPT] < 0)
        fail("bist_ready rose before the frame in progress had left the block");
    end
    #(pix_drive);
    bist_program();
    pix_step();
    bist_en = 1'b0;
    no_frame_start = 1'b0;
    bist_idle(2);
    bist_driven = 1'b0;
    wait_outcome(serial);
    wait_outcome(next);
    send_prev(CASE_BIST_2);
    void'(send_frame(CASE_BIST_2));
    serial = expect_case(CASE_BIST_2);
    wait_outcome(serial);
    wait_drained();
    $display("SUMMARY BIST: %0d writes and %0d reads taken", bist_writes, bist_reads);
  endtask

  // MAIN
  initial begin
    error_count = 0;
    pix_cycle = 0;
    pix_edges_since_reset = 0;
    cfg_cycle = 0;
    checks_on = 1'b0;
    cfg_checks_on = 1'b0;
    pix_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    input_gap_percent = 0;
    prev_gap_percent = 0;
    output_stall_percent = 0;
    output_blocked = 1'b0;
    sensor_mode = 1'b0;
    bist_driven = 1'b0;
    frame_counter = 0;
    started_frame = 0;
    inputs_accepted = 0;
    prevs_accepted = 0;
    input_mark_seen = 1'b0;
    input_mark_time = 0.0;
    prev_mark_seen = 1'b0;
    prev_mark_edge = 0;
    prev_mark_time = 0.0;
    prev_must_idle = 1'b0;
    prev_flood = 1'b0;
    prev_between = 1'b0;
    prev_quiet_check = 1'b0;
    flushing_frame = -1;
    no_frame_start = 1'b0;
    in_frame_open = 1'b0;
    out_index = 0;
    out_alive = 0;
    out_seen = 1'b0;
    out_first_edge = 0;
    out_stalled = 1'b0;
    out_stalled_payload = 18'h0;
    out_hold_payload = 18'h0;
    out_frame_open = 1'b0;
    frame_serial = 0;
    frames_done = 0;
    last_output_edge = 0;
    input_stall_cycles = 0;
    output_gap_cycles = 0;
    latency_max = 0;
    latency_asserted = 1'b0;
    frames_checked = 0;
    beats_checked = 0;
    bist_expected = 32'h0;
    bist_expected_known = 32'h0;
    bist_en_before = 1'b0;
    bist_reads = 0;
    bist_writes = 0;
    pix_in_reset = 1'b0;
    bist_held = 1'b0;
    arm_tready_rule(1'b0, 1'b0);
    tready_rule = 1'b0;
    cfg_settle = 2;
    cfg_edges_since_reset = 0;
    request_sampled = 1'b0;
    request_due = 1'b0;
    request_was_read = 1'b0;
    read_hold = 32'h0;
    cfg_drive_time = -1.0;
    pix_drive_time = -1.0;
    watchdog_cycles = 400000;
    for (int index = 0; index < 64; index++) begin
      input_lost[index] = 0;
      frame_start_edge[index] = 0;
    end
    for (int index = 0; index < FRAMES_KEPT; index++)
      frame_outcome[index] = -1;
    for (int slot = 0; slot < 2; slot++)
      for (int index = 0; index < SLOT_PIXELS; index++)
        accept_edge[slot][index] = 0;
    for (int index = 0; index < 8; index++)
      register_model[index] = register_reset(index);
    frames_sent = 0;
    for (int sram = 0; sram < 6; sram++)
      for (int address = 0; address < 1024; address++) begin
        sram_value[sram][address] = 32'h0;
        sram_known[sram][address] = 32'h0;
        sram_generation[sram][address] = -1;
      end
    begin
      int seed;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      for (int stream = 0; stream < 5; stream++)
        random_state[stream] = 64'h9E37_79B9_7F4A_7C15 * longint'(seed * 8 + stream + 1);
    end
    reg_req = 1'b0;
    reg_wr = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'h0;
    cases_folder = "tests/cases";
    void'($value$plusargs("cases=%s", cases_folder));
    $readmemh({cases_folder, "/pixels.hex"}, pixels);
    $readmemh({cases_folder, "/cases.hex"}, cases);
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (test_name != "workload" && test_name != "backtoback" && test_name != "stalls" && test_name != "blanking" &&
        test_name != "single" && test_name != "params" && test_name != "errors" && test_name != "stream" &&
        test_name != "registers" && test_name != "resets" && test_name != "bist")
      abort($sformatf("no run is named %s", test_name));
    ready_to_run = 1'b1;
  end

  // Each run is a process of its own, so that no single process grows too large to compile quickly.
  initial begin
    wait (ready_to_run);
    case (test_name)
      "workload": run_workload();
      "backtoback": run_backtoback();
      default: ;
    endcase
    if (test_name == "workload" || test_name == "backtoback")
      run_done = 1'b1;
  end

  initial begin
    wait (ready_to_run);
    case (test_name)
      "stalls": run_stalls();
      "blanking": run_blanking();
      "single": run_single();
      default: ;
    endcase
    if (test_name == "stalls" || test_name == "blanking" || test_name == "single")
      run_done = 1'b1;
  end

  initial begin
    wait (ready_to_run);
    if (test_name == "params") begin
      run_params();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (ready_to_run);
    if (test_name == "errors") begin
      run_errors();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (ready_to_run);
    case (test_name)
      "stream": run_stream();
      "registers": run_registers();
      default: ;
    endcase
    if (test_name == "stream" || test_name == "registers")
      run_done = 1'b1;
  end

  initial begin
    wait (ready_to_run);
    if (test_name == "resets") begin
      run_resets();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (ready_to_run);
    if (test_name == "bist") begin
      run_bist();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_done);
    wait_pix(20);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d expected frames never came out", expect_queue.size()));
    finish_run();
  end

endmodule
