// Register file, commit bank and status flags on the configuration clock.
module cfg_regs
  import nr3d_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        test_enable,

  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output params_t     bank,
  output logic        request,
  input  logic        acknowledge,      // pixel clock
  input  logic        params_valid,     // pixel clock

  input  logic [1:0]  error_flag,       // pixel clock, stream and previous frame
  output logic [1:0]  error_clear
);

  // RESET VALUES
  localparam params_t RESET_PARAMS = '{
    temporal_en: 1'b0,
    width:       12'd1280,
    height:      12'd1024,
    lo:          9'd16,
    shift:       3'd2,
    ws:          {4'd1, 4'd1, 4'd2, 4'd3, 4'd5, 4'd7, 4'd10, 4'd12, 4'd15},   // class 8 down to 0
    core:        11'd8,
    gain:        8'h08,
    t1:          12'd64,
    t2:          12'd192,
    t3:          12'd512,
    k:           {4'd15, 4'd12, 4'd8, 4'd4}                                 // K3 down to K0
  };

  // ACCESS DECODE
  logic access;
  logic write;
  logic read;
  logic parameter_write;
  logic commit_write;
  logic status_write;

  assign access          = reg_req & ~reg_ack;
  assign write           = access & reg_wr;
  assign read            = access & ~reg_wr;
  assign parameter_write = write & (reg_addr <= REG_MOTION1);
  assign commit_write    = write & (reg_addr == REG_COMMIT) & reg_wdata[0];
  assign status_write    = write & (reg_addr == REG_STATUS);

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= access;
    end
  end

  // PARAMETER REGISTERS
  params_t registers;
  logic    registers_clock;

  // The gates of registers with a reset stay open during reset. Simulation
  // models the asynchronous reset by its edge, and a reset that is low from
  // time zero would otherwise never reach them.
  clock_gate u_gate_registers (
    .clk        (cfg_clk),
    .enable     (parameter_write | ~cfg_rst_n),
    .test_enable(test_enable),
    .gated_clk  (registers_clock)
  );

  always_ff @(posedge registers_clock or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      registers <= RESET_PARAMS;
    end else begin
      case (reg_addr)
        REG_CTRL: begin
          registers.temporal_en <= reg_wdata[0];
        end
        REG_FRAME_SIZE: begin
          registers.width  <= reg_wdata[11:0];
          registers.height <= reg_wdata[27:16];
        end
        REG_RANGE: begin
          registers.lo    <= reg_wdata[8:0];
          registers.shift <= reg_wdata[18:16];
        end
        REG_SPATIAL0: begin
          registers.ws[7:0] <= reg_wdata;
        end
        REG_SPATIAL1: begin
          registers.ws[8] <= reg_wdata[3:0];
        end
        REG_SHARPEN: begin
          registers.core <= reg_wdata[10:0];
          registers.gain <= reg_wdata[23:16];
        end
        REG_MOTION0: begin
          registers.t1 <= reg_wdata[11:0];
          registers.t2 <= reg_wdata[27:16];
        end
        REG_MOTION1: begin
          registers.t3 <= reg_wdata[11:0];
          registers.k  <= reg_wdata[31:16];
        end
        default: ;
      endcase
    end
  end

  // READ DATA
  logic [1:0]  status_error;
  logic        commit_pending;
  logic [31:0] read_word;
  logic        read_data_clock;

  always_comb begin
    case (reg_addr)
      REG_CTRL:       read_word = {31'd0, registers.temporal_en};
      REG_FRAME_SIZE: read_word = {4'd0, registers.height, 4'd0, registers.width};
      REG_RANGE:      read_word = {13'd0, registers.shift, 7'd0, registers.lo};
      REG_SPATIAL0:   read_word = registers.ws[7:0];
      REG_SPATIAL1:   read_word = {28'd0, registers.ws[8]};
      REG_SHARPEN:    read_word = {8'd0, registers.gain, 5'd0, registers.core};
      REG_MOTION0:    read_word = {4'd0, registers.t2, 4'd0, registers.t1};
      REG_MOTION1:    read_word = {registers.k, 4'd0, registers.t3};
      REG_STATUS:     read_word = {29'd0, commit_pending, status_error};
      default:        read_word = 32'd0;
    endcase
  end

  clock_gate u_gate_read_data (
    .clk        (cfg_clk),
    .enable     (read | ~cfg_rst_n),
    .test_enable(test_enable),
    .gated_clk  (read_data_clock)
  );

  always_ff @(posedge read_data_clock or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= read_word;
    end
  end

  // HANDSHAKE SYNCHRONIZERS
  logic acknowledge_seen;
  logic params_valid_seen;

  // Both reset high. Until real samples arrive, the bank stays untouched and
  // no refresh is asked for.
  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_sync_acknowledge (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  sync_2ff #(
    .WIDTH      (1),
    .RESET_VALUE(1'b1)
  ) u_sync_params_valid (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .d    (params_valid),
    .q    (params_valid_seen)
  );

  // COMMIT CONTROL
  logic armed;
  logic bank_valid;
  logic commit_waiting;
  logic commit_in_flight;
  logic handshake_free;
  logic refresh_wanted;
  logic load_reset;
  logic load_commit;
  logic start_refresh;

  assign handshake_free = ~request & ~armed & ~acknowledge_seen;
  assign refresh_wanted = ~params_valid_seen;
  assign load_reset     = handshake_free & ~bank_valid;
  assign load_commit    = handshake_free & bank_valid & commit_waiting;
  assign start_refresh  = handshake_free & bank_valid & ~commit_waiting & refresh_wanted;
  assign commit_pending = commit_waiting | commit_in_flight;

  // A configuration reset drops the request at once. The pixel side stops
  // seeing it within three pixel cycles, long before this side leaves reset,
  // so the bank may be reloaded as soon as the acknowledge reads low.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      armed            <= 1'b0;
      request          <= 1'b0;
      bank_valid       <= 1'b0;
      commit_waiting   <= 1'b0;
      commit_in_flight <= 1'b0;
    end else begin
      armed            <= load_commit | start_refresh;
      request          <= armed | (request & ~acknowledge_seen);
      bank_valid       <= bank_valid | load_reset;
      commit_waiting   <= (commit_waiting | commit_write) & ~load_commit;
      commit_in_flight <= load_commit | (commit_in_flight & ~(handshake_free & ~refresh_wanted));
    end
  end

  // COMMIT BANK
  logic bank_clock;

  clock_gate u_gate_bank (
    .clk        (cfg_clk),
    .enable     (load_reset | load_commit),
    .test_enable(test_enable),
    .gated_clk  (bank_clock)
  );

  // No reset, so a configuration reset never changes the bank under a copy
  // that the pixel side is taking.
  always_ff @(posedge bank_clock) begin
    if (load_reset) begin
      bank <= RESET_PARAMS;
    end else begin
      bank <= registers;
    end
  end

  // STATUS FLAGS
  logic [1:0] error_seen;
  logic [1:0] error_set;
  logic [1:0] error_write_clear;

  // The clear resets high so that a flag raised before this reset is
  // withdrawn rather than reported again.
  sync_2ff #(
    .WIDTH      (2),
    .RESET_VALUE(2'b11)
  ) u_sync_error_flag (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .d    (error_flag),
    .q    (error_seen)
  );

  assign error_set         = error_seen & ~error_clear;
  assign error_write_clear = {2{status_write}} & reg_wdata[1:0];

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      error_clear  <= 2'b11;
      status_error <= 2'b00;
    end else begin
      error_clear  <= error_seen;
      status_error <= error_set | (status_error & ~error_write_clear);
    end
  end

endmodule
