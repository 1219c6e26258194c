// Arithmetic back end: range and space filter, division, sharpening and temporal blend.
module filter_pipeline
  import nr3d_pkg::*;
#(
  parameter int WINDOW_WIDTH = 5
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_enable,
  input  logic                                  advance_back,
  input  logic                                  win_valid,
  input  logic                                  win_first,
  input  logic                                  win_last,
  input  logic                                  win_blend,
  input  logic                                  win_odd,
  input  logic [4:0][WINDOW_WIDTH-1:0][7:0]     win_y,
  input  logic [4:0][WINDOW_WIDTH-1:0][7:0]     win_cb,
  input  logic [4:0][WINDOW_WIDTH-1:0][7:0]     win_cr,
  input  logic [2:0][2:0][7:0]                  prev_y,
  input  logic [7:0]                            prev_c,
  input  params_t                               params,
  output logic                                  out_valid,
  output logic                                  out_first,
  output logic                                  out_last,
  output logic [15:0]                           out_data,
  output logic                                  busy
);

  localparam int HALF         = (WINDOW_WIDTH - 1) / 2;
  localparam int TAPS         = 5 * WINDOW_WIDTH;
  localparam int CLASS_WIDTH  = 16;   // 8 taps * 15 * 511 fits
  localparam int COUNT_WIDTH  = 7;    // 8 taps * 15 fits
  localparam int SUM_WIDTH    = 22;   // 2N + S up to 35 * 225 * 511 fits
  localparam int WEIGHT_WIDTH = 13;   // S up to 35 * 225 fits

  // STAGES
  localparam int COPY     = 0;
  localparam int DISTANCE = 1;
  localparam int WEIGHT   = 2;
  localparam int CLASS    = 3;
  localparam int SCALE    = 4;
  localparam int TOTAL    = 5;
  localparam int DIVIDE   = 6;   // four stages
  localparam int SHARPEN  = 10;
  localparam int BLEND    = 11;
  localparam int OUTPUT   = 12;
  localparam int STAGES   = 13;

  // RADIUS CLASSES
  function automatic int radius_class(int square);
    case (square)
      0:       return 0;
      1:       return 1;
      2:       return 2;
      4:       return 3;
      5:       return 4;
      8:       return 5;
      9:       return 6;
      10:      return 7;
      default: return 8;
    endcase
  endfunction

  function automatic int tap_class(int tap);
    int dy;
    int dx;
    dy = tap / WINDOW_WIDTH - 2;
    dx = tap % WINDOW_WIDTH - HALF;
    return radius_class(dx * dx + dy * dy);
  endfunction

  function automatic int class_size(int class_index);
    int count;
    count = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (tap_class(tap) == class_index) count = count + 1;
    end
    return count;
  endfunction

  function automatic int class_member(int class_index, int member);
    int count;
    int found;
    count = 0;
    found = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (tap_class(tap) == class_index) begin
        if (count == member) found = tap;
        count = count + 1;
      end
    end
    return found;
  endfunction

  function automatic int class_slot(int class_index);
    int slot;
    slot = 0;
    for (int other = 0; other < class_index; other++) begin
      if (class_size(other) > 0) slot = slot + 1;
    end
    return slot;
  endfunction

  localparam int CLASSES = class_slot(9);

  // VALID AND ENABLES
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] stage_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance_back) begin
      valid <= {valid[STAGES-2:0], win_valid};
    end
  end

  assign stage_enable = {STAGES{advance_back}} & {valid[STAGES-2:0], win_valid};
  assign out_valid    = valid[OUTPUT];
  assign busy         = |valid;

  logic [STAGES-1:0] pipe_clk;

  for (genvar s = 0; s < STAGES; s++) begin : pipe_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[s]),
      .test_enable(test_enable),
      .gated_clk  (pipe_clk[s])
    );
  end

  // CENTER CHROMA
  logic [7:0] center_c;

  assign center_c = win_odd ? win_cr[2][HALF] : win_cb[2][HALF];

  // ROW COPIES
  // The center and the range parameters are copied once per window row so
  // that no single register drives every tap. The weight stage reads the
  // parameter copy one stage later, and the class and scale stages read the
  // spatial weight copy up to two stages later. Parameters change only
  // between frames, when the pipeline is empty, so every copy still holds
  // the values of the frame in flight.
  for (genvar dy = 0; dy < 5; dy++) begin : row
    logic       copy_clk;
    logic [7:0] center_y;
    logic [7:0] center_chroma;
    logic [8:0] lo;
    logic [2:0] shift;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[COPY]),
      .test_enable(test_enable),
      .gated_clk  (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      center_y      <= win_y[2][HALF];
      center_chroma <= center_c;
      lo            <= params.lo;
      shift         <= params.shift;
    end
  end

  logic [8:0][3:0] spatial;

  always_ff @(posedge pipe_clk[WEIGHT]) begin
    spatial <= params.ws;
  end

  // TAPS
  logic [TAPS-1:0][3:0] range_weights;
  logic [TAPS-1:0][7:0] values_y;
  logic [TAPS-1:0][7:0] values_c;

  for (genvar dy = 0; dy < 5; dy++) begin : tap_row
    for (genvar dx = 0; dx < WINDOW_WIDTH; dx++) begin : tap
      tap_unit u_tap (
        .clk         (clk),
        .test_enable (test_enable),
        .stage_enable(stage_enable[WEIGHT:COPY]),
        .neighbor_y  (win_y[dy][dx]),
        .neighbor_c  (win_odd ? win_cr[dy][dx] : win_cb[dy][dx]),
        .center_y    (row[dy].center_y),
        .center_c    (row[dy].center_chroma),
        .lo          (row[dy].lo),
        .shift       (row[dy].shift),
        .range_weight(range_weights[dy*WINDOW_WIDTH+dx]),
        .value_y     (values_y[dy*WINDOW_WIDTH+dx]),
        .value_c     (values_c[dy*WINDOW_WIDTH+dx])
      );
    end
  end

  // CENTER AND ZERO WEIGHT
  // With every weight at zero the scale stage adds 2Yc + 1 and a weight of
  // one, so the dividers return the center exactly and need no select.
  for (genvar s = DISTANCE; s <= CLASS; s++) begin : center_line
    logic [7:0] center_y;
    logic [7:0] center_chroma;

    if (s == DISTANCE) begin : load
      always_ff @(posedge pipe_clk[s]) begin
        center_y      <= row[2].center_y;
        center_chroma <= row[2].center_chroma;
      end
    end else begin : follow
      always_ff @(posedge pipe_clk[s]) begin
        center_y      <= center_line[s-1].center_y;
        center_chroma <= center_line[s-1].center_chroma;
      end
    end
  end

  logic [TAPS-1:0] tap_zero;
  logic            weight_zero;

  for (genvar t = 0; t < TAPS; t++) begin : zero_check
    assign tap_zero[t] = (range_weights[t] == 4'd0) || (spatial[tap_class(t)] == 4'd0);
  end

  always_ff @(posedge pipe_clk[CLASS]) begin
    weight_zero <= &tap_zero;
  end

  // CLASS SUMS
  // Taps of one radius class share their spatial weight, so each class first
  // sums wr * (2Y + 1), wr * (2C + 1) and wr, and the spatial weight is
  // applied once per class in the scale stage.
  logic [CLASSES-1:0][1:0][CLASS_WIDTH-1:0] class_y;
  logic [CLASSES-1:0][1:0][CLASS_WIDTH-1:0] class_c;
  logic [CLASSES-1:0][COUNT_WIDTH-1:0]      class_w;

  for (genvar k = 0; k < 9; k++) begin : radius
    localparam int MEMBERS = class_size(k);
    localparam int SLOT    = class_slot(k);

    if (MEMBERS > 0) begin : used
      logic [4*MEMBERS-1:0][CLASS_WIDTH-1:0] rows_y;
      logic [4*MEMBERS-1:0][CLASS_WIDTH-1:0] rows_c;
      logic [MEMBERS-1:0][COUNT_WIDTH-1:0]   rows_w;

      for (genvar m = 0; m < MEMBERS; m++) begin : member
        localparam int TAP = class_member(k, m);

        for (genvar j = 0; j < 4; j++) begin : weight_bit
          assign rows_y[4*m+j] = range_weights[TAP][j] ? CLASS_WIDTH'({values_y[TAP], 1'b1}) << j : '0;
          assign rows_c[4*m+j] = range_weights[TAP][j] ? CLASS_WIDTH'({values_c[TAP], 1'b1}) << j : '0;
        end

        assign rows_w[m] = COUNT_WIDTH'(range_weights[TAP]);
      end

      sum_tree #(
        .TERMS(4 * MEMBERS),
        .WIDTH(CLASS_WIDTH)
      ) u_class_y (
        .clk         (clk),
        .test_enable (test_enable),
        .stage_enable(stage_enable[CLASS]),
        .terms       (rows_y),
        .rows        (class_y[SLOT])
      );

      sum_tree #(
        .TERMS(4 * MEMBERS),
        .WIDTH(CLASS_WIDTH)
      ) u_class_c (
        .clk         (clk),
        .test_enable (test_enable),
        .stage_enable(stage_enable[CLASS]),
        .terms       (rows_c),
        .rows        (class_c[SLOT])
      );

      sum_tree #(
        .TERMS  (MEMBERS),
        .WIDTH  (COUNT_WIDTH),
        .OUTPUTS(1)
      ) u_class_w (
        .clk         (clk),
        .test_enable (test_enable),
        .stage_enable(stage_enable[CLASS]),
        .terms       (rows_w),
        .rows        (class_w[SLOT])
      );
    end
  end

  // SCALE
  // Each carry-save row of a class times the four bits of its spatial
  // weight, and the zero-weight fallback row last. The luma and chroma trees
  // stop at four rows, and the total stage adds the rest.
  localparam int SCALE_ROWS  = 8 * CLASSES + 1;
  localparam int WEIGHT_ROWS = 4 * CLASSES + 1;

  logic [SCALE_ROWS-1:0][SUM_WIDTH-1:0]     scale_rows_y;
  logic [SCALE_ROWS-1:0][SUM_WIDTH-1:0]     scale_rows_c;
  logic [WEIGHT_ROWS-1:0][WEIGHT_WIDTH-1:0] scale_rows_w;

  for (genvar k = 0; k < 9; k++) begin : scale
    localparam int SLOT = class_slot(k);

    if (class_size(k) > 0) begin : used
      for (genvar j = 0; j < 4; j++) begin : weight_bit
        for (genvar half = 0; half < 2; half++) begin : part
          assign scale_rows_y[8*SLOT+4*half+j] = spatial[k][j] ? SUM_WIDTH'(class_y[SLOT][half]) << j : '0;
          assign scale_rows_c[8*SLOT+4*half+j] = spatial[k][j] ? SUM_WIDTH'(class_c[SLOT][half]) << j : '0;
        end

        assign scale_rows_w[4*SLOT+j] = spatial[k][j] ? WEIGHT_WIDTH'(class_w[SLOT]) << j : '0;
      end
    end
  end

  assign scale_rows_y[SCALE_ROWS-1]  = weight_zero ? SUM_WIDTH'({center_line[CLASS].center_y, 1'b1}) : '0;
  assign scale_rows_c[SCALE_ROWS-1]  = weight_zero ? SUM_WIDTH'({center_line[CLASS].center_chroma, 1'b1}) : '0;
  assign scale_rows_w[WEIGHT_ROWS-1] = WEIGHT_WIDTH'(weight_zero);

  logic [3:0][SUM_WIDTH-1:0]    scaled_y;
  logic [3:0][SUM_WIDTH-1:0]    scaled_c;
  logic [1:0][WEIGHT_WIDTH-1:0] scaled_w;

  sum_tree #(
    .TERMS  (SCALE_ROWS),
    .WIDTH  (SUM_WIDTH),
    .OUTPUTS(4)
  ) u_scale_y (
    .clk         (clk),
    .test_enable (test_enable),
    .stage_enable(stage_enable[SCALE]),
    .terms       (scale_rows_y),
    .rows        (scaled_y)
  );

  sum_tree #(
    .TERMS  (SCALE_ROWS),
    .WIDTH  (SUM_WIDTH),
    .OUTPUTS(4)
  ) u_scale_c (
    .clk         (clk),
    .test_enable (test_enable),
    .stage_enable(stage_enable[SCALE]),
    .terms       (scale_rows_c),
    .rows        (scaled_c)
  );

  sum_tree #(
    .TERMS  (WEIGHT_ROWS),
    .WIDTH  (WEIGHT_WIDTH),
    .OUTPUTS(2)
  ) u_scale_w (
    .clk         (clk),
    .test_enable (test_enable),
    .stage_enable(stage_enable[SCALE]),
    .terms       (scale_rows_w),
    .rows        (scaled_w)
  );

  // TOTAL
  // Two full-adder levels take four rows to two ahead of each adder. The
  // dividers also want 6S, which is 2a + 2b + 4a + 4b for the weight rows.
  function automatic logic [1:0][SUM_WIDTH-1:0] compress(logic [SUM_WIDTH-1:0] a,
                                                         logic [SUM_WIDTH-1:0] b,
                                                         logic [SUM_WIDTH-1:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [1:0][SUM_WIDTH-1:0] partial_y;
  logic [1:0][SUM_WIDTH-1:0] partial_c;
  logic [1:0][SUM_WIDTH-1:0] partial_triple;
  logic [1:0][SUM_WIDTH-1:0] final_y;
  logic [1:0][SUM_WIDTH-1:0] final_c;
  logic [1:0][SUM_WIDTH-1:0] final_triple;

  assign partial_y      = compress(scaled_y[0], scaled_y[1], scaled_y[2]);
  assign final_y        = compress(partial_y[0], partial_y[1], scaled_y[3]);
  assign partial_c      = compress(scaled_c[0], scaled_c[1], scaled_c[2]);
  assign final_c        = compress(partial_c[0], partial_c[1], scaled_c[3]);
  assign partial_triple = compress(SUM_WIDTH'(scaled_w[0]) << 1, SUM_WIDTH'(scaled_w[1]) << 1, SUM_WIDTH'(scaled_w[0]) << 2);
  assign final_triple   = compress(partial_triple[0], partial_triple[1], SUM_WIDTH'(scaled_w[1]) << 2);

  logic [1:0][SUM_WIDTH-1:0]  dividend;
  logic [WEIGHT_WIDTH:0]      divisor;
  logic [WEIGHT_WIDTH+2:0]    divisor_triple;

  always_ff @(posedge pipe_clk[TOTAL]) begin
    dividend[0]    <= final_y[0] + final_y[1];
    dividend[1]    <= final_c[0] + final_c[1];
    divisor        <= {scaled_w[0] + scaled_w[1], 1'b0};
    divisor_triple <= (WEIGHT_WIDTH + 3)'(final_triple[0] + final_triple[1]);
  end

  // DIVISION
  logic [1:0][7:0] quotient;

  divider #(
    .DIVISOR_WIDTH(WEIGHT_WIDTH + 1)
  ) u_divider (
    .clk           (clk),
    .test_enable   (test_enable),
    .stage_enable  (stage_enable[DIVIDE+3:DIVIDE]),
    .dividend      (dividend),
    .divisor       (divisor),
    .divisor_triple(divisor_triple),
    .quotient      (quotient)
  );

  // SHARPENING
  logic [2:0][2:0][7:0] luma;
  logic signed [9:0]    term;
  logic [7:0]           sharpened_y;

  for (genvar dy = 0; dy < 3; dy++) begin : luma_row
    for (genvar dx = 0; dx < 3; dx++) begin : luma_column
      assign luma[dy][dx] = win_y[dy+1][HALF+dx-1];
    end
  end

  for (genvar s = CLASS + 1; s < SHARPEN; s++) begin : term_line
    logic signed [9:0] value;

    if (s == CLASS + 1) begin : load
      always_ff @(posedge pipe_clk[s]) begin
        value <= term;
      end
    end else begin : follow
      always_ff @(posedge pipe_clk[s]) begin
        value <= term_line[s-1].value;
      end
    end
  end

  sharpen u_sharpen (
    .clk         (clk),
    .test_enable (test_enable),
    .stage_enable({stage_enable[SHARPEN], stage_enable[CLASS:COPY]}),
    .luma        (luma),
    .core        (params.core),
    .gain        (params.gain),
    .term        (term),
    .filtered_y  (quotient[0]),
    .delayed_term(term_line[SHARPEN-1].value),
    .sharpened_y (sharpened_y)
  );

  // MOTION
  logic [3:0] factor;

  motion u_motion (
    .clk         (clk),
    .test_enable (test_enable),
    .stage_enable(stage_enable[WEIGHT:COPY]),
    .luma        (luma),
    .previous    (prev_y),
    .threshold   ({params.t3, params.t2, params.t1}),
    .factor_table(params.k),
    .factor      (factor)
  );

  for (genvar s = WEIGHT + 1; s < BLEND; s++) begin : factor_line
    logic [3:0] value;

    if (s == WEIGHT + 1) begin : load
      always_ff @(posedge pipe_clk[s]) begin
        value <= factor;
      end
    end else begin : follow
      always_ff @(posedge pipe_clk[s]) begin
        value <= factor_line[s-1].value;
      end
    end
  end

  // SIDEBAND AND PREVIOUS FRAME
  for (genvar s = COPY; s < STAGES; s++) begin : side_line
    logic first;
    logic last;

    if (s == COPY) begin : load
      always_ff @(posedge pipe_clk[s]) begin
        first <= win_first;
        last  <= win_last;
      end
    end else begin : follow
      always_ff @(posedge pipe_clk[s]) begin
        first <= side_line[s-1].first;
        last  <= side_line[s-1].last;
      end
    end
  end

  for (genvar s = COPY; s < BLEND; s++) begin : previous_line
    logic       temporal;
    logic [7:0] previous_y;
    logic [7:0] previous_c;

    if (s == COPY) begin : load
      always_ff @(posedge pipe_clk[s]) begin
        temporal   <= win_blend;
        previous_y <= prev_y[1][1];
        previous_c <= prev_c;
      end
    end else begin : follow
      always_ff @(posedge pipe_clk[s]) begin
        temporal   <= previous_line[s-1].temporal;
        previous_y <= previous_line[s-1].previous_y;
        previous_c <= previous_line[s-1].previous_c;
      end
    end
  end

  // FILTERED CHROMA PAST SHARPENING
  logic [7:0] filtered_c;

  always_ff @(posedge pipe_clk[SHARPEN]) begin
    filtered_c <= quotient[1];
  end

  // BLEND
  blend u_blend (
    .clk         (clk),
    .test_enable (test_enable),
    .stage_enable(stage_enable[OUTPUT:BLEND]),
    .temporal    (previous_line[BLEND-1].temporal),
    .factor      (factor_line[BLEND-1].value),
    .current_y   (sharpened_y),
    .current_c   (filtered_c),
    .previous_y  (previous_line[BLEND-1].previous_y),
    .previous_c  (previous_line[BLEND-1].previous_c),
    .blended     (out_data)
  );

  assign out_first = side_line[OUTPUT].first;
  assign out_last  = side_line[OUTPUT].last;

endmodule
