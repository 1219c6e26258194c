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
  output logic [LAG-1:0]      stage2_pending,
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

  // FRAME SIZE
  // Registered so that the subtractions stay out of the counter compares. The parameters change
  // only between frames, and nothing compares against these in the cycle that a frame starts.
  logic [11:0] width_last;
  logic [11:0] width_before_last;
  logic [11:0] width_less_three;
  logic [11:0] height_last;

  always_ff @(posedge clk) begin
    width_last        <= frame_width - 12'd1;
    width_before_last <= frame_width - 12'd2;
    width_less_three  <= frame_width - 12'd3;
    height_last       <= frame_height - 12'd1;
  end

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
  logic        prev_port_last;           // the beat taken now is the frame's last

  // INPUT PORT STATE
  logic [11:0] in_port_x;
  logic [11:0] in_port_y;
  logic        in_port_last;             // the beat taken now is the frame's last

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

  // CANDIDATES FROM REGISTERS
  // Next states are worked out from registers alone. The slot enables, the frame start and the
  // port handshakes then only pick one, which keeps those late nets off the long paths.
  logic        row_step;
  logic        column_step;
  logic [11:0] next_x;
  logic [11:0] next_y;
  logic        on_last_row;
  logic        input_here;
  logic        input_next_row;
  logic        prev_here;
  logic        prev_next_row;
  logic [1:0]  past_next_row;
  logic [9:0]  next_address;

  assign row_step       = column_go & x_last;
  assign column_step    = column_go & ~x_last;
  assign next_x         = column_x + 12'd1;
  assign next_y         = column_y + 12'd1;
  assign on_last_row    = column_y == rows_in + 12'd1;
  assign input_here     = column_y < rows_in;
  assign input_next_row = next_y < rows_in;
  assign prev_here      = (column_y != 12'd0) & (column_y <= rows_in);
  assign prev_next_row  = next_y <= rows_in;
  assign past_next_row  = (next_y == rows_in + 12'd1) ? 2'd2 : (next_y == rows_in) ? 2'd1 : 2'd0;

  // Even slots read the next pair, wrapping to pair 0 for the next line; odd slots write the pair
  assign next_address   = next_x[0] ? next_x[10:1]
                        : (column_x == width_less_three) ? 10'd0 : next_x[10:1] + 10'd1;

  // Row j of the column is row y - j clamped to the frame. Source 0 is the live beat and source k
  // the SRAM holding row y - k, which this frame has always written. PAST is y - (rows_in - 1)
  // in the two flush rows and 0 before them.
  function automatic logic [4:0][4:0] row_sources(input logic [11:0] y, input int past);
    int top;
    int source;
    top = (y > 12'd4) ? 4 : int'(y[2:0]);
    for (int j = 0; j < 5; j++) begin
      source = (j < top) ? j : top;
      source = (source < past) ? past : source;
      row_sources[j] = 5'(1 << source);
    end
  endfunction

  // The previous frame's live row is y - 1, so its clamping starts one row later
  function automatic logic [2:0][2:0] prev_row_sources(input logic [11:0] y, input int past);
    int top;
    int source;
    top = (y == 12'd0) ? 0 : (y > 12'd3) ? 2 : int'(y[2:0]) - 1;
    for (int j = 0; j < 3; j++) begin
      source = (j < top) ? j : top;
      source = (source < past - 1) ? past - 1 : source;
      prev_row_sources[j] = 3'(1 << source);
    end
  endfunction

  // SLOT STATE NEXT
  logic [11:0]     column_x_next;
  logic [11:0]     column_y_next;
  logic [11:0]     rows_in_next;
  logic            columns_done_next;
  logic [2:0]      border_left_next;
  logic            frame_prev_next;
  logic            frame_prev_new;
  logic            seek_next;
  logic            column_open;
  logic            need_input;
  logic            need_prev;
  logic [4:0][4:0] row_select_next;
  logic [2:0][2:0] prev_row_select_next;

  always_comb begin
    column_x_next = column_x;
    column_y_next = column_y;
    if (row_step) begin
      column_x_next = '0;
      column_y_next = next_y;
    end else if (column_step) begin
      column_x_next = next_x;
    end
  end

  // The damaged line and the next run as flush rows, so the frame closes with exact framing
  assign rows_in_next      = in_mismatch ? column_y : rows_in;
  assign columns_done_next = columns_done | (row_step & on_last_row);
  assign border_left_next  = row_step ? 3'(LAG) : border_go ? border_left - 3'd1 : border_left;

  assign frame_prev_next = frame_prev & ~in_mismatch & ~prev_misaligned & ~prev_mismatch & ~frame_end;
  assign frame_prev_new  = (frame_state == FRAME_IDLE) ? start & temporal_en : frame_prev_next;
  assign seek_next       = (seek & ~seek_found) | prev_misaligned;

  assign column_open = (frame_state_next == FRAME_RUN) & ~columns_done_next;
  assign need_input  = ~in_mismatch & (row_step ? input_next_row : input_here);
  assign need_prev   = frame_prev_next & (row_step ? prev_next_row : prev_here);

  // The next row's sources are ready a cycle ahead, since rows are at least eight slots long.
  // The row after a mismatch is always the last flush row.
  logic [4:0][4:0] row_select_ahead;
  logic [2:0][2:0] prev_row_select_ahead;

  always_ff @(posedge clk) begin
    row_select_ahead      <= row_sources(next_y, int'(past_next_row));
    prev_row_select_ahead <= prev_row_sources(next_y, int'(past_next_row));
  end

  always_comb begin
    row_select_next      = row_select;
    prev_row_select_next = prev_row_select;
    if (in_mismatch) begin
      row_select_next      = row_step ? row_sources(next_y, 2) : row_sources(column_y, 1);
      prev_row_select_next = row_step ? prev_row_sources(next_y, 2) : prev_row_sources(column_y, 1);
    end else if (row_step && damaged) begin
      row_select_next      = row_sources(next_y, 2);
      prev_row_select_next = prev_row_sources(next_y, 2);
    end else if (row_step) begin
      row_select_next      = row_select_ahead;
      prev_row_select_next = prev_row_select_ahead;
    end
  end

  // STATE REGISTERS
  // Between frames every slot register holds its value for pixel (0, 0), so a frame start only
  // changes the state and the slot kinds.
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
      seek             <= seek_next;
      stream_err_event <= in_mismatch;
      prev_err_event   <= prev_misaligned | prev_mismatch;
      idle             <= (frame_state == FRAME_IDLE) & drained & ~start;

      if (frame_state == FRAME_IDLE) begin
        column_x         <= '0;
        column_y         <= '0;
        rows_in          <= frame_height;
        columns_done     <= 1'b0;
        border_left      <= '0;
        damaged          <= 1'b0;
        at_origin        <= 1'b1;
        x_last           <= 1'b0;
        sram_addr        <= 10'd1;
        row_select       <= row_sources('0, 0);
        prev_row_select  <= prev_row_sources('0, 0);
        expect_first     <= 1'b1;
        aligned          <= 1'b0;
        frame_prev       <= frame_prev_new;
        slot_input       <= start;
        slot_prev        <= 1'b0;
        slot_both        <= 1'b0;
        slot_free        <= 1'b0;
        slot_column_free <= 1'b0;
      end else begin
        column_x         <= column_x_next;
        column_y         <= column_y_next;
        rows_in          <= rows_in_next;
        columns_done     <= columns_done_next;
        border_left      <= border_left_next;
        if (row_step) begin
          border_out <= column_y >= 12'd2;
        end
        damaged          <= damaged | in_mismatch;
        at_origin        <= at_origin & ~column_go;
        x_last           <= ~row_step & (column_step ? column_x == width_before_last : x_last);
        if (row_step) begin
          sram_addr <= 10'd1;
        end else if (column_step) begin
          sram_addr <= next_address;
        end
        row_select       <= row_select_next;
        prev_row_select  <= prev_row_select_next;
        if (prev_used) begin
          expect_first <= 1'b0;
          aligned      <= aligned | (expect_first & prev_tuser);
        end
        frame_prev       <= frame_prev_next;
        slot_input       <= column_open & need_input & ~need_prev;
        slot_both        <= column_open & need_input & need_prev & ~seek_next;
        slot_prev        <= column_open & ~need_input & need_prev & ~seek_next;
        slot_column_free <= column_open & ~need_input & ~need_prev;
        slot_free        <= (column_open & ~need_input & ~need_prev) | (border_left_next != 3'd0);
      end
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
  logic [LAG-1:0] pending_now;
  logic           load_now;
  logic           shift_now;
  logic           out_now;

  for (genvar k = 0; k < LAG; k++) begin : g_pending
    assign pending_now[k] = column_go & (column_x == 12'(k));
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
      stage2_pending       <= '0;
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
      stage2_pending       <= pending_now;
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
      stage2_pending       <= '0;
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

  // A frame whose first beat waits for a parameter copy or for BIST takes no further beats
  assign in_accept    = (port_state_next != PORT_STOP) & ((frame_state_next != FRAME_IDLE) | frame_allowed);
  assign in_push_drop = (port_state == PORT_DISCARD) | ((port_state == PORT_IDLE) & ~in_push_tuser);

  // Accepted beats are counted a cycle late, which keeps in_tvalid off the counter. The beat
  // taken now is the last when the count, after that late step, stands at (W-1, H-1).
  logic        in_counted;
  logic        in_at_last;
  logic        in_at_before;
  logic [11:0] in_step_x;
  logic [11:0] in_step_y;

  assign in_step_x    = (in_port_x == width_last) ? 12'd0 : in_port_x + 12'd1;
  assign in_step_y    = (in_port_x == width_last) ? in_port_y + 12'd1 : in_port_y;
  assign in_port_last = in_counted ? in_at_before : in_at_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state   <= PORT_STOP;
      in_port_x    <= '0;
      in_port_y    <= '0;
      in_counted   <= 1'b0;
      in_at_last   <= 1'b0;
      in_at_before <= 1'b0;
    end else begin
      port_state <= port_state_next;
      if (port_state == PORT_IDLE) begin
        in_port_x    <= 12'd1;
        in_port_y    <= '0;
        in_counted   <= 1'b0;
        in_at_last   <= 1'b0;
        in_at_before <= 1'b0;
      end else begin
        in_counted <= in_push & (port_state == PORT_FRAME);
        if (in_counted) begin
          in_port_x    <= in_step_x;
          in_port_y    <= in_step_y;
          in_at_last   <= (in_step_x == width_last) & (in_step_y == height_last);
          in_at_before <= (in_step_x == width_before_last) & (in_step_y == height_last);
        end
      end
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

  assign prev_tuser_held = (prev_starts != 2'd0) | (prev_push & prev_push_tuser);
  assign read_begin      = (start & temporal_en & (~seek | seek_found)) | (seek_found & frame_prev);

  logic        prev_counted;
  logic        prev_at_last;
  logic        prev_at_before;
  logic [11:0] prev_step_x;
  logic [11:0] prev_step_y;
  logic        prev_step;

  assign prev_step      = prev_push & prev_read;
  assign prev_step_x    = (prev_port_x == width_last) ? 12'd0 : prev_port_x + 12'd1;
  assign prev_step_y    = (prev_port_x == width_last) ? prev_port_y + 12'd1 : prev_port_y;
  assign prev_port_last = prev_counted ? prev_at_before : prev_at_last;
  assign prev_read_next = (read_begin | (prev_read & ~(prev_step & prev_port_last))) & frame_prev_new;

  assign prev_accept = temporal_en & (prev_read_next | (seek_next & ~prev_tuser_held));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_starts    <= '0;
      prev_buffered  <= '0;
      prev_read      <= 1'b0;
      prev_port_x    <= '0;
      prev_port_y    <= '0;
      prev_counted   <= 1'b0;
      prev_at_last   <= 1'b0;
      prev_at_before <= 1'b0;
    end else begin
      prev_starts    <= prev_starts + 2'(prev_push & prev_push_tuser) - 2'(prev_pop & prev_tuser);
      prev_buffered  <= prev_buffered + 2'(prev_push) - 2'(prev_pop);
      prev_read      <= prev_read_next;
      // The count starts from the beats already waiting, which are the frame's first
      if (frame_state == FRAME_IDLE || seek_found) begin
        prev_port_x    <= {10'd0, prev_buffered};
        prev_port_y    <= '0;
        prev_counted   <= 1'b0;
        prev_at_last   <= 1'b0;
        prev_at_before <= 1'b0;
      end else begin
        prev_counted <= prev_step;
        if (prev_counted) begin
          prev_port_x    <= prev_step_x;
          prev_port_y    <= prev_step_y;
          prev_at_last   <= (prev_step_x == width_last) & (prev_step_y == height_last);
          prev_at_before <= (prev_step_x == width_before_last) & (prev_step_y == height_last);
        end
      end
    end
  end

endmodule
