module clock_ctrl
  import xpic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        reg_rst_n,

  input  logic        core_request_toggle,
  input  logic [15:0] core_address,
  input  logic        core_write,
  input  logic [31:0] core_write_data,
  output logic        core_ack_toggle,
  output logic [31:0] core_read_data,
  input  config_t     config_bus,

  output logic [2:0]  qam_bits_h,
  output logic [2:0]  qam_bits_v,
  output logic [3:0]  mu_shift_h,
  output logic [3:0]  mu_shift_v,
  output logic [8:0]  main_target_h,
  output logic [8:0]  main_target_v,
  output logic [8:0]  cross_target_h,
  output logic [8:0]  cross_target_v,
  output logic [4:0]  tki,
  output logic [4:0]  rate_shift,
  output logic [7:0]  fine_range,
  output logic [4:0]  pkp,
  output logic [4:0]  pki,

  input  logic        strobe_next_h,
  input  logic        strobe_next_v,
  input  logic        strobe_h,
  input  logic        strobe_v,
  input  logic [9:0]  main_fill_h,
  input  logic [9:0]  main_fill_v,
  input  logic        main_overflow_h,
  input  logic        main_overflow_v,
  input  logic [9:0]  cross_fill_h,
  input  logic [9:0]  cross_fill_v,
  input  logic [9:0]  cross_start_h,
  input  logic [9:0]  cross_start_v,
  input  logic        cross_available_h,
  input  logic        cross_available_v,
  input  logic        cross_moved_h,
  input  logic        cross_moved_v,
  input  logic        cross_overflow_h,
  input  logic        cross_overflow_v,
  input  logic        cross_underflow_h,
  input  logic        cross_underflow_v,
  input  logic        cross_reset_h,
  input  logic        cross_reset_v,
  output logic        cross_stop_h,
  output logic        cross_stop_v,
  output logic        cross_align_h,
  output logic        cross_align_v,

  input  logic        error_valid_h,
  input  logic        error_valid_v,
  input  logic [15:0] error_magnitude_h,
  input  logic [15:0] error_magnitude_v,

  output logic        symbol_process_h,
  output logic        symbol_process_v,
  output logic        symbol_joined_h,
  output logic        symbol_joined_v,
  output logic        symbol_restart_h,
  output logic        symbol_restart_v,
  output logic        symbol_restart_16_h,
  output logic        symbol_restart_16_v,
  output logic        symbol_update_25_h,
  output logic        symbol_update_25_v,

  output logic [1:0]  reload_request,
  output logic [2:0]  reload_set_h,
  output logic [2:0]  reload_set_v,
  output logic [1:0]  save_request,
  input  logic [1:0]  reload_done,
  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,
  input  logic        tap_busy,

  output logic        gclk_canc_h,
  output logic        gclk_canc_v,
  output logic        gclk_cross_h,
  output logic        gclk_cross_v,
  output logic        gclk_tap
);

  localparam logic [4:0] CROSS_WINDOW = 5'd29;
  localparam logic [4:0] CROSS_OPEN = 5'd3;
  localparam logic [3:0] CANC_WINDOW = 4'd10;
  localparam logic [3:0] TAP_WINDOW = 4'd14;

  // direction 0 is H and 1 is V throughout
  logic [1:0]  strobe_next;
  logic [1:0]  strobe;
  logic [1:0]  cross_available;
  logic [1:0]  cross_moved;
  logic [1:0]  cross_fault;
  logic [1:0]  cross_reset;
  logic [1:0]  error_valid;
  logic [15:0] error_magnitude [2];
  logic [9:0]  main_fill [2];
  logic [9:0]  cross_fill [2];
  logic [9:0]  cross_start [2];

  assign strobe_next = {strobe_next_v, strobe_next_h};
  assign strobe = {strobe_v, strobe_h};
  assign cross_available = {cross_available_v, cross_available_h};
  assign cross_moved = {cross_moved_v, cross_moved_h};
  assign cross_fault = {cross_overflow_v | cross_underflow_v, cross_overflow_h | cross_underflow_h};
  assign cross_reset = {cross_reset_v, cross_reset_h};
  assign error_valid = {error_valid_v, error_valid_h};
  assign error_magnitude[0] = error_magnitude_h;
  assign error_magnitude[1] = error_magnitude_v;
  assign main_fill[0] = main_fill_h;
  assign main_fill[1] = main_fill_v;
  assign cross_fill[0] = cross_fill_h;
  assign cross_fill[1] = cross_fill_v;
  assign cross_start[0] = cross_start_h;
  assign cross_start[1] = cross_start_v;

  // register reset flag
  logic reg_rst_sync_n;
  logic reg_in_reset;

  reset_sync u_reg_reset (
    .clk       (clk),
    .rst_in_n  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  sync_cell #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_reg_flag (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~reg_rst_sync_n),
    .q     (reg_in_reset)
  );

  // The request takes one stage more than the register reset flag, so the drop of the
  // toggle at a register reset is never taken for a request.
  logic request_sync;

  sync_cell #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_request_toggle),
    .q     (request_sync)
  );

  // access decode
  logic request_seen;
  logic is_configuration;
  logic is_command;
  logic is_status;
  logic is_events;
  logic is_tap_store;

  assign request_seen = request_sync != core_ack_toggle && !reg_in_reset;
  assign is_configuration = core_address >= ADDRESS_CONTROL && core_address <= ADDRESS_TAP_SET;
  assign is_command = core_address == ADDRESS_COMMAND;
  assign is_status = core_address[15:4] == ADDRESS_STATE_H[15:4];
  assign is_events = core_address == ADDRESS_EVENTS;
  assign is_tap_store = core_address[15:8] == ADDRESS_TAP_STORE[15:8];

  // configuration copy
  typedef struct packed {
    logic [1:0]  bypass;
    logic [1:0]  freeze;
    logic [1:0]  auto_save;
    logic [2:0]  qam_bits_h;
    logic [2:0]  qam_bits_v;
    logic [3:0]  mu_shift_h;
    logic [3:0]  mu_shift_v;
    logic [8:0]  main_target_h;
    logic [8:0]  main_target_v;
    logic [8:0]  cross_target_h;
    logic [8:0]  cross_target_v;
    logic [4:0]  tki;
    logic [4:0]  rate_shift;
    logic [7:0]  fine_range;
    logic [4:0]  pkp;
    logic [4:0]  pki;
    logic [15:0] fade_threshold;
    logic [7:0]  loss_strobes;
    logic [7:0]  main_timeout;
    logic [7:0]  acq_symbols;
    logic [15:0] retry_symbols;
    logic [2:0]  tap_set_h;
    logic [2:0]  tap_set_v;
    logic [3:0]  save_exp;
  } settings_t;

  function automatic logic [2:0] qam_bits_of(logic [2:0] value);
    return value >= 3'd1 && value <= 3'd4 ? value : 3'd4;
  endfunction

  function automatic logic [8:0] main_target_of(logic [8:0] value);
    if (value == 9'd0) begin
      return 9'd1;
    end
    return value > 9'd480 ? 9'd480 : value;
  endfunction

  function automatic logic [8:0] cross_target_of(logic [8:0] main_target, logic [9:0] offset);
    logic signed [10:0] sum;
    sum = $signed({2'b00, main_target}) + $signed({offset[9], offset});
    if (sum < 11'sd4) begin
      return 9'd4;
    end
    return sum > 11'sd480 ? 9'd480 : sum[8:0];
  endfunction

  function automatic settings_t settings_of(config_t value);
    settings_t result;
    result.bypass = {value.bypass_v, value.bypass_h};
    result.freeze = {value.freeze_v, value.freeze_h};
    result.auto_save = {value.auto_save_v, value.auto_save_h};
    result.qam_bits_h = qam_bits_of(value.qam_h);
    result.qam_bits_v = qam_bits_of(value.qam_v);
    result.mu_shift_h = value.mu_h;
    result.mu_shift_v = value.mu_v;
    result.main_target_h = main_target_of(value.main_fill_h);
    result.main_target_v = main_target_of(value.main_fill_v);
    result.cross_target_h = cross_target_of(main_target_of(value.main_fill_h), value.cross_offset_h);
    result.cross_target_v = cross_target_of(main_target_of(value.main_fill_v), value.cross_offset_v);
    result.tki = value.tki;
    result.rate_shift = value.rate_shift;
    result.fine_range = value.fine_range;
    result.pkp = value.pkp;
    result.pki = value.pki;
    result.fade_threshold = value.fade_threshold;
    result.loss_strobes = value.loss_strobes;
    result.main_timeout = value.main_timeout;
    result.acq_symbols = value.acq_symbols;
    result.retry_symbols = value.retry_symbols;
    result.tap_set_h = value.tap_set_h;
    result.tap_set_v = value.tap_set_v;
    result.save_exp = value.save_exp;
    return result;
  endfunction

  localparam settings_t SETTINGS_RESET = settings_of(CONFIG_RESET);

  // The settings take the configuration only through the toggle handshake. They start from
  // the reset values, bypassed, after either reset; the register reset clears them at once,
  // as it clears the configuration registers, so no copy in flight can take a changing word.
  settings_t settings_q;
  logic      settings_rst_n;
  logic      copy_now;
  logic      access_idle;

  assign settings_rst_n = rst_n && reg_rst_sync_n;
  assign copy_now = access_idle && request_seen && is_configuration;

  always_ff @(posedge clk or negedge settings_rst_n) begin
    if (!settings_rst_n) begin
      settings_q <= SETTINGS_RESET;
    end else if (reg_in_reset) begin
      settings_q <= SETTINGS_RESET;
    end else if (copy_now) begin
      settings_q <= settings_of(config_bus);
    end
  end

  assign qam_bits_h = settings_q.qam_bits_h;
  assign qam_bits_v = settings_q.qam_bits_v;
  assign mu_shift_h = settings_q.mu_shift_h;
  assign mu_shift_v = settings_q.mu_shift_v;
  assign main_target_h = settings_q.main_target_h;
  assign main_target_v = settings_q.main_target_v;
  assign cross_target_h = settings_q.cross_target_h;
  assign cross_target_v = settings_q.cross_target_v;
  assign tki = settings_q.tki;
  assign rate_shift = settings_q.rate_shift;
  assign fine_range = settings_q.fine_range;
  assign pkp = settings_q.pkp;
  assign pki = settings_q.pki;
  assign reload_set_h = settings_q.tap_set_h;
  assign reload_set_v = settings_q.tap_set_v;

  // direction state
  direction_state_t state_q [2];
  logic [1:0]  main_loss_q;
  logic [1:0]  cross_loss_q;
  logic [1:0]  cross_reset_q;
  logic [1:0]  fade_q;
  logic [1:0]  realign_q;
  logic [11:0] main_idle_q [2];
  logic [7:0]  cross_idle_q [2];
  logic [15:0] retry_left_q [2];
  logic [15:0] power_q [2];
  logic [15:0] power_next [2];
  logic [15:0] power_latched_q [2];
  logic [7:0]  latch_count_q [2];
  logic [8:0]  settle_left_q [2];
  logic [14:0] save_count_q [2];
  logic [31:0] symbol_count_q [2];
  logic [31:0] restart_symbol_q [2];
  logic [31:0] join_symbol_q [2];
  logic [31:0] bypass_symbol_q [2];
  logic [1:0]  reload_requested_q;
  logic [1:0]  reload_pending_q;
  logic [4:0]  cross_left_q [2];

  logic [1:0]  any_reason;
  logic [1:0]  fade_now;
  logic [1:0]  join_due;
  logic [1:0]  settle_passed;
  logic [1:0]  processed;
  logic [1:0]  joined;
  logic [1:0]  restart;
  logic [1:0]  update;
  logic [1:0]  enter_bypass;
  logic [1:0]  enter_fade;
  logic [1:0]  may_process;
  logic [1:0]  reload_issue;
  logic [1:0]  auto_save;
  logic [1:0]  command_save;
  logic [14:0] save_mask;

  assign save_mask = 15'((16'd1 << settings_q.save_exp) - 16'd1);

  // symbol decision, taken in the strobe cycle
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      any_reason[d] = settings_q.bypass[d] || main_loss_q[d] || cross_loss_q[d] || cross_reset_q[d]
                   || fade_q[d] || realign_q[d];
      fade_now[d] = power_q[d] > settings_q.fade_threshold;
      join_due[d] = settle_left_q[d] == '0;
      settle_passed[d] = power_latched_q[d] <= settings_q.fade_threshold;

      processed[d] = 1'b0;
      joined[d] = 1'b0;
      restart[d] = 1'b0;
      enter_bypass[d] = 1'b0;
      enter_fade[d] = 1'b0;
      case (state_q[d])
        STATE_RUN: begin
          if (any_reason[d] || fade_now[d]) begin
            enter_bypass[d] = 1'b1;
            enter_fade[d] = fade_now[d];
          end else begin
            processed[d] = 1'b1;
            joined[d] = 1'b1;
          end
        end
        STATE_SETTLE: begin
          if (any_reason[d]) begin
            enter_bypass[d] = 1'b1;
          end else if (join_due[d] && !settle_passed[d]) begin
            enter_bypass[d] = 1'b1;
            enter_fade[d] = 1'b1;
          end else begin
            processed[d] = 1'b1;
            joined[d] = join_due[d];
          end
        end
        STATE_RELOAD: begin
          if (any_reason[d]) begin
            enter_bypass[d] = 1'b1;
          end else if (reload_requested_q[d] && !reload_pending_q[d] && cross_available[d]) begin
            processed[d] = 1'b1;
            restart[d] = 1'b1;
          end
        end
        default: ;
      endcase
      update[d] = joined[d] && !settings_q.freeze[d];

      // Reasons and cross_available may still change before the strobe, so only the reload
      // is used to predict a restart.
      may_process[d] = state_q[d] == STATE_RUN || state_q[d] == STATE_SETTLE
                    || state_q[d] == STATE_RELOAD && reload_requested_q[d]
                    && (!reload_pending_q[d] || reload_done[d]);

      reload_issue[d] = state_q[d] == STATE_RELOAD && !reload_requested_q[d] && !reload_pending_q[d]
                     && cross_left_q[d] == 5'd0;

      auto_save[d] = strobe[d] && state_q[d] == STATE_RUN && joined[d] && settings_q.auto_save[d]
                  && (save_count_q[d] | ~save_mask) == '1
                  && {power_q[d], 1'b0} <= {1'b0, settings_q.fade_threshold};

      power_next[d] = 16'($signed({1'b0, power_q[d]})
                    + ($signed({1'b0, error_magnitude[d]} - {1'b0, power_q[d]}) >>> 4));
    end
  end

  assign symbol_process_h = processed[0];
  assign symbol_process_v = processed[1];
  assign symbol_joined_h = joined[0];
  assign symbol_joined_v = joined[1];
  assign symbol_restart_h = restart[0];
  assign symbol_restart_v = restart[1];
  assign cross_align_h = strobe[0] && restart[0];
  assign cross_align_v = strobe[1] && restart[1];

  // state machines and reasons
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 2; d++) begin
        state_q[d] <= STATE_BYPASS;
        main_idle_q[d] <= '0;
        cross_idle_q[d] <= '0;
      end
      main_loss_q <= '0;
      cross_loss_q <= '0;
      cross_reset_q <= '0;
      fade_q <= '0;
      realign_q <= '0;
      reload_requested_q <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        // main loss
        if (strobe[d]) begin
          main_idle_q[d] <= '0;
          main_loss_q[d] <= 1'b0;
        end else begin
          if (main_idle_q[d] != '1) begin
            main_idle_q[d] <= main_idle_q[d] + 12'd1;
          end
          if (main_idle_q[d] >= {settings_q.main_timeout, 4'd0}) begin
            main_loss_q[d] <= 1'b1;
          end
        end

        // cross loss
        if (cross_moved[d]) begin
          cross_idle_q[d] <= '0;
          cross_loss_q[d] <= 1'b0;
        end else begin
          if (strobe[d] && cross_idle_q[d] != '1) begin
            cross_idle_q[d] <= cross_idle_q[d] + 8'd1;
          end
          cross_loss_q[d] <= cross_idle_q[d] >= settings_q.loss_strobes;
        end

        // A receiver reset shorter than the gap to the next strobe must still restart the
        // direction, so the reason is held until the bypass has been entered.
        cross_reset_q[d] <= cross_reset[d] || cross_reset_q[d] && state_q[d] != STATE_BYPASS;

        // realign, also while the direction's own receiver is in reset, since its main reader
        // then starts again at word 0 of the new stream and the cross reader must follow
        if (cross_fault[d] || cross_reset[1 - d]) begin
          realign_q[d] <= 1'b1;
        end else if (strobe[d] && (enter_bypass[d] || state_q[d] == STATE_BYPASS)) begin
          realign_q[d] <= 1'b0;
        end

        // fade and retry
        if (strobe[d] && enter_fade[d]) begin
          fade_q[d] <= 1'b1;
        end else if (strobe[d] && state_q[d] == STATE_BYPASS && retry_left_q[d] <= 16'd1) begin
          fade_q[d] <= 1'b0;
        end

        // state
        if (strobe[d] && enter_bypass[d]) begin
          state_q[d] <= STATE_BYPASS;
        end else if (strobe[d] && restart[d]) begin
          state_q[d] <= STATE_SETTLE;
        end else if (strobe[d] && state_q[d] == STATE_SETTLE && join_due[d]) begin
          state_q[d] <= STATE_RUN;
        end else if (state_q[d] == STATE_BYPASS && !any_reason[d]) begin
          state_q[d] <= STATE_RELOAD;
        end

        if (state_q[d] == STATE_BYPASS) begin
          reload_requested_q[d] <= 1'b0;
        end else if (reload_issue[d]) begin
          reload_requested_q[d] <= 1'b1;
        end
      end
    end
  end

  // symbol registers, clocked only by strobes
  for (genvar d = 0; d < 2; d++) begin : g_symbol
    logic        symbol_clk;
    logic [15:0] count_low_q;
    logic [15:0] count_high_q;
    logic        low_full_q;
    logic [31:0] count;
    logic [31:0] restart_at_q;
    logic [31:0] join_at_q;
    logic [31:0] bypass_at_q;
    logic [8:0]  settle_q;
    logic [14:0] save_q;
    logic [15:0] retry_q;

    clock_gate u_gate_symbol (
      .clk         (clk),
      .enable      (strobe[d]),
      .test_enable (scan_en),
      .gclk        (symbol_clk)
    );

    always_ff @(posedge symbol_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_low_q <= '0;
        count_high_q <= '0;
        low_full_q <= 1'b0;
        restart_at_q <= '0;
        join_at_q <= '0;
        bypass_at_q <= '0;
        settle_q <= '0;
        save_q <= '0;
        retry_q <= '0;
      end else begin
        // the upper half steps on a carry registered at the strobe before
        count_low_q <= count_low_q + 16'd1;
        low_full_q <= count_low_q == 16'hfffe;
        if (low_full_q) begin
          count_high_q <= count_high_q + 16'd1;
        end

        if (enter_bypass[d]) begin
          bypass_at_q <= count;
        end

        if (restart[d]) begin
          restart_at_q <= count;
          settle_q <= {1'b0, settings_q.acq_symbols} + 9'd7;
        end else if (state_q[d] == STATE_SETTLE && !join_due[d]) begin
          settle_q <= settle_q - 9'd1;
        end

        if (state_q[d] == STATE_SETTLE && !enter_bypass[d] && join_due[d]) begin
          join_at_q <= count;
          save_q <= '0;
        end else if (state_q[d] == STATE_RUN && !enter_bypass[d]) begin
          save_q <= save_q + 15'd1;
        end

        if (enter_fade[d]) begin
          retry_q <= settings_q.retry_symbols;
        end else if (state_q[d] == STATE_BYPASS && fade_q[d]) begin
          retry_q <= retry_q - 16'd1;
        end
      end
    end

    assign count = {count_high_q, count_low_q};
    assign symbol_count_q[d] = count;
    assign restart_symbol_q[d] = restart_at_q;
    assign join_symbol_q[d] = join_at_q;
    assign bypass_symbol_q[d] = bypass_at_q;
    assign settle_left_q[d] = settle_q;
    assign save_count_q[d] = save_q;
    assign retry_left_q[d] = retry_q;
  end

  // error power
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 2; d++) begin
        power_q[d] <= '0;
        power_latched_q[d] <= '0;
        latch_count_q[d] <= '0;
      end
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (strobe[d] && restart[d]) begin
          power_q[d] <= '0;
          power_latched_q[d] <= '0;
          latch_count_q[d] <= '0;
        end else if (error_valid[d]) begin
          power_q[d] <= power_next[d];
          if (latch_count_q[d] != settings_q.acq_symbols) begin
            power_latched_q[d] <= power_next[d];
            latch_count_q[d] <= latch_count_q[d] + 8'd1;
          end
        end
      end
    end
  end

  // symbol pipelines
  logic [14:0] process_pipe_q [2];
  logic [15:0] restart_pipe_q [2];
  logic [24:0] update_pipe_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 2; d++) begin
        process_pipe_q[d] <= '0;
        restart_pipe_q[d] <= '0;
        update_pipe_q[d] <= '0;
      end
    end else begin
      for (int d = 0; d < 2; d++) begin
        process_pipe_q[d] <= {process_pipe_q[d][13:0], strobe[d] && processed[d]};
        restart_pipe_q[d] <= {restart_pipe_q[d][14:0], strobe[d] && restart[d]};
        update_pipe_q[d] <= {update_pipe_q[d][23:0], strobe[d] && update[d]};
      end
    end
  end

  // The reader's fill is registered, so it still shows the fill from before the realignment
  // in the cycle after it; the reader stays stopped for that cycle.
  assign cross_stop_h = state_q[0] == STATE_BYPASS || state_q[0] == STATE_RELOAD || restart_pipe_q[0][0];
  assign cross_stop_v = state_q[1] == STATE_BYPASS || state_q[1] == STATE_RELOAD || restart_pipe_q[1][0];

  assign symbol_restart_16_h = restart_pipe_q[0][15];
  assign symbol_restart_16_v = restart_pipe_q[1][15];
  assign symbol_update_25_h = update_pipe_q[0][24];
  assign symbol_update_25_v = update_pipe_q[1][24];

  // core access
  logic        tap_access_q;
  logic        tap_issued_q;
  logic        tap_outstanding_q;
  logic        access_issue;
  logic        access_answer;
  logic [5:0]  events_q;
  logic [5:0]  event_set;
  logic [31:0] status_data;
  logic [31:0] state_word [2];
  logic        direction;

  assign access_idle = !tap_access_q;
  assign access_issue = tap_access_q && !tap_issued_q && !tap_outstanding_q && !reg_in_reset;
  assign access_answer = tap_access_q && tap_issued_q && access_done && !reg_in_reset;
  assign command_save = access_idle && request_seen && is_command && core_write
                      ? core_write_data[1:0] : 2'b00;
  assign event_set = {cross_underflow_v, cross_underflow_h, cross_overflow_v, cross_overflow_h,
                      main_overflow_v, main_overflow_h};
  assign direction = core_address[0];

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      state_word[d] = {18'd0, realign_q[d], fade_q[d], cross_reset_q[d], cross_loss_q[d], main_loss_q[d],
                       settings_q.bypass[d], 6'd0, state_q[d]};
    end

    status_data = '0;
    if (is_events) begin
      status_data = {26'd0, events_q};
    end else begin
      case (core_address[3:1])
        3'd0: status_data = state_word[direction];
        3'd1: status_data = {6'd0, cross_fill[direction], 6'd0, main_fill[direction]};
        3'd2: status_data = {16'd0, power_q[direction]};
        3'd3: status_data = symbol_count_q[direction];
        3'd4: status_data = restart_symbol_q[direction];
        3'd5: status_data = join_symbol_q[direction];
        3'd6: status_data = bypass_symbol_q[direction];
        default: status_data = {22'd0, cross_start[direction]};
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack_toggle <= 1'b0;
      tap_access_q <= 1'b0;
      tap_issued_q <= 1'b0;
      tap_outstanding_q <= 1'b0;
      events_q <= '0;
    end else begin
      if (access_issue) begin
        tap_outstanding_q <= 1'b1;
      end else if (access_done) begin
        tap_outstanding_q <= 1'b0;
      end

      if (reg_in_reset) begin
        core_ack_toggle <= 1'b0;
        tap_access_q <= 1'b0;
        tap_issued_q <= 1'b0;
      end else if (access_idle && request_seen) begin
        if (is_tap_store) begin
          tap_access_q <= 1'b1;
        end else begin
          core_ack_toggle <= ~core_ack_toggle;
        end
      end else if (access_issue) begin
        tap_issued_q <= 1'b1;
      end else if (access_answer) begin
        core_ack_toggle <= ~core_ack_toggle;
        tap_access_q <= 1'b0;
        tap_issued_q <= 1'b0;
      end

      if (access_idle && request_seen && is_events && core_write) begin
        events_q <= events_q & ~core_write_data[5:0] | event_set;
      end else begin
        events_q <= events_q | event_set;
      end
    end
  end

  // The answer word has no reset, so a core reset never changes it while the register side
  // takes it; it changes only with the answer's toggle.
  always_ff @(posedge clk) begin
    if (!reg_in_reset && access_idle && request_seen && !is_tap_store) begin
      core_read_data <= !core_write && (is_status || is_events) ? status_data : '0;
    end else if (access_answer) begin
      core_read_data <= core_write ? '0 : access_read_data;
    end
  end

  // tap store requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_request <= '0;
      save_request <= '0;
      access_request <= 1'b0;
      reload_pending_q <= '0;
    end else begin
      reload_request <= reload_issue;
      save_request <= command_save | auto_save;
      access_request <= access_issue;
      for (int d = 0; d < 2; d++) begin
        if (reload_issue[d]) begin
          reload_pending_q[d] <= 1'b1;
        end else if (reload_done[d]) begin
          reload_pending_q[d] <= 1'b0;
        end
      end
    end
  end

  // The tap store may start the access only after queued reloads and saves, so the request
  // is held here. A register reset could otherwise let a new transfer change it first.
  logic access_clk;

  clock_gate u_gate_access (
    .clk         (clk),
    .enable      (access_issue),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= core_write;
    access_address <= core_address[7:0];
    access_write_data <= core_write_data;
  end

  // region windows
  logic [3:0] canc_left_q [2];
  logic [3:0] tap_left_q;
  logic [1:0] cross_enable;
  logic [1:0] canc_enable;
  logic       tap_start;
  logic       tap_enable;
  logic       root_enable;

  assign tap_start = update_pipe_q[0][14] || update_pipe_q[1][14];

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      cross_enable[d] = strobe_next[d] && may_process[d] || strobe[d] && processed[d]
                     || cross_left_q[d] > CROSS_OPEN;
      canc_enable[d] = process_pipe_q[d][14] || canc_left_q[d] != '0;
    end
    tap_enable = tap_start || tap_left_q != '0 || tap_busy
              || reload_issue != '0 || command_save != '0 || auto_save != '0 || access_issue;
    root_enable = cross_enable != '0 || canc_enable != '0 || tap_enable;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 2; d++) begin
        cross_left_q[d] <= '0;
        canc_left_q[d] <= '0;
      end
      tap_left_q <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (strobe[d] && processed[d]) begin
          cross_left_q[d] <= CROSS_WINDOW;
        end else if (cross_left_q[d] != '0) begin
          cross_left_q[d] <= cross_left_q[d] - 5'd1;
        end

        if (process_pipe_q[d][14]) begin
          canc_left_q[d] <= CANC_WINDOW;
        end else if (canc_left_q[d] != '0) begin
          canc_left_q[d] <= canc_left_q[d] - 4'd1;
        end
      end

      if (tap_start) begin
        tap_left_q <= TAP_WINDOW;
      end else if (tap_left_q != '0) begin
        tap_left_q <= tap_left_q - 4'd1;
      end
    end
  end

  // clock gates
  logic       root_enable_q;
  logic [1:0] cross_enable_q;
  logic [1:0] canc_enable_q;
  logic       tap_enable_q;
  logic       root_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_enable_q <= 1'b0;
      cross_enable_q <= '0;
      canc_enable_q <= '0;
      tap_enable_q <= 1'b0;
    end else begin
      root_enable_q <= root_enable;
      cross_enable_q <= cross_enable;
      canc_enable_q <= canc_enable;
      tap_enable_q <= tap_enable;
    end
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .enable      (root_enable_q),
    .test_enable (scan_en),
    .gclk        (root_clk)
  );

  clock_gate u_gate_canc_h (
    .clk         (root_clk),
    .enable      (canc_enable_q[0]),
    .test_enable (scan_en),
    .gclk        (gclk_canc_h)
  );

  clock_gate u_gate_canc_v (
    .clk         (root_clk),
    .enable      (canc_enable_q[1]),
    .test_enable (scan_en),
    .gclk        (gclk_canc_v)
  );

  clock_gate u_gate_cross_h (
    .clk         (root_clk),
    .enable      (cross_enable_q[0]),
    .test_enable (scan_en),
    .gclk        (gclk_cross_h)
  );

  clock_gate u_gate_cross_v (
    .clk         (root_clk),
    .enable      (cross_enable_q[1]),
    .test_enable (scan_en),
    .gclk        (gclk_cross_v)
  );

  clock_gate u_gate_tap (
    .clk         (root_clk),
    .enable      (tap_enable_q),
    .test_enable (scan_en),
    .gclk        (gclk_tap)
  );

endmodule
