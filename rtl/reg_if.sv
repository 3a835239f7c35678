module reg_if
  import xpic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        core_request_toggle,
  output logic [15:0] core_address,
  output logic        core_write,
  output logic [31:0] core_write_data,
  input  logic        core_ack_toggle,
  input  logic [31:0] core_read_data,
  output config_t     config_bus
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_DECODE,
    PORT_CORE,
    PORT_DONE
  } port_state_t;

  // core reset flag
  logic core_rst_sync_n;
  logic core_in_reset;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // A register reset alone leaves the core running, so the flag starts from 0; with the
  // core reset held as well it is set again two cycles after the register reset ends.
  sync_cell #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_flag (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~core_rst_sync_n),
    .q     (core_in_reset)
  );

  // The acknowledge takes one stage more than the core reset flag, so the drop of the
  // toggle at a core reset is never taken for an answer.
  logic core_ack_sync;

  sync_cell #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_core_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack_toggle),
    .q     (core_ack_sync)
  );

  // transfer state
  port_state_t state_q;
  logic        refresh_q;
  logic        refresh_pending_q;
  logic        core_pending;

  // address decode
  logic is_configuration;
  logic is_core;

  assign is_configuration = core_address >= ADDRESS_CONTROL && core_address <= ADDRESS_TAP_SET;
  assign is_core = core_address == ADDRESS_COMMAND
                || (core_address >= ADDRESS_STATE_H && core_address <= ADDRESS_EVENTS)
                || core_address[15:8] == ADDRESS_TAP_STORE[15:8];

  // local read data
  logic [31:0] local_data;
  logic        core_error_q;

  always_comb begin
    local_data = '0;
    case (core_address)
      ADDRESS_ID:             local_data = ID_VALUE;
      ADDRESS_BUILD:          local_data = {16'd0, REVISION, 8'(TAPS)};
      ADDRESS_CONTROL:        local_data = {26'd0, config_bus.auto_save_v, config_bus.auto_save_h,
                                            config_bus.freeze_v, config_bus.freeze_h,
                                            config_bus.bypass_v, config_bus.bypass_h};
      ADDRESS_QAM:            local_data = {25'd0, config_bus.qam_v, 1'b0, config_bus.qam_h};
      ADDRESS_MU:             local_data = {24'd0, config_bus.mu_v, config_bus.mu_h};
      ADDRESS_MAIN_FILL_H:    local_data = {23'd0, config_bus.main_fill_h};
      ADDRESS_MAIN_FILL_V:    local_data = {23'd0, config_bus.main_fill_v};
      ADDRESS_CROSS_OFFSET_H: local_data = {22'd0, config_bus.cross_offset_h};
      ADDRESS_CROSS_OFFSET_V: local_data = {22'd0, config_bus.cross_offset_v};
      ADDRESS_TIMING_LOOP:    local_data = {config_bus.fine_range, 3'd0, config_bus.rate_shift,
                                            3'd0, config_bus.tki, 8'd0};
      ADDRESS_PHASE_LOOP:     local_data = {19'd0, config_bus.pki, 3'd0, config_bus.pkp};
      ADDRESS_FADE_THRESHOLD: local_data = {16'd0, config_bus.fade_threshold};
      ADDRESS_LOSS:           local_data = {16'd0, config_bus.main_timeout, config_bus.loss_strobes};
      ADDRESS_RESTART:        local_data = {8'd0, config_bus.retry_symbols, config_bus.acq_symbols};
      ADDRESS_TAP_SET:        local_data = {20'd0, config_bus.save_exp, 1'b0, config_bus.tap_set_v,
                                            1'b0, config_bus.tap_set_h};
      ADDRESS_REG_STATUS:     local_data = {30'd0, core_in_reset, core_error_q};
      default:                local_data = '0;
    endcase
  end

  // configuration registers
  logic configuration_write;

  assign configuration_write = state_q == PORT_DECODE && core_write && is_configuration;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_bus <= CONFIG_RESET;
    end else if (configuration_write) begin
      case (core_address)
        ADDRESS_CONTROL: begin
          config_bus.bypass_h <= core_write_data[0];
          config_bus.bypass_v <= core_write_data[1];
          config_bus.freeze_h <= core_write_data[2];
          config_bus.freeze_v <= core_write_data[3];
          config_bus.auto_save_h <= core_write_data[4];
          config_bus.auto_save_v <= core_write_data[5];
        end
        ADDRESS_QAM: begin
          config_bus.qam_h <= core_write_data[2:0];
          config_bus.qam_v <= core_write_data[6:4];
        end
        ADDRESS_MU: begin
          config_bus.mu_h <= core_write_data[3:0];
          config_bus.mu_v <= core_write_data[7:4];
        end
        ADDRESS_MAIN_FILL_H: config_bus.main_fill_h <= core_write_data[8:0];
        ADDRESS_MAIN_FILL_V: config_bus.main_fill_v <= core_write_data[8:0];
        ADDRESS_CROSS_OFFSET_H: config_bus.cross_offset_h <= core_write_data[9:0];
        ADDRESS_CROSS_OFFSET_V: config_bus.cross_offset_v <= core_write_data[9:0];
        ADDRESS_TIMING_LOOP: begin
          config_bus.tki <= core_write_data[12:8];
          config_bus.rate_shift <= core_write_data[20:16];
          config_bus.fine_range <= core_write_data[31:24];
        end
        ADDRESS_PHASE_LOOP: begin
          config_bus.pkp <= core_write_data[4:0];
          config_bus.pki <= core_write_data[12:8];
        end
        ADDRESS_FADE_THRESHOLD: config_bus.fade_threshold <= core_write_data[15:0];
        ADDRESS_LOSS: begin
          config_bus.loss_strobes <= core_write_data[7:0];
          config_bus.main_timeout <= core_write_data[15:8];
        end
        ADDRESS_RESTART: begin
          config_bus.acq_symbols <= core_write_data[7:0];
          config_bus.retry_symbols <= core_write_data[23:8];
        end
        ADDRESS_TAP_SET: begin
          config_bus.tap_set_h <= core_write_data[2:0];
          config_bus.tap_set_v <= core_write_data[6:4];
          config_bus.save_exp <= core_write_data[11:8];
        end
        default: ;
      endcase
    end
  end

  // The request registers have no reset, so a register reset never changes them under an
  // access that the core is still serving; the core reads them only after a request toggle.
  logic refresh_start;
  logic request_start;

  assign refresh_start = state_q == PORT_IDLE && refresh_pending_q && !core_in_reset;
  assign request_start = state_q == PORT_IDLE && !refresh_start && reg_req;

  always_ff @(posedge clk) begin
    if (refresh_start) begin
      core_address <= ADDRESS_CONTROL;
      core_write <= 1'b1;
    end else if (request_start) begin
      core_address <= reg_addr;
      core_write <= reg_write;
      core_write_data <= reg_wdata;
    end
  end

  // transfer sequence
  assign core_pending = core_request_toggle != core_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= PORT_IDLE;
      refresh_q <= 1'b0;
      core_request_toggle <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;

      if (core_in_reset) begin
        core_request_toggle <= 1'b0;
      end

      case (state_q)
        PORT_IDLE: begin
          if (refresh_start) begin
            state_q <= PORT_CORE;
            refresh_q <= 1'b1;
            core_request_toggle <= ~core_request_toggle;
          end else if (request_start) begin
            state_q <= PORT_DECODE;
          end
        end

        PORT_DECODE: begin
          if ((is_core || (is_configuration && core_write)) && !core_in_reset) begin
            state_q <= PORT_CORE;
            core_request_toggle <= ~core_request_toggle;
          end else begin
            state_q <= PORT_DONE;
            reg_ack <= 1'b1;
            reg_rdata <= is_core ? '1 : local_data;
          end
        end

        PORT_CORE: begin
          if (core_in_reset) begin
            state_q <= refresh_q ? PORT_IDLE : PORT_DONE;
            refresh_q <= 1'b0;
            reg_ack <= !refresh_q;
            reg_rdata <= is_core ? '1 : '0;
          end else if (!core_pending) begin
            state_q <= refresh_q ? PORT_IDLE : PORT_DONE;
            refresh_q <= 1'b0;
            reg_ack <= !refresh_q;
            reg_rdata <= is_core && !core_write ? core_read_data : '0;
          end
        end

        PORT_DONE: begin
          if (!reg_req) begin
            state_q <= PORT_IDLE;
          end
        end

        default: state_q <= PORT_IDLE;
      endcase
    end
  end

  // The core leaves reset with the reset values, bypassed, and takes the configuration only
  // through the toggle handshake: after every core reset the port sends it a copy of all
  // configuration registers once the flag drops, ahead of any other access.
  logic refresh_set;

  assign refresh_set = core_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_pending_q <= 1'b0;
    end else begin
      if (refresh_set) begin
        refresh_pending_q <= 1'b1;
      end else if (refresh_start) begin
        refresh_pending_q <= 1'b0;
      end
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_error_q <= 1'b0;
    end else if (state_q == PORT_DECODE && is_core && core_in_reset
              || state_q == PORT_CORE && is_core && core_in_reset) begin
      core_error_q <= 1'b1;
    end else if (state_q == PORT_DECODE && core_write && core_address == ADDRESS_REG_STATUS
              && core_write_data[0]) begin
      core_error_q <= 1'b0;
    end
  end

endmodule
