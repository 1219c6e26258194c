// Slot schedule, stream checks and the two pipeline enables of the pixel side.
module stream_ctrl #(
  parameter int LAG = 2
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [11:0]         frame_width,
  input  logic [11:0]         frame_height,
  input  logic                temporal_en,
  input  logic                params_valid,
  input  logic                hold_frame,
  output logic                idle,

  // INPUT STREAM
  input  logic                in_push,           // beat taken at the port in this cycle
  input  logic                in_push_tuser,
  output logic                in_push_drop,      // mark stored with that beat
  output logic                in_accept,
  input  logic                in_valid,
  input  logic                in_tuser,
  input  logic                in_tlast,
  input  logic                in_drop,
  output logic                in_pop,

  // PREVIOUS-FRAME STREAM
  input  logic                prev_push,
  input  logic                prev_push_tuser,
  output logic                prev_accept,
  input  logic                prev_valid,
  input  logic                prev_tuser,
  input  logic                prev_tlast,
  output logic                prev_pop,

  // OUTPUT SIDE
  input  logic                out_room,          // registered ready of the output buffer
  input  logic                out_pending,
  input  logic                back_busy,
  input  logic                window_valid,

  // ENABLES
  output logic                advance_back,
  output logic                column_go,

  // MEMORIES AND STAGE 2
  output logic                sram_men,
  output logic                sram_wen,
  output logic                sram_ren,
  output logic [9:0]          sram_addr,
  output logic                sram_capture,
  output logic                prev_sram_men,
  output logic                prev_sram_capture,
  output logic                column_odd,
  output logic [4:0][4:0]     row_select,
  output logic [2:0][2:0]     prev_row_select,

  // STAGE 3 CONTROL
  output logic                stage2_move,
  output logic                stage2_load,
  output logic                stage2_border,
  output logic [LAG-1:0]      stage2_pend,
  output logic                stage2_odd,
  output logic                stage2_out,
  output logic                stage2_first,
  output logic                stage2_last,
  output logic                stage2_center_odd,
  output logic                blend,

  // STATUS AND TEST
  output logic                stream_err_event,
  output logic                prev_err_event,
  input  logic                bist_request,
  input  logic                bist_active,
  output logic                bist_allow
);

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_RUN,
    FRAME_DRAIN
  } frame_state_t;

  typedef enum logic [1:0] {
    PORT_STOP,
    PORT_IDLE,                // accept, keep a beat with TUSER, drop the others
    PORT_FRAME,               // accept the beats of the frame up to its last pixel
    PORT_DISCARD              // accept and drop while a damaged frame closes
  } port_state_t;

  frame_state_t frame_state;
  frame_state_t frame_state_next;
  port_state_t  port_state;
  port_state_t  port_state_next;

  logic [11:0] width_last;
  logic [11:0] height_last;

  assign width_last  = frame_width - 12'd1;
  assign height_last = frame_height - 12'd1;

  // SLOT STATE
  logic [11:0] column_x;
  logic [11:0] column_y;
  logic [11:0] rows_in;               // input rows of the frame, cut short by a mismatch
  logic        columns_done;
  logic [2:0]  border_left;           // right-border slots still owed to the line before
  logic        border_out;            // those slots give output pixels
  logic        damaged;
  logic        at_origin;
  logic        x_last;

  // Slot kinds, registered so that the enables are two gate levels from flops
  logic        slot_input;            // column slot with an input beat only
  logic        slot_prev;             // with a previous-frame beat only
  logic        slot_both;
  logic        slot_free;             // column slot without beats, or a border slot
  logic        slot_column_free;

  // PREVIOUS-FRAME STATE
  logic        frame_prev;            // this frame reads the previous frame
  logic        expect_first;
  logic        aligned;
  logic        seek;                  // drop previous-frame beats until one with TUSER waits
  logic        prev_read;
  logic [11:0] prev_port_x;
  logic [11:0] prev_port_y;
  logic        prev_port_last;

  // INPUT PORT STATE
  logic [11:0] in_port_x;
  logic [11:0] in_port_y;
  logic        in_port_last;

  // ENABLES
  logic advance;

  // The output buffer's registered ready is advance_back itself. The front end also needs the
  // head valid of each stream that the slot reads.
  assign advance_back = out_room;

  assign column_go = out_room & (slot_column_free
                               | (slot_input & in_valid)
                               | (slot_prev & prev_valid)
                               | (slot_both & in_valid & prev_valid));

  assign advance   = out_room & (slot_free
                               | (slot_input & in_valid)
                               | (slot_prev & prev_valid)
                               | (slot_both & in_valid & prev_valid));

  logic border_go;
  logic in_used;
  logic prev_used;

  assign border_go = advance & (border_left != 3'd0);
  assign in_used   = column_go & (slot_input | slot_both);
  assign prev_used = column_go & (slot_prev | slot_both);

  // STREAM CHECKS
  logic in_mismatch;
  logic prev_misaligned;
  logic prev_mismatch;
  logic prev_keep;
  logic seek_found;
  logic prev_drop;

  // The first beat of a frame is not checked, every later one must match the count
  assign in_mismatch     = in_used & ~at_origin & ((in_tlast ^ x_last) | in_tuser);
  assign prev_misaligned = prev_used & expect_first & ~prev_tuser;
  assign prev_mismatch   = prev_used & ~expect_first & (prev_tuser | (prev_tlast ^ x_last));
  // A beat with TUSER that breaks the count stays in the buffer as the next frame's first beat
  assign prev_keep       = prev_mismatch & prev_tuser;
  assign seek_found      = seek & prev_valid & prev_tuser;
  assign prev_drop       = seek & prev_valid & ~prev_tuser;
  assign prev_pop        = (prev_used & ~prev_keep) | prev_drop;

  // FRAME START AND END
  logic frame_allowed;
  logic drained;
  logic stage2_valid;
  logic start;
  logic frame_end;

  assign frame_allowed = params_valid & ~hold_frame & ~bist_request & ~bist_active;
  assign drained       = ~stage2_valid & ~window_valid & ~back_busy & ~out_pending;
  // A frame starts at the edge that takes its TUSER beat, so its second beat finds room
  assign start         = (frame_state == FRAME_IDLE) & frame_allowed
                       & ((in_valid & ~in_drop) | (in_push & in_push_tuser & (port_state == PORT_IDLE)));
  assign frame_end     = border_go & columns_done & (border_left == 3'd1);
  assign bist_allow    = (frame_state == FRAME_IDLE) & drained;

  always_comb begin
    frame_state_next = frame_state;
    case (frame_state)
      FRAME_IDLE:  if (start)     frame_state_next = FRAME_RUN;
      FRAME_RUN:   if (frame_end) frame_state_next = FRAME_DRAIN;
      FRAME_DRAIN: if (drained)   frame_state_next = FRAME_IDLE;
      default:                    frame_state_next = FRAME_IDLE;
    endcase
  end

  // Head beats that no slot takes: marked beats between frames, everything while a damaged frame closes
  assign in_pop = in_used
                | (in_valid & (frame_state != FRAME_RUN) & in_drop)
                | (in_valid & (frame_state == FRAME_RUN) & damaged);

  // SLOT STATE NEXT
  logic [11:0] column_x_next;
  logic [11:0] column_y_next;
  logic [11:0] rows_in_next;
  logic        columns_done_next;
  logic [2:0]  border_left_next;
  logic        border_out_next;
  logic        damaged_next;
  logic        frame_prev_next;
  logic        seek_next;

  always_comb begin
    column_x_next     = column_x;
    column_y_next     = column_y;
    rows_in_next      = rows_in;
    columns_done_next = columns_done;
    border_left_next  = border_left;
    border_out_next   = border_out;
    damaged_next      = damaged;

    if (start) begin
      column_x_next     = '0;
      column_y_next     = '0;
      rows_in_next      = frame_height;
      columns_done_next = 1'b0;
      border_left_next  = '0;
      damaged_next      = 1'b0;
    end

    if (border_go) begin
      border_left_next = border_left - 3'd1;
    end

    if (column_go) begin
      if (x_last) begin
        column_x_next    = '0;
        column_y_next    = column_y + 12'd1;
        border_left_next = 3'(LAG);
        border_out_next  = column_y >= 12'd2;
        if (column_y == rows_in + 12'd1) begin
          columns_done_next = 1'b1;
        end
      end else begin
        column_x_next = column_x + 12'd1;
      end
    end

    // The damaged line and the next run as flush rows, so the frame closes with exact framing
    if (in_mismatch) begin
      rows_in_next = column_y;
      damaged_next = 1'b1;
    end
  end

  assign frame_prev_next = start ? temporal_en
                         : frame_prev & ~in_mismatch & ~prev_misaligned & ~prev_mismatch & ~frame_end;
  assign seek_next       = (seek & ~seek_found) | prev_misaligned;

  // SLOT KINDS NEXT
  logic need_input;
  logic need_prev;
  logic column_open;

  assign column_open = (frame_state_next == FRAME_RUN) & ~columns_done_next;
  assign need_input  = column_y_next < rows_in_next;
  assign need_prev   = frame_prev_next & (column_y_next != 12'd0) & (column_y_next <= rows_in_next);

  // ROW SOURCES NEXT
  // Row j of the column is row y - j clamped to the frame. Source 0 is the live beat and
  // source k the SRAM holding row y - k, which this frame has always written.
  logic [2:0] rows_past;
  logic [2:0] rows_top;
  logic [4:0][4:0] row_select_next;
  logic [2:0][2:0] prev_row_select_next;

  always_comb begin
    rows_past = 3'd0;
    if (column_y_next == rows_in_next + 12'd1) begin
      rows_past = 3'd2;
    end else if (column_y_next == rows_in_next) begin
      rows_past = 3'd1;
    end
    rows_top = (column_y_next > 12'd4) ? 3'd4 : column_y_next[2:0];

    for (int j = 0; j < 5; j++) begin
      int source;
      source = (j < int'(rows_top)) ? j : int'(rows_top);
      if (source < int'(rows_past)) begin
        source = int'(rows_past);
      end
      row_select_next[j] = 5'(1 << source);
    end

    for (int j = 0; j < 3; j++) begin
      int source;
      int prev_top;
      prev_top = (rows_top == 3'd0) ? 0 : int'(rows_top) - 1;
      source = (j < prev_top) ? j : prev_top;
      if (source < int'(rows_past) - 1) begin
        source = int'(rows_past) - 1;
      end
      prev_row_select_next[j] = 3'(1 << source);
    end
  end

  // STATE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state      <= FRAME_IDLE;
      column_x         <= '0;
      column_y         <= '0;
      rows_in          <= '0;
      columns_done     <= 1'b0;
      border_left      <= '0;
      border_out       <= 1'b0;
      damaged          <= 1'b0;
      at_origin        <= 1'b0;
      x_last           <= 1'b0;
      slot_input       <= 1'b0;
      slot_prev        <= 1'b0;
      slot_both        <= 1'b0;
      slot_free        <= 1'b0;
      slot_column_free <= 1'b0;
      sram_addr        <= '0;
      row_select       <= '0;
      prev_row_select  <= '0;
      frame_prev       <= 1'b0;
      expect_first     <= 1'b0;
      aligned          <= 1'b0;
      seek             <= 1'b1;
      stream_err_event <= 1'b0;
      prev_err_event   <= 1'b0;
      idle             <= 1'b0;
    end else begin
      frame_state      <= frame_state_next;
      column_x         <= column_x_next;
      column_y         <= column_y_next;
      rows_in          <= rows_in_next;
      columns_done     <= columns_done_next;
      border_left      <= border_left_next;
      border_out       <= border_out_next;
      damaged          <= damaged_next;
      at_origin        <= start | (at_origin & ~column_go);
      x_last           <= column_x_next == width_last;

      slot_input       <= column_open & need_input & ~need_prev;
      slot_both        <= column_open & need_input & need_prev & ~seek_next;
      slot_prev        <= column_open & ~need_input & need_prev & ~seek_next;
      slot_column_free <= column_open & ~need_input & ~need_prev;
      slot_free        <= (column_open & ~need_input & ~need_prev) | (border_left_next != 3'd0);

      // Even slots read the next pair, wrapping to pair 0 for the next line; odd slots write the pair
      if (column_x_next[0]) begin
        sram_addr <= column_x_next[10:1];
      end else if (column_x_next == width_last - 12'd1) begin
        sram_addr <= '0;
      end else begin
        sram_addr <= column_x_next[10:1] + 10'd1;
      end

      row_select       <= row_select_next;
      prev_row_select  <= prev_row_select_next;

      frame_prev       <= frame_prev_next;
      if (start) begin
        expect_first <= 1'b1;
        aligned      <= 1'b0;
      end else if (prev_used) begin
        expect_first <= 1'b0;
        aligned      <= aligned | (expect_first & prev_tuser);
      end
      seek             <= seek_next;

      stream_err_event <= in_mismatch;
      prev_err_event   <= prev_misaligned | prev_mismatch;
      idle             <= (frame_state == FRAME_IDLE) & drained & ~start;
    end
  end

  assign blend = aligned;

  // MEMORY COMMANDS
  assign column_odd        = column_x[0];
  assign sram_men          = column_go;
  assign sram_wen          = column_x[0];
  assign sram_ren          = ~column_x[0];
  assign sram_capture      = column_go & column_x[0];
  assign prev_sram_men     = column_go & frame_prev;
  assign prev_sram_capture = column_go & column_x[0] & frame_prev;

  // STAGE 2 DESCRIPTOR
  // Each flag clears when the back end moves without a new slot, so it also carries the valid.
  logic [LAG-1:0] pend_now;
  logic           load_now;
  logic           shift_now;
  logic           out_now;

  for (genvar k = 0; k < LAG; k++) begin : g_pend
    assign pend_now[k] = column_go & (column_x == 12'(k));
  end

  assign load_now  = column_go & (column_x == 12'(LAG));
  assign shift_now = column_go & (column_x > 12'(LAG));
  assign out_now   = (column_go & (column_x >= 12'(LAG)) & (column_y >= 12'd2))
                   | ((border_left != 3'd0) & border_out);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid      <= 1'b0;
      stage2_move       <= 1'b0;
      stage2_load       <= 1'b0;
      stage2_border     <= 1'b0;
      stage2_pend       <= '0;
      stage2_odd        <= 1'b0;
      stage2_out        <= 1'b0;
      stage2_first      <= 1'b0;
      stage2_last       <= 1'b0;
      stage2_center_odd <= 1'b0;
    end else if (advance) begin
      stage2_valid      <= 1'b1;
      stage2_move       <= load_now | shift_now | (border_left != 3'd0);
      stage2_load       <= load_now;
      stage2_border     <= border_left != 3'd0;
      stage2_pend       <= pend_now;
      stage2_odd        <= column_x[0];
      stage2_out        <= out_now;
      stage2_first      <= load_now & (column_y == 12'd2);
      stage2_last       <= (border_left == 3'd1) & border_out;
      stage2_center_odd <= (border_left != 3'd0) ? border_left[0] : column_x[0];
    end else if (advance_back) begin
      stage2_valid      <= 1'b0;
      stage2_move       <= 1'b0;
      stage2_load       <= 1'b0;
      stage2_border     <= 1'b0;
      stage2_pend       <= '0;
      stage2_out        <= 1'b0;
      stage2_first      <= 1'b0;
      stage2_last       <= 1'b0;
    end
  end

  // INPUT PORT
  // The port counts the frame's beats itself, so in_tready falls right after the last one.
  always_comb begin
    port_state_next = port_state;
    case (port_state)
      PORT_IDLE: begin
        if (in_push & in_push_tuser) begin
          port_state_next = PORT_FRAME;
        end else if (!frame_allowed) begin
          port_state_next = PORT_STOP;
        end
      end
      PORT_FRAME: begin
        if (in_push & in_port_last) begin
          port_state_next = PORT_STOP;
        end
      end
      PORT_DISCARD: begin
        if (frame_state_next == FRAME_IDLE) begin
          port_state_next = frame_allowed ? PORT_IDLE : PORT_STOP;
        end
      end
      default: begin
        if (frame_state == FRAME_IDLE && frame_allowed) begin
          port_state_next = PORT_IDLE;
        end
      end
    endcase
    if (in_mismatch) begin
      port_state_next = PORT_DISCARD;
    end
  end

  assign in_accept    = port_state_next != PORT_STOP;
  assign in_push_drop = (port_state == PORT_DISCARD) | ((port_state == PORT_IDLE) & ~in_push_tuser);

  logic [11:0] in_port_x_next;
  logic [11:0] in_port_y_next;

  always_comb begin
    in_port_x_next = in_port_x;
    in_port_y_next = in_port_y;
    if (in_push && port_state == PORT_IDLE) begin
      in_port_x_next = 12'd1;
      in_port_y_next = '0;
    end else if (in_push && port_state == PORT_FRAME) begin
      if (in_port_x == width_last) begin
        in_port_x_next = '0;
        in_port_y_next = in_port_y + 12'd1;
      end else begin
        in_port_x_next = in_port_x + 12'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state   <= PORT_STOP;
      in_port_x    <= '0;
      in_port_y    <= '0;
      in_port_last <= 1'b0;
    end else begin
      port_state   <= port_state_next;
      in_port_x    <= in_port_x_next;
      in_port_y    <= in_port_y_next;
      in_port_last <= (in_port_x_next == width_last) & (in_port_y_next == height_last);
    end
  end

  // PREVIOUS-FRAME PORT
  // The port takes exactly the beats of one previous frame per frame, counting the beats that
  // already wait in the buffer when reading starts.
  logic [1:0]  prev_starts;           // beats with TUSER in the buffer
  logic [1:0]  prev_buffered;         // beats in the buffer
  logic        prev_tuser_held;
  logic        prev_read_next;
  logic        read_begin;
  logic [11:0] prev_port_x_next;
  logic [11:0] prev_port_y_next;

  assign prev_tuser_held = (prev_starts != 2'd0) | (prev_push & prev_push_tuser);
  assign read_begin      = (start & temporal_en & ~seek) | (seek_found & frame_prev_next);

  always_comb begin
    prev_read_next   = prev_read;
    prev_port_x_next = prev_port_x;
    prev_port_y_next = prev_port_y;
    if (read_begin) begin
      prev_read_next   = 1'b1;
      prev_port_x_next = {10'd0, prev_buffered};
      prev_port_y_next = '0;
    end else if (prev_push && prev_read) begin
      if (prev_port_last) begin
        prev_read_next = 1'b0;
      end
      if (prev_port_x == width_last) begin
        prev_port_x_next = '0;
        prev_port_y_next = prev_port_y + 12'd1;
      end else begin
        prev_port_x_next = prev_port_x + 12'd1;
      end
    end
    if (!frame_prev_next) begin
      prev_read_next = 1'b0;
    end
  end

  assign prev_accept = temporal_en & (prev_read_next | (seek_next & ~prev_tuser_held));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_starts    <= '0;
      prev_buffered  <= '0;
      prev_read      <= 1'b0;
      prev_port_x    <= '0;
      prev_port_y    <= '0;
      prev_port_last <= 1'b0;
    end else begin
      prev_starts    <= prev_starts + 2'(prev_push & prev_push_tuser) - 2'(prev_pop & prev_tuser);
      prev_buffered  <= prev_buffered + 2'(prev_push) - 2'(prev_pop);
      prev_read      <= prev_read_next;
      prev_port_x    <= prev_port_x_next;
      prev_port_y    <= prev_port_y_next;
      prev_port_last <= (prev_port_x_next == width_last) & (prev_port_y_next == height_last);
    end
  end

endmodule
