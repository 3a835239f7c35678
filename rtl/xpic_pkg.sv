package xpic_pkg;

  parameter int TAPS = 6;
  parameter int LINE = TAPS + 2;

  // direction states
  typedef enum logic [1:0] {
    STATE_RUN    = 2'd0,
    STATE_BYPASS = 2'd1,
    STATE_RELOAD = 2'd2,
    STATE_SETTLE = 2'd3
  } direction_state_t;

  // configuration registers as written
  typedef struct packed {
    logic        bypass_h;
    logic        bypass_v;
    logic        freeze_h;
    logic        freeze_v;
    logic        auto_save_h;
    logic        auto_save_v;
    logic [2:0]  qam_h;
    logic [2:0]  qam_v;
    logic [3:0]  mu_h;
    logic [3:0]  mu_v;
    logic [8:0]  main_fill_h;
    logic [8:0]  main_fill_v;
    logic [9:0]  cross_offset_h;
    logic [9:0]  cross_offset_v;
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
  } config_t;

  localparam config_t CONFIG_RESET = '{
    bypass_h:       1'b1,
    bypass_v:       1'b1,
    freeze_h:       1'b0,
    freeze_v:       1'b0,
    auto_save_h:    1'b0,
    auto_save_v:    1'b0,
    qam_h:          3'd2,
    qam_v:          3'd2,
    mu_h:           4'd6,
    mu_v:           4'd6,
    main_fill_h:    9'd8,
    main_fill_v:    9'd8,
    cross_offset_h: 10'd0,
    cross_offset_v: 10'd0,
    tki:            5'd8,
    rate_shift:     5'd12,
    fine_range:     8'd1,
    pkp:            5'd4,
    pki:            5'd10,
    fade_threshold: 16'h2000,
    loss_strobes:   8'd32,
    main_timeout:   8'd16,
    acq_symbols:    8'd64,
    retry_symbols:  16'd4096,
    tap_set_h:      3'd0,
    tap_set_v:      3'd0,
    save_exp:       4'd12
  };

  // register map
  localparam logic [31:0] ID_VALUE = 32'h5850_4943;
  localparam logic [7:0]  REVISION = 8'd3;

  localparam logic [15:0] ADDRESS_ID             = 16'h0000;
  localparam logic [15:0] ADDRESS_BUILD          = 16'h0001;
  localparam logic [15:0] ADDRESS_CONTROL        = 16'h0002;
  localparam logic [15:0] ADDRESS_QAM            = 16'h0003;
  localparam logic [15:0] ADDRESS_MU             = 16'h0004;
  localparam logic [15:0] ADDRESS_MAIN_FILL_H    = 16'h0005;
  localparam logic [15:0] ADDRESS_MAIN_FILL_V    = 16'h0006;
  localparam logic [15:0] ADDRESS_CROSS_OFFSET_H = 16'h0007;
  localparam logic [15:0] ADDRESS_CROSS_OFFSET_V = 16'h0008;
  localparam logic [15:0] ADDRESS_TIMING_LOOP    = 16'h0009;
  localparam logic [15:0] ADDRESS_PHASE_LOOP     = 16'h000a;
  localparam logic [15:0] ADDRESS_FADE_THRESHOLD = 16'h000b;
  localparam logic [15:0] ADDRESS_LOSS           = 16'h000c;
  localparam logic [15:0] ADDRESS_RESTART        = 16'h000d;
  localparam logic [15:0] ADDRESS_TAP_SET        = 16'h000e;
  localparam logic [15:0] ADDRESS_COMMAND        = 16'h000f;
  localparam logic [15:0] ADDRESS_REG_STATUS     = 16'h0010;
  localparam logic [15:0] ADDRESS_STATE_H        = 16'h0100;
  localparam logic [15:0] ADDRESS_EVENTS         = 16'h0110;
  localparam logic [15:0] ADDRESS_TAP_STORE      = 16'h1000;

endpackage
