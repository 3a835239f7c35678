module canceller #(
  parameter int TAPS = xpic_pkg::TAPS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [63:0]            cross_pair,
  input  logic                   cross_pair_valid,
  input  logic [31:0]            main_symbol,
  input  logic                   symbol_restart_16,
  input  logic [TAPS*32-1:0]     coefficients,
  input  logic [2:0]             qam_bits,
  input  logic [3:0]             mu_shift,
  output logic [31:0]            canceled_symbol,
  output logic [(TAPS+2)*32-1:0] line,
  output logic                   pair_entered,
  output logic [23:0]            scaled_error,
  output logic                   error_valid,
  output logic [20:0]            timing_error,
  output logic [17:0]            phase_error,
  output logic                   detector_valid,
  output logic [15:0]            error_magnitude,
  output logic                   filter_read_real
);

  localparam int BANKS = (TAPS + 2) / 2;
  localparam int PAIRS = TAPS / 2;
  localparam int GROUP = 4;
  localparam int GROUPS = (TAPS + GROUP - 1) / GROUP;
  localparam int SUM_WIDTH = 32 + $clog2(TAPS + 1);

  // symbol pipeline
  logic [25:17] at_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_cycle <= '0;
    end else begin
      at_cycle <= {at_cycle[24:17], cross_pair_valid};
    end
  end

  assign pair_entered = at_cycle[17];
  assign filter_read_real = at_cycle[17];
  assign error_valid = at_cycle[25];
  assign detector_valid = at_cycle[25];

  // delay line
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_line
    logic        bank_clk;
    logic [63:0] bank_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (cross_pair_valid),
      .test_enable (scan_en),
      .gclk        (bank_clk)
    );

    if (bank == 0) begin : g_entry
      always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_q <= '0;
        end else begin
          bank_q <= {cross_pair[31:0], cross_pair[63:32]};
        end
      end
    end else begin : g_shift
      always_ff @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_q <= '0;
        end else if (symbol_restart_16) begin
          bank_q <= '0;
        end else begin
          bank_q <= line[64 * (bank - 1) +: 64];
        end
      end
    end

    assign line[64 * bank +: 64] = bank_q;
  end

  // tap products
  logic [TAPS-1:0][32:0] tap_sum;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic signed [15:0] coefficient_i;
    logic signed [15:0] coefficient_q;
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    logic signed [15:0] operand_a;
    logic signed [15:0] operand_b;
    logic               product_clk;
    logic               sum_clk;
    logic signed [23:0] product_a_low_q;
    logic signed [23:0] product_a_high_q;
    logic signed [23:0] product_b_low_q;
    logic signed [23:0] product_b_high_q;
    logic signed [32:0] product_a;
    logic signed [32:0] product_b;
    logic signed [32:0] sum_q;

    assign coefficient_i = coefficients[32 * tap +: 16];
    assign coefficient_q = coefficients[32 * tap + 16 +: 16];
    assign sample_i = line[32 * tap +: 16];
    assign sample_q = line[32 * tap + 16 +: 16];

    // c_i meets l_i and c_q meets l_q in cycle 17, the samples swap in cycle 18
    assign operand_a = at_cycle[18] ? sample_q : sample_i;
    assign operand_b = at_cycle[18] ? sample_i : sample_q;

    clock_gate u_gate_product (
      .clk         (clk),
      .enable      (at_cycle[17] | at_cycle[18]),
      .test_enable (scan_en),
      .gclk        (product_clk)
    );

    // first stage, one product per byte of the sample
    always_ff @(posedge product_clk) begin
      product_a_low_q <= coefficient_i * $signed({1'b0, operand_a[7:0]});
      product_a_high_q <= coefficient_i * $signed(operand_a[15:8]);
      product_b_low_q <= coefficient_q * $signed({1'b0, operand_b[7:0]});
      product_b_high_q <= coefficient_q * $signed(operand_b[15:8]);
    end

    clock_gate u_gate_sum (
      .clk         (clk),
      .enable      (at_cycle[18] | at_cycle[19]),
      .test_enable (scan_en),
      .gclk        (sum_clk)
    );

    // second stage, real part in cycle 18 and imaginary part in cycle 19
    assign product_a = (33'(product_a_high_q) <<< 8) + 33'(product_a_low_q);
    assign product_b = (33'(product_b_high_q) <<< 8) + 33'(product_b_low_q);

    always_ff @(posedge sum_clk) begin
      if (at_cycle[19]) begin
        sum_q <= product_a + product_b;
      end else begin
        sum_q <= product_a - product_b;
      end
    end

    assign tap_sum[tap] = sum_q;
  end

  // adder tree
  logic                        group_clk;
  logic                        filter_clk;
  logic signed [34:0]          group_sum [GROUPS];
  logic signed [34:0]          group_sum_q [GROUPS];
  logic signed [SUM_WIDTH-1:0] filter_sum;
  logic signed [SUM_WIDTH-1:0] filter_sum_q;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_sum[group] = '0;
      for (int tap = GROUP * group; tap < GROUP * (group + 1) && tap < TAPS; tap++) begin
        group_sum[group] = group_sum[group] + 35'($signed(tap_sum[tap]));
      end
    end
  end

  clock_gate u_gate_group (
    .clk         (clk),
    .enable      (at_cycle[19] | at_cycle[20]),
    .test_enable (scan_en),
    .gclk        (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_sum_q <= group_sum;
  end

  // the rounding half is added here, so the sign of the sum is the sign of z
  always_comb begin
    filter_sum = SUM_WIDTH'(1 << 14);
    for (int group = 0; group < GROUPS; group++) begin
      filter_sum = filter_sum + SUM_WIDTH'(group_sum_q[group]);
    end
  end

  clock_gate u_gate_filter (
    .clk         (clk),
    .enable      (at_cycle[20] | at_cycle[21]),
    .test_enable (scan_en),
    .gclk        (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    filter_sum_q <= filter_sum;
  end

  // main symbol
  logic        main_clk;
  logic [31:0] main_q;

  clock_gate u_gate_main (
    .clk         (clk),
    .enable      (at_cycle[18]),
    .test_enable (scan_en),
    .gclk        (main_clk)
  );

  // sampled late because main_symbol holds until the next symbol's cycle 16
  always_ff @(posedge main_clk) begin
    main_q <= main_symbol;
  end

  // main plus filter
  logic signed [SUM_WIDTH-16:0] filter_rounded;
  logic signed [15:0]           main_part;
  logic signed [SUM_WIDTH-14:0] output_sum;
  logic [15:0]                  output_saturated;

  assign filter_rounded = filter_sum_q[SUM_WIDTH-1:15];
  assign main_part = at_cycle[22] ? main_q[31:16] : main_q[15:0];
  assign output_sum = (SUM_WIDTH - 13)'(filter_rounded) + (SUM_WIDTH - 13)'(main_part);

  always_comb begin
    if (output_sum > 32767) begin
      output_saturated = 16'h7fff;
    end else if (output_sum < -32768) begin
      output_saturated = 16'h8000;
    end else begin
      output_saturated = output_sum[15:0];
    end
  end

  // output register
  logic        real_clk;
  logic        imaginary_clk;
  logic [15:0] output_i_q;
  logic [15:0] output_q_q;
  logic        negative_i_q;
  logic        negative_q_q;

  clock_gate u_gate_real (
    .clk         (clk),
    .enable      (at_cycle[21]),
    .test_enable (scan_en),
    .gclk        (real_clk)
  );

  clock_gate u_gate_imaginary (
    .clk         (clk),
    .enable      (at_cycle[22]),
    .test_enable (scan_en),
    .gclk        (imaginary_clk)
  );

  always_ff @(posedge real_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_i_q <= '0;
    end else begin
      output_i_q <= output_saturated;
    end
  end

  always_ff @(posedge imaginary_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_q_q <= '0;
    end else begin
      output_q_q <= output_saturated;
    end
  end

  always_ff @(posedge real_clk) begin
    negative_i_q <= filter_sum_q[SUM_WIDTH-1];
  end

  always_ff @(posedge imaginary_clk) begin
    negative_q_q <= filter_sum_q[SUM_WIDTH-1];
  end

  assign canceled_symbol = {output_q_q, output_i_q};

  // slicer and error
  logic [15:0]        half_step;
  logic [15:0]        below_decision;
  logic               error_clk;
  logic signed [15:0] error_i_q;
  logic signed [15:0] error_q_q;

  // qam_bits arrives already limited to 1 to 4
  assign half_step = 16'h8000 >> qam_bits;
  assign below_decision = 16'hffff >> qam_bits;

  clock_gate u_gate_error (
    .clk         (clk),
    .enable      (at_cycle[23]),
    .test_enable (scan_en),
    .gclk        (error_clk)
  );

  // d - y is the half step less the bits of y below the decision, which keeps
  // e within 2^14 in magnitude and so within 16 bits
  always_ff @(posedge error_clk) begin
    error_i_q <= half_step - (output_i_q & below_decision);
    error_q_q <= half_step - (output_q_q & below_decision);
  end

  // scaled error and detectors
  logic signed [15:0] shifted_i;
  logic signed [15:0] shifted_q;
  logic [11:0]        scaled_i;
  logic [11:0]        scaled_q;
  logic [15:0]        magnitude_i;
  logic [15:0]        magnitude_q;
  logic signed [17:0] phase_term_i;
  logic signed [17:0] phase_term_q;
  logic               detector_clk;

  assign shifted_i = error_i_q >>> mu_shift;
  assign shifted_q = error_q_q >>> mu_shift;

  always_comb begin
    if (shifted_i > 2047) begin
      scaled_i = 12'h7ff;
    end else if (shifted_i < -2048) begin
      scaled_i = 12'h800;
    end else begin
      scaled_i = shifted_i[11:0];
    end

    if (shifted_q > 2047) begin
      scaled_q = 12'h7ff;
    end else if (shifted_q < -2048) begin
      scaled_q = 12'h800;
    end else begin
      scaled_q = shifted_q[11:0];
    end
  end

  // the sum of magnitudes is at most 2^15, so the clamp at 65535 never acts
  assign magnitude_i = error_i_q < 0 ? -error_i_q : error_i_q;
  assign magnitude_q = error_q_q < 0 ? -error_q_q : error_q_q;

  assign phase_term_i = negative_q_q ? -18'(error_i_q) : 18'(error_i_q);
  assign phase_term_q = negative_i_q ? -18'(error_q_q) : 18'(error_q_q);

  clock_gate u_gate_detector (
    .clk         (clk),
    .enable      (at_cycle[24]),
    .test_enable (scan_en),
    .gclk        (detector_clk)
  );

  always_ff @(posedge detector_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_error <= '0;
      error_magnitude <= '0;
      phase_error <= '0;
    end else begin
      scaled_error <= {scaled_q, scaled_i};
      error_magnitude <= magnitude_i + magnitude_q;
      phase_error <= phase_term_i - phase_term_q;
    end
  end

  // tap energy
  logic               energy_clk;
  logic signed [18:0] energy [PAIRS];
  logic signed [18:0] energy_q [PAIRS];
  logic signed [20:0] energy_total;

  // |c| is written as the one's complement plus the sign bit, so each pair is one adder tree
  function automatic logic signed [18:0] magnitude(input logic [15:0] part);
    magnitude = 19'(part ^ {16{part[15]}}) + 19'(part[15]);
  endfunction

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      energy[pair] = '0;
      for (int tap = 2 * pair; tap < 2 * pair + 2; tap++) begin
        if (tap < TAPS / 2) begin
          energy[pair] = energy[pair] + magnitude(coefficients[32 * tap +: 16])
                                      + magnitude(coefficients[32 * tap + 16 +: 16]);
        end else begin
          energy[pair] = energy[pair] - magnitude(coefficients[32 * tap +: 16])
                                      - magnitude(coefficients[32 * tap + 16 +: 16]);
        end
      end
    end
  end

  clock_gate u_gate_energy (
    .clk         (clk),
    .enable      (at_cycle[17]),
    .test_enable (scan_en),
    .gclk        (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    energy_q <= energy;
  end

  always_comb begin
    energy_total = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      energy_total = energy_total + 21'(energy_q[pair]);
    end
  end

  // loaded in cycle 21, the last cycle in which the energy registers hold this symbol,
  // and still valid in cycle 25
  always_ff @(posedge real_clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_error <= '0;
    end else begin
      timing_error <= energy_total;
    end
  end

endmodule
