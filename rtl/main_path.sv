module main_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        stream_rst_n,
  input  logic [9:0]  write_pointer_gray,

  input  logic [8:0]  main_target,
  input  logic [8:0]  cross_restart_fill,

  output logic        main_read_enable,
  output logic [8:0]  main_read_address,
  // the main symbol is sample 0, so sample 1 of the main word is never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] main_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        strobe_next,
  output logic        strobe,
  output logic [31:0] main_symbol,
  output logic        main_symbol_valid,
  input  logic        symbol_joined,
  input  logic [31:0] canceled_symbol,
  output logic        dm_valid,
  output logic [31:0] dm_data,

  input  logic        cross_read_request,
  output logic        cross_read_enable,
  output logic [8:0]  cross_read_address,
  input  logic        cross_stop,
  input  logic        cross_align,

  output logic [9:0]  main_fill,
  output logic [9:0]  cross_fill,
  output logic [9:0]  cross_start,
  output logic        cross_available,
  output logic        cross_moved,
  output logic        main_overflow,
  output logic        cross_overflow,
  output logic        cross_underflow,
  output logic        stream_in_reset
);

  localparam int OUTPUT_STAGE = 24;
  localparam logic [9:0] OVERFLOW_FILL = 10'd500;
  // four synchronizer stages and the binary register fill before the pointers load
  localparam logic [2:0] START_CYCLES = 3'd6;

  // receiver reset flag
  logic stream_rst_sync_n;

  reset_sync u_stream_reset (
    .clk       (clk),
    .rst_in_n  (stream_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (stream_rst_sync_n)
  );

  sync_cell #(
    .WIDTH       (1),
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_stream_flag (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~stream_rst_sync_n),
    .q     (stream_in_reset)
  );

  // write pointer crossing
  logic [9:0] write_gray_sync;
  logic [9:0] write_binary;
  logic [9:0] write_pointer_q;

  sync_cell #(
    .WIDTH  (10),
    .STAGES (4)
  ) u_write_pointer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_pointer_gray),
    .q     (write_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      write_binary[i] = ^(write_gray_sync >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      cross_moved <= 1'b0;
    end else begin
      write_pointer_q <= write_binary;
      cross_moved <= write_binary != write_pointer_q;
    end
  end

  // Readers stop while the flag is set but finish the reads already requested.
  // Both pointers return to 0 in the cycle after release, and the readers stay
  // stopped in that cycle because the fill still counts from the old pointers.
  logic stream_flag_q;
  logic stream_released;

  assign stream_released = stream_flag_q && !stream_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_flag_q <= 1'b1;
    end else begin
      stream_flag_q <= stream_in_reset;
    end
  end

  // start after core reset
  logic [2:0] start_count_q;
  logic       started;

  assign started = start_count_q == START_CYCLES;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count_q <= '0;
    end else if (!started) begin
      start_count_q <= start_count_q + 3'd1;
    end
  end

  // main reader
  logic [9:0] main_pointer_q;
  logic       main_running;
  logic       strobe_allowed;
  logic       main_full;
  logic [OUTPUT_STAGE:1] strobe_stage_q;

  assign main_running = started && !stream_in_reset && !stream_flag_q;
  assign main_fill = write_pointer_q - main_pointer_q;
  assign main_full = main_running && main_fill >= OVERFLOW_FILL;

  // main overflow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_overflow <= 1'b0;
    end else begin
      main_overflow <= main_full && !main_overflow;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_pointer_q <= '0;
    end else if (!started) begin
      main_pointer_q <= write_pointer_q;
    end else if (stream_released) begin
      main_pointer_q <= '0;
    end else if (main_overflow && main_running) begin
      main_pointer_q <= write_pointer_q - {1'b0, main_target};
    end else if (strobe) begin
      main_pointer_q <= main_pointer_q + 10'd1;
    end
  end

  // strobe scheduler
  // The decision is taken two cycles ahead so that strobe_next is a register for the
  // regional enables; the three cycles after a decision are blocked to keep the spacing.
  assign strobe_allowed = !strobe_next && !strobe && !strobe_stage_q[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_next <= 1'b0;
      strobe <= 1'b0;
      strobe_stage_q <= '0;
    end else begin
      strobe_next <= main_running && !main_full && !main_overflow && strobe_allowed && main_fill > {1'b0, main_target};
      strobe <= strobe_next;
      strobe_stage_q <= {strobe_stage_q[OUTPUT_STAGE-1:1], strobe};
    end
  end

  assign main_read_enable = strobe;
  assign main_read_address = main_pointer_q[8:0];

  // main word capture
  logic        joined_q;
  logic [1:0]  write_slot_q;
  logic [1:0]  read_slot_q;
  logic [32:0] slot_value [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      joined_q <= 1'b0;
      write_slot_q <= '0;
      read_slot_q <= '0;
    end else begin
      joined_q <= symbol_joined;
      if (strobe_stage_q[1]) begin
        write_slot_q <= write_slot_q + 2'd1;
      end
      if (strobe_stage_q[15]) begin
        read_slot_q <= read_slot_q + 2'd1;
      end
    end
  end

  // main word slots
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic        slot_clk;
    logic [32:0] value_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (strobe_stage_q[1] && write_slot_q == slot),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value_q <= {joined_q, main_read_data[31:0]};
    end

    assign slot_value[slot] = value_q;
  end

  // alignment to cycle 16
  logic        symbol_clk;
  logic        main_joined_q;
  logic [31:0] previous_symbol_q;
  logic        previous_joined_q;

  clock_gate u_gate_symbol (
    .clk         (clk),
    .enable      (strobe_stage_q[15]),
    .test_enable (scan_en),
    .gclk        (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_symbol <= '0;
      main_joined_q <= 1'b0;
    end else begin
      main_symbol <= slot_value[read_slot_q][31:0];
      main_joined_q <= slot_value[read_slot_q][32];
    end
  end

  always_ff @(posedge symbol_clk) begin
    previous_symbol_q <= main_symbol;
    previous_joined_q <= main_joined_q;
  end

  assign main_symbol_valid = strobe_stage_q[16];

  // output select
  // In cycle 23 the symbol has moved to the previous register exactly when the next
  // strobe followed within 4 to 7 cycles, which is when it is now in cycles 16 to 19.
  logic        output_clk;
  logic        use_previous;
  logic        output_joined;
  logic [31:0] output_main;

  assign use_previous = |strobe_stage_q[19:16];
  assign output_joined = use_previous ? previous_joined_q : main_joined_q;
  assign output_main = use_previous ? previous_symbol_q : main_symbol;

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (strobe_stage_q[23]),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_data <= '0;
    end else begin
      dm_data <= output_joined ? canceled_symbol : output_main;
    end
  end

  assign dm_valid = strobe_stage_q[OUTPUT_STAGE];

  // cross reader
  logic [9:0] cross_pointer_q;
  logic [9:0] cross_aligned;
  logic       cross_running;
  logic       cross_empty;

  assign cross_running = started && !stream_in_reset && !stream_flag_q;
  assign cross_aligned = write_pointer_q - {1'b0, cross_restart_fill};
  assign cross_empty = write_pointer_q == cross_pointer_q;
  assign cross_read_enable = cross_read_request;
  assign cross_read_address = cross_pointer_q[8:0];
  assign cross_underflow = cross_running && cross_read_request && cross_empty;
  assign cross_overflow = cross_running && !cross_stop && cross_fill >= OVERFLOW_FILL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_pointer_q <= '0;
    end else if (!started) begin
      cross_pointer_q <= write_pointer_q;
    end else if (stream_released) begin
      cross_pointer_q <= '0;
    end else if (cross_running && cross_align) begin
      cross_pointer_q <= cross_aligned;
    end else if (cross_read_request && !cross_empty) begin
      cross_pointer_q <= cross_pointer_q + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_start <= '0;
    end else if (cross_running && cross_align) begin
      cross_start <= cross_aligned;
    end
  end

  // registered because it crosses to the other half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_fill <= '0;
    end else begin
      cross_fill <= write_pointer_q - cross_pointer_q;
    end
  end

  // words written since the later reset
  logic [8:0] written_count_q;

  assign cross_available = written_count_q >= cross_restart_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_count_q <= '0;
    end else if (!cross_running) begin
      written_count_q <= '0;
    end else if (cross_moved && written_count_q != 9'h1ff) begin
      written_count_q <= written_count_q + 9'd1;
    end
  end

endmodule
