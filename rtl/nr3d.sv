// Spatio-temporal noise reduction and sharpening stage of the image signal processor.
module nr3d
  import nr3d_pkg::*;
#(
  parameter int WINDOW_WIDTH = 3
) (
  input  logic        pix_clk,
  input  logic        cfg_clk,
  input  logic        pix_rst_n,
  input  logic        cfg_rst_n,

  input  logic [15:0] in_tdata,
  input  logic        in_tvalid,
  input  logic        in_tuser,
  input  logic        in_tlast,
  output logic        in_tready,

  output logic [15:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tuser,
  output logic        out_tlast,
  input  logic        out_tready,

  input  logic [15:0] prev_tdata,
  input  logic        prev_tvalid,
  input  logic        prev_tuser,
  input  logic        prev_tlast,
  output logic        prev_tready,

  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        bist_en,
  input  logic [5:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,
  input  logic [2:0]  bist_rsel,
  output logic [31:0] bist_dout,
  output logic        bist_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The lag is the half width rounded up to even, so the newest neighbor's pair is complete
  localparam int HALF = (WINDOW_WIDTH - 1) / 2;
  localparam int LAG  = HALF + (HALF % 2);

  // RESETS
  logic pix_reset_n;
  logic cfg_reset_n;

  reset_sync u_pix_reset (
    .clk      (pix_clk),
    .rst_n_in (pix_rst_n),
    .test_mode(test_mode),
    .rst_n_out(pix_reset_n)
  );

  reset_sync u_cfg_reset (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(cfg_reset_n)
  );

  // SCAN
  // The chains are stitched in the layout, which replaces this tie-off.
  assign scan_out = '0;

  // CONFIGURATION
  params_t params;
  logic    params_valid;
  logic    hold_frame;
  logic    idle;
  logic    stream_err_event;
  logic    prev_err_event;

  config_unit u_config (
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_reset_n),
    .reg_req         (reg_req),
    .reg_wr          (reg_wr),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_reset_n),
    .idle            (idle),
    .hold_frame      (hold_frame),
    .params_valid    (params_valid),
    .params          (params),
    .stream_err_event(stream_err_event),
    .prev_err_event  (prev_err_event),
    .test_enable     (scan_en)
  );

  // STREAM BUFFERS
  logic [15:0] in_head;
  logic        in_head_valid;
  logic        in_head_tuser;
  logic        in_head_tlast;
  logic        in_head_drop;
  logic        in_accept;
  logic        in_push_drop;
  logic        in_pop;

  axis_skid #(
    .WIDTH(19)
  ) u_in_skid (
    .clk        (pix_clk),
    .rst_n      (pix_reset_n),
    .in_data    ({in_push_drop, in_tlast, in_tuser, in_tdata}),
    .in_valid   (in_tvalid),
    .in_ready   (in_tready),
    .accept     (in_accept),
    .head_data  ({in_head_drop, in_head_tlast, in_head_tuser, in_head}),
    .head_valid (in_head_valid),
    .pop        (in_pop)
  );

  logic [15:0] prev_head;
  logic        prev_head_valid;
  logic        prev_head_tuser;
  logic        prev_head_tlast;
  logic        prev_accept;
  logic        prev_pop;

  axis_skid #(
    .WIDTH(18)
  ) u_prev_skid (
    .clk        (pix_clk),
    .rst_n      (pix_reset_n),
    .in_data    ({prev_tlast, prev_tuser, prev_tdata}),
    .in_valid   (prev_tvalid),
    .in_ready   (prev_tready),
    .accept     (prev_accept),
    .head_data  ({prev_head_tlast, prev_head_tuser, prev_head}),
    .head_valid (prev_head_valid),
    .pop        (prev_pop)
  );

  logic        back_valid;
  logic        back_first;
  logic        back_last;
  logic [15:0] back_data;
  logic        back_busy;
  logic        out_room;
  logic        advance_back;

  axis_skid #(
    .WIDTH(18),
    .HOLD (1'b1)
  ) u_out_skid (
    .clk        (pix_clk),
    .rst_n      (pix_reset_n),
    .in_data    ({back_last, back_first, back_data}),
    .in_valid   (back_valid),
    .in_ready   (out_room),
    .accept     (1'b1),
    .head_data  ({out_tlast, out_tuser, out_tdata}),
    .head_valid (out_tvalid),
    .pop        (out_tready)
  );

  // CONTROL
  logic                column_go;
  logic                sram_men;
  logic                sram_wen;
  logic                sram_ren;
  logic [9:0]          sram_addr;
  logic                sram_capture;
  logic                prev_sram_men;
  logic                prev_sram_capture;
  logic                column_odd;
  logic [4:0][4:0]     row_select;
  logic [2:0][2:0]     prev_row_select;
  logic                stage2_move;
  logic                stage2_load;
  logic                stage2_border;
  logic [LAG-1:0]      stage2_pending;
  logic                stage2_odd;
  logic                stage2_out;
  logic                stage2_first;
  logic                stage2_last;
  logic                stage2_center_odd;
  logic                blend;
  logic                win_valid;
  logic                bist_request;
  logic                bist_active;
  logic                bist_allow;

  stream_ctrl #(
    .LAG(LAG)
  ) u_stream_ctrl (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .frame_width      (params.width),
    .frame_height     (params.height),
    .temporal_en      (params.temporal_en),
    .params_valid     (params_valid),
    .hold_frame       (hold_frame),
    .idle             (idle),
    .in_push          (in_tvalid & in_tready),
    .in_push_tuser    (in_tuser),
    .in_push_drop     (in_push_drop),
    .in_accept        (in_accept),
    .in_valid         (in_head_valid),
    .in_tuser         (in_head_tuser),
    .in_tlast         (in_head_tlast),
    .in_drop          (in_head_drop),
    .in_pop           (in_pop),
    .prev_push        (prev_tvalid & prev_tready),
    .prev_push_tuser  (prev_tuser),
    .prev_accept      (prev_accept),
    .prev_valid       (prev_head_valid),
    .prev_tuser       (prev_head_tuser),
    .prev_tlast       (prev_head_tlast),
    .prev_pop         (prev_pop),
    .out_room         (out_room),
    .out_pending      (out_tvalid),
    .back_busy        (back_busy),
    .window_valid     (win_valid),
    .advance_back     (advance_back),
    .column_go        (column_go),
    .sram_men         (sram_men),
    .sram_wen         (sram_wen),
    .sram_ren         (sram_ren),
    .sram_addr        (sram_addr),
    .sram_capture     (sram_capture),
    .prev_sram_men    (prev_sram_men),
    .prev_sram_capture(prev_sram_capture),
    .column_odd       (column_odd),
    .row_select       (row_select),
    .prev_row_select  (prev_row_select),
    .stage2_move      (stage2_move),
    .stage2_load      (stage2_load),
    .stage2_border    (stage2_border),
    .stage2_pending   (stage2_pending),
    .stage2_odd       (stage2_odd),
    .stage2_out       (stage2_out),
    .stage2_first     (stage2_first),
    .stage2_last      (stage2_last),
    .stage2_center_odd(stage2_center_odd),
    .blend            (blend),
    .stream_err_event (stream_err_event),
    .prev_err_event   (prev_err_event),
    .bist_request     (bist_request),
    .bist_active      (bist_active),
    .bist_allow       (bist_allow)
  );

  // SRAM TEST PORT
  logic [5:0]       bist_sram_men;
  logic             bist_sram_wen;
  logic             bist_sram_ren;
  logic [9:0]       bist_sram_addr;
  logic [31:0]      bist_sram_din;
  logic [31:0]      bist_sram_bm;
  logic [5:0]       bist_capture;
  logic [3:0][31:0] stored;
  logic [1:0][31:0] prev_stored;

  bist_port u_bist (
    .clk         (pix_clk),
    .rst_n       (pix_reset_n),
    .test_enable (scan_en),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_bm     (bist_bm),
    .bist_rsel   (bist_rsel),
    .bist_dout   (bist_dout),
    .bist_ready  (bist_ready),
    .allow       (bist_allow),
    .request     (bist_request),
    .active      (bist_active),
    .sram_men    (bist_sram_men),
    .sram_wen    (bist_sram_wen),
    .sram_ren    (bist_sram_ren),
    .sram_addr   (bist_sram_addr),
    .sram_din    (bist_sram_din),
    .sram_bm     (bist_sram_bm),
    .sram_capture(bist_capture),
    .sram_dout   ({prev_stored, stored})
  );

  // LINE BUFFERS
  logic [15:0] column_live;
  logic [15:0] prev_column_live;

  line_buffer #(
    .ROWS(4)
  ) u_line_buffer (
    .clk         (pix_clk),
    .rst_n       (pix_reset_n),
    .test_enable (scan_en),
    .men         (sram_men),
    .wen         (sram_wen),
    .ren         (sram_ren),
    .addr        (sram_addr),
    .live_pair   ({in_head, column_live}),
    .capture     (sram_capture),
    .bist_mode   (bist_active),
    .bist_men    (bist_sram_men[3:0]),
    .bist_wen    (bist_sram_wen),
    .bist_ren    (bist_sram_ren),
    .bist_addr   (bist_sram_addr),
    .bist_din    (bist_sram_din),
    .bist_bm     (bist_sram_bm),
    .bist_capture(bist_capture[3:0]),
    .rows        (stored)
  );

  prev_buffer u_prev_buffer (
    .clk         (pix_clk),
    .rst_n       (pix_reset_n),
    .test_enable (scan_en),
    .men         (prev_sram_men),
    .wen         (sram_wen),
    .ren         (sram_ren),
    .addr        (sram_addr),
    .live_pair   ({prev_head, prev_column_live}),
    .capture     (prev_sram_capture),
    .bist_mode   (bist_active),
    .bist_men    (bist_sram_men[5:4]),
    .bist_wen    (bist_sram_wen),
    .bist_ren    (bist_sram_ren),
    .bist_addr   (bist_sram_addr),
    .bist_din    (bist_sram_din),
    .bist_bm     (bist_sram_bm),
    .bist_capture(bist_capture[5:4]),
    .rows        (prev_stored)
  );

  // CASCADE WRITE CHECK
  // Simulation only. A write in column 2p + 1 must go to address p, with the column counted from the
  // slots and the frame width, not from the schedule's registers. A frame is whole rows of W slots,
  // so the count is 0 at each frame's first slot.
`ifndef SYNTHESIS
  logic [11:0] check_column;
  int unsigned writes_checked = 0;

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      check_column <= '0;
    end else if (column_go) begin
      check_column <= (check_column == params.width - 12'd1) ? 12'd0 : check_column + 12'd1;
    end
  end

  always_ff @(posedge pix_clk) begin
    if (pix_reset_n && (sram_men || prev_sram_men) && sram_wen && !bist_active) begin
      writes_checked <= writes_checked + (sram_men ? 4 : 0) + (prev_sram_men ? 2 : 0);
      assert (column_go && check_column[0] && sram_addr == check_column[10:1])
        else $error("cascade write address %0d in column %0d, which carries pair %0d",
                    sram_addr, check_column, check_column[11:1]);
    end
  end

  // The count is printed after the bench's verdict, as a figure line
  final begin
    $display("FIGURE cascade_writes_checked %0d", writes_checked);
    assert (writes_checked != 0)
      else $error("no cascade write was checked");
  end
`endif

  // WINDOWS
  logic                              win_first;
  logic                              win_last;
  logic                              win_blend;
  logic                              win_odd;
  logic [4:0][WINDOW_WIDTH-1:0][7:0] win_y;
  logic [4:0][WINDOW_WIDTH-1:0][7:0] win_cb;
  logic [4:0][WINDOW_WIDTH-1:0][7:0] win_cr;
  logic [2:0][2:0][7:0]              prev_y;
  logic [7:0]                        prev_c;

  window #(
    .WINDOW_WIDTH(WINDOW_WIDTH),
    .LAG         (LAG)
  ) u_window (
    .clk              (pix_clk),
    .rst_n            (pix_reset_n),
    .test_enable      (scan_en),
    .column_go        (column_go),
    .live             (in_head),
    .stored           (stored),
    .column_odd       (column_odd),
    .row_select       (row_select),
    .advance_back     (advance_back),
    .move             (stage2_move),
    .load             (stage2_load),
    .border           (stage2_border),
    .pending_write    (stage2_pending),
    .stage2_odd       (stage2_odd),
    .stage2_out       (stage2_out),
    .stage2_first     (stage2_first),
    .stage2_last      (stage2_last),
    .stage2_center_odd(stage2_center_odd),
    .blend            (blend),
    .win_valid        (win_valid),
    .win_first        (win_first),
    .win_last         (win_last),
    .win_blend        (win_blend),
    .win_odd          (win_odd),
    .win_y            (win_y),
    .win_cb           (win_cb),
    .win_cr           (win_cr),
    .column_live      (column_live)
  );

  prev_window #(
    .LAG(LAG)
  ) u_prev_window (
    .clk           (pix_clk),
    .test_enable   (scan_en),
    .column_go     (column_go),
    .live          (prev_head),
    .stored        (prev_stored),
    .column_odd    (column_odd),
    .row_select    (prev_row_select),
    .advance_back  (advance_back),
    .move          (stage2_move),
    .load          (stage2_load),
    .border        (stage2_border),
    .pending_write (stage2_pending),
    .prev_y        (prev_y),
    .prev_c        (prev_c),
    .column_live   (prev_column_live)
  );

  // FILTER
  filter_pipeline #(
    .WINDOW_WIDTH(WINDOW_WIDTH)
  ) u_filter (
    .clk         (pix_clk),
    .rst_n       (pix_reset_n),
    .test_enable (scan_en),
    .advance_back(advance_back),
    .win_valid   (win_valid),
    .win_first   (win_first),
    .win_last    (win_last),
    .win_blend   (win_blend),
    .win_odd     (win_odd),
    .win_y       (win_y),
    .win_cb      (win_cb),
    .win_cr      (win_cr),
    .prev_y      (prev_y),
    .prev_c      (prev_c),
    .params      (params),
    .out_valid   (back_valid),
    .out_first   (back_first),
    .out_last    (back_last),
    .out_data    (back_data),
    .busy        (back_busy)
  );

endmodule
