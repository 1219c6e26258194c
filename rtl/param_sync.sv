// Pixel-clock side of the parameter transfer, holding the active set.
module param_sync
  import nr3d_pkg::*;
(
  input  logic    pix_clk,
  input  logic    pix_rst_n,
  input  logic    test_enable,

  input  params_t bank,           // configuration clock, held while requested
  input  logic    request,        // configuration clock
  output logic    acknowledge,

  input  logic    idle,
  output logic    hold_frame,
  output logic    params_valid,
  output params_t params
);

  // REQUEST SYNCHRONIZER
  logic request_seen;

  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_sync_request (
    .clk  (pix_clk),
    .rst_n(pix_rst_n),
    .d    (request),
    .q    (request_seen)
  );

  // HANDSHAKE
  logic copy;

  assign copy = request_seen & ~acknowledge & hold_frame & idle;

  // The acknowledge leaves reset high and falls only once the request has
  // really been seen low. A request left over from before the reset is
  // therefore never answered with a copy, since the bank behind it may
  // already be changing.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      acknowledge  <= 1'b1;
      params_valid <= 1'b0;
      hold_frame   <= 1'b1;
    end else begin
      acknowledge  <= copy | (acknowledge & request_seen);
      params_valid <= params_valid | copy;
      hold_frame   <= ~copy & ((request_seen & ~acknowledge) | ~params_valid);
    end
  end

  // ACTIVE SET
  logic params_clock;

  // Open during reset, as in the register file, so that simulation clears
  // the set even when the reset is low from time zero.
  clock_gate u_gate_params (
    .clk        (pix_clk),
    .enable     (copy | ~pix_rst_n),
    .test_enable(test_enable),
    .gated_clk  (params_clock)
  );

  always_ff @(posedge params_clock or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      params <= '0;
    end else begin
      params <= bank;
    end
  end

endmodule
