module xpic
  import xpic_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        rxh_clk,
  input  logic        rxh_rst_n,
  input  logic        rxh_valid,
  input  logic [63:0] rxh_data,

  input  logic        rxv_clk,
  input  logic        rxv_rst_n,
  input  logic        rxv_valid,
  input  logic [63:0] rxv_data,

  output logic        dmh_valid,
  output logic [31:0] dmh_data,
  output logic        dmv_valid,
  output logic [31:0] dmv_data,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // the chains are stitched after the floorplan, so scan_in has no load in the RTL
  assign scan_out = '0;

  // resets
  logic core_rst_sync_n;
  logic rxh_rst_sync_n;
  logic rxv_rst_sync_n;
  logic reg_rst_sync_n;

  reset_sync u_rst_sync_core (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_rst_sync_rxh (
    .clk       (rxh_clk),
    .rst_in_n  (rxh_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rxh_rst_sync_n)
  );

  reset_sync u_rst_sync_rxv (
    .clk       (rxv_clk),
    .rst_in_n  (rxv_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rxv_rst_sync_n)
  );

  reset_sync u_rst_sync_reg (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  // region clocks
  logic gclk_canc_h;
  logic gclk_canc_v;
  logic gclk_cross_h;
  logic gclk_cross_v;
  logic gclk_tap;

  // writers
  logic        write_enable_h;
  logic [8:0]  write_address_h;
  logic [63:0] write_data_h;
  logic [9:0]  write_pointer_gray_h;
  logic        write_enable_v;
  logic [8:0]  write_address_v;
  logic [63:0] write_data_v;
  logic [9:0]  write_pointer_gray_v;

  rx_writer u_rx_writer_h (
    .clk                (rxh_clk),
    .rst_n              (rxh_rst_sync_n),
    .valid              (rxh_valid),
    .data               (rxh_data),
    .write_enable       (write_enable_h),
    .write_address      (write_address_h),
    .write_data         (write_data_h),
    .write_pointer_gray (write_pointer_gray_h)
  );

  rx_writer u_rx_writer_v (
    .clk                (rxv_clk),
    .rst_n              (rxv_rst_sync_n),
    .valid              (rxv_valid),
    .data               (rxv_data),
    .write_enable       (write_enable_v),
    .write_address      (write_address_v),
    .write_data         (write_data_v),
    .write_pointer_gray (write_pointer_gray_v)
  );

  // A cross buffer holds the other stream and is read on its cross region clock. Its read
  // pointer lives in the main path of the stream that it holds.
  logic        main_read_enable_h;
  logic [8:0]  main_read_address_h;
  logic [63:0] main_read_data_h;
  logic        main_read_enable_v;
  logic [8:0]  main_read_address_v;
  logic [63:0] main_read_data_v;
  logic        cross_read_enable_h;
  logic [8:0]  cross_read_address_h;
  logic [63:0] cross_read_data_h;
  logic        cross_read_enable_v;
  logic [8:0]  cross_read_address_v;
  logic [63:0] cross_read_data_v;

  sample_buffer u_main_buf_h (
    .write_clk     (rxh_clk),
    .write_enable  (write_enable_h),
    .write_address (write_address_h),
    .write_data    (write_data_h),
    .read_clk      (core_clk),
    .read_enable   (main_read_enable_h),
    .read_address  (main_read_address_h),
    .read_data     (main_read_data_h)
  );

  sample_buffer u_cross_buf_h (
    .write_clk     (rxv_clk),
    .write_enable  (write_enable_v),
    .write_address (write_address_v),
    .write_data    (write_data_v),
    .read_clk      (gclk_cross_h),
    .read_enable   (cross_read_enable_h),
    .read_address  (cross_read_address_h),
    .read_data     (cross_read_data_h)
  );

  sample_buffer u_cross_buf_v (
    .write_clk     (rxh_clk),
    .write_enable  (write_enable_h),
    .write_address (write_address_h),
    .write_data    (write_data_h),
    .read_clk      (gclk_cross_v),
    .read_enable   (cross_read_enable_v),
    .read_address  (cross_read_address_v),
    .read_data     (cross_read_data_v)
  );

  sample_buffer u_main_buf_v (
    .write_clk     (rxv_clk),
    .write_enable  (write_enable_v),
    .write_address (write_address_v),
    .write_data    (write_data_v),
    .read_clk      (core_clk),
    .read_enable   (main_read_enable_v),
    .read_address  (main_read_address_v),
    .read_data     (main_read_data_v)
  );

  // configuration
  logic [2:0] qam_bits_h;
  logic [2:0] qam_bits_v;
  logic [3:0] mu_shift_h;
  logic [3:0] mu_shift_v;
  logic [8:0] main_target_h;
  logic [8:0] main_target_v;
  logic [8:0] cross_target_h;
  logic [8:0] cross_target_v;
  logic [8:0] restart_fill_h;
  logic [8:0] restart_fill_v;
  logic [4:0] tki;
  logic [4:0] rate_shift;
  logic [7:0] fine_range;
  logic [4:0] pkp;
  logic [4:0] pki;

  // Signals named for a direction's cross reader come from the main path of the other stream.
  logic        strobe_next_h;
  logic        strobe_next_v;
  logic        strobe_h;
  logic        strobe_v;
  logic [31:0] main_symbol_h;
  logic [31:0] main_symbol_v;
  logic        symbol_joined_h;
  logic        symbol_joined_v;
  logic [31:0] canceled_symbol_h;
  logic [31:0] canceled_symbol_v;
  logic        cross_read_request_h;
  logic        cross_read_request_v;
  logic        cross_stop_h;
  logic        cross_stop_v;
  logic        cross_align_h;
  logic        cross_align_v;
  logic [9:0]  main_fill_h;
  logic [9:0]  main_fill_v;
  logic [9:0]  cross_fill_h;
  logic [9:0]  cross_fill_v;
  logic [9:0]  cross_start_h;
  logic [9:0]  cross_start_v;
  logic        cross_available_h;
  logic        cross_available_v;
  logic        cross_moved_h;
  logic        cross_moved_v;
  logic        main_overflow_h;
  logic        main_overflow_v;
  logic        cross_overflow_h;
  logic        cross_overflow_v;
  logic        cross_underflow_h;
  logic        cross_underflow_v;
  logic        cross_reset_h;
  logic        cross_reset_v;

  /* verilator lint_off PINCONNECTEMPTY */
  main_path u_main_path_h (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .stream_rst_n       (rxh_rst_n),
    .write_pointer_gray (write_pointer_gray_h),
    .main_target        (main_target_h),
    .cross_restart_fill (restart_fill_v),
    .main_read_enable   (main_read_enable_h),
    .main_read_address  (main_read_address_h),
    .main_read_data     (main_read_data_h),
    .strobe_next        (strobe_next_h),
    .strobe             (strobe_h),
    .main_symbol        (main_symbol_h),
    .main_symbol_valid  (),
    .symbol_joined      (symbol_joined_h),
    .canceled_symbol    (canceled_symbol_h),
    .dm_valid           (dmh_valid),
    .dm_data            (dmh_data),
    .cross_read_request (cross_read_request_v),
    .cross_read_enable  (cross_read_enable_v),
    .cross_read_address (cross_read_address_v),
    .cross_stop         (cross_stop_v),
    .cross_align        (cross_align_v),
    .main_fill          (main_fill_h),
    .cross_fill         (cross_fill_v),
    .cross_start        (cross_start_v),
    .cross_available    (cross_available_v),
    .cross_moved        (cross_moved_v),
    .main_overflow      (main_overflow_h),
    .cross_overflow     (cross_overflow_v),
    .cross_underflow    (cross_underflow_v),
    .stream_in_reset    (cross_reset_v)
  );

  main_path u_main_path_v (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .stream_rst_n       (rxv_rst_n),
    .write_pointer_gray (write_pointer_gray_v),
    .main_target        (main_target_v),
    .cross_restart_fill (restart_fill_h),
    .main_read_enable   (main_read_enable_v),
    .main_read_address  (main_read_address_v),
    .main_read_data     (main_read_data_v),
    .strobe_next        (strobe_next_v),
    .strobe             (strobe_v),
    .main_symbol        (main_symbol_v),
    .main_symbol_valid  (),
    .symbol_joined      (symbol_joined_v),
    .canceled_symbol    (canceled_symbol_v),
    .dm_valid           (dmv_valid),
    .dm_data            (dmv_data),
    .cross_read_request (cross_read_request_h),
    .cross_read_enable  (cross_read_enable_h),
    .cross_read_address (cross_read_address_h),
    .cross_stop         (cross_stop_h),
    .cross_align        (cross_align_h),
    .main_fill          (main_fill_v),
    .cross_fill         (cross_fill_h),
    .cross_start        (cross_start_h),
    .cross_available    (cross_available_h),
    .cross_moved        (cross_moved_h),
    .main_overflow      (main_overflow_v),
    .cross_overflow     (cross_overflow_h),
    .cross_underflow    (cross_underflow_h),
    .stream_in_reset    (cross_reset_h)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // cross paths
  logic        symbol_process_h;
  logic        symbol_process_v;
  logic        symbol_restart_h;
  logic        symbol_restart_v;
  logic [63:0] cross_pair_h;
  logic [63:0] cross_pair_v;
  logic        cross_pair_valid_h;
  logic        cross_pair_valid_v;
  logic [20:0] timing_error_h;
  logic [20:0] timing_error_v;
  logic [17:0] phase_error_h;
  logic [17:0] phase_error_v;
  logic        detector_valid_h;
  logic        detector_valid_v;

  cross_path u_cross_path_h (
    .clk                (gclk_cross_h),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .strobe             (strobe_h),
    .symbol_process     (symbol_process_h),
    .symbol_restart     (symbol_restart_h),
    .cross_read_request (cross_read_request_h),
    .cross_read_data    (cross_read_data_h),
    .tki                (tki),
    .rate_shift         (rate_shift),
    .fine_range         (fine_range),
    .pkp                (pkp),
    .pki                (pki),
    .cross_fill         (cross_fill_h),
    .cross_target       (cross_target_h),
    .restart_fill       (restart_fill_h),
    .cross_pair         (cross_pair_h),
    .cross_pair_valid   (cross_pair_valid_h),
    .timing_error       (timing_error_h),
    .phase_error        (phase_error_h),
    .detector_valid     (detector_valid_h),
    .symbol_update      (symbol_update_25_h)
  );

  cross_path u_cross_path_v (
    .clk                (gclk_cross_v),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .strobe             (strobe_v),
    .symbol_process     (symbol_process_v),
    .symbol_restart     (symbol_restart_v),
    .cross_read_request (cross_read_request_v),
    .cross_read_data    (cross_read_data_v),
    .tki                (tki),
    .rate_shift         (rate_shift),
    .fine_range         (fine_range),
    .pkp                (pkp),
    .pki                (pki),
    .cross_fill         (cross_fill_v),
    .cross_target       (cross_target_v),
    .restart_fill       (restart_fill_v),
    .cross_pair         (cross_pair_v),
    .cross_pair_valid   (cross_pair_valid_v),
    .timing_error       (timing_error_v),
    .phase_error        (phase_error_v),
    .detector_valid     (detector_valid_v),
    .symbol_update      (symbol_update_25_v)
  );

  // cancellers
  logic                 symbol_restart_16_h;
  logic                 symbol_restart_16_v;
  logic [TAPS*32-1:0]   coefficients_h;
  logic [TAPS*32-1:0]   coefficients_v;
  logic [LINE*32-1:0]   line_h;
  logic [LINE*32-1:0]   line_v;
  logic                 pair_entered_h;
  logic                 pair_entered_v;
  logic [23:0]          scaled_error_h;
  logic [23:0]          scaled_error_v;
  logic                 error_valid_h;
  logic                 error_valid_v;
  logic [15:0]          error_magnitude_h;
  logic [15:0]          error_magnitude_v;
  logic                 filter_read_real_h;
  logic                 filter_read_real_v;

  canceller u_canceller_h (
    .clk               (gclk_canc_h),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .cross_pair        (cross_pair_h),
    .cross_pair_valid  (cross_pair_valid_h),
    .main_symbol       (main_symbol_h),
    .symbol_restart_16 (symbol_restart_16_h),
    .coefficients      (coefficients_h),
    .qam_bits          (qam_bits_h),
    .mu_shift          (mu_shift_h),
    .canceled_symbol   (canceled_symbol_h),
    .line              (line_h),
    .pair_entered      (pair_entered_h),
    .scaled_error      (scaled_error_h),
    .error_valid       (error_valid_h),
    .timing_error      (timing_error_h),
    .phase_error       (phase_error_h),
    .detector_valid    (detector_valid_h),
    .error_magnitude   (error_magnitude_h),
    .filter_read_real  (filter_read_real_h)
  );

  canceller u_canceller_v (
    .clk               (gclk_canc_v),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .cross_pair        (cross_pair_v),
    .cross_pair_valid  (cross_pair_valid_v),
    .main_symbol       (main_symbol_v),
    .symbol_restart_16 (symbol_restart_16_v),
    .coefficients      (coefficients_v),
    .qam_bits          (qam_bits_v),
    .mu_shift          (mu_shift_v),
    .canceled_symbol   (canceled_symbol_v),
    .line              (line_v),
    .pair_entered      (pair_entered_v),
    .scaled_error      (scaled_error_v),
    .error_valid       (error_valid_v),
    .timing_error      (timing_error_v),
    .phase_error       (phase_error_v),
    .detector_valid    (detector_valid_v),
    .error_magnitude   (error_magnitude_v),
    .filter_read_real  (filter_read_real_v)
  );

  // tap updates
  logic        symbol_update_25_h;
  logic        symbol_update_25_v;
  logic        reload_write_h;
  logic        reload_write_v;
  logic [3:0]  reload_tap;
  logic [31:0] reload_data;
  logic [1:0]  save_copy;

  tap_update u_tap_update_h (
    .clk              (gclk_tap),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .scaled_error     (scaled_error_h),
    .error_valid      (error_valid_h),
    .symbol_update    (symbol_update_25_h),
    .hold             (save_copy[0]),
    .line             (line_h),
    .pair_entered     (pair_entered_h),
    .filter_read_real (filter_read_real_h),
    .coefficients     (coefficients_h),
    .reload_write     (reload_write_h),
    .reload_tap       (reload_tap),
    .reload_data      (reload_data)
  );

  tap_update u_tap_update_v (
    .clk              (gclk_tap),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .scaled_error     (scaled_error_v),
    .error_valid      (error_valid_v),
    .symbol_update    (symbol_update_25_v),
    .hold             (save_copy[1]),
    .line             (line_v),
    .pair_entered     (pair_entered_v),
    .filter_read_real (filter_read_real_v),
    .coefficients     (coefficients_v),
    .reload_write     (reload_write_v),
    .reload_tap       (reload_tap),
    .reload_data      (reload_data)
  );

  // tap store
  logic [1:0]  reload_request;
  logic [2:0]  reload_set_h;
  logic [2:0]  reload_set_v;
  logic [1:0]  save_request;
  logic [1:0]  reload_done;
  logic        access_request;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        tap_busy;

  // completion of a save is not needed by the core
  /* verilator lint_off PINCONNECTEMPTY */
  tap_store u_tap_store (
    .clk               (gclk_tap),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .reload_request    (reload_request),
    .reload_set_h      (reload_set_h),
    .reload_set_v      (reload_set_v),
    .save_request      (save_request),
    .coefficients_h    (coefficients_h),
    .coefficients_v    (coefficients_v),
    .reload_write_h    (reload_write_h),
    .reload_write_v    (reload_write_v),
    .reload_tap        (reload_tap),
    .reload_data       (reload_data),
    .reload_done       (reload_done),
    .save_done         (),
    .save_copy         (save_copy),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .busy              (tap_busy)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // register port
  logic        core_request_toggle;
  logic [15:0] core_address;
  logic        core_write;
  logic [31:0] core_write_data;
  logic        core_ack_toggle;
  logic [31:0] core_read_data;
  config_t     config_bus;

  reg_if u_reg_if (
    .clk                 (reg_clk),
    .rst_n               (reg_rst_sync_n),
    .scan_mode           (scan_mode),
    .core_rst_n          (core_rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .core_request_toggle (core_request_toggle),
    .core_address        (core_address),
    .core_write          (core_write),
    .core_write_data     (core_write_data),
    .core_ack_toggle     (core_ack_toggle),
    .core_read_data      (core_read_data),
    .config_bus          (config_bus)
  );

  // control
  clock_ctrl u_clock_ctrl (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .reg_rst_n           (reg_rst_n),
    .core_request_toggle (core_request_toggle),
    .core_address        (core_address),
    .core_write          (core_write),
    .core_write_data     (core_write_data),
    .core_ack_toggle     (core_ack_toggle),
    .core_read_data      (core_read_data),
    .config_bus          (config_bus),
    .qam_bits_h          (qam_bits_h),
    .qam_bits_v          (qam_bits_v),
    .mu_shift_h          (mu_shift_h),
    .mu_shift_v          (mu_shift_v),
    .main_target_h       (main_target_h),
    .main_target_v       (main_target_v),
    .cross_target_h      (cross_target_h),
    .cross_target_v      (cross_target_v),
    .tki                 (tki),
    .rate_shift          (rate_shift),
    .fine_range           (fine_range),
    .pkp                 (pkp),
    .pki                 (pki),
    .strobe_next_h       (strobe_next_h),
    .strobe_next_v       (strobe_next_v),
    .strobe_h            (strobe_h),
    .strobe_v            (strobe_v),
    .main_fill_h         (main_fill_h),
    .main_fill_v         (main_fill_v),
    .main_overflow_h     (main_overflow_h),
    .main_overflow_v     (main_overflow_v),
    .cross_fill_h        (cross_fill_h),
    .cross_fill_v        (cross_fill_v),
    .cross_start_h       (cross_start_h),
    .cross_start_v       (cross_start_v),
    .cross_available_h   (cross_available_h),
    .cross_available_v   (cross_available_v),
    .cross_moved_h       (cross_moved_h),
    .cross_moved_v       (cross_moved_v),
    .cross_overflow_h    (cross_overflow_h),
    .cross_overflow_v    (cross_overflow_v),
    .cross_underflow_h   (cross_underflow_h),
    .cross_underflow_v   (cross_underflow_v),
    .cross_reset_h       (cross_reset_h),
    .cross_reset_v       (cross_reset_v),
    .cross_stop_h        (cross_stop_h),
    .cross_stop_v        (cross_stop_v),
    .cross_align_h       (cross_align_h),
    .cross_align_v       (cross_align_v),
    .error_valid_h       (error_valid_h),
    .error_valid_v       (error_valid_v),
    .error_magnitude_h   (error_magnitude_h),
    .error_magnitude_v   (error_magnitude_v),
    .symbol_process_h    (symbol_process_h),
    .symbol_process_v    (symbol_process_v),
    .symbol_joined_h     (symbol_joined_h),
    .symbol_joined_v     (symbol_joined_v),
    .symbol_restart_h    (symbol_restart_h),
    .symbol_restart_v    (symbol_restart_v),
    .symbol_restart_16_h (symbol_restart_16_h),
    .symbol_restart_16_v (symbol_restart_16_v),
    .symbol_update_25_h  (symbol_update_25_h),
    .symbol_update_25_v  (symbol_update_25_v),
    .reload_request      (reload_request),
    .reload_set_h        (reload_set_h),
    .reload_set_v        (reload_set_v),
    .save_request        (save_request),
    .reload_done         (reload_done),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_done         (access_done),
    .access_read_data    (access_read_data),
    .tap_busy            (tap_busy),
    .gclk_canc_h         (gclk_canc_h),
    .gclk_canc_v         (gclk_canc_v),
    .gclk_cross_h        (gclk_cross_h),
    .gclk_cross_v        (gclk_cross_v),
    .gclk_tap            (gclk_tap)
  );

endmodule
