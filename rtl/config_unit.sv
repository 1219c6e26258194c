// Configuration side of the block with its clock-domain crossings.
module config_unit
  import nr3d_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        idle,
  output logic        hold_frame,
  output logic        params_valid,
  output params_t     params,
  input  logic        stream_err_event,
  input  logic        prev_err_event,

  input  logic        test_enable
);

  // CROSSING SIGNALS
  params_t    bank;
  logic       request;
  logic       acknowledge;
  logic [1:0] error_flag;
  logic [1:0] error_clear;

  // CONFIGURATION CLOCK
  cfg_regs u_cfg_regs (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .test_enable (test_enable),
    .reg_req     (reg_req),
    .reg_wr      (reg_wr),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .bank        (bank),
    .request     (request),
    .acknowledge (acknowledge),
    .params_valid(params_valid),
    .error_flag  (error_flag),
    .error_clear (error_clear)
  );

  // PIXEL CLOCK
  param_sync u_param_sync (
    .pix_clk     (pix_clk),
    .pix_rst_n   (pix_rst_n),
    .test_enable (test_enable),
    .bank        (bank),
    .request     (request),
    .acknowledge (acknowledge),
    .idle        (idle),
    .hold_frame  (hold_frame),
    .params_valid(params_valid),
    .params      (params)
  );

  status_sync u_status_sync (
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_n),
    .stream_err_event(stream_err_event),
    .prev_err_event  (prev_err_event),
    .error_clear     (error_clear),
    .error_flag      (error_flag)
  );

endmodule
