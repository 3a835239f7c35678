module tap_update #(
  parameter int TAPS = xpic_pkg::TAPS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [23:0]            scaled_error,
  input  logic                   error_valid,
  input  logic                   symbol_update,
  input  logic                   hold,
  // the two oldest positions are never read, as the capture sees at most one later pair
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [(TAPS+2)*32-1:0] line,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   pair_entered,
  input  logic                   filter_read_real,
  output logic [TAPS*32-1:0]     coefficients,
  input  logic                   reload_write,
  input  logic [3:0]             reload_tap,
  input  logic [31:0]            reload_data
);

  // update pipeline
  logic         update_start;
  logic [29:26] update_at;
  logic [7:1]   entered_q;
  logic         commit;

  assign update_start = error_valid & symbol_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_at <= '0;
      entered_q <= '0;
    end else begin
      update_at[26] <= update_start;
      update_at[27] <= update_at[26];
      update_at[28] <= update_at[27];
      update_at[29] <= update_at[28] & filter_read_real;
      entered_q <= {entered_q[6:1], pair_entered};
    end
  end

  // The commit waits a cycle when a filter reads its real part in cycle 28. A commit in a
  // cycle of a save's copy is dropped, so that the saved set comes from one update.
  assign commit = ((update_at[28] & !filter_read_real) | update_at[29]) & !hold;

  // samples are taken in cycle 24, seven cycles after the symbol's own pair entered.
  // a pair that entered from cycle 21 on has moved them by two positions, and strobes
  // four cycles apart let no second pair in before the capture
  logic capture;
  logic shift;

  assign capture = entered_q[7];
  assign shift = pair_entered | entered_q[1] | entered_q[2] | entered_q[3];

  // error operands
  logic signed [11:0] error_i;
  logic signed [11:0] error_q;
  logic signed [11:0] factor_a;
  logic signed [11:0] factor_b;

  assign error_i = scaled_error[11:0];
  assign error_q = scaled_error[23:12];

  // es_i meets l_i and es_q meets l_q in cycle 25, the error parts swap in cycle 26
  assign factor_a = update_at[26] ? error_q : error_i;
  assign factor_b = update_at[26] ? error_i : error_q;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic               sample_clk;
    logic [31:0]        captured_q;
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    logic               product_clk;
    logic               step_i_clk;
    logic               step_q_clk;
    logic               accumulator_clk;
    logic signed [19:0] product_a_low_q;
    logic signed [19:0] product_a_high_q;
    logic signed [19:0] product_b_low_q;
    logic signed [19:0] product_b_high_q;
    logic signed [28:0] product_a;
    logic signed [28:0] product_b;
    // the low byte of g only carries into the shifted step
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [28:0] gradient;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [20:0] step_i_q;
    logic signed [20:0] step_q_q;
    logic               reload_hit;
    logic signed [24:0] sum_i;
    logic signed [24:0] sum_q;
    logic [23:0]        accumulator_i_q;
    logic [23:0]        accumulator_q_q;

    clock_gate u_gate_sample (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gclk        (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      if (shift) begin
        captured_q <= line[32 * (tap + 2) +: 32];
      end else begin
        captured_q <= line[32 * tap +: 32];
      end
    end

    assign sample_i = captured_q[15:0];
    assign sample_q = captured_q[31:16];

    clock_gate u_gate_product (
      .clk         (clk),
      .enable      (update_start | update_at[26]),
      .test_enable (scan_en),
      .gclk        (product_clk)
    );

    // first stage, one product per byte of the sample
    always_ff @(posedge product_clk) begin
      product_a_low_q <= factor_a * $signed({1'b0, sample_i[7:0]});
      product_a_high_q <= factor_a * $signed(sample_i[15:8]);
      product_b_low_q <= factor_b * $signed({1'b0, sample_q[7:0]});
      product_b_high_q <= factor_b * $signed(sample_q[15:8]);
    end

    // second stage, g_r in cycle 26 and g_i in cycle 27, kept as g >>> 8
    assign product_a = (29'(product_a_high_q) <<< 8) + 29'(product_a_low_q);
    assign product_b = (29'(product_b_high_q) <<< 8) + 29'(product_b_low_q);
    assign gradient = update_at[27] ? product_a - product_b : product_a + product_b;

    clock_gate u_gate_step_i (
      .clk         (clk),
      .enable      (update_at[26]),
      .test_enable (scan_en),
      .gclk        (step_i_clk)
    );

    clock_gate u_gate_step_q (
      .clk         (clk),
      .enable      (update_at[27]),
      .test_enable (scan_en),
      .gclk        (step_q_clk)
    );

    always_ff @(posedge step_i_clk) begin
      step_i_q <= gradient[28:8];
    end

    always_ff @(posedge step_q_clk) begin
      step_q_q <= gradient[28:8];
    end

    // accumulators
    assign reload_hit = reload_write && reload_tap == 4'(tap);
    assign sum_i = 25'($signed(accumulator_i_q)) + 25'(step_i_q);
    assign sum_q = 25'($signed(accumulator_q_q)) + 25'(step_q_q);

    clock_gate u_gate_accumulator (
      .clk         (clk),
      .enable      (commit | reload_hit),
      .test_enable (scan_en),
      .gclk        (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator_i_q <= '0;
        accumulator_q_q <= '0;
      end else if (reload_hit) begin
        accumulator_i_q <= {reload_data[15:0], 8'd0};
        accumulator_q_q <= {reload_data[31:16], 8'd0};
      end else begin
        accumulator_i_q <= saturate(sum_i);
        accumulator_q_q <= saturate(sum_q);
      end
    end

    assign coefficients[32 * tap +: 32] = {accumulator_q_q[23:8], accumulator_i_q[23:8]};
  end

  function automatic logic [23:0] saturate(input logic signed [24:0] value);
    if (value > 25'sh7fffff) begin
      saturate = 24'h7fffff;
    end else if (value < -25'sh800000) begin
      saturate = 24'h800000;
    end else begin
      saturate = value[23:0];
    end
  endfunction

endmodule
