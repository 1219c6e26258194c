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

  localparam int HALF      = (WINDOW_WIDTH - 1) / 2;
  localparam int TAPS      = 5 * WINDOW_WIDTH;
  localparam int SUM_WIDTH = 22;   // 511 * 35 * 225 fits
  localparam int WS_WIDTH  = 13;   // 35 * 225 fits

  // STAGES
  localparam int COPY       = 0;
  localparam int DISTANCE   = 1;
  localparam int WEIGHT     = 2;
  localparam int PRODUCT    = 3;
  localparam int CARRY_SAVE = 4;
  localparam int TOTAL      = 5;
  localparam int DIVIDE     = 6;   // four stages
  localparam int SHARPEN    = 10;
  localparam int BLEND      = 11;
  localparam int OUTPUT     = 12;
  localparam int STAGES     = 13;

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
  // The center and the tap parameters are copied once per window row so that
  // no single register drives every tap. The weight stage reads the parameter
  // copy one stage later. Parameters change only between frames, when the
  // pipeline is empty, so that copy still holds the same frame's values.
  for (genvar dy = 0; dy < 5; dy++) begin : row
    logic                copy_clk;
    logic [7:0]          center_y;
    logic [7:0]          center_chroma;
    logic [8:0]          lo;
    logic [2:0]          shift;
    logic [HALF:0][3:0]  spatial_weight;   // by abs(dx)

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
      for (int dx = 0; dx <= HALF; dx++) begin
        spatial_weight[dx] <= params.ws[radius_class(dx * dx + (dy - 2) * (dy - 2))];
      end
    end
  end

  // TAPS
  logic [TAPS-1:0][16:0] products_y;
  logic [TAPS-1:0][16:0] products_c;
  logic [TAPS-1:0][7:0]  weights;

  for (genvar dy = 0; dy < 5; dy++) begin : tap_row
    for (genvar dx = 0; dx < WINDOW_WIDTH; dx++) begin : tap
      localparam int OFFSET = (dx > HALF) ? dx - HALF : HALF - dx;

      tap_unit u_tap (
        .clk           (clk),
        .test_enable   (test_enable),
        .stage_enable  (stage_enable[PRODUCT:COPY]),
        .neighbor_y    (win_y[dy][dx]),
        .neighbor_c    (win_odd ? win_cr[dy][dx] : win_cb[dy][dx]),
        .center_y      (row[dy].center_y),
        .center_c      (row[dy].center_chroma),
        .lo            (row[dy].lo),
        .shift         (row[dy].shift),
        .spatial_weight(row[dy].spatial_weight[OFFSET]),
        .product_y     (products_y[dy*WINDOW_WIDTH+dx]),
        .product_c     (products_c[dy*WINDOW_WIDTH+dx]),
        .weight        (weights[dy*WINDOW_WIDTH+dx])
      );
    end
  end

  // WEIGHTED SUMS
  logic [SUM_WIDTH-1:0] sum_y;
  logic [SUM_WIDTH-1:0] sum_c;
  logic [WS_WIDTH-1:0]  sum_weight;

  sum_tree #(
    .TERMS     (TAPS),
    .TERM_WIDTH(17),
    .SUM_WIDTH (SUM_WIDTH)
  ) u_sum_y (
    .clk         (clk),
    .test_enable (test_enable),
    .stage_enable(stage_enable[TOTAL:CARRY_SAVE]),
    .terms       (products_y),
    .sum         (sum_y)
  );

  sum_tree #(
    .TERMS     (TAPS),
    .TERM_WIDTH(17),
    .SUM_WIDTH (SUM_WIDTH)
  ) u_sum_c (
    .clk         (clk),
    .test_enable (test_enable),
    .stage_enable(stage_enable[TOTAL:CARRY_SAVE]),
    .terms       (products_c),
    .sum         (sum_c)
  );

  sum_tree #(
    .TERMS     (TAPS),
    .TERM_WIDTH(8),
    .SUM_WIDTH (WS_WIDTH)
  ) u_sum_weight (
    .clk         (clk),
    .test_enable (test_enable),
    .stage_enable(stage_enable[TOTAL:CARRY_SAVE]),
    .terms       (weights),
    .sum         (sum_weight)
  );

  // CENTER AND ZERO WEIGHT
  // With every weight at zero the dividers get 2Yc + 1 over 2, which
  // returns the center exactly, so no select is needed after them.
  for (genvar s = DISTANCE; s <= TOTAL; s++) begin : center_line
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

  logic weight_zero;
  logic total_zero;

  always_ff @(posedge pipe_clk[CARRY_SAVE]) begin
    weight_zero <= ~|weights;
  end

  always_ff @(posedge pipe_clk[TOTAL]) begin
    total_zero <= weight_zero;
  end

  // DIVISION
  logic [1:0][SUM_WIDTH-1:0] dividend;
  logic [WS_WIDTH:0]         divisor;
  logic [1:0][7:0]           quotient;

  always_comb begin
    if (total_zero) begin
      dividend[0] = SUM_WIDTH'({center_line[TOTAL].center_y, 1'b1});
      dividend[1] = SUM_WIDTH'({center_line[TOTAL].center_chroma, 1'b1});
      divisor     = (WS_WIDTH + 1)'(2);
    end else begin
      dividend[0] = sum_y;
      dividend[1] = sum_c;
      divisor     = {sum_weight, 1'b0};
    end
  end

  divider #(
    .DIVISOR_WIDTH(WS_WIDTH + 1)
  ) u_divider (
    .clk         (clk),
    .test_enable (test_enable),
    .stage_enable(stage_enable[DIVIDE+3:DIVIDE]),
    .dividend    (dividend),
    .divisor     (divisor),
    .quotient    (quotient)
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

  for (genvar s = PRODUCT + 1; s < SHARPEN; s++) begin : term_line
    logic signed [9:0] value;

    if (s == PRODUCT + 1) begin : load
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
    .stage_enable({stage_enable[SHARPEN], stage_enable[PRODUCT:COPY]}),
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
