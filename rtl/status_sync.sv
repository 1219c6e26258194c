// Pixel-clock side of the error flags, cleared by a handshake.
module status_sync (
  input  logic       pix_clk,
  input  logic       pix_rst_n,

  input  logic       stream_err_event,
  input  logic       prev_err_event,
  input  logic [1:0] error_clear,      // configuration clock
  output logic [1:0] error_flag
);

  // CLEAR SYNCHRONIZER
  logic [1:0] clear_seen;

  sync_2ff #(
    .WIDTH      (2),
    .RESET_VALUE(2'b11)
  ) u_sync_error_clear (
    .clk  (pix_clk),
    .rst_n(pix_rst_n),
    .d    (error_clear),
    .q    (clear_seen)
  );

  // FLAGS
  logic [1:0] error_event;
  logic [1:0] error_held;
  logic [2:0][1:0] error_recent;  // events of the last three cycles
  logic [1:0] error_late;

  assign error_event = {prev_err_event, stream_err_event};
  assign error_late  = error_flag & (error_recent[0] | error_recent[1] | error_recent[2]);

  // An event that comes while the clear is seen high waits in error_held and
  // raises the flag again once the clear has fallen. The clear takes up to
  // three cycles to be seen, and an event merged into the flag in that time
  // may already be too late for the report on the other side, so it is held
  // as well.
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      error_flag      <= 2'b00;
      error_held      <= 2'b00;
      error_recent[0] <= 2'b00;
      error_recent[1] <= 2'b00;
      error_recent[2] <= 2'b00;
    end else begin
      error_flag      <= ~clear_seen & (error_flag | error_held | error_event);
      error_held      <= clear_seen & (error_held | error_event | error_late);
      error_recent[0] <= error_event;
      error_recent[1] <= error_recent[0];
      error_recent[2] <= error_recent[1];
    end
  end

endmodule
