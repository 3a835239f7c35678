module tap_store #(
  parameter int TAPS = xpic_pkg::TAPS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [1:0]         reload_request,
  input  logic [2:0]         reload_set_h,
  input  logic [2:0]         reload_set_v,
  input  logic [1:0]         save_request,
  input  logic [TAPS*32-1:0] coefficients_h,
  input  logic [TAPS*32-1:0] coefficients_v,

  output logic               reload_write_h,
  output logic               reload_write_v,
  output logic [3:0]         reload_tap,
  output logic [31:0]        reload_data,
  output logic [1:0]         reload_done,
  output logic [1:0]         save_done,
  output logic [1:0]         save_copy,

  input  logic               access_request,
  input  logic               access_write,
  input  logic [7:0]         access_address,
  input  logic [31:0]        access_write_data,
  output logic               access_done,
  output logic [31:0]        access_read_data,

  output logic               busy
);

  localparam logic [3:0] LAST_TAP = 4'(TAPS - 1);

  // pending requests
  logic [1:0] reload_pending_q;
  logic [1:0] save_pending_q;
  logic       access_pending_q;
  logic       job_active;
  logic       start_reload_h;
  logic       start_reload_v;
  logic       start_save_h;
  logic       start_save_v;
  logic       start_access;
  logic       start_job;

  // job priority: a register access first, so that it waits for the job in progress alone,
  // then reloads, then saves. A save of V that waited while one of H started goes before the
  // next save of H, so saves of H at every strobe cannot hold it off.
  logic save_v_first_q;
  logic save_ready;

  assign save_ready = !job_active && !access_pending_q && reload_pending_q == 2'b00;
  assign start_access = !job_active && access_pending_q;
  assign start_reload_h = !job_active && !access_pending_q && reload_pending_q[0];
  assign start_reload_v = !job_active && !access_pending_q && !reload_pending_q[0] && reload_pending_q[1];
  assign start_save_h = save_ready && save_pending_q[0] && !(save_pending_q[1] && save_v_first_q);
  assign start_save_v = save_ready && save_pending_q[1] && (!save_pending_q[0] || save_v_first_q);
  assign start_job = start_reload_h || start_reload_v || start_save_h || start_save_v || start_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_pending_q <= '0;
      save_pending_q <= '0;
      access_pending_q <= 1'b0;
    end else begin
      reload_pending_q <= (reload_pending_q | reload_request) & ~{start_reload_v, start_reload_h};
      save_pending_q <= (save_pending_q | save_request) & ~{start_save_v, start_save_h};
      access_pending_q <= (access_pending_q | access_request) && !start_access;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      save_v_first_q <= 1'b0;
    end else if (start_save_v) begin
      save_v_first_q <= 1'b0;
    end else if (start_save_h && save_pending_q[1]) begin
      save_v_first_q <= 1'b1;
    end
  end

  // job sequencer
  logic       job_reload_q;
  logic       job_save_q;
  logic       job_access_q;
  logic       job_direction_q;
  logic [2:0] job_set_q;
  logic [3:0] job_tap_q;
  logic       job_last;

  assign job_active = job_reload_q || job_save_q || job_access_q;
  assign job_last = job_access_q || job_tap_q == LAST_TAP;

  // copy cycles of a save, which hold the update of its direction
  assign save_copy[0] = job_save_q && !job_direction_q;
  assign save_copy[1] = job_save_q && job_direction_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_reload_q <= 1'b0;
      job_save_q <= 1'b0;
      job_access_q <= 1'b0;
      job_direction_q <= 1'b0;
      job_set_q <= '0;
      job_tap_q <= '0;
    end else if (start_job) begin
      job_reload_q <= start_reload_h || start_reload_v;
      job_save_q <= start_save_h || start_save_v;
      job_access_q <= start_access;
      job_direction_q <= start_reload_v || start_save_v;
      job_set_q <= start_reload_v || start_save_v ? reload_set_v : reload_set_h;
      job_tap_q <= '0;
    end else if (job_active) begin
      if (job_last) begin
        job_reload_q <= 1'b0;
        job_save_q <= 1'b0;
        job_access_q <= 1'b0;
      end
      job_tap_q <= job_tap_q + 4'd1;
    end
  end

  // macro request
  logic        write_next;
  logic [7:0]  address_next;
  logic [31:0] coefficient_word;
  logic        request_reload_q;
  logic        request_save_q;
  logic        request_access_q;
  logic        request_direction_q;
  logic        request_last_q;
  logic        request_write_q;
  logic [7:0]  request_address_q;
  logic [31:0] request_data_q;
  logic        request_data_clk;

  logic [31:0] tap_word_h [16];
  logic [31:0] tap_word_v [16];

  for (genvar tap = 0; tap < 16; tap++) begin : g_tap_word
    if (tap < TAPS) begin : g_used
      assign tap_word_h[tap] = coefficients_h[tap*32 +: 32];
      assign tap_word_v[tap] = coefficients_v[tap*32 +: 32];
    end else begin : g_unused
      assign tap_word_h[tap] = '0;
      assign tap_word_v[tap] = '0;
    end
  end

  assign coefficient_word = job_direction_q ? tap_word_v[job_tap_q] : tap_word_h[job_tap_q];
  assign write_next = job_save_q || (job_access_q && access_write);
  assign address_next = job_access_q ? access_address : {job_direction_q, job_set_q, job_tap_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_reload_q <= 1'b0;
      request_save_q <= 1'b0;
      request_access_q <= 1'b0;
      request_direction_q <= 1'b0;
      request_last_q <= 1'b0;
      request_write_q <= 1'b0;
    end else begin
      request_reload_q <= job_reload_q;
      request_save_q <= job_save_q;
      request_access_q <= job_access_q;
      request_direction_q <= job_direction_q;
      request_last_q <= job_last;
      request_write_q <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    request_address_q <= address_next;
  end

  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (scan_en),
    .gclk        (request_data_clk)
  );

  always_ff @(posedge request_data_clk) begin
    request_data_q <= job_save_q ? coefficient_word : access_write_data;
  end

  // tap store macro
  logic        macro_enable;
  logic [31:0] macro_read_data;

  assign macro_enable = request_reload_q || request_save_q || request_access_q;

  sram_256x32 u_ram (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (request_write_q),
    .address    (request_address_q),
    .write_data (request_data_q),
    .read_data  (macro_read_data)
  );

  // read data phase
  logic       read_reload_q;
  logic       read_save_q;
  logic       read_access_q;
  logic       read_access_data_q;
  logic       read_direction_q;
  logic       read_last_q;
  logic [3:0] read_tap_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_reload_q <= 1'b0;
      read_save_q <= 1'b0;
      read_access_q <= 1'b0;
      read_access_data_q <= 1'b0;
      read_direction_q <= 1'b0;
      read_last_q <= 1'b0;
      read_tap_q <= '0;
    end else begin
      read_reload_q <= request_reload_q;
      read_save_q <= request_save_q;
      read_access_q <= request_access_q;
      read_access_data_q <= request_access_q && !request_write_q;
      read_direction_q <= request_direction_q;
      read_last_q <= request_last_q;
      read_tap_q <= request_address_q[3:0];
    end
  end

  // reload bus
  logic reload_clk;

  clock_gate u_gate_reload (
    .clk         (clk),
    .enable      (read_reload_q),
    .test_enable (scan_en),
    .gclk        (reload_clk)
  );

  always_ff @(posedge reload_clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_tap <= '0;
      reload_data <= '0;
    end else begin
      reload_tap <= read_tap_q;
      reload_data <= macro_read_data;
    end
  end

  // register read data
  logic access_clk;

  clock_gate u_gate_access (
    .clk         (clk),
    .enable      (read_access_data_q),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read_data <= '0;
    end else begin
      access_read_data <= macro_read_data;
    end
  end

  // completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_write_h <= 1'b0;
      reload_write_v <= 1'b0;
      reload_done <= '0;
      save_done <= '0;
      access_done <= 1'b0;
    end else begin
      reload_write_h <= read_reload_q && !read_direction_q;
      reload_write_v <= read_reload_q && read_direction_q;
      reload_done <= {2{read_reload_q && read_last_q}} & {read_direction_q, !read_direction_q};
      save_done <= {2{read_save_q && read_last_q}} & {read_direction_q, !read_direction_q};
      access_done <= read_access_q;
    end
  end

  // busy asks for the region clock edge at the end of the next cycle, so it covers
  // a request in its arrival cycle and every stage up to the read data phase.
  assign busy = |reload_request || |save_request || access_request
             || |reload_pending_q || |save_pending_q || access_pending_q
             || job_active || macro_enable
             || read_reload_q || read_save_q || read_access_q;

endmodule
