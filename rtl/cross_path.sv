module cross_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        strobe,
  input  logic        symbol_process,
  input  logic        symbol_restart,

  output logic        cross_read_request,
  input  logic [63:0] cross_read_data,

  input  logic [4:0]  tki,
  input  logic [4:0]  rate_shift,
  input  logic [7:0]  fine_range,
  input  logic [4:0]  pkp,
  input  logic [4:0]  pki,
  input  logic [9:0]  cross_fill,
  input  logic [8:0]  cross_target,
  output logic [8:0]  restart_fill,

  output logic [63:0] cross_pair,
  output logic        cross_pair_valid,

  input  logic [20:0] timing_error,
  input  logic [17:0] phase_error,
  input  logic        detector_valid,
  input  logic        symbol_update
);

  // symbol pipeline
  logic        start;
  logic        loop_clear;
  logic [16:1] stage;

  assign start = strobe & symbol_process;
  assign loop_clear = start & symbol_restart;
  assign cross_pair_valid = stage[16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[15:1], start};
    end
  end

  // stage clock gates
  logic start_clk;
  logic history_clk;
  logic square_clk;
  logic mu2_clk;
  logic copy_clk;
  logic coefficient_clk;
  logic product_clk;
  logic term_clk;
  logic sum_clk;
  logic scale_clk;
  logic sample0_clk;
  logic sample1_clk;
  logic sine_clk;
  logic rotation_clk;
  logic rotate_product_clk;
  logic rotate_sum_clk;
  logic [3:0] pair_clk;
  logic filter_clk;
  logic step_clk;

  logic word_valid;
  logic step_update;

  clock_gate u_gate_start (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  clock_gate u_gate_history (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gclk        (history_clk)
  );

  clock_gate u_gate_square (
    .clk         (clk),
    .enable      (stage[1] | stage[3]),
    .test_enable (scan_en),
    .gclk        (square_clk)
  );

  clock_gate u_gate_mu2 (
    .clk         (clk),
    .enable      (stage[2]),
    .test_enable (scan_en),
    .gclk        (mu2_clk)
  );

  clock_gate u_gate_copy (
    .clk         (clk),
    .enable      (stage[4]),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  clock_gate u_gate_coefficient (
    .clk         (clk),
    .enable      (stage[4] | stage[5]),
    .test_enable (scan_en),
    .gclk        (coefficient_clk)
  );

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (stage[5] | stage[6]),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  clock_gate u_gate_term (
    .clk         (clk),
    .enable      (stage[6] | stage[7]),
    .test_enable (scan_en),
    .gclk        (term_clk)
  );

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (stage[7] | stage[8]),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  clock_gate u_gate_scale (
    .clk         (clk),
    .enable      (stage[8] | stage[9]),
    .test_enable (scan_en),
    .gclk        (scale_clk)
  );

  clock_gate u_gate_sample0 (
    .clk         (clk),
    .enable      (stage[9]),
    .test_enable (scan_en),
    .gclk        (sample0_clk)
  );

  clock_gate u_gate_sample1 (
    .clk         (clk),
    .enable      (stage[10]),
    .test_enable (scan_en),
    .gclk        (sample1_clk)
  );

  clock_gate u_gate_sine (
    .clk         (clk),
    .enable      (stage[8]),
    .test_enable (scan_en),
    .gclk        (sine_clk)
  );

  clock_gate u_gate_rotation (
    .clk         (clk),
    .enable      (stage[9]),
    .test_enable (scan_en),
    .gclk        (rotation_clk)
  );

  clock_gate u_gate_rotate_product (
    .clk         (clk),
    .enable      (|stage[13:10]),
    .test_enable (scan_en),
    .gclk        (rotate_product_clk)
  );

  clock_gate u_gate_rotate_sum (
    .clk         (clk),
    .enable      (|stage[14:11]),
    .test_enable (scan_en),
    .gclk        (rotate_sum_clk)
  );

  for (genvar part = 0; part < 4; part++) begin : g_pair_gate
    clock_gate u_gate_pair (
      .clk         (clk),
      .enable      (stage[12 + part]),
      .test_enable (scan_en),
      .gclk        (pair_clk[part])
    );
  end

  clock_gate u_gate_filter (
    .clk         (clk),
    .enable      (detector_valid | loop_clear),
    .test_enable (scan_en),
    .gclk        (filter_clk)
  );

  clock_gate u_gate_step (
    .clk         (clk),
    .enable      (step_update | loop_clear),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  // consumption and nco
  logic        [20:0] interpolator_phase;
  logic        [15:0] theta;
  logic signed [20:0] timing_step;
  logic signed [15:0] phase_step;
  logic signed [22:0] phase_sum;
  logic               take_word;
  logic               take_two;
  logic               second_word;
  logic               restart_pending;

  assign phase_sum = signed'({2'b00, interpolator_phase}) + 23'(timing_step);
  assign take_word = symbol_restart | ~phase_sum[22];
  assign take_two = ~symbol_restart & ~phase_sum[22] & phase_sum[21];

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      interpolator_phase <= '0;
      theta <= '0;
    end else if (symbol_restart) begin
      interpolator_phase <= fine_offset[20:0];
      theta <= '0;
    end else begin
      interpolator_phase <= phase_sum[20:0];
      theta <= theta + phase_step;
    end
  end

  always_ff @(posedge start_clk) begin
    second_word <= take_two;
    restart_pending <= symbol_restart;
  end

  // word requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_read_request <= 1'b0;
      word_valid <= 1'b0;
      step_update <= 1'b0;
    end else begin
      cross_read_request <= (start & take_word) | (stage[1] & second_word);
      word_valid <= cross_read_request;
      step_update <= detector_valid;
    end
  end

  // sample history
  logic [5:0][31:0] history;

  always_ff @(posedge history_clk) begin
    history[3:0] <= restart_pending ? '0 : history[5:2];
    history[5:4] <= cross_read_data;
  end

  // powers of mu
  logic [11:0] mu;
  logic [11:0] mu_operand;
  logic [17:0] square_high_product;
  logic [11:0] square_low;
  logic [17:0] square_high;
  // bits below each shift are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] square_low_product;
  logic [17:0] square_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] mu2;
  logic [11:0] mu3;

  assign mu = interpolator_phase[19:8];
  assign mu_operand = stage[3] ? mu2 : mu;
  assign square_low_product = mu * mu_operand[5:0];
  assign square_high_product = mu * mu_operand[11:6];
  assign square_sum = square_high + 18'(square_low);

  always_ff @(posedge square_clk) begin
    square_low <= square_low_product[17:6];
    square_high <= square_high_product;
  end

  always_ff @(posedge mu2_clk) begin
    mu2 <= square_sum[17:6];
  end

  // copies for later stages, because the next strobe can overwrite the phase at the end of cycle 4
  logic [11:0] mu_copy;
  logic        offset_copy;
  logic [9:0]  sine_index;

  always_ff @(posedge copy_clk) begin
    mu3 <= square_sum[17:6];
    mu_copy <= mu;
    offset_copy <= interpolator_phase[20];
    sine_index <= theta[15:6];
  end

  // the next symbol shifts the history from the end of cycle 6, so sample 0 takes its window
  // in cycle 4 and sample 1 in cycle 5
  logic [1:0]       window_offset;
  logic [3:0][31:0] window;

  assign window_offset = stage[5] ? {offset_copy, ~offset_copy} : {1'b0, interpolator_phase[20]};

  always_comb begin
    case (window_offset)
      2'd0: window = history[3:0];
      2'd1: window = history[4:1];
      default: window = history[5:2];
    endcase
  end

  // farrow lanes, one per part
  logic signed [7:0] mu_low;
  logic signed [7:0] mu_high;
  logic signed [7:0] mu2_low;
  logic signed [7:0] mu2_high;
  logic signed [7:0] mu3_low;
  logic signed [7:0] mu3_high;
  logic [1:0][15:0] interpolated;

  assign mu_low = signed'({2'b00, mu_copy[5:0]});
  assign mu_high = signed'({2'b00, mu_copy[11:6]});
  assign mu2_low = signed'({2'b00, mu2[5:0]});
  assign mu2_high = signed'({2'b00, mu2[11:6]});
  assign mu3_low = signed'({2'b00, mu3[5:0]});
  assign mu3_high = signed'({2'b00, mu3[11:6]});

  for (genvar part = 0; part < 2; part++) begin : g_lane
    logic signed [15:0] a;
    logic signed [15:0] b0;
    logic signed [15:0] c0;
    logic signed [15:0] d;
    logic signed [19:0] k1_next;
    logic signed [19:0] k2_next;
    logic signed [18:0] k3_next;

    assign a = window[0][16 * part +: 16];
    assign b0 = window[1][16 * part +: 16];
    assign c0 = window[2][16 * part +: 16];
    assign d = window[3][16 * part +: 16];
    assign k1_next = -20'sd2 * 20'(a) - 20'sd3 * 20'(b0) + 20'sd6 * 20'(c0) - 20'(d);
    assign k2_next = 20'sd3 * 20'(a) - 20'sd6 * 20'(b0) + 20'sd3 * 20'(c0);
    assign k3_next = -19'(a) + 19'sd3 * 19'(b0) - 19'sd3 * 19'(c0) + 19'(d);

    logic signed [19:0] k1;
    logic signed [19:0] k2;
    logic signed [18:0] k3;
    logic signed [15:0] b0_held;

    always_ff @(posedge coefficient_clk) begin
      k1 <= k1_next;
      k2 <= k2_next;
      k3 <= k3_next;
      b0_held <= b0;
    end

    // the products are split at bit 6 of the mu operand, and the low six bits of the low half
    // are dropped because they cannot reach bit 12 of the sum
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [25:0] k1_low_product;
    logic signed [25:0] k2_low_product;
    logic signed [24:0] k3_low_product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [25:0] k1_high;
    logic signed [19:0] k1_low;
    logic signed [25:0] k2_high;
    logic signed [19:0] k2_low;
    logic signed [24:0] k3_high;
    logic signed [18:0] k3_low;
    logic signed [15:0] b0_product;

    assign k1_low_product = 26'(k1) * 26'(mu_low);
    assign k2_low_product = 26'(k2) * 26'(mu2_low);
    assign k3_low_product = 25'(k3) * 25'(mu3_low);

    always_ff @(posedge product_clk) begin
      k1_high <= 26'(k1) * 26'(mu_high);
      k1_low <= k1_low_product[25:6];
      k2_high <= 26'(k2) * 26'(mu2_high);
      k2_low <= k2_low_product[25:6];
      k3_high <= 25'(k3) * 25'(mu3_high);
      k3_low <= k3_low_product[24:6];
      b0_product <= b0_held;
    end

    // 6 b0 joins the first term as 384 b0 ahead of the shift
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [26:0] term1_sum;
    logic signed [25:0] term2_sum;
    logic signed [24:0] term3_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [20:0] term1;
    logic signed [19:0] term2;
    logic signed [18:0] term3;

    assign term1_sum = 27'(k1_high) + 27'(k1_low) + 27'sd384 * 27'(b0_product);
    assign term2_sum = k2_high + 26'(k2_low);
    assign term3_sum = k3_high + 25'(k3_low);

    always_ff @(posedge term_clk) begin
      term1 <= term1_sum[26:6];
      term2 <= term2_sum[25:6];
      term3 <= term3_sum[24:6];
    end

    logic signed [21:0] v;

    always_ff @(posedge sum_clk) begin
      v <= 22'(term1) + 22'(term2) + 22'(term3);
    end

    // 10923 = 85 * 128 + 43, with the rounding constant in the low part
    logic signed [28:0] scale_high;
    logic signed [26:0] scale_low;

    always_ff @(posedge scale_clk) begin
      scale_high <= 29'sd85 * 29'(v);
      scale_low <= 27'sd43 * 27'(v) + 27'sd32768;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] scale_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [19:0] rounded;

    assign scale_sum = 36'(scale_high) * 36'sd128 + 36'(scale_low);
    assign rounded = scale_sum[35:16];

    logic [15:0] u;

    always_comb begin
      if (rounded > 20'sd32767) begin
        u = 16'h7fff;
      end else if (rounded < -20'sd32768) begin
        u = 16'h8000;
      end else begin
        u = rounded[15:0];
      end
    end

    assign interpolated[part] = u;
  end

  // interpolated samples, each held through its four derotation cycles
  logic [31:0] sample0;
  logic [31:0] sample1;

  always_ff @(posedge sample0_clk) begin
    sample0 <= interpolated;
  end

  always_ff @(posedge sample1_clk) begin
    sample1 <= interpolated;
  end

  // quarter-wave table, sine entry in cycle 8 and cosine entry in cycle 9
  logic [7:0]  sine_entry;
  logic [7:0]  cosine_entry;
  logic [7:0]  table_index;
  logic [14:0] table_value;
  logic [14:0] sine_early;
  logic [1:0]  quadrant;
  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  assign sine_entry = sine_index[7:0] ^ {8{sine_index[8]}};
  assign table_index = stage[9] ? cosine_entry : sine_entry;

  sine_table u_sine_table (
    .index (table_index),
    .value (table_value)
  );

  always_ff @(posedge sine_clk) begin
    sine_early <= table_value;
    cosine_entry <= ~sine_entry;
    quadrant <= sine_index[9:8];
  end

  always_ff @(posedge rotation_clk) begin
    sine_magnitude <= sine_early;
    cosine_magnitude <= table_value;
    sine_negative <= quadrant[1];
    cosine_negative <= quadrant[1] ^ quadrant[0];
  end

  // derotation, two multipliers over four cycles: x0 I, x0 Q, x1 I, x1 Q
  logic               rotate_late;
  logic               rotate_quadrature;
  logic [31:0]        rotate_sample;
  logic signed [15:0] cosine_operand;
  logic signed [15:0] sine_operand;
  logic signed [23:0] cosine_low;
  logic signed [22:0] cosine_high;
  logic signed [23:0] sine_low;
  logic signed [22:0] sine_high;
  logic               cosine_subtract;
  logic               sine_subtract;

  assign rotate_late = stage[12] | stage[13];
  assign rotate_quadrature = stage[11] | stage[13];
  assign rotate_sample = rotate_late ? sample1 : sample0;
  assign cosine_operand = rotate_quadrature ? rotate_sample[31:16] : rotate_sample[15:0];
  assign sine_operand = rotate_quadrature ? rotate_sample[15:0] : rotate_sample[31:16];

  always_ff @(posedge rotate_product_clk) begin
    cosine_low <= 24'(cosine_operand) * signed'({16'd0, cosine_magnitude[7:0]});
    cosine_high <= 23'(cosine_operand) * signed'({16'd0, cosine_magnitude[14:8]});
    sine_low <= 24'(sine_operand) * signed'({16'd0, sine_magnitude[7:0]});
    sine_high <= 23'(sine_operand) * signed'({16'd0, sine_magnitude[14:8]});
    cosine_subtract <= cosine_negative;
    sine_subtract <= sine_negative ^ rotate_quadrature;
  end

  // a negated term is its complement plus 257, so both signs fold into one constant
  logic [31:0]        cosine_mask;
  logic [31:0]        sine_mask;
  logic [1:0]         negated;
  logic [31:0]        rotate_constant;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] rotate_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cosine_mask = {32{cosine_subtract}};
  assign sine_mask = {32{sine_subtract}};
  assign negated = {cosine_subtract & sine_subtract, cosine_subtract ^ sine_subtract};
  assign rotate_constant = {17'd0, 1'b1, 4'd0, negated, 6'd0, negated};

  always_ff @(posedge rotate_sum_clk) begin
    rotate_sum <= signed'(((32'(cosine_high) ^ cosine_mask) << 8)
                        + (32'(cosine_low) ^ cosine_mask)
                        + ((32'(sine_high) ^ sine_mask) << 8)
                        + (32'(sine_low) ^ sine_mask)
                        + rotate_constant);
  end

  logic signed [16:0] rotated;
  logic [15:0]        rotated_saturated;

  assign rotated = rotate_sum[31:15];

  always_comb begin
    if (rotated > 17'sd32767) begin
      rotated_saturated = 16'h7fff;
    end else if (rotated < -17'sd32768) begin
      rotated_saturated = 16'h8000;
    end else begin
      rotated_saturated = rotated[15:0];
    end
  end

  for (genvar part = 0; part < 4; part++) begin : g_pair
    logic [15:0] x;

    always_ff @(posedge pair_clk[part] or negedge rst_n) begin
      if (!rst_n) begin
        x <= '0;
      end else begin
        x <= rotated_saturated;
      end
    end

    assign cross_pair[16 * part +: 16] = x;
  end

  // fine timing term
  logic signed [20:0] et;
  logic signed [21:0] et_halves;
  logic signed [22:0] et_rounded;
  logic signed [22:0] et_rounded_q;
  logic               fine_update_q;
  logic               fine_clk;
  logic signed [29:0] fine_limit;
  logic signed [30:0] fine_sum;
  logic signed [29:0] fine_offset;
  logic signed [29:0] fine_offset_next;

  // round half up as one short shift: ((2 et >>> TKI) + 1) >>> 1, exact at TKI 0 too
  assign et = timing_error;
  assign et_halves = signed'({et, 1'b0}) >>> tki;
  assign et_rounded = (23'(et_halves) + 23'sd1) >>> 1;

  always_ff @(posedge filter_clk) begin
    et_rounded_q <= et_rounded;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_update_q <= 1'b0;
    end else begin
      fine_update_q <= detector_valid & symbol_update;
    end
  end

  assign fine_limit = {1'b0, fine_range, 21'd0};
  assign fine_sum = 31'(fine_offset) + 31'(et_rounded_q);

  always_comb begin
    if (fine_sum > 31'(fine_limit)) begin
      fine_offset_next = fine_limit;
    end else if (fine_sum < -31'(fine_limit)) begin
      fine_offset_next = -fine_limit;
    end else begin
      fine_offset_next = fine_sum[29:0];
    end
  end

  clock_gate u_gate_fine (
    .clk         (clk),
    .enable      (fine_update_q),
    .test_enable (scan_en),
    .gclk        (fine_clk)
  );

  // kept across restarts, so the reloaded taps find the interference where they left it
  always_ff @(posedge fine_clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_offset <= '0;
    end else begin
      fine_offset <= fine_offset_next;
    end
  end

  // the reader restarts at the fill that the fine offset holds
  logic signed [10:0] restart_sum;

  assign restart_sum = signed'({2'b00, cross_target}) - 11'(signed'(fine_offset[29:21]));
  assign restart_fill = restart_sum[10] ? 9'd0 : (restart_sum[9] ? 9'h1ff : restart_sum[8:0]);

  // rate term, sampled at the strobe with the phase that the strobe steps from
  logic signed [10:0] fill_error;
  logic signed [33:0] rate_error;
  logic signed [33:0] rate_error_q;
  logic [4:0]         rate_limited;
  logic [4:0]         integral_shift;
  logic signed [37:0] rate_sum;
  logic signed [37:0] rate_filter;
  logic signed [37:0] rate_filter_next;
  logic signed [26:0] rate_proportional;
  logic               rate_clk;

  assign fill_error = signed'({1'b0, cross_fill}) - signed'({2'b00, cross_target});
  assign rate_error = (34'(fill_error) <<< 21) - 34'(signed'({1'b0, interpolator_phase})) + 34'(fine_offset);

  always_ff @(posedge start_clk) begin
    rate_error_q <= rate_error;
  end

  // shifts outside 7 to 15 act as the nearest end
  always_comb begin
    if (rate_shift < 5'd7) begin
      rate_limited = 5'd7;
    end else if (rate_shift > 5'd15) begin
      rate_limited = 5'd15;
    end else begin
      rate_limited = rate_shift;
    end
  end
  assign integral_shift = {rate_limited[3:0], 1'b0} - 5'd14;
  assign rate_sum = rate_filter + 38'(rate_error_q >>> integral_shift);

  always_comb begin
    if (rate_sum > 38'sh0f_ffff_ffff) begin
      rate_filter_next = 38'sh0f_ffff_ffff;
    end else if (rate_sum < -38'sh0f_ffff_ffff) begin
      rate_filter_next = -38'sh0f_ffff_ffff;
    end else begin
      rate_filter_next = rate_sum;
    end
  end

  clock_gate u_gate_rate (
    .clk         (clk),
    .enable      (stage[1]),
    .test_enable (scan_en),
    .gclk        (rate_clk)
  );

  // tf keeps the rate difference across restarts, and a restart strobe's own error is not used
  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_filter <= '0;
      rate_proportional <= '0;
    end else if (restart_pending) begin
      rate_proportional <= '0;
    end else begin
      rate_filter <= rate_filter_next;
      rate_proportional <= 27'(rate_error_q >>> rate_limited);
    end
  end

  // phase loop filter
  logic signed [17:0] pd;
  logic signed [24:0] phase_filter_sum;
  logic signed [23:0] phase_filter;
  logic signed [23:0] phase_filter_next;
  logic signed [17:0] phase_proportional;

  assign pd = phase_error;
  assign phase_filter_sum = 25'(phase_filter) + 25'(pd >>> pki);

  always_comb begin
    if (phase_filter_sum > 25'sd8388607) begin
      phase_filter_next = 24'sh7fffff;
    end else if (phase_filter_sum < -25'sd8388608) begin
      phase_filter_next = 24'sh800000;
    end else begin
      phase_filter_next = phase_filter_sum[23:0];
    end
  end

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_filter <= '0;
    end else if (loop_clear) begin
      phase_filter <= '0;
    end else begin
      phase_filter <= phase_filter_next;
    end
  end

  always_ff @(posedge filter_clk) begin
    phase_proportional <= pd >>> pkp;
  end

  // loop steps
  logic signed [27:0] timing_step_sum;
  logic               timing_step_clk;
  logic signed [20:0] timing_step_next;
  logic signed [18:0] phase_step_sum;
  logic signed [15:0] phase_step_next;

  assign timing_step_sum = 28'(rate_filter >>> 16) + 28'(rate_proportional);
  assign phase_step_sum = 19'(phase_filter >>> 8) + 19'(phase_proportional);

  always_comb begin
    if (timing_step_sum > 28'sd1048575) begin
      timing_step_next = 21'sd1048575;
    end else if (timing_step_sum < -28'sd1048575) begin
      timing_step_next = -21'sd1048575;
    end else begin
      timing_step_next = timing_step_sum[20:0];
    end
  end

  always_comb begin
    if (phase_step_sum > 19'sd32767) begin
      phase_step_next = 16'sh7fff;
    end else if (phase_step_sum < -19'sd32768) begin
      phase_step_next = 16'sh8000;
    end else begin
      phase_step_next = phase_step_sum[15:0];
    end
  end

  clock_gate u_gate_timing_step (
    .clk         (clk),
    .enable      (stage[2]),
    .test_enable (scan_en),
    .gclk        (timing_step_clk)
  );

  always_ff @(posedge timing_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_step <= '0;
    end else begin
      timing_step <= timing_step_next;
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_step <= '0;
    end else if (loop_clear) begin
      phase_step <= '0;
    end else begin
      phase_step <= phase_step_next;
    end
  end

endmodule
