`timescale 1ns/1ps

module xpic_tb;
  import xpic_model::*;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_BUILD = 16'h0001;
  localparam logic [15:0] ADDR_CONTROL = 16'h0002;
  localparam logic [15:0] ADDR_QAM = 16'h0003;
  localparam logic [15:0] ADDR_MU = 16'h0004;
  localparam logic [15:0] ADDR_MAIN_FILL = 16'h0005;
  localparam logic [15:0] ADDR_CROSS_OFFSET = 16'h0007;
  localparam logic [15:0] ADDR_TIMING_LOOP = 16'h0009;
  localparam logic [15:0] ADDR_PHASE_LOOP = 16'h000A;
  localparam logic [15:0] ADDR_FADE_THRESHOLD = 16'h000B;
  localparam logic [15:0] ADDR_LOSS = 16'h000C;
  localparam logic [15:0] ADDR_RESTART = 16'h000D;
  localparam logic [15:0] ADDR_TAP_SET = 16'h000E;
  localparam logic [15:0] ADDR_COMMAND = 16'h000F;
  localparam logic [15:0] ADDR_REG_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_STATE = 16'h0100;
  localparam logic [15:0] ADDR_FILL = 16'h0102;
  localparam logic [15:0] ADDR_ERROR_POWER = 16'h0104;
  localparam logic [15:0] ADDR_SYMBOLS = 16'h0106;
  localparam logic [15:0] ADDR_RESTART_SYMBOL = 16'h0108;
  localparam logic [15:0] ADDR_JOIN_SYMBOL = 16'h010A;
  localparam logic [15:0] ADDR_BYPASS_SYMBOL = 16'h010C;
  localparam logic [15:0] ADDR_CROSS_START = 16'h010E;
  localparam logic [15:0] ADDR_EVENTS = 16'h0110;
  localparam logic [15:0] ADDR_TAP_STORE = 16'h1000;

  localparam int STATE_FORCE = 8;
  localparam int STATE_MAIN_LOSS = 9;
  localparam int STATE_CROSS_LOSS = 10;
  localparam int STATE_CROSS_RESET = 11;
  localparam int STATE_FADE = 12;
  localparam int STATE_REALIGN = 13;

  // ports

  logic core_clk;
  logic core_rst_n;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic rx_clk[2];
  logic rx_rst_n[2];
  logic rx_valid[2];
  logic [63:0] rx_data[2];
  wire dm_valid[2];
  wire [31:0] dm_data[2];
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  xpic dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rxh_clk(rx_clk[0]),
    .rxh_rst_n(rx_rst_n[0]),
    .rxh_valid(rx_valid[0]),
    .rxh_data(rx_data[0]),
    .rxv_clk(rx_clk[1]),
    .rxv_rst_n(rx_rst_n[1]),
    .rxv_valid(rx_valid[1]),
    .rxv_data(rx_data[1]),
    .dmh_valid(dm_valid[0]),
    .dmh_data(dm_data[0]),
    .dmv_valid(dm_valid[1]),
    .dmv_data(dm_data[1]),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // bench state

  string test;
  string tests[$];
  string direction_name[2] = '{"H", "V"};
  int errors;
  int notes;
  real core_period;
  real rx_nominal;
  real rx_ppm[2];
  real reg_period;
  longint core_start_ps;
  longint rx_start_ps[2];
  longint reg_start_ps;
  bit clocks_on;
  longint cycle;
  longint reg_cycle;
  int taps;

  stream_log logs[2];
  stream_source sources[2];
  direction_model model[2];
  register_image_t image;
  logic [31:0] tap_mirror[256];
  bit tap_known[256];

  // stimulus
  bit pattern[2][$];
  int pattern_position[2];
  longint offer_budget[2];
  longint next_word[2];
  longint offered_word[2];
  longint sent_word[2][$];
  int since_release[2];
  int force_offer[2];

  // observed outputs and their checking
  logic [31:0] observed[2][$];
  longint main_of[2][$];
  longint last_strobe[2];
  logic [31:0] last_output[2];
  int checked[2];
  longint main_next[2];
  longint main_alternative[2][$];
  longint alternative_after[2][$];
  bit relock_allowed[2];
  int unchecked[2];
  bit unchecked_allowed;
  int session;
  longint core_reset_cycle;
  longint session_start_cycle;
  longint core_release_reg_cycle;
  bit in_core_reset;

  // records read over the register port
  longint restart_log_index[2][$];
  int restart_log_symbol[2][$];
  int restart_log_target[2][$];
  int restart_log_session[2][$];
  int expected_join[2];
  int join_reported[2][$];
  int join_session[2][$];
  int total_checked[2];
  bit verbose;

  // register port
  bit port_busy;
  bit expect_ack;
  bit slow_core_ok;
  int last_latency;
  longint reg_release_cycle;
  int request_edges;
  longint forward_cycle;
  longint tap_access_from[$];
  longint tap_access_to[$];

  // saves
  longint last_save[2];
  longint check_limit;

  initial begin
    errors = 0;
    notes = 0;
    cycle = 0;
    reg_cycle = 0;
    taps = 12;
    clocks_on = 0;
    port_busy = 0;
    expect_ack = 0;
    slow_core_ok = 0;
    unchecked_allowed = 0;
    reg_release_cycle = 0;
    request_edges = 0;
    forward_cycle = -1;
    check_limit = -1;
    session = 0;
    in_core_reset = 1;
    core_reset_cycle = 0;
    session_start_cycle = 0;
    core_release_reg_cycle = 0;
    image = reset_image();
    for (int k = 0; k < 256; k++) begin
      tap_mirror[k] = 0;
      tap_known[k] = 0;
    end
    for (int d = 0; d < 2; d++) begin
      logs[d] = new();
      sources[d] = new(d);
      pattern[d].delete();
      pattern_position[d] = 0;
      offer_budget[d] = 0;
      next_word[d] = 0;
      offered_word[d] = 0;
      sent_word[d].delete();
      since_release[d] = 0;
      force_offer[d] = 0;
      observed[d].delete();
      main_of[d].delete();
      last_strobe[d] = -100;
      last_output[d] = 0;
      checked[d] = 0;
      main_next[d] = -1;
      main_alternative[d].delete();
      alternative_after[d].delete();
      relock_allowed[d] = 0;
      unchecked[d] = 0;
      total_checked[d] = 0;
      expected_join[d] = -1;
      last_save[d] = -1;
    end
    model[0] = new("H", logs[1]);
    model[1] = new("V", logs[0]);
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR: %0t: %s", $realtime, text);
  endfunction

  // a failed figure of a long run, printed even after the first 40 errors
  function automatic void fail_figure(string text);
    errors++;
    $display("ERROR: %0t: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    notes++;
    $display("note: %s", text);
  endfunction

  // clocks

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // each clock keeps its edges on its own picosecond residue modulo 4, so that no two clocks share an edge
  function automatic longint edge_time(real ideal_ps, int residue);
    longint t;
    t = longint'(ideal_ps);
    return t - (t % 4) + residue;
  endfunction

  initial begin : core_clock
    real ideal;
    longint t;
    core_clk = 0;
    wait (clocks_on);
    ideal = real'(core_start_ps);
    forever begin
      t = edge_time(ideal, 0);
      if (t > now_ps()) #(real'(t - now_ps()) / 1000.0);
      core_clk = ~core_clk;
      ideal += core_period * 500.0;
    end
  end

  initial begin : register_clock
    real ideal;
    longint t;
    reg_clk = 0;
    wait (clocks_on);
    ideal = real'(reg_start_ps);
    forever begin
      t = edge_time(ideal, 3);
      if (t > now_ps()) #(real'(t - now_ps()) / 1000.0);
      reg_clk = ~reg_clk;
      ideal += reg_period * 500.0;
    end
  end

  for (genvar d = 0; d < 2; d++) begin : receiver
    initial begin : clock
      real ideal;
      longint t;
      rx_clk[d] = 0;
      wait (clocks_on);
      ideal = real'(rx_start_ps[d]);
      forever begin
        t = edge_time(ideal, 1 + d);
        if (t > now_ps()) #(real'(t - now_ps()) / 1000.0);
        rx_clk[d] = ~rx_clk[d];
        ideal += rx_nominal * (1.0 - rx_ppm[d] * 1.0e-6) * 500.0;
      end
    end

    // words that the writer takes at this edge, and the word taken at the last one written
    always @(posedge rx_clk[d]) begin
      logs[d].receiver_edge(cycle);
      if (rx_rst_n[d] !== 1'b1) since_release[d] = 0;
      else if (since_release[d] < 1000) since_release[d]++;
      if (rx_valid[d] === 1'b1 && rx_rst_n[d] === 1'b1 && since_release[d] >= 3) begin
        logs[d].add(rx_data[d], cycle);
        sent_word[d].push_back(offered_word[d]);
      end
    end

    // offers change on the falling edge, away from every sampling edge
    always @(negedge rx_clk[d]) begin
      bit offer;
      offer = 0;
      if (force_offer[d] > 0) begin
        offer = 1;
        force_offer[d]--;
      end else if (offer_budget[d] != 0 && pattern[d].size() > 0) begin
        offer = pattern[d][pattern_position[d]];
        pattern_position[d] = (pattern_position[d] + 1) % pattern[d].size();
      end
      if (offer) begin
        rx_valid[d] = 1;
        rx_data[d] = sources[d].word(next_word[d]);
        offered_word[d] = next_word[d];
        next_word[d]++;
        if (offer_budget[d] > 0) offer_budget[d]--;
      end else begin
        rx_valid[d] = 0;
      end
    end
  end

  always @(posedge core_clk) cycle++;
  always @(posedge reg_clk) reg_cycle++;

  // demapper outputs, sampled half a cycle after the edge that launched them

  always @(negedge core_clk) begin
    for (int d = 0; d < 2; d++) begin
      if (core_rst_n !== 1'b1) begin
        if (cycle > core_reset_cycle + 1 && (dm_valid[d] !== 1'b0 || dm_data[d] !== 32'h0))
          fail($sformatf("%s output %b %h during the core reset", direction_name[d], dm_valid[d], dm_data[d]));
        last_output[d] = 0;
      end else if (dm_valid[d] === 1'b1) begin
        if (cycle - last_strobe[d] - 24 < 4)
          fail($sformatf("%s outputs %0d cycles apart", direction_name[d], cycle - last_strobe[d] - 24));
        last_strobe[d] = cycle - 24;
        model[d].add_strobe(cycle - 24);
        observed[d].push_back(dm_data[d]);
        last_output[d] = dm_data[d];
      end else if (dm_valid[d] !== 1'b0) begin
        fail($sformatf("%s valid is %b", direction_name[d], dm_valid[d]));
      end else if (dm_data[d] !== last_output[d]) begin
        fail($sformatf("%s data changed between symbols, %h to %h", direction_name[d], last_output[d], dm_data[d]));
        last_output[d] = dm_data[d];
      end
    end
  end

  // register port

  always @(negedge reg_clk) begin
    // a netlist started from all ones holds reg_ack until the first clock edge under reset clears it
    if (reg_ack === 1'b1 && !expect_ack && reg_cycle > 2) fail("reg_ack without a request");
    if (reg_ack !== 1'b0 && reg_ack !== 1'b1 && reg_rst_n === 1'b1 && !in_core_reset) fail("reg_ack is unknown");
  end

  // forwarding edge of the port, the second that sees reg_req high
  always @(posedge reg_clk) begin
    if (reg_req === 1'b1) begin
      request_edges++;
      if (request_edges == 2) forward_cycle = cycle;
    end else begin
      request_edges = 0;
    end
  end

  function automatic bit core_address(logic [15:0] address);
    return address == ADDR_COMMAND || (address >= 16'h0100 && address <= 16'h0110) || address[15:8] == 8'h10;
  endfunction

  function automatic bit config_address(logic [15:0] address);
    return address >= ADDR_CONTROL && address <= ADDR_TAP_SET;
  endfunction

  // core accesses are answered with the error status for up to four cycles after the core reset ends
  function automatic bit core_error_window();
    return core_rst_n !== 1'b1 || reg_cycle <= core_release_reg_cycle + 4;
  endfunction

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result, output bit answered);
    int latency;
    int limit;
    bit error_window;
    longint access_start;
    while (port_busy) @(negedge reg_clk);
    port_busy = 1;
    @(negedge reg_clk);
    while (reg_rst_n !== 1'b1) @(negedge reg_clk);
    access_start = cycle;
    error_window = core_error_window();
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    expect_ack = 1;
    latency = 0;
    answered = 0;
    result = 'x;
    if (core_address(address)) limit = error_window ? 4 : (slow_core_ok ? 40 : 20);
    // in the cycles after a core reset the port can already see the core running, and a configuration write then waits for the copy
    else if (config_address(address) && write) limit = (core_rst_n !== 1'b1) ? 4 : 12;
    else limit = 2;
    if (reg_cycle < reg_release_cycle + 4) limit += 3;
    // after a core reset the port sends its configuration copy ahead of any access, once CORE_IN_RESET drops
    if (core_rst_n === 1'b1 && reg_cycle < core_release_reg_cycle + 16) limit += 12;
    forever begin
      @(negedge reg_clk);
      latency++;
      if (reg_rst_n !== 1'b1) break;
      if (reg_ack === 1'b1) begin
        answered = 1;
        break;
      end
      if (latency > 400) break;
    end
    result = reg_rdata;
    if (address[15:8] == 8'h10) begin
      tap_access_from.push_back(access_start);
      tap_access_to.push_back(cycle);
    end
    if (verbose) $display("%0t: %s %h %h -> %h after %0d cycles%s", $realtime, write ? "write" : "read", address, data, result, latency, answered ? "" : " (no answer)");
    reg_req = 0;
    last_latency = latency;
    if (answered) begin
      if (latency > limit && !(core_address(address) && core_error_window()))
        fail($sformatf("access to %h answered after %0d cycles, limit %0d", address, latency, limit));
      @(negedge reg_clk);
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack longer than one cycle at %h", address));
    end else if (reg_rst_n === 1'b1) begin
      fail($sformatf("access to %h not answered", address));
    end
    expect_ack = 0;
    reg_write = 0;
    port_busy = 0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] result);
    bit answered;
    reg_access(0, address, 0, result, answered);
    if (core_address(address) && !in_core_reset && core_rst_n === 1'b1 && result === 32'hFFFF_FFFF && !core_error_window())
      fail($sformatf("read of %h answered with the error status outside a core reset", address));
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] result;
    bit answered;
    reg_access(1, address, data, result, answered);
  endtask

  // configuration writes also update the image the model decodes
  task automatic write_config(input logic [15:0] address, input logic [31:0] data);
    longint from;
    from = cycle;
    reg_write_word(address, data);
    case (address)
      ADDR_CONTROL: image.control = data;
      ADDR_QAM: image.qam = data;
      ADDR_MU: image.mu = data;
      ADDR_MAIN_FILL: image.main_fill[0] = data;
      ADDR_MAIN_FILL + 1: image.main_fill[1] = data;
      ADDR_CROSS_OFFSET: image.cross_offset[0] = data;
      ADDR_CROSS_OFFSET + 1: image.cross_offset[1] = data;
      ADDR_TIMING_LOOP: image.timing_loop = data;
      ADDR_PHASE_LOOP: image.phase_loop = data;
      ADDR_FADE_THRESHOLD: image.fade_threshold = data;
      ADDR_LOSS: image.loss = data;
      ADDR_RESTART: image.restart = data;
      ADDR_TAP_SET: image.tap_set = data;
      default: ;
    endcase
    for (int d = 0; d < 2; d++) model[d].set_automatic_save(from, cycle, image.control[4 + d], int'(image.tap_set[11:8]));
  endtask

  function automatic int tap_address(int d, int set, int tap);
    return d * 128 + set * 16 + tap;
  endfunction

  task automatic write_tap(input int word, input logic [31:0] data);
    reg_write_word(ADDR_TAP_STORE + word, data);
    tap_mirror[word] = data;
    tap_known[word] = 1;
  endtask

  task automatic write_tap_set(input int d, input int set, input coeffs_t coeffs);
    for (int k = 0; k < taps; k++) write_tap(tap_address(d, set, k), {coeffs.q[k][15:0], coeffs.i[k][15:0]});
  endtask

  task automatic read_tap_set(input int d, input int set, output coeffs_t coeffs);
    logic [31:0] value;
    for (int k = 0; k < MAX_TAPS; k++) begin
      coeffs.i[k] = 0;
      coeffs.q[k] = 0;
    end
    for (int k = 0; k < taps; k++) begin
      reg_read(ADDR_TAP_STORE + tap_address(d, set, k), value);
      coeffs.i[k] = int'($signed(value[15:0]));
      coeffs.q[k] = int'($signed(value[31:16]));
    end
  endtask

  // every word of a set that the bench knows, the words above the last tap included
  task automatic check_tap_words(input int d, input int set);
    logic [31:0] value;
    for (int k = 0; k < 16; k++) begin
      if (!tap_known[tap_address(d, set, k)]) continue;
      reg_read(ADDR_TAP_STORE + tap_address(d, set, k), value);
      if (value !== tap_mirror[tap_address(d, set, k)])
        fail($sformatf("tap store word %h (%s set %0d tap %0d) reads %h, expected %h", tap_address(d, set, k), direction_name[d], set, k,
                       value, tap_mirror[tap_address(d, set, k)]));
    end
  endtask

  function automatic coeffs_t mirror_set(int d, int set);
    coeffs_t coeffs;
    for (int k = 0; k < MAX_TAPS; k++) begin
      coeffs.i[k] = 0;
      coeffs.q[k] = 0;
    end
    for (int k = 0; k < taps; k++) begin
      if (!tap_known[tap_address(d, set, k)]) fail($sformatf("reload of %s set %0d from tap store words the bench never wrote", direction_name[d], set));
      coeffs.i[k] = int'($signed(tap_mirror[tap_address(d, set, k)][15:0]));
      coeffs.q[k] = int'($signed(tap_mirror[tap_address(d, set, k)][31:16]));
    end
    return coeffs;
  endfunction

  function automatic coeffs_t zero_coeffs();
    coeffs_t coeffs;
    for (int k = 0; k < MAX_TAPS; k++) begin
      coeffs.i[k] = 0;
      coeffs.q[k] = 0;
    end
    return coeffs;
  endfunction

  function automatic int tap_set_of(int d);
    return (d == 0) ? int'(image.tap_set[2:0]) : int'(image.tap_set[6:4]);
  endfunction

  task automatic wait_reg_cycles(input int count);
    repeat (count) @(negedge reg_clk);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_symbols(input int d, input int count);
    int target;
    target = observed[d].size() + count;
    while (observed[d].size() < target) @(negedge core_clk);
  endtask

  // direction state over the register port

  task automatic read_state(input int d, output logic [31:0] value);
    reg_read(ADDR_STATE + d, value);
    if (value !== 32'hFFFF_FFFF && (value & ~32'h0000_3F03) != 0)
      fail($sformatf("STATE_%s reads %h, with bits set outside the listed fields", direction_name[d], value));
  endtask

  task automatic wait_state(input int d, input int wanted, input int limit_symbols, output logic [31:0] value);
    int start;
    start = observed[d].size();
    forever begin
      read_state(d, value);
      if (int'(value[1:0]) == wanted) break;
      if (observed[d].size() - start > limit_symbols) begin
        fail($sformatf("%s did not reach state %0d (STATE %h)", direction_name[d], wanted, value));
        break;
      end
    end
  endtask

  task automatic wait_flag(input int d, input int bit_index, input int limit_cycles, output logic [31:0] value);
    longint start;
    start = cycle;
    forever begin
      read_state(d, value);
      if (value[bit_index]) break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s never showed STATE bit %0d (STATE %h)", direction_name[d], bit_index, value));
        break;
      end
    end
  endtask

  // the restart of a direction: symbol r, the realigned cross reader and the reloaded taps
  task automatic take_restart(input int d);
    logic [31:0] value;
    logic [31:0] start;
    int r;
    longint index;
    direction_config_t cfg;
    reg_read(ADDR_RESTART_SYMBOL + d, value);
    r = int'(value);
    reg_read(ADDR_CROSS_START + d, start);
    index = logs[1 - d].index_of_count(int'(start[9:0]), logs[1 - d].size() - 1);
    cfg = decode_config(image, d, taps);
    model[d].add_restart(r, index, mirror_set(d, tap_set_of(d)), cfg);
    if (verbose) $display("%0t: %s restart at symbol %0d, cross start %0d (word %0d), %0d symbols out", $realtime, direction_name[d], r, start[9:0], index, observed[d].size());
    restart_log_symbol[d].push_back(r);
    restart_log_index[d].push_back(index);
    restart_log_target[d].push_back(cfg.cross_target);
    restart_log_session[d].push_back(session);
    expected_join[d] = r + cfg.acq_symbols + 8;
  endtask

  task automatic take_join(input int d);
    logic [31:0] value;
    reg_read(ADDR_JOIN_SYMBOL + d, value);
    if (int'(value) != expected_join[d])
      fail($sformatf("%s joined at symbol %0d, expected r + ACQ_SYMBOLS + 8 = %0d", direction_name[d], value, expected_join[d]));
    if (verbose) $display("%0t: %s join at symbol %0d", $realtime, direction_name[d], value);
    join_reported[d].push_back(int'(value));
    join_session[d].push_back(session);
  endtask

  task automatic take_bypass(input int d, input bit fade, output int b);
    logic [31:0] value;
    reg_read(ADDR_BYPASS_SYMBOL + d, value);
    b = int'(value);
    if (verbose) $display("%0t: %s bypass at symbol %0d%s, %0d symbols out", $realtime, direction_name[d], b, fade ? " (fade)" : "", observed[d].size());
    if (fade) model[d].expect_fade(b);
    else model[d].add_bypass(b);
  endtask

  // clear CONTROL.BYPASS_x and follow the restart to the join
  task automatic join_direction(input int d);
    logic [31:0] value;
    slow_core_ok = 1;
    write_config(ADDR_CONTROL, image.control & ~(32'h1 << d));
    wait_state(d, ST_SETTLE, 400, value);
    take_restart(d);
    wait_state(d, ST_RUN, 400, value);
    take_join(d);
    slow_core_ok = 0;
  endtask

  task automatic join_both();
    logic [31:0] value;
    slow_core_ok = 1;
    write_config(ADDR_CONTROL, image.control & ~32'h3);
    for (int d = 0; d < 2; d++) begin
      wait_state(d, ST_SETTLE, 400, value);
      take_restart(d);
    end
    for (int d = 0; d < 2; d++) begin
      wait_state(d, ST_RUN, 400, value);
      take_join(d);
    end
    slow_core_ok = 0;
  endtask

  // set CONTROL.BYPASS_x and take the first bypassed symbol
  task automatic bypass_direction(input int d, output int b);
    logic [31:0] value;
    write_config(ADDR_CONTROL, image.control | (32'h1 << d));
    wait_state(d, ST_BYPASS, 400, value);
    take_bypass(d, 0, b);
  endtask

  // checking against the model


  // find the main word of symbol n by its outputs, when the main reader has moved
  function automatic bit lock_main(int d, int n, bit final_part);
    int needed;
    int hits;
    longint found;
    longint lowest;
    longint highest;
    logic [31:0] expected;
    needed = 4;
    if (observed[d].size() < n + needed) begin
      if (!final_part) return 0;
      needed = observed[d].size() - n;
    end
    highest = logs[d].written_by(model[d].strobe[n]) - 1;
    lowest = highest - 1100;
    if (lowest < 0) lowest = 0;
    hits = 0;
    found = -1;
    if (!model[d].canceled(n)) begin
      for (longint g = highest; g >= lowest; g--) begin
        bit same;
        same = 1;
        for (int i = 0; i < needed && same; i++) begin
          if (g + i >= logs[d].size() || logs[d].sample0(g + i) !== observed[d][n + i]) same = 0;
        end
        if (same) begin
          hits++;
          found = g;
        end
      end
    end else begin
      if (main_next[d] > lowest) lowest = main_next[d];
      for (longint g = highest; g >= lowest; g--) begin
        expected = model[d].predict(n, logs[d].sample0(g));
        if (expected === observed[d][n]) begin
          hits++;
          found = g;
        end
      end
    end
    if (hits == 1) begin
      main_next[d] = found;
      return 1;
    end
    fail($sformatf("%s symbol %0d: output %s matches %0d words of the main stream", direction_name[d], n, show(observed[d][n]), hits));
    main_next[d] = (found >= 0) ? found : main_next[d];
    return hits > 1;
  endfunction

  function automatic bit output_matches(int d, int n, logic [31:0] expected);
    return !model[d].predictable(n) || expected === observed[d][n];
  endfunction

  function automatic void check_direction(int d, bit final_part);
    logic [31:0] expected;
    logic [31:0] other;
    int n;
    while (checked[d] < observed[d].size() && model[d].ready(checked[d], final_part)) begin
      n = checked[d];
      if (check_limit >= 0 && model[d].strobe[n] >= check_limit) return;
      model[d].front(n);
      if (main_next[d] < 0) begin
        if (!lock_main(d, n, final_part)) return;
      end
      if (main_next[d] >= logs[d].size()) begin
        fail($sformatf("%s symbol %0d reads main word %0d, which was never written", direction_name[d], n, main_next[d]));
        main_next[d] = -1;
        return;
      end
      expected = model[d].predict(n, logs[d].sample0(main_next[d]));
      // after a receiver reset the main reader starts again at the first word of the new count
      if (!output_matches(d, n, expected)) begin
        for (int k = 0; k < main_alternative[d].size(); k++) begin
          if (model[d].strobe[n] > alternative_after[d][k] && main_alternative[d][k] > main_next[d]) begin
            other = model[d].predict(n, logs[d].sample0(main_alternative[d][k]));
            if (output_matches(d, n, other)) begin
              main_next[d] = main_alternative[d][k];
              expected = other;
            end
            break;
          end
        end
      end
      if (!output_matches(d, n, expected) && relock_allowed[d]) begin
        relock_allowed[d] = 0;
        if (lock_main(d, n, final_part)) expected = model[d].predict(n, logs[d].sample0(main_next[d]));
      end
      if (!model[d].predictable(n)) unchecked[d]++;
      else if (expected !== observed[d][n])
        fail($sformatf("%s symbol %0d (strobe cycle %0d, %s, main word %0d): expected %s, seen %s", direction_name[d], n,
                       model[d].strobe[n], model[d].canceled(n) ? "canceled" : "main", main_next[d], show(expected), show(observed[d][n])));
      if (verbose && !output_matches(d, n, expected)) begin
        for (longint g = main_next[d] - 3; g < main_next[d] + 12 && g < logs[d].size(); g++)
          if (logs[d].sample0(g) === observed[d][n]) $display("  seen is main word %0d, taken in cycle %0d", g, logs[d].cycles[g]);
        $display("  strobes %p", model[d].strobe[(n > 6 ? n - 6 : 0):n]);
      end
      if (verbose && !output_matches(d, n, expected))
        $display("  z %0d %0d lost %0d ranges %p %p %p pair %p %p", model[d].z_r[n], model[d].z_i[n], model[d].is_lost(n), model[d].lost_from, model[d].lost_to, model[d].lost_reason, model[d].pair0[n], model[d].pair1[n]);
      main_of[d].push_back(main_next[d]);
      model[d].commit(n, logs[d].sample0(main_next[d]));
      main_next[d]++;
      checked[d]++;
    end
  endfunction

  function automatic void check_all(bit final_part);
    for (int d = 0; d < 2; d++) check_direction(d, final_part);
  endfunction

  // a core reset ends the session of both models
  function automatic void end_session();
    check_all(1);
    for (int d = 0; d < 2; d++) begin
      finish_direction(d);
      total_checked[d] += checked[d];
      model[d].begin_session();
      observed[d].delete();
      main_of[d].delete();
      checked[d] = 0;
      main_next[d] = -1;
      relock_allowed[d] = 0;
      last_strobe[d] = -100;
    end
    session++;
  endfunction

  // restarts and joins the registers reported against what the model found
  function automatic void finish_direction(int d);
    model[d].check_fades(checked[d]);
    for (int k = 0; k < join_reported[d].size(); k++) begin
      if (join_session[d][k] == session && join_reported[d][k] < checked[d] && model[d].find(model[d].joined, join_reported[d][k]) < 0)
        fail($sformatf("%s reported a join at symbol %0d that the model did not make", direction_name[d], join_reported[d][k]));
    end
    for (int k = 0; k < restart_log_symbol[d].size(); k++) begin
      int r;
      int fill;
      longint aligned;
      if (restart_log_session[d][k] != session) continue;
      r = restart_log_symbol[d][k];
      if (r >= model[d].symbols()) begin
        if (r < checked[d]) fail($sformatf("%s restart symbol %0d was never output", direction_name[d], r));
        continue;
      end
      // the cross reader moves to the synchronized write pointer of the restart's strobe cycle, less the restart fill
      fill = model[d].restart_fill(r, restart_log_target[d][k]);
      aligned = logs[1 - d].counted_by(model[d].strobe[r] - POINTER_LAG) - fill;
      if (restart_log_index[d][k] != aligned)
        fail($sformatf("%s restart at symbol %0d set the cross reader to word %0d, expected %0d (restart fill %0d)", direction_name[d], r,
                       restart_log_index[d][k], aligned, fill));
      if (restart_log_index[d][k] < logs[1 - d].epoch_of(restart_log_index[d][k] + fill))
        fail($sformatf("%s restart at symbol %0d reads words from before the receiver reset", direction_name[d], r));
      if (restart_log_index[d][k] < logs[1 - d].written_by(session_start_cycle - LAG_MAX))
        fail($sformatf("%s restart at symbol %0d reads words from before the core reset", direction_name[d], r));
    end
    restart_log_symbol[d].delete();
    restart_log_index[d].delete();
    restart_log_target[d].delete();
    restart_log_session[d].delete();
    join_reported[d].delete();
    join_session[d].delete();
  endfunction

  // stimulus patterns

  task automatic set_pattern(input int d, input string kind);
    pattern[d].delete();
    pattern_position[d] = 0;
    case (kind)
      // eight words in 17 receiver cycles, 25 Mbaud
      "sustained": begin
        for (int k = 0; k < 17; k++) pattern[d].push_back(k < 16 && k % 2 == 0);
      end
      "burst": begin
        pattern[d].push_back(1);
        pattern[d].push_back(0);
      end
      "full": pattern[d].push_back(1);
      // 99 words in 200 receiver cycles, 0.99 of one word every four core cycles
      "near_full": begin
        for (int k = 0; k < 200; k++) pattern[d].push_back(k < 198 && k % 2 == 0);
      end
      // 99 words in 200 receiver cycles, in bursts of two on successive edges
      "pairs": begin
        for (int k = 0; k < 200; k++) pattern[d].push_back(k % 4 < 2 && k < 197);
      end
      // one word in five receiver cycles on average, gaps of 2, 3, 3, 4 and 13
      "low": begin
        int gaps[5] = '{2, 3, 3, 4, 13};
        foreach (gaps[g]) begin
          pattern[d].push_back(1);
          for (int k = 1; k < gaps[g]; k++) pattern[d].push_back(0);
        end
      end
      default: ;
    endcase
    offer_budget[d] = (kind == "off") ? 0 : -1;
  endtask

  task automatic start_streams(input string kind);
    set_pattern(0, kind);
    set_pattern(1, kind);
  endtask

  // resets

  task automatic pulse_rx_reset(input int d, input int length);
    @(negedge rx_clk[d]);
    #(rx_nominal / 4.0);
    rx_rst_n[d] = 0;
    logs[d].start_epoch();
    repeat (length) @(posedge rx_clk[d]);
    @(negedge rx_clk[d]);
    #(rx_nominal / 4.0);
    rx_rst_n[d] = 1;
  endtask

  task automatic assert_core_reset();
    end_session();
    core_rst_n = 0;
    in_core_reset = 1;
    core_reset_cycle = cycle;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1;
    session_start_cycle = cycle;
    core_release_reg_cycle = reg_cycle;
    in_core_reset = 0;
  endtask

  task automatic pulse_core_reset(input int length);
    @(negedge reg_clk);
    #(reg_period / 4.0);
    assert_core_reset();
    repeat (length) @(posedge reg_clk);
    @(negedge reg_clk);
    #(reg_period / 4.0);
    release_core_reset();
  endtask

  task automatic pulse_reg_reset(input int length);
    @(negedge reg_clk);
    #(reg_period / 4.0);
    reg_rst_n = 0;
    repeat (length) @(posedge reg_clk);
    @(negedge reg_clk);
    #(reg_period / 4.0);
    reg_rst_n = 1;
    reg_release_cycle = reg_cycle;
  endtask

  // power-up with every reset held, then released in order

  task automatic power_up();
    if (clocks_on) begin
      restart_block();
      return;
    end
    core_rst_n = 0;
    reg_rst_n = 0;
    rx_rst_n[0] = 0;
    rx_rst_n[1] = 0;
    rx_valid[0] = 0;
    rx_valid[1] = 0;
    rx_data[0] = 0;
    rx_data[1] = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    clocks_on = 1;
    #(10 * reg_period);
    rx_rst_n[0] = 1;
    #(rx_nominal / 3.0);
    rx_rst_n[1] = 1;
    #(reg_period / 3.0);
    reg_rst_n = 1;
    reg_release_cycle = reg_cycle;
    #(reg_period * 1.1);
    release_core_reset();
    wait_reg_cycles(6);
  endtask

  // A later test of the same run starts with the streams stopped and every reset asserted again. Both
  // sources go on from the same word number, past every word sent so far, so that words of the same
  // number are sent together and none repeats. The tap store keeps its words through the resets, and so
  // does the bench's copy of them.
  task automatic restart_block();
    longint first_word;
    stop_streams();
    drain();
    @(negedge reg_clk);
    assert_core_reset();
    reg_rst_n = 0;
    first_word = (next_word[0] > next_word[1]) ? next_word[0] : next_word[1];
    for (int d = 0; d < 2; d++) begin
      rx_rst_n[d] = 0;
      logs[d].start_epoch();
      sources[d] = new(d);
      next_word[d] = first_word;
      model[d].set_automatic_save(cycle, cycle, 0, 12);
    end
    image = reset_image();
    slow_core_ok = 0;
    #(10 * reg_period);
    rx_rst_n[0] = 1;
    #(rx_nominal / 3.0);
    rx_rst_n[1] = 1;
    #(reg_period / 3.0);
    reg_rst_n = 1;
    reg_release_cycle = reg_cycle;
    #(reg_period * 1.1);
    release_core_reset();
    wait_reg_cycles(6);
  endtask

  task automatic identify();
    logic [31:0] value;
    reg_read(ADDR_ID, value);
    if (value !== 32'h5850_4943) fail($sformatf("ID reads %h", value));
    reg_read(ADDR_BUILD, value);
    if (value[15:8] !== 8'd3) fail($sformatf("BUILD revision %0d, expected 3", value[15:8]));
    taps = int'(value[7:0]);
    if (taps < 6 || taps > 14 || taps % 2 != 0) begin
      fail($sformatf("BUILD gives TAPS = %0d", taps));
      taps = 12;
    end
    model[0].save_taps = taps;
    model[1].save_taps = taps;

    // the interference lands near the middle of the filter span
    sources[0].cross_delay = taps / 4;
    sources[1].cross_delay = taps / 4;
    sources[0].cross_rate = (1.0 - rx_ppm[0] * 1.0e-6) / (1.0 - rx_ppm[1] * 1.0e-6);
    sources[1].cross_rate = (1.0 - rx_ppm[1] * 1.0e-6) / (1.0 - rx_ppm[0] * 1.0e-6);
  endtask

  // tap sets 0 of both directions start at zero, so the first join cancels nothing
  task automatic clear_tap_sets();
    write_tap_set(0, 0, zero_coeffs());
    write_tap_set(1, 0, zero_coeffs());
  endtask

  function automatic real output_rate(int d, longint first_word, longint last_word);
    longint first_cycle;
    longint last_cycle;
    int count;
    count = 0;
    first_cycle = -1;
    last_cycle = -1;
    foreach (main_of[d][n]) begin
      if (main_of[d][n] >= first_word && main_of[d][n] <= last_word) begin
        if (first_cycle < 0) first_cycle = model[d].strobe[n];
        last_cycle = model[d].strobe[n];
        count++;
      end
    end
    if (count < 2 || last_cycle <= first_cycle) return 0.0;
    return real'(count - 1) / (real'(last_cycle - first_cycle) * core_period) * 1000.0;
  endfunction

  // fill registers against the target fills

  task automatic check_fills(input int d, input int main_slack, input int cross_slack);
    logic [31:0] value;
    direction_config_t cfg;
    int main_fill;
    int cross_fill;
    cfg = decode_config(image, d, taps);
    reg_read(ADDR_FILL + d, value);
    main_fill = int'(value[9:0]);
    cross_fill = int'(value[25:16]);
    if (main_fill < cfg.main_fill - 1 || main_fill > cfg.main_fill + main_slack)
      fail($sformatf("%s main fill %0d, target %0d", direction_name[d], main_fill, cfg.main_fill));
    if (cross_slack >= 0 && (cross_fill < cfg.cross_target - cross_slack || cross_fill > cfg.cross_target + cross_slack))
      fail($sformatf("%s cross fill %0d, target %0d", direction_name[d], cross_fill, cfg.cross_target));
  endtask

  // helpers of the test programs

  task automatic stop_streams();
    set_pattern(0, "off");
    set_pattern(1, "off");
  endtask

  task automatic drain();
    wait_core_cycles(300);
  endtask

  task automatic wait_state_in(input int d, input bit [3:0] wanted, input int limit_cycles, output logic [31:0] value);
    longint start;
    start = cycle;
    forever begin
      read_state(d, value);
      if (wanted[value[1:0]]) break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s stayed in state %0d (STATE %h)", direction_name[d], value[1:0], value));
        break;
      end
    end
  endtask

  // after the direction left RUN: the bypassed symbol, then the restart and the join
  task automatic follow_recovery(input int d, input bit fade);
    logic [31:0] value;
    int b;
    take_bypass(d, fade, b);
    slow_core_ok = 1;
    wait_state_in(d, 4'b1001, 40000, value);
    take_restart(d);
    if (restart_log_symbol[d][restart_log_symbol[d].size() - 1] <= b)
      fail($sformatf("%s restarted at symbol %0d, not after its bypass at %0d", direction_name[d], restart_log_symbol[d][restart_log_symbol[d].size() - 1], b));
    wait_state(d, ST_RUN, 600, value);
    take_join(d);
    slow_core_ok = 0;
  endtask

  // a receiver reset in mid-traffic; words are offered on the first three edges after it ends
  task automatic rx_reset_with_words(input int d, input int length);
    @(posedge rx_clk[d]);
    #(rx_nominal / 4.0);
    rx_rst_n[d] = 0;
    logs[d].start_epoch();
    main_alternative[d].push_back(logs[d].size());
    alternative_after[d].push_back(cycle);
    repeat (length) @(posedge rx_clk[d]);
    force_offer[d] = 3;
    #(rx_nominal / 4.0);
    rx_rst_n[d] = 1;
    reset_release_size[d] = logs[d].size();
    repeat (4) @(posedge rx_clk[d]);
    if (logs[d].size() != reset_release_size[d] + 1)
      fail($sformatf("rx%s: %0d words taken on the first three edges after its reset", direction_name[d], logs[d].size() - reset_release_size[d]));
  endtask

  longint reset_release_size[2];

  // The core takes the write three core cycles after the forwarding edge and copies three cycles later.
  // V, asked for with H, starts two cycles after the last tap of H.
  task automatic command_save(input logic [1:0] which);
    longint first;
    reg_write_word(ADDR_COMMAND, {30'd0, which});
    first = forward_cycle + 3 + 3;
    for (int d = 0; d < 2; d++) begin
      if (!which[d]) continue;
      model[d].add_save(first, d == 1 && which[0], 0);
      last_save[d] = first;
      first += taps + 1;
    end
  endtask

  // outputs of the symbols that read their coefficients before a cycle
  function automatic void check_before(longint limit);
    check_limit = limit - (COMMIT - SEE_COEFFICIENTS);
    check_all(0);
    check_limit = -1;
  endfunction

  // the stored set must be the whole set in force in the first copy cycle
  function automatic void check_saved(int d, coeffs_t saved, longint first);
    coeffs_t expected;
    coeffs_t sets[$];
    longint commits[$];
    bit known;
    bit torn;
    int source[MAX_TAPS];
    string reason;
    string taps_from;
    if (first < 0) begin
      fail($sformatf("%s set read back with no save of the bench behind it", direction_name[d]));
      return;
    end
    expected = model[d].coefficients_in(first, known, reason);
    if (!known) begin
      fail($sformatf("%s save from cycle %0d cannot be judged: %s", direction_name[d], first, reason));
      return;
    end
    if (model[d].same_taps(saved, expected)) return;

    // name the set each stored tap came from
    model[d].sets_through(first, expected, sets, commits);
    foreach (sets[i]) begin
      if (i > 0 && model[d].same_taps(saved, sets[i])) begin
        fail($sformatf("%s save from cycle %0d stored the set after the update committed in cycle %0d, not the set in force in its first cycle",
                       direction_name[d], first, commits[i]));
        return;
      end
    end
    torn = 1;
    for (int k = 0; k < taps; k++) begin
      source[k] = -1;
      foreach (sets[i]) if (source[k] < 0 && saved.i[k] == sets[i].i[k] && saved.q[k] == sets[i].q[k]) source[k] = i;
      if (source[k] < 0) torn = 0;
    end
    taps_from = "";
    for (int i = -1; i < sets.size(); i++) begin
      string list;
      list = "";
      for (int k = 0; k < taps; k++) if (source[k] == i) list = {list, $sformatf(" %0d", k)};
      if (list == "") continue;
      if (i < 0) taps_from = {taps_from, $sformatf(", taps%s from no set", list)};
      else if (i == 0) taps_from = {taps_from, $sformatf(", taps%s as in cycle %0d", list, first)};
      else taps_from = {taps_from, $sformatf(", taps%s after the update committed in cycle %0d", list, commits[i])};
    end
    if (torn) fail($sformatf("%s save from cycle %0d stored a torn set%s", direction_name[d], first, taps_from));
    else fail($sformatf("%s save from cycle %0d stored a set that the model never held%s", direction_name[d], first, taps_from));
    for (int k = 0; k < taps; k++)
      if (saved.i[k] != expected.i[k] || saved.q[k] != expected.q[k])
        $display("  tap %0d stored (%0d,%0d), expected (%0d,%0d)", k, saved.i[k], saved.q[k], expected.i[k], expected.q[k]);
  endfunction

  function automatic void mirror_saved(int d, coeffs_t saved);
    for (int k = 0; k < taps; k++) begin
      tap_mirror[tap_address(d, tap_set_of(d), k)] = {saved.q[k][15:0], saved.i[k][15:0]};
      tap_known[tap_address(d, tap_set_of(d), k)] = 1;
    end
  endfunction

  task automatic save_and_read(input int d, input logic [31:0] command, output coeffs_t saved);
    slow_core_ok = 1;
    command_save(command[1:0]);
    read_tap_set(d, tap_set_of(d), saved);
    slow_core_ok = 0;
    wait_core_cycles(120);
    check_before(last_save[d]);
    check_saved(d, saved, last_save[d]);
    check_all(0);
    mirror_saved(d, saved);
  endtask

  // the latest save of a direction before a read, automatic ones included
  function automatic longint save_behind(int d, longint read_from);
    int k;
    int last;
    last = model[d].a_next - 1;
    if (last < 0 || model[d].strobe[last] < read_from) begin
      fail($sformatf("the %s model has not stepped to cycle %0d, so its saves are not known", direction_name[d], read_from));
      return -1;
    end
    k = model[d].save_before(read_from);
    return (k >= 0) ? model[d].save_first[k] : -1;
  endfunction

  // saves that the bench cannot place to the cycle, behind another save or a tap store access
  function automatic void check_save_spacing();
    longint first[$];
    int owner[$];
    bit queued[$];
    for (int d = 0; d < 2; d++) begin
      foreach (model[d].save_first[k]) begin
        first.push_back(model[d].save_first[k]);
        owner.push_back(d);
        queued.push_back(model[d].save_queued[k]);
      end
    end
    foreach (first[a]) begin
      if (queued[a]) continue;
      foreach (first[b]) begin
        if (b != a && first[a] >= first[b] && first[a] <= first[b] + taps + 1)
          fail($sformatf("%s save from cycle %0d meets the %s save from cycle %0d", direction_name[owner[a]], first[a],
                         direction_name[owner[b]], first[b]));
      end
      foreach (tap_access_from[k]) begin
        if (first[a] >= tap_access_from[k] && first[a] <= tap_access_to[k] + 2)
          fail($sformatf("%s save from cycle %0d meets a tap store access of cycles %0d to %0d", direction_name[owner[a]], first[a],
                         tap_access_from[k], tap_access_to[k]));
      end
    end
  endfunction

  // Automatic saves come every 2^SAVE_EXP strobes from the join. Writes of CONTROL and TAP_SET and reads of
  // the tap store start just after one is seen, so that none of them meets a save.
  task automatic wait_save_period(input int d);
    int period;
    period = 1 << int'(image.tap_set[11:8]);
    while ((observed[d].size() - expected_join[d]) % period != 4) @(negedge core_clk);
  endtask

  // At full rate the commits of a direction fall every four cycles, in step with its strobes, and a COMMAND
  // save issued from this edge starts its copy about 16 core cycles later. Each register cycle moves the copy a
  // quarter cycle against the commits, so the wait ends when the first copy cycle lies offset cycles after one.
  task automatic wait_save_phase(input int d, input int offset);
    @(negedge reg_clk);
    while ((cycle + 16 - last_strobe[d]) % 4 != offset) @(negedge reg_clk);
  endtask

  function automatic int automatic_saves(int d, longint from, longint to);
    int count;
    count = 0;
    foreach (model[d].save_first[k]) if (model[d].save_automatic[k] && model[d].save_first[k] >= from && model[d].save_first[k] <= to) count++;
    return count;
  endfunction

  task automatic expect_events(input logic [31:0] wanted);
    logic [31:0] value;
    reg_read(ADDR_EVENTS, value);
    if (value[5:0] !== wanted[5:0]) fail($sformatf("EVENTS %b, expected %b", value[5:0], wanted[5:0]));
    if (value[31:6] !== 0) fail($sformatf("EVENTS reads %h", value));
    reg_write_word(ADDR_EVENTS, value);
    reg_read(ADDR_EVENTS, value);
    if (value !== 0) fail($sformatf("EVENTS %h after clearing", value));
  endtask

  task automatic expect_power_below(input int d, input int limit);
    logic [31:0] value;
    reg_read(ADDR_ERROR_POWER + d, value);
    if (value[15:0] > limit) fail($sformatf("%s error power %0d, above %0d", direction_name[d], value[15:0], limit));
    if (value[31:16] !== 0) fail($sformatf("ERROR_POWER_%s reads %h", direction_name[d], value));
  endtask

  // 1: the workload, then a capacity burst

  task automatic test_sustained();
    int length;
    longint burst_first[2];
    longint burst_last[2];
    real rate[2];
    real figure;
    length = 4000;
    void'($value$plusargs("symbols=%d", length));
    power_up();
    identify();
    clear_tap_sets();
    start_streams("sustained");
    wait_symbols(0, 40);
    join_both();
    for (int k = 0; k < length / 500; k++) begin
      wait_symbols(0, 500);
      check_fills(0, 3, 12);
      check_fills(1, 3, 12);
      check_all(0);
    end
    expect_power_below(0, 2500);
    expect_power_below(1, 2500);
    expect_events(0);

    // 400 words at one every two receiver cycles, both receivers at -100 ppm
    rx_ppm[0] = -100.0;
    wait_symbols(0, 50);
    fork
      burst(0, burst_first[0], burst_last[0]);
      burst(1, burst_first[1], burst_last[1]);
    join
    wait_symbols(0, 100);
    check_fills(0, 3, 12);
    check_fills(1, 3, 12);
    stop_streams();
    drain();
    check_all(1);
    for (int d = 0; d < 2; d++) begin
      if (burst_last[d] - burst_first[d] != 399) fail($sformatf("burst of %s took %0d words", direction_name[d], burst_last[d] - burst_first[d] + 1));
      rate[d] = output_rate(d, burst_first[d], burst_last[d]);
      $display("%s: %0.3f Mbaud over the burst", direction_name[d], rate[d]);
      if (main_of[d].size() == 0 || main_of[d][0] != 0) fail($sformatf("%s did not start with the first word", direction_name[d]));
      else if (main_of[d][main_of[d].size() - 1] != logs[d].size() - 1 - decode_config(image, d, taps).main_fill)
        fail($sformatf("%s stopped at word %0d of %0d", direction_name[d], main_of[d][main_of[d].size() - 1], logs[d].size()));
    end
    figure = (rate[0] < rate[1]) ? rate[0] : rate[1];
    $display("FIGURE mbaud %0.2f", figure);
    if (figure < 26.5) fail($sformatf("output rate %0.2f Mbaud over the burst, below 26.5", figure));
  endtask

  task automatic burst(input int d, output longint first, output longint last);
    @(posedge rx_clk[d]);
    #1;
    first = logs[d].size();
    set_pattern(d, "burst");
    offer_budget[d] = 400;
    wait (offer_budget[d] == 0);
    @(posedge rx_clk[d]);
    #1;
    last = logs[d].size() - 1;
    set_pattern(d, "sustained");
  endtask

  // 2: both directions bypassed while both streams flow

  task automatic test_idle();
    int length;
    logic [31:0] value;
    length = 4000;
    void'($value$plusargs("symbols=%d", length));
    power_up();
    identify();
    start_streams("sustained");
    for (int k = 0; k < length / 500; k++) begin
      wait_symbols(0, 500);
      check_fills(0, 3, -1);
      check_fills(1, 3, -1);
      check_all(0);
    end
    for (int d = 0; d < 2; d++) begin
      read_state(d, value);
      if (value[1:0] != ST_BYPASS || !value[STATE_FORCE]) fail($sformatf("%s state %h while bypassed", direction_name[d], value));
      if (model[d].joined.size() != 0) fail($sformatf("%s joined while bypassed", direction_name[d]));
    end

    // the symbol counters carry past their lower 16 bits
    check_symbol_counts();
    while (observed[1].size() < 66000) begin
      wait_symbols(1, 2000);
      check_all(0);
    end
    check_symbol_counts();
    stop_streams();
    drain();
  endtask

  // SYMBOLS_x counts the strobes whose outputs came before the read and at most those within 40 cycles after it
  task automatic check_symbol_counts();
    logic [31:0] value;
    int seen;
    for (int d = 0; d < 2; d++) begin
      seen = observed[d].size();
      reg_read(ADDR_SYMBOLS + d, value);
      wait_core_cycles(40);
      if (value < seen || value > observed[d].size())
        fail($sformatf("SYMBOLS_%s reads %0d, %0d to %0d symbols seen", direction_name[d], value, seen, observed[d].size()));
    end
  endtask

  // 3: each reset alone in mid-traffic, all four together, and a start from random state

  task automatic power_up_random();
    int order[4];
    if (clocks_on) begin
      restart_block();
      return;
    end
    core_start_ps = 1000 + $urandom_range(0, 9000);
    rx_start_ps[0] = 1000 + $urandom_range(0, 18000);
    rx_start_ps[1] = 1000 + $urandom_range(0, 18000);
    reg_start_ps = 1000 + $urandom_range(0, 39000);
    core_rst_n = 0;
    reg_rst_n = 0;
    rx_rst_n[0] = 0;
    rx_rst_n[1] = 0;
    rx_valid[0] = 0;
    rx_valid[1] = 0;
    rx_data[0] = {$urandom, $urandom};
    rx_data[1] = {$urandom, $urandom};
    reg_req = 0;
    reg_write = 0;
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    clocks_on = 1;
    #(4.5 * reg_period);
    foreach (order[k]) order[k] = k;
    order.shuffle();
    foreach (order[k]) begin
      #($urandom_range(1, 60) * 1.0 + 0.37);
      case (order[k])
        0: rx_rst_n[0] = 1;
        1: rx_rst_n[1] = 1;
        2: begin
          reg_rst_n = 1;
          reg_release_cycle = reg_cycle;
        end
        default: release_core_reset();
      endcase
    end
    if (core_rst_n !== 1'b1) release_core_reset();
    wait_reg_cycles(6);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] earlier;
    bit answered;
    bit restarted;
    unchecked_allowed = 0;
    power_up_random();
    identify();
    clear_tap_sets();
    configure_resets_test();
    start_streams("sustained");
    wait_symbols(0, 30);
    join_both();
    wait_symbols(0, 200);

    // Receiver resets alone, each long enough to see the other direction's CROSS_RESET. The direction of
    // the stream realigns as well, so both restart.
    for (int d = 0; d < 2; d++) begin
      reg_read(ADDR_RESTART_SYMBOL + d, earlier);
      fork
        rx_reset_with_words(d, 40);
        wait_flag(1 - d, STATE_CROSS_RESET, 2000, value);
      join
      wait_state_in(1 - d, 4'b1001, 20000, value);
      follow_recovery_taken(1 - d);
      follow_new_restart(d, earlier, restarted);
      wait_symbols(d, 150);
      check_all(0);
    end

    // core reset alone, with a core access in the first cycle after it ends
    pulse_core_reset(4);
    reg_read(ADDR_STATE, value);
    if (value !== 32'hFFFF_FFFF) fail($sformatf("STATE_H read %h in the first cycle after a core reset", value));
    reg_read(ADDR_REG_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("REG_STATUS %h after an access during the core reset", value));
    reg_write_word(ADDR_REG_STATUS, 1);
    wait_reg_cycles(4);
    reg_read(ADDR_REG_STATUS, value);
    if (value[1:0] !== 2'b00) fail($sformatf("REG_STATUS %h after clearing", value));
    after_core_reset_join();
    wait_symbols(0, 200);

    // register reset alone, with a read in the first cycle after it ends
    pulse_reg_reset(4);
    reg_read(ADDR_STATE, value);
    if (value === 32'hFFFF_FFFF) fail("STATE_H read in the first cycle after a register reset answered with the error status");
    reg_read(ADDR_REG_STATUS, value);
    if (value !== 0) fail($sformatf("REG_STATUS %h after a register reset", value));
    reg_read(ADDR_CONTROL, value);
    if (value !== 32'h3) fail($sformatf("CONTROL reads %h after the register reset", value));
    image = reset_image();
    for (int d = 0; d < 2; d++) begin
      wait_state(d, ST_BYPASS, 400, value);
      take_bypass(d, 0, bypass_symbol_scratch);
    end
    configure_resets_test();
    join_both();
    wait_symbols(0, 200);

    // all four at their minimum lengths
    @(negedge reg_clk);
    #(reg_period / 4.0);
    fork
      pulse_rx_reset(0, 4);
      pulse_rx_reset(1, 4);
      begin
        assert_core_reset();
        reg_rst_n = 0;
        repeat (4) @(posedge reg_clk);
        @(negedge reg_clk);
        #(reg_period / 4.0);
        reg_rst_n = 1;
        reg_release_cycle = reg_cycle;
        release_core_reset();
      end
    join
    image = reset_image();
    reg_read(ADDR_CONTROL, value);
    if (value !== 32'h3) fail($sformatf("CONTROL reads %h after all resets", value));
    configure_resets_test();
    join_both();
    wait_symbols(0, 200);
    stop_streams();
    drain();
  endtask

  int bypass_symbol_scratch;

  // a receiver reset pauses one main stream and shifts it against the other direction's cross stream,
  // so fades are kept off to leave both directions joined
  task automatic configure_resets_test();
    write_config(ADDR_FADE_THRESHOLD, 32'hFFFF);
  endtask

  task automatic follow_recovery_taken(input int d);
    logic [31:0] value;
    int b;
    take_bypass(d, 0, b);
    take_restart(d);
    wait_state(d, ST_RUN, 600, value);
    take_join(d);
  endtask

  // a restart seen by RESTART_SYMBOL_x leaving an earlier value, then followed to the join
  task automatic follow_new_restart(input int d, input logic [31:0] earlier, output bit restarted);
    logic [31:0] value;
    longint start;
    start = cycle;
    restarted = 0;
    forever begin
      reg_read(ADDR_RESTART_SYMBOL + d, value);
      if (value !== earlier) break;
      if (cycle - start > 20000) begin
        fail($sformatf("%s did not restart, RESTART_SYMBOL_%s still %0d", direction_name[d], direction_name[d], earlier));
        return;
      end
    end
    restarted = 1;
    follow_recovery_taken(d);
  endtask

  // both directions restart by themselves after a core reset, since CONTROL still has them joined
  task automatic after_core_reset_join();
    logic [31:0] value;
    slow_core_ok = 1;
    for (int d = 0; d < 2; d++) begin
      wait_state_in(d, 4'b1001, 20000, value);
      take_restart(d);
    end
    for (int d = 0; d < 2; d++) begin
      wait_state(d, ST_RUN, 600, value);
      take_join(d);
    end
    slow_core_ok = 0;
  endtask

  // 4: resets in each cycle of a transfer between clocks

  task automatic access_with_reset(input int offset, input bit core);
    logic [31:0] value;
    logic [31:0] status;
    bit answered;
    fork
      reg_access(0, ADDR_SYMBOLS, 0, value, answered);
      begin
        wait (reg_req === 1'b1);
        repeat (offset) @(negedge reg_clk);
        #(reg_period / 4.0);
        if (core) begin
          assert_core_reset();
          repeat (4) @(posedge reg_clk);
          @(negedge reg_clk);
          #(reg_period / 4.0);
          release_core_reset();
        end else begin
          reg_rst_n = 0;
          repeat (4) @(posedge reg_clk);
          @(negedge reg_clk);
          #(reg_period / 4.0);
          reg_rst_n = 1;
          reg_release_cycle = reg_cycle;
        end
      end
    join
    if (core) begin
      if (!answered) fail($sformatf("core access not answered with a core reset %0d cycles into it", offset));
      transfer_outcome.push_back(value === 32'hFFFF_FFFF);
      reg_read(ADDR_REG_STATUS, status);
      if (status[0] !== (value === 32'hFFFF_FFFF))
        fail($sformatf("core access with a core reset %0d cycles into it read %h with REG_STATUS %h", offset, value, status));
    end else if (answered && last_latency > offset + 1) begin
      fail($sformatf("core access answered with a register reset %0d cycles into it", offset));
    end
    wait_reg_cycles(6);
    reg_read(ADDR_SYMBOLS, value);
    if (value === 32'hFFFF_FFFF) fail("core access after the reset answered with the error status");
    reg_read(ADDR_REG_STATUS, value);
    if (value[0]) reg_write_word(ADDR_REG_STATUS, 1);
    if (!core) image = reset_image();
  endtask

  bit transfer_outcome[$];

  task automatic test_reset_transfer();
    logic [31:0] value;
    int latency;
    power_up();
    identify();
    start_streams("sustained");
    wait_symbols(0, 40);
    reg_read(ADDR_SYMBOLS, value);
    latency = last_latency;
    for (int k = 0; k <= latency; k++) access_with_reset(k, 1);
    if (transfer_outcome.size() > 0 && transfer_outcome[0] !== 1'b1) fail("a core reset at the start of a core access did not give the error status");
    for (int k = 0; k <= latency; k++) access_with_reset(k, 0);

    // a receiver reset in each receiver cycle from a word's offer to its output
    write_config(ADDR_MAIN_FILL, 0);
    wait_symbols(0, 20);
    set_pattern(0, "off");
    wait_core_cycles(120);
    for (int k = 0; k < 20; k++) begin
      @(posedge rx_clk[0]);
      force_offer[0] = 1;
      repeat (k) @(posedge rx_clk[0]);
      rx_reset_with_words(0, 4);
      force_offer[0] = 2;
      wait_core_cycles(80);
    end
    set_pattern(0, "sustained");
    wait_symbols(0, 100);
    stop_streams();
    drain();

    // CONTROL written in each register cycle after a core reset ends reaches the core
    for (int k = 0; k < 6; k++) begin
      pulse_core_reset(4);
      wait_reg_cycles(k);
      write_config(ADDR_CONTROL, 32'h2);
      wait_reg_cycles(8);
      for (int d = 0; d < 2; d++) begin
        read_state(d, value);
        if (value[STATE_FORCE] !== 1'(d))
          fail($sformatf("STATE_%s %h after CONTROL was written %0d cycles after a core reset", direction_name[d], value, k));
      end
      write_config(ADDR_CONTROL, 32'h3);
      reg_read(ADDR_REG_STATUS, value);
      if (value[0]) reg_write_word(ADDR_REG_STATUS, 1);
    end
  endtask

  // 5: one polarization down and back

  task automatic test_loss();
    logic [31:0] value;
    longint stop_cycle;
    power_up();
    identify();
    clear_tap_sets();
    write_config(ADDR_MAIN_FILL, 24);
    write_config(ADDR_MAIN_FILL + 1, 24);
    write_config(ADDR_LOSS, {16'd0, 8'd16, 8'd12});
    start_streams("sustained");
    wait_symbols(0, 60);
    join_both();
    wait_symbols(0, 600);
    check_all(0);

    // both streams pause for about 200 core cycles, less than MAIN_TIMEOUT x 16 = 256, so neither direction leaves RUN
    stop_streams();
    repeat (100) @(posedge rx_clk[1]);
    start_streams("sustained");
    wait_symbols(0, 300);
    check_all(0);
    for (int d = 0; d < 2; d++) begin
      int widest;
      widest = widest_spacing(d, 0);
      if (widest < 160 || widest >= 256) fail($sformatf("%s strobes paused for %0d cycles, not 160 to 255", direction_name[d], widest));
      read_state(d, value);
      if (value !== ST_RUN) fail($sformatf("STATE_%s %h after a pause shorter than the main timeout", direction_name[d], value));
    end

    set_pattern(1, "off");
    stop_cycle = cycle;
    wait_flag(0, STATE_CROSS_LOSS, 2000, value);
    if (value[1:0] != ST_BYPASS) fail($sformatf("STATE_H %h with its cross stream down", value));
    take_bypass(0, 0, bypass_symbol_scratch);
    wait_flag(1, STATE_MAIN_LOSS, 4000, value);
    wait_core_cycles(400);
    expect_events(0);
    set_pattern(1, "sustained");
    wait_state_in(1, 4'b1110, 20000, value);
    follow_recovery(1, 0);
    wait_state_in(0, 4'b1001, 20000, value);
    take_restart(0);
    wait_state(0, ST_RUN, 600, value);
    take_join(0);
    wait_symbols(0, 300);
    check_main_loss_symbol(stop_cycle);
    stop_streams();
    drain();
  endtask

  // the first V symbol after the gap is the one bypassed
  function automatic void check_main_loss_symbol(longint stop_cycle);
    for (int n = 1; n < model[1].strobe.size(); n++) begin
      if (model[1].strobe[n] > stop_cycle && model[1].strobe[n] - model[1].strobe[n - 1] > 256) begin
        if (model[1].find(model[1].bypass_events, n) < 0) fail($sformatf("V bypassed after its gap at %p, expected symbol %0d", model[1].bypass_events, n));
        return;
      end
    end
    fail("no gap in the V symbols");
  endfunction

  // 6: fade, retry, reload and join

  task automatic test_fade();
    logic [31:0] value;
    coeffs_t saved;
    int b;
    int r;
    power_up();
    identify();
    clear_tap_sets();
    write_config(ADDR_RESTART, {8'd0, 16'd300, 8'd64});
    start_streams("sustained");
    wait_symbols(0, 40);
    join_both();
    wait_symbols(0, 1500);
    check_all(0);
    expect_power_below(0, 2500);
    expect_power_below(1, 2500);

    // a lower threshold, written while both error powers are far below it
    write_config(ADDR_FADE_THRESHOLD, 5000);
    for (int d = 0; d < 2; d++) model[d].change_threshold(observed[d].size(), 5000);
    save_and_read(0, 32'h1, saved);
    save_and_read(1, 32'h2, saved);

    // noise on H until it fades, and through the first retry so that its join fails
    sources[0].noise = 11000;
    wait_flag(0, STATE_FADE, 4000, value);
    if (value[1:0] != ST_BYPASS) fail($sformatf("STATE_H %h after the fade", value));
    take_bypass(0, 1, b);
    wait_state_in(0, 4'b1000, 20000, value);
    take_restart(0);
    r = restart_log_symbol[0][restart_log_symbol[0].size() - 1];
    if (r - b < 300 || r - b > 340) fail($sformatf("H retried at symbol %0d after its fade at %0d", r, b));
    wait_state(0, ST_BYPASS, 600, value);
    if (!value[STATE_FADE]) fail($sformatf("STATE_H %h after a failed join", value));
    take_bypass(0, 1, b);
    if (b != r + 72) fail($sformatf("failed join bypassed symbol %0d, expected %0d", b, r + 72));

    sources[0].noise = 64;
    wait_state_in(0, 4'b1000, 20000, value);
    take_restart(0);
    wait_state(0, ST_RUN, 600, value);
    take_join(0);
    wait_symbols(0, 300);
    expect_power_below(0, 2500);
    expect_power_below(1, 5000);

    // noise on V until it fades at the same threshold, then a clean retry
    sources[1].noise = 11000;
    wait_flag(1, STATE_FADE, 4000, value);
    take_bypass(1, 1, b);
    sources[1].noise = 64;
    wait_state_in(1, 4'b1000, 20000, value);
    take_restart(1);
    wait_state(1, ST_RUN, 600, value);
    take_join(1);
    wait_symbols(1, 200);
    check_all(0);

    // V slices 4-QAM from a 16-QAM stream with MU_V = 1, so its scaled error saturates
    bypass_direction(1, b);
    write_config(ADDR_FADE_THRESHOLD, 32'hFFFF);
    model[0].change_threshold(observed[0].size(), 32'hFFFF);
    write_config(ADDR_QAM, {image.qam[31:7], 3'd1, image.qam[3:0]});
    write_config(ADDR_MU, {image.mu[31:8], 4'd1, image.mu[3:0]});
    model[1].clamped = 0;
    join_direction(1);
    wait_symbols(1, 300);
    check_all(0);
    if (model[1].clamped < 100) fail($sformatf("V scaled error saturated in %0d symbols only", model[1].clamped));
    stop_streams();
    drain();
  endtask

  // 7: register map, accesses that meet, core reset accesses, configuration while running

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] masks[16];
    coeffs_t saved;
    coeffs_t now;
    int b;
    power_up();
    identify();

    // reset values and writable fields
    masks = '{0, 0, 32'h3F, 32'h77, 32'hFF, 32'h1FF, 32'h1FF, 32'h3FF, 32'h3FF, 32'hFF1F_1F00, 32'h1F1F, 32'hFFFF, 32'hFFFF, 32'hFF_FFFF, 32'hF77, 0};
    check_config_values();
    for (int a = ADDR_CONTROL; a <= ADDR_TAP_SET; a++) begin
      reg_write_word(16'(a), 32'hFFFF_FFFF);
      reg_read(16'(a), value);
      if (value !== masks[a]) fail($sformatf("register %h reads %h after writing ones", a, value));
    end
    restore_config();
    check_config_values();
    foreach (unlisted[k]) begin
      reg_write_word(unlisted[k], 32'hFFFF_FFFF);
      reg_read(unlisted[k], value);
      if (value !== 0) fail($sformatf("unlisted address %h reads %h", unlisted[k], value));
    end
    reg_write_word(ADDR_ID, 0);
    reg_write_word(ADDR_BUILD, 0);
    identify();
    reg_read(ADDR_REG_STATUS, value);
    if (value !== 0) fail($sformatf("REG_STATUS %h", value));

    // tap store words
    for (int k = 0; k < taps; k++) begin
      write_tap(tap_address(0, 5, k), 32'h1234_0000 + k);
      write_tap(tap_address(1, 7, k), 32'h8765_0000 + k);
    end
    for (int k = 0; k < taps; k++) begin
      reg_read(ADDR_TAP_STORE + tap_address(0, 5, k), value);
      if (value !== tap_mirror[tap_address(0, 5, k)]) fail($sformatf("tap store word %h reads %h", tap_address(0, 5, k), value));
      reg_read(ADDR_TAP_STORE + tap_address(1, 7, k), value);
      if (value !== tap_mirror[tap_address(1, 7, k)]) fail($sformatf("tap store word %h reads %h", tap_address(1, 7, k), value));
    end

    // sets that differ in their lowest bit, and the words above the last tap
    for (int k = 0; k < 16; k++) begin
      write_tap(tap_address(0, 4, k), 32'h4000_0100 + k);
      if (k >= taps) begin
        write_tap(tap_address(0, 5, k), 32'h5000_0100 + k);
        write_tap(tap_address(0, 0, k), 32'h0A00_0100 + k);
        write_tap(tap_address(1, 0, k), 32'h1A00_0100 + k);
      end
    end
    check_tap_words(0, 4);
    check_tap_words(0, 5);

    clear_tap_sets();

    // accesses during a core reset
    @(negedge reg_clk);
    assert_core_reset();
    wait_reg_cycles(3);
    reg_read(ADDR_REG_STATUS, value);
    if (value !== 32'h2) fail($sformatf("REG_STATUS %h in a core reset", value));
    reg_read(ADDR_STATE, value);
    if (value !== 32'hFFFF_FFFF) fail($sformatf("STATE_H %h in a core reset", value));
    if (last_latency > 2) fail($sformatf("core read in a core reset answered after %0d cycles", last_latency));
    reg_write_word(ADDR_TAP_STORE + tap_address(0, 5, 0), 32'hDEAD_BEEF);
    reg_read(ADDR_REG_STATUS, value);
    if (value !== 32'h3) fail($sformatf("REG_STATUS %h after core accesses in a core reset", value));
    reg_write_word(ADDR_REG_STATUS, 32'h3);
    reg_read(ADDR_REG_STATUS, value);
    if (value !== 32'h2) fail($sformatf("REG_STATUS %h after clearing CORE_ERROR", value));
    write_config(ADDR_CONTROL, 32'h2);
    if (last_latency > 2) fail($sformatf("configuration write in a core reset answered after %0d cycles", last_latency));
    wait_reg_cycles(2);
    @(negedge reg_clk);
    #(reg_period / 4.0);
    release_core_reset();
    start_streams("sustained");
    wait_reg_cycles(6);
    reg_read(ADDR_TAP_STORE + tap_address(0, 5, 0), value);
    if (value !== tap_mirror[tap_address(0, 5, 0)]) fail($sformatf("tap store write in a core reset was kept: %h", value));

    // the configuration written in the reset is taken when the core leaves it, so H restarts
    slow_core_ok = 1;
    wait_state_in(0, 4'b1001, 20000, value);
    take_restart(0);
    wait_state(0, ST_RUN, 600, value);
    take_join(0);
    slow_core_ok = 0;
    join_direction(1);
    wait_symbols(0, 800);

    // saves that meet register accesses
    save_and_read(0, 32'h1, saved);
    slow_core_ok = 1;
    command_save(2'b10);
    reg_write_word(ADDR_TAP_STORE + tap_address(1, 0, 3), 32'h0BAD_CAFE);
    reg_read(ADDR_TAP_STORE + tap_address(1, 0, 3), value);
    if (value !== 32'h0BAD_CAFE) fail($sformatf("register write after a queued save reads back %h", value));
    slow_core_ok = 0;
    tap_mirror[tap_address(1, 0, 3)] = 32'h0BAD_CAFE;
    save_and_read(1, 32'h3, saved);
    read_tap_set(0, 0, saved);
    check_saved(0, saved, last_save[0]);
    mirror_saved(0, saved);
    check_tap_words(0, 0);
    check_tap_words(1, 0);

    // configuration writes while H and V run: fields of other directions, and values the loops never reach
    write_config(ADDR_FADE_THRESHOLD, 32'h3000);
    write_config(ADDR_LOSS, {16'd0, 8'd20, 8'd40});
    write_config(ADDR_RESTART, {8'd0, 16'd2000, 8'd64});
    wait_symbols(0, 100);

    // a save while bypassed stores exactly the coefficients left by the last canceled symbol
    bypass_direction(0, b);
    write_config(ADDR_MU, {image.mu[31:4], 4'd5});
    write_config(ADDR_QAM, {image.qam[31:3], 3'd3});
    wait_symbols(0, 40);
    check_all(0);
    now = model[0].coefficients_at(cycle);
    save_and_read(0, 32'h1, saved);
    for (int k = 0; k < taps; k++)
      if (saved.i[k] != now.i[k] || saved.q[k] != now.q[k]) fail($sformatf("bypassed H saved tap %0d (%0d,%0d), expected (%0d,%0d)", k, saved.i[k], saved.q[k], now.i[k], now.q[k]));

    // auto save every 64 strobes while V runs
    write_config(ADDR_TAP_SET, {image.tap_set[31:12], 4'd6, image.tap_set[7:0]});
    wait_save_period(1);
    auto_save_on = cycle;
    write_config(ADDR_CONTROL, image.control | 32'h20);
    wait_symbols(1, 300);
    wait_save_period(1);
    write_config(ADDR_CONTROL, image.control & ~32'h20);
    auto_save_off = cycle;
    read_tap_set(1, 0, saved);
    wait_core_cycles(120);
    check_all(0);
    check_saved(1, saved, save_behind(1, auto_save_off));
    if (automatic_saves(1, auto_save_on, auto_save_off) < 4)
      fail($sformatf("V made %0d automatic saves in 300 symbols at one every 64", automatic_saves(1, auto_save_on, auto_save_off)));
    read_tap_set(1, 0, saved);
    for (int k = 0; k < taps; k++) tap_mirror[tap_address(1, 0, k)] = {saved.q[k][15:0], saved.i[k][15:0]};
    check_tap_words(1, 0);

    // a tap store read right behind a reload waits for it
    slow_core_ok = 1;
    write_config(ADDR_CONTROL, image.control & ~32'h1);
    reg_read(ADDR_TAP_STORE + tap_address(0, 0, 1), value);
    if (value !== tap_mirror[tap_address(0, 0, 1)]) fail($sformatf("tap store read during a reload gave %h", value));
    wait_state_in(0, 4'b1001, 20000, value);
    take_restart(0);

    // CONTROL written again during the restart changes nothing, set during it stops the restart
    write_config(ADDR_CONTROL, image.control);
    wait_state(0, ST_RUN, 600, value);
    take_join(0);
    wait_symbols(0, 50);
    bypass_direction(0, b);
    write_config(ADDR_CONTROL, image.control & ~32'h1);
    wait_state_in(0, 4'b1000, 20000, value);
    take_restart(0);
    bypass_direction(0, b);
    if (b >= expected_join[0]) fail($sformatf("H bypass at %0d came after its join at %0d", b, expected_join[0]));
    slow_core_ok = 0;
    wait_symbols(0, 100);

    // a core access dropped by a register reset
    fork
      begin
        bit answered;
        reg_access(0, ADDR_STATE + 1, 0, value, answered);
        if (answered) fail("core access answered across a register reset");
      end
      begin
        wait (reg_req === 1'b1);
        repeat (2) @(negedge reg_clk);
        #(reg_period / 4.0);
        reg_rst_n = 0;
        repeat (4) @(posedge reg_clk);
        @(negedge reg_clk);
        #(reg_period / 4.0);
        reg_rst_n = 1;
        reg_release_cycle = reg_cycle;
      end
    join
    image = reset_image();
    wait_state(1, ST_BYPASS, 400, value);
    take_bypass(1, 0, b);
    check_config_values();
    wait_symbols(0, 50);
    stop_streams();
    drain();
  endtask

  logic [15:0] unlisted[8] = '{16'h0011, 16'h00FF, 16'h0111, 16'h0200, 16'h0FFF, 16'h1100, 16'h8000, 16'hFFFF};
  longint auto_save_on;
  longint auto_save_off;

  task automatic check_config_values();
    logic [31:0] value;
    logic [31:0] expected[16];
    expected = '{0, 0, image.control, image.qam, image.mu, image.main_fill[0], image.main_fill[1], image.cross_offset[0],
                 image.cross_offset[1], image.timing_loop, image.phase_loop, image.fade_threshold, image.loss, image.restart,
                 image.tap_set, 0};
    for (int a = ADDR_CONTROL; a <= ADDR_TAP_SET; a++) begin
      reg_read(16'(a), value);
      if (value !== expected[a]) fail($sformatf("register %h reads %h, expected %h", a, value, expected[a]));
    end
  endtask

  task automatic restore_config();
    register_image_t saved_image;
    saved_image = image;
    write_config(ADDR_CONTROL, saved_image.control);
    write_config(ADDR_QAM, saved_image.qam);
    write_config(ADDR_MU, saved_image.mu);
    write_config(ADDR_MAIN_FILL, saved_image.main_fill[0]);
    write_config(ADDR_MAIN_FILL + 1, saved_image.main_fill[1]);
    write_config(ADDR_CROSS_OFFSET, saved_image.cross_offset[0]);
    write_config(ADDR_CROSS_OFFSET + 1, saved_image.cross_offset[1]);
    write_config(ADDR_TIMING_LOOP, saved_image.timing_loop);
    write_config(ADDR_PHASE_LOOP, saved_image.phase_loop);
    write_config(ADDR_FADE_THRESHOLD, saved_image.fade_threshold);
    write_config(ADDR_LOSS, saved_image.loss);
    write_config(ADDR_RESTART, saved_image.restart);
    write_config(ADDR_TAP_SET, saved_image.tap_set);
  endtask

  // 8: overflow, underflow and the ends of the cross offset

  task automatic test_faults();
    logic [31:0] value;
    longint stop_cycle;
    int b;
    unchecked_allowed = 1;
    power_up();
    identify();
    clear_tap_sets();
    write_config(ADDR_LOSS, {16'd0, 8'd255, 8'd32});
    start_streams("sustained");
    wait_symbols(0, 40);
    join_both();
    wait_symbols(0, 300);
    check_all(0);

    // underflow of the H cross reader: V pauses for about 14 words
    set_pattern(1, "off");
    repeat (30) @(posedge rx_clk[1]);
    set_pattern(1, "sustained");
    wait_state_in(0, 4'b1110, 4000, value);
    wait_state_in(0, 4'b1001, 20000, value);
    follow_recovery_taken(0);
    expect_events(32'h10);
    wait_symbols(0, 200);

    // overflow of the H cross reader: H pauses with V forced into bypass
    bypass_direction(1, b);
    set_pattern(0, "off");
    stop_cycle = cycle;
    wait_core_cycles(2400);
    set_pattern(0, "sustained");
    wait_state_in(0, 4'b1110, 4000, value);
    wait_state_in(0, 4'b1001, 20000, value);
    follow_recovery_taken(0);
    expect_events(32'h04);
    join_direction(1);
    wait_symbols(0, 200);
    check_all(0);

    // overflow of each main reader, both directions bypassed, with the strobes first in step with the
    // word arrivals and then out of step
    bypass_direction(0, b);
    bypass_direction(1, b);
    for (int d = 0; d < 2; d++) begin
      overflow_main(d, 0);
      overflow_main(d, 1);
    end

    // clamped cross target fills: 8 - 100 gives 4 and 8 + 511 gives 480
    write_config(ADDR_CROSS_OFFSET, 32'h39C);
    join_direction(0);
    wait_symbols(0, 200);
    check_fills(0, 3, 8);
    bypass_direction(0, b);
    write_config(ADDR_CROSS_OFFSET, 32'h1FF);
    join_direction(0);
    wait_symbols(0, 200);
    check_fills(0, 3, 8);
    bypass_direction(0, b);

    // MAIN_FILL 0 acts as 1
    write_config(ADDR_MAIN_FILL + 1, 0);
    wait_symbols(1, 100);
    check_fills(1, 3, -1);
    stop_streams();
    drain();
    expect_events(0);
  endtask

  // strobe parity while the strobes follow the words
  int word_phase[2];

  // a main reader overflows under a word on every receiver cycle
  task automatic overflow_main(input int d, input bit out_of_step);
    int first_symbol;
    if (out_of_step) set_strobes_out_of_step(d);
    else word_phase[d] = strobe_phase(d, model[d].strobe.size() - 1);
    relock_allowed[d] = 1;
    first_symbol = model[d].strobe.size();
    set_pattern(d, "full");
    offer_budget[d] = 1000;
    wait (offer_budget[d] == 0);
    set_pattern(d, "sustained");
    wait_main_fill(d);
    expect_events(32'h1 << d);
    check_all(0);
    if (relock_allowed[d]) fail($sformatf("%s main reader did not move after its overflow", direction_name[d]));
    if (widest_spacing(d, first_symbol) > 32) fail($sformatf("%s strobes %0d cycles apart around its main overflow", direction_name[d], widest_spacing(d, first_symbol)));
    check_overflow_jump(d, first_symbol, out_of_step);
  endtask

  // parity of a strobe cycle against the cycle of the last word taken before it
  function automatic int strobe_phase(int d, int n);
    longint last;
    last = logs[d].written_by(model[d].strobe[n]) - 1;
    return int'((model[d].strobe[n] - logs[d].cycles[last]) % 2);
  endfunction

  // Strobes that a configuration copy restarts, with words waiting, keep the parity of the copy cycle
  // until the fill next falls to its target. Each try moves the copy by one more register cycle.
  task automatic set_strobes_out_of_step(input int d);
    logic [31:0] keep;
    int n;
    keep = image.main_fill[d];
    for (int attempt = 0; attempt < 8; attempt++) begin
      write_config(ADDR_MAIN_FILL + d, 40);
      wait_reg_cycles(attempt + 1);
      write_config(ADDR_MAIN_FILL + d, keep);
      wait_symbols(d, 4);
      n = model[d].strobe.size() - 1;
      while (n > 0 && model[d].strobe[n] - model[d].strobe[n - 1] <= 8) n--;
      if (verbose) $display("%0t: %s strobes restart at cycle %0d with phase %0d, word phase %0d", $realtime, direction_name[d],
                            model[d].strobe[n], strobe_phase(d, n), word_phase[d]);
      if (strobe_phase(d, n) != word_phase[d]) return;
    end
    fail($sformatf("%s strobes stayed in step with the words after eight configuration copies", direction_name[d]));
  endtask

  // The fill grows by a word every two core cycles and the reader strobes every four, so the fill
  // reaches 500 in the cycle of a strobe or the one before. The reader then moves to 500 - MAIN_FILL
  // words past that strobe's word, and the next word is seen before the next strobe is due.
  function automatic void check_overflow_jump(int d, int first_symbol, bit out_of_step);
    int target;
    int jumps;
    int at;
    longint skip;
    longint spacing;
    target = decode_config(image, d, taps).main_fill;
    jumps = 0;
    at = -1;
    for (int n = first_symbol + 1; n < main_of[d].size(); n++) begin
      if (main_of[d][n] != main_of[d][n - 1] + 1) begin
        jumps++;
        at = n;
      end
    end
    if (jumps != 1) begin
      fail($sformatf("%s main reader jumped %0d times around its overflow", direction_name[d], jumps));
      return;
    end
    skip = main_of[d][at] - main_of[d][at - 1];
    spacing = model[d].strobe[at] - model[d].strobe[at - 1];
    if (verbose)
      $display("%0t: %s overflow %s: word %0d to %0d, strobes %0d %0d %0d, phase %0d, word phase %0d", $realtime, direction_name[d],
               out_of_step ? "out of step" : "in step", main_of[d][at - 1], main_of[d][at], model[d].strobe[at - 2], model[d].strobe[at - 1],
               model[d].strobe[at], strobe_phase(d, at - 1), word_phase[d]);
    for (longint g = main_of[d][at] + target - 2; g < main_of[d][at] + target + 2; g++) begin
      if (g + 1 >= logs[d].size() || logs[d].cycles[g + 1] - logs[d].cycles[g] != 2) begin
        fail($sformatf("%s words came irregularly around its main overflow, so the jump cannot be judged", direction_name[d]));
        return;
      end
    end
    if (skip != 500 - target)
      fail($sformatf("%s main reader moved from word %0d to word %0d at its overflow, expected %0d words on (500 - MAIN_FILL)",
                     direction_name[d], main_of[d][at - 1], main_of[d][at], 500 - target));
    if (spacing != 4) fail($sformatf("%s strobes %0d cycles apart across its main overflow, expected 4", direction_name[d], spacing));
    if ((strobe_phase(d, at - 1) != word_phase[d]) != out_of_step)
      fail($sformatf("%s main overflow fell %s the words", direction_name[d], out_of_step ? "in step with" : "out of step with"));
  endfunction

  function automatic int widest_spacing(int d, int first);
    longint widest;
    widest = 0;
    for (int n = first + 1; n < model[d].strobe.size(); n++)
      if (model[d].strobe[n] - model[d].strobe[n - 1] > widest) widest = model[d].strobe[n] - model[d].strobe[n - 1];
    return int'(widest);
  endfunction

  // wait for the main fill to come back to its target after a burst
  task automatic wait_main_fill(input int d);
    logic [31:0] value;
    longint start;
    start = cycle;
    forever begin
      reg_read(ADDR_FILL + d, value);
      if (int'(value[9:0]) <= decode_config(image, d, taps).main_fill + 2) break;
      if (cycle - start > 40000) begin
        fail($sformatf("%s main fill stays at %0d", direction_name[d], value[9:0]));
        break;
      end
    end
  endtask

  // 9: bypass entry and exit by register, and frozen taps

  task automatic test_bypass();
    logic [31:0] value;
    int b;
    power_up();
    identify();
    clear_tap_sets();
    start_streams("sustained");
    wait_symbols(0, 40);
    join_both();
    wait_symbols(0, 400);
    bypass_direction(0, b);
    wait_symbols(0, 100);
    bypass_direction(1, b);
    wait_symbols(0, 100);
    join_both();
    wait_symbols(0, 300);

    bypass_direction(0, b);
    write_config(ADDR_CONTROL, image.control | 32'h4);
    join_direction(0);
    wait_symbols(0, 200);
    bypass_direction(0, b);
    write_config(ADDR_CONTROL, image.control & ~32'h4);
    write_config(ADDR_CONTROL, image.control | 32'h3);
    wait_state(1, ST_BYPASS, 400, value);
    take_bypass(1, 0, b);
    wait_symbols(0, 50);
    join_both();
    wait_symbols(0, 200);
    stop_streams();
    drain();
  endtask

  // 10: H delivers 100 symbols after V

  task automatic test_skew();
    power_up();
    identify();
    clear_tap_sets();
    write_config(ADDR_MAIN_FILL + 1, 108);
    write_config(ADDR_CROSS_OFFSET + 1, 32'h39C);
    write_config(ADDR_CROSS_OFFSET, 100);
    next_word[0] = -100;
    start_streams("sustained");
    wait_symbols(1, 40);
    join_both();
    wait_symbols(0, 1500);
    check_fills(0, 3, 12);
    check_fills(1, 3, 12);
    expect_power_below(0, 2500);
    expect_power_below(1, 2500);
    stop_streams();
    drain();
  endtask

  // 11: a low rate with irregular strobe spacings

  task automatic test_lowrate();
    int limits[4] = '{SEE_COEFFICIENTS, SEE_POWER, SEE_FINE, SEE_STEPS};
    int distance[$];
    int boundary[$];
    string names;
    real keep_period;
    coeffs_t saved;
    int b;

    // Each receiver cycle is close to two core cycles, so a strobe spacing is odd only when a receiver edge
    // falls within some picoseconds of a core edge. The core runs 1% fast against the receivers here, so
    // that odd spacings come at every phase and in every simulator.
    keep_period = core_period;
    core_period = rx_nominal / 2.02;
    power_up();
    identify();
    clear_tap_sets();
    write_config(ADDR_MU, 32'h55);

    // The uneven words give W = 4.7, so the main fills are raised to 16 for the rate term's margin with
    // FINE_RANGE 2. TKI 0 and RATE_SHIFT 7 pass every step of the fine offset into the read position. H reads
    // its cross stream a word late and V three words early (cross target fills 17 and 13), so the fine
    // offsets run to their upper and lower clamps.
    write_config(ADDR_MAIN_FILL, 16);
    write_config(ADDR_MAIN_FILL + 1, 16);
    write_config(ADDR_CROSS_OFFSET, 32'h001);
    write_config(ADDR_CROSS_OFFSET + 1, 32'h3FD);
    write_config(ADDR_TIMING_LOOP, {8'd2, 3'd0, 5'd7, 3'd0, 5'd0, 8'd0});
    start_streams("low");
    wait_symbols(0, 30);
    join_both();
    wait_symbols(0, 1500);
    expect_power_below(0, 3000);
    expect_power_below(1, 3000);

    // The saved taps come back with the fine offsets they were adapted with, more than a word either way, so
    // the restarts leave other fills than the targets.
    save_and_read(0, 32'h1, saved);
    save_and_read(1, 32'h2, saved);
    bypass_direction(0, b);
    bypass_direction(1, b);
    wait_symbols(0, 100);
    join_both();
    wait_symbols(0, 400);
    expect_power_below(0, 3000);
    expect_power_below(1, 3000);
    stop_streams();
    drain();
    check_all(1);
    for (int d = 0; d < 2; d++) begin
      int r;
      int target;
      int fill;
      r = restart_log_symbol[d][restart_log_symbol[d].size() - 1];
      target = restart_log_target[d][restart_log_target[d].size() - 1];
      fill = model[d].restart_fill(r, target);
      $display("%s restart at symbol %0d with fine offset %0d, restart fill %0d at cross target %0d", direction_name[d], r,
               model[d].fine_seen(model[d].strobe[r], r), fill, target);
      if (fill == target)
        fail($sformatf("%s restarted at its cross target fill, so the fine offset's part in the restart is not checked", direction_name[d]));
    end

    // the spacings must reach both sides of the coefficient, error power, fine offset and phase step visibility limits
    foreach (limits[k]) begin
      if (!(limits[k] - 1 inside {distance})) distance.push_back(limits[k] - 1);
      if (!(limits[k] inside {distance})) distance.push_back(limits[k]);
    end
    distance.sort();
    foreach (distance[k]) boundary.push_back(0);
    for (int d = 0; d < 2; d++) begin
      for (int n = 1; n < model[d].strobe.size(); n++) begin
        for (int j = n - 1; j >= 0 && model[d].strobe[n] - model[d].strobe[j] <= distance[distance.size() - 1]; j--)
          foreach (distance[k]) if (model[d].strobe[n] - model[d].strobe[j] == distance[k]) boundary[k]++;
      end
    end
    names = "strobe distances";
    foreach (distance[k]) names = {names, $sformatf(" %0d: %0d", distance[k], boundary[k])};
    $display("%s", names);
    foreach (boundary[k]) if (boundary[k] == 0) fail($sformatf("no strobe spacing of %0d cycles", distance[k]));
    core_period = keep_period;
  endtask

  // 12: the root and regional clock gates, counted by tb/gate_monitor.sv in the gates testbench

  string region_gate[6] = '{"u_root_gate", "u_gate_cross_h", "u_gate_cross_v", "u_gate_canc_h", "u_gate_canc_v", "u_gate_tap"};

  function automatic bit path_holds(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // edges passed so far by one of the six gates of clock_ctrl
  function automatic longint region_edges(int g);
    int found;
    longint edges;
    found = 0;
    edges = 0;
    foreach (gate_path[k]) begin
      if (path_holds(gate_path[k], {"u_clock_ctrl.", region_gate[g], "."})) begin
        found++;
        edges = gate_edges[k];
      end
    end
    if (found != 1) fail($sformatf("%0d clock gate cells named %s among %0d monitored", found, region_gate[g], gate_path.size()));
    return edges;
  endfunction

  task automatic expect_regions_closed(input string when);
    longint earlier[6];
    foreach (earlier[g]) earlier[g] = region_edges(g);
    wait_symbols(0, 200);
    foreach (earlier[g])
      if (region_edges(g) != earlier[g])
        fail($sformatf("%s passed %0d clock edges in 200 symbols with %s", region_gate[g], region_edges(g) - earlier[g], when));
  endtask

  task automatic test_gates();
    longint earlier[6];
    int b;
    power_up();
    identify();
    if (gate_path.size() == 0) begin
      fail("no clock gate monitor is bound, so the gates cannot be seen");
      return;
    end
    clear_tap_sets();
    start_streams("sustained");
    wait_symbols(0, 100);
    expect_regions_closed("both directions bypassed since the core reset");

    // every gate opens while both directions run
    join_both();
    wait_symbols(0, 100);
    foreach (earlier[g]) earlier[g] = region_edges(g);
    wait_symbols(0, 200);
    foreach (earlier[g])
      if (region_edges(g) == earlier[g]) fail($sformatf("%s passed no clock edge while both directions ran", region_gate[g]));

    bypass_direction(0, b);
    bypass_direction(1, b);
    wait_core_cycles(100);
    expect_regions_closed("both directions bypassed again");
    stop_streams();
    drain();
  endtask

  // 13: saves while both directions adapt at full rate

  task automatic test_saves();
    logic [31:0] value;
    coeffs_t saved;
    coeffs_t other;
    longint read_from;
    longint switched_on;
    int count;
    power_up();
    identify();
    reg_read(ADDR_BUILD, value);
    if (value !== 32'h0000_0306) fail($sformatf("BUILD reads %h, expected 00000306", value));
    clear_tap_sets();
    start_streams("sustained");
    wait_symbols(0, 40);
    join_both();
    start_streams("burst");
    wait_symbols(0, 200);
    check_all(0);

    // COMMAND saves of one direction, then of both
    for (int k = 0; k < 4; k++) begin
      for (int d = 0; d < 2; d++) begin
        wait_save_phase(d, (k + 2 * d) % 4);
        save_and_read(d, 32'h1 << d, saved);
      end
    end
    for (int k = 0; k < 2; k++) begin
      slow_core_ok = 1;
      command_save(2'b11);
      read_tap_set(0, 0, saved);
      read_tap_set(1, 0, other);
      slow_core_ok = 0;
      wait_core_cycles(120);
      check_before(last_save[0]);
      check_saved(0, saved, last_save[0]);
      check_saved(1, other, last_save[1]);
      check_all(0);
      mirror_saved(0, saved);
      mirror_saved(1, other);
    end

    // automatic saves every 128 strobes, each set read back before the next save
    write_config(ADDR_TAP_SET, {image.tap_set[31:12], 4'd7, image.tap_set[7:0]});
    for (int d = 0; d < 2; d++) begin
      wait_save_period(d);
      switched_on = cycle;
      write_config(ADDR_CONTROL, image.control | (32'h10 << d));
      for (int k = 0; k < 4; k++) begin
        wait_save_period(d);
        if (k == 3) write_config(ADDR_CONTROL, image.control & ~(32'h10 << d));
        read_from = cycle;
        read_tap_set(d, 0, saved);
        wait_core_cycles(120);
        check_all(0);
        check_saved(d, saved, save_behind(d, read_from));
        mirror_saved(d, saved);
      end
      count = automatic_saves(d, switched_on, cycle);
      if (count != 4) fail($sformatf("%s made %0d automatic saves in four periods", direction_name[d], count));
    end
    check_tap_words(0, 0);
    check_tap_words(1, 0);
    stop_streams();
    drain();
    check_all(1);
    check_save_edges();
  endtask

  // The saves must have met commits of their own direction in the first and last copy cycles and in the
  // cycles just outside them, and commits of the other direction in the copy cycles.
  function automatic void check_save_edges();
    int edges[5];
    string names[5] = '{"cycle c - 1 of a save", "cycle c of a save", "cycle c + TAPS - 1 of a save", "cycle c + TAPS of a save",
                        "the copy cycles of a save, by the other direction"};
    longint offset;
    foreach (edges[e]) edges[e] = 0;
    for (int d = 0; d < 2; d++) begin
      foreach (model[d].save_first[k]) begin
        for (int j = 0; j < model[d].state.size(); j++) begin
          if (model[d].state[j] != ST_RUN) continue;
          offset = model[d].commit_cycle(j) - model[d].save_first[k];
          if (offset == -1) edges[0]++;
          if (offset == 0) edges[1]++;
          if (offset == taps - 1) edges[2]++;
          if (offset == taps) edges[3]++;
        end
        for (int j = 0; j < model[1 - d].state.size(); j++) begin
          offset = model[1 - d].commit_cycle(j) - model[d].save_first[k];
          if (model[1 - d].state[j] == ST_RUN && offset >= 0 && offset < taps) edges[4]++;
        end
      end
      $display("%s: %0d saves, %0d automatic, %0d updates lost, %0d of them changing the coefficients", direction_name[d],
               model[d].save_first.size(), automatic_saves(d, 0, cycle), model[d].skipped_total, model[d].skipped_visible);
      if (model[d].skipped_visible < 8) fail($sformatf("%s saves met %0d updates that changed the coefficients, fewer than 8", direction_name[d], model[d].skipped_visible));
    end
    foreach (edges[e]) begin
      $display("commits in %s: %0d", names[e], edges[e]);
      if (edges[e] == 0) fail($sformatf("no commit fell in %s", names[e]));
    end
  endfunction

  // 14: tap store accesses while both directions save on every strobe, then on every second one

  function automatic coeffs_t ramp_coeffs(int first_i, int step_i, int first_q, int step_q);
    coeffs_t coeffs;
    coeffs = zero_coeffs();
    for (int k = 0; k < taps; k++) begin
      coeffs.i[k] = first_i + k * step_i;
      coeffs.q[k] = first_q + k * step_q;
    end
    return coeffs;
  endfunction

  function automatic logic [31:0] coefficient_word(coeffs_t coeffs, int k);
    return {coeffs.q[k][15:0], coeffs.i[k][15:0]};
  endfunction

  int longest_access;

  task automatic timed_tap_access(input bit write, input int word, input logic [31:0] data, output logic [31:0] value,
                                  output bit answered);
    string kind;
    if (write) kind = "write";
    else kind = "read";
    reg_access(write, ADDR_TAP_STORE + 16'(word), data, value, answered);
    if (!answered) fail($sformatf("tap store %s of %h not answered while both directions save at SAVE_EXP %0d", kind, ADDR_TAP_STORE + 16'(word),
                                  image.tap_set[11:8]));
    else if (last_latency > longest_access) longest_access = last_latency;
  endtask

  task automatic test_tap_access();
    logic [31:0] value;
    logic [31:0] expected;
    coeffs_t running[2];
    bit answered;
    int set;
    int stored;
    power_up();
    identify();
    write_config(ADDR_FADE_THRESHOLD, 32'hFFFF);
    running[0] = ramp_coeffs(240, -60, -90, 30);
    running[1] = ramp_coeffs(-180, 50, 130, -40);
    for (int d = 0; d < 2; d++) begin
      write_tap_set(d, 0, running[d]);
      for (int k = 0; k < taps; k++) begin
        write_tap(tap_address(d, 1, k), 32'h5AFE_0000 + tap_address(d, 1, k));
        write_tap(tap_address(d, 2, k), 32'h5AFE_0000 + tap_address(d, 2, k));
      end
    end
    write_config(ADDR_CONTROL, 32'h0F);
    start_streams("near_full");
    wait_symbols(0, 40);
    join_both();
    wait_symbols(0, 100);
    check_all(0);

    for (int exponent = 0; exponent < 2; exponent++) begin
      set = exponent + 1;
      write_config(ADDR_TAP_SET, {20'd0, 4'(exponent), 1'b0, 3'(set), 1'b0, 3'(set)});
      // Saves that queue behind each other cannot be placed to the cycle, and frozen directions lose no
      // update to them, so the model is not told of the automatic saves.
      reg_write_word(ADDR_CONTROL, 32'h3C);
      image.control = 32'h3C;
      wait_core_cycles(600);
      longest_access = 0;
      stored = 0;

      // the sets stored by the saves
      for (int k = 0; k < taps; k++) begin
        for (int d = 0; d < 2; d++) begin
          timed_tap_access(0, tap_address(d, set, k), 0, value, answered);
          if (!answered) return;
          if (value === coefficient_word(running[d], k)) stored++;
          else fail($sformatf("%s set %0d tap %0d reads %h at SAVE_EXP %0d, not the running tap %h that the automatic saves store",
                              direction_name[d], set, k, value, exponent, coefficient_word(running[d], k)));
        end
      end

      // writes and reads of a set that no save touches
      for (int k = 0; k < taps; k++) begin
        expected = 32'h7000_0000 + 16 * exponent + k;
        timed_tap_access(1, tap_address(0, 7, k), expected, value, answered);
        if (!answered) return;
        tap_mirror[tap_address(0, 7, k)] = expected;
        tap_known[tap_address(0, 7, k)] = 1;
        timed_tap_access(0, tap_address(0, 7, k), 0, value, answered);
        if (!answered) return;
        if (value !== expected) fail($sformatf("tap store word %h reads %h after writing %h", tap_address(0, 7, k), value, expected));
      end

      // a stored word overwritten over the register port is stored again by the next save
      timed_tap_access(1, tap_address(0, set, 0), 32'h5AFE_0000, value, answered);
      if (!answered) return;
      wait_core_cycles(100);
      timed_tap_access(0, tap_address(0, set, 0), 0, value, answered);
      if (!answered) return;
      if (value !== coefficient_word(running[0], 0))
        fail($sformatf("H set %0d tap 0 reads %h 100 cycles after it was overwritten, so the automatic saves stopped", set, value));

      reg_write_word(ADDR_CONTROL, 32'h0C);
      image.control = 32'h0C;
      for (int d = 0; d < 2; d++) for (int k = 0; k < 16; k++) tap_known[tap_address(d, set, k)] = 0;
      $display("SAVE_EXP %0d: %0d tap store accesses, the longest answered after %0d cycles; set %0d holds the running taps in %0d of %0d words",
               exponent, 4 * taps + 2, longest_access, set, stored, 2 * taps);
    end
    stop_streams();
    drain();
  endtask

  // 15: core resets that fall while the answer of a core read crosses to the register clock

  task automatic test_reset_answer();
    logic [31:0] value;
    longint read_cycle;
    power_up();
    identify();
    write_tap(tap_address(0, 3, 2), 32'h1234_5678);
    start_streams("sustained");
    wait_symbol_count(1, 32'h7A, value, read_cycle);
    reg_read(ADDR_SYMBOLS + 1, value);
    answer_sweep(ADDR_SYMBOLS + 1, last_latency);
    reg_read(ADDR_TAP_STORE + tap_address(0, 3, 2), value);
    answer_sweep(ADDR_TAP_STORE + tap_address(0, 3, 2), last_latency);
    stop_streams();
    drain();
  endtask

  task automatic wait_symbol_count(input int d, input logic [31:0] count, output logic [31:0] value, output longint read_cycle);
    longint start;
    start = cycle;
    forever begin
      read_cycle = cycle;
      reg_read(ADDR_SYMBOLS + d, value);
      if (value !== 32'hFFFF_FFFF && value >= count) break;
      if (cycle - start > 20000) begin
        fail($sformatf("SYMBOLS_%s stays at %0d", direction_name[d], value));
        break;
      end
    end
  endtask

  // One read of an address for each core reset, which falls from one to latency register cycles after the
  // edge that takes the read, in steps of 3 ns. The answer must be the error status with CORE_ERROR set, or
  // the value from before the reset: a count of at least the one read just before, or the stored word.
  task automatic answer_sweep(input logic [15:0] address, input int latency);
    logic [31:0] previous;
    logic [31:0] most;
    logic [31:0] value;
    logic [31:0] status;
    longint previous_cycle;
    real delay;
    bit answered;
    bit count;
    int steps;
    int error_answers;
    count = address == ADDR_SYMBOLS + 1;
    steps = 0;
    error_answers = 0;
    forever begin
      delay = reg_period + 0.002 + 3.0 * steps;
      if (delay > latency * reg_period) break;
      wait_symbol_count(1, 32'h7A, previous, previous_cycle);
      if (!count) previous = tap_mirror[address[7:0]];
      fork
        reg_access(0, address, 0, value, answered);
        begin
          wait (reg_req === 1'b1);
          @(posedge reg_clk);
          #(delay);
          assert_core_reset();
          repeat (4) @(posedge reg_clk);
          @(negedge reg_clk);
          #(reg_period / 4.0);
          release_core_reset();
        end
      join
      wait_reg_cycles(6);
      reg_read(ADDR_REG_STATUS, status);
      // strobes come at least four cycles apart
      most = count ? previous + 32'((core_reset_cycle - previous_cycle) / 4 + 1) : previous;
      steps++;
      if (value === 32'hFFFF_FFFF) begin
        error_answers++;
        if (status[0] !== 1'b1)
          fail($sformatf("read of %h with a core reset %0.3f ns after the edge that took it answered FFFFFFFF with REG_STATUS %h", address,
                         delay, status));
      end else if (!answered || value < previous || value > most) begin
        fail($sformatf("read of %h with a core reset %0.3f ns after the edge that took it answered %h with REG_STATUS %h, expected FFFFFFFF with CORE_ERROR or %h to %h",
                       address, delay, value, status, previous, most));
      end
      if (status[0]) reg_write_word(ADDR_REG_STATUS, 1);
    end
    $display("%h: %0d reads with a core reset %0.0f to %0.0f ns after the edge that took them, %0d answered with the error status", address,
             steps, reg_period, latency * reg_period, error_answers);
  endtask

  // 16: configuration written while the register side still sees the core in reset

  task automatic test_config_copy();
    logic [31:0] value;
    coeffs_t first_set;
    coeffs_t second_set;
    coeffs_t saved;
    int longest;
    int b;
    power_up();
    identify();
    clear_tap_sets();
    first_set = ramp_coeffs(300, -70, 160, -50);
    second_set = ramp_coeffs(-220, 60, -140, 45);
    write_tap_set(0, 1, first_set);
    write_tap_set(0, 2, second_set);
    write_tap_set(0, 3, zero_coeffs());
    write_tap_set(1, 4, ramp_coeffs(180, -40, 210, -55));
    write_tap_set(1, 5, ramp_coeffs(-90, 20, -60, 25));
    write_config(ADDR_TAP_SET, {image.tap_set[31:7], 3'd4, 1'b0, 3'd1});
    write_config(ADDR_CONTROL, 32'h0F);
    start_streams("sustained");
    wait_symbols(0, 40);
    join_both();
    wait_symbols(0, 200);
    check_all(0);

    // a core reset alone, with TAP_SET_H = 2 written as it ends
    pulse_core_reset(4);
    write_config(ADDR_TAP_SET, {image.tap_set[31:3], 3'd2});
    if (last_latency > 2) fail($sformatf("TAP_SET written as the core reset ended was answered after %0d cycles, not at once", last_latency));
    after_core_reset_join();

    // H is frozen, so a save into set 3 shows which set it reloaded
    write_config(ADDR_TAP_SET, {image.tap_set[31:3], 3'd3});
    slow_core_ok = 1;
    command_save(2'b01);
    read_tap_set(0, 3, saved);
    slow_core_ok = 0;
    if (model[0].same_taps(saved, first_set)) fail("H restarted with set 1 from before the core reset, not with set 2 written as it ended");
    else if (!model[0].same_taps(saved, second_set)) fail("H restarted with neither set 1 nor set 2");
    wait_core_cycles(120);
    check_before(last_save[0]);
    check_saved(0, saved, last_save[0]);
    check_all(0);
    mirror_saved(0, saved);

    // BYPASS_V written as the next core reset ends: V never leaves BYPASS, so its taps keep their reset value of zero
    pulse_core_reset(4);
    write_config(ADDR_CONTROL, image.control | 32'h2);
    if (last_latency > 2) fail($sformatf("CONTROL written as the core reset ended was answered after %0d cycles, not at once", last_latency));
    slow_core_ok = 1;
    wait_state_in(0, 4'b1001, 20000, value);
    take_restart(0);
    wait_state(0, ST_RUN, 600, value);
    take_join(0);
    read_state(1, value);
    if (value[1:0] != ST_BYPASS) fail($sformatf("STATE_V %h after BYPASS_V was written as the core reset ended", value));
    write_config(ADDR_TAP_SET, {image.tap_set[31:7], 3'd5, image.tap_set[3:0]});
    command_save(2'b10);
    read_tap_set(1, 5, saved);
    slow_core_ok = 0;
    mirror_saved(1, saved);
    if (!model[1].same_taps(saved, zero_coeffs()))
      fail($sformatf("V saved tap 0 as (%0d,%0d) after a core reset that ended with BYPASS_V written, so it left BYPASS before the copy",
                     saved.i[0], saved.q[0]));
    wait_symbols(0, 100);
    check_all(0);

    // REG_STATUS read in each register cycle after a core reset ends, with both directions bypassed
    bypass_direction(0, b);
    longest = 0;
    for (int k = 0; k < 8; k++) begin
      pulse_core_reset(4);
      wait_reg_cycles(k);
      reg_read(ADDR_REG_STATUS, value);
      if (value[1] && last_latency > 2)
        fail($sformatf("REG_STATUS %h read %0d cycles after a core reset answered after %0d cycles", value, k, last_latency));
      if (last_latency > longest) longest = last_latency;
      if (value[0]) reg_write_word(ADDR_REG_STATUS, 1);
      wait_reg_cycles(10);
    end
    $display("REG_STATUS read 0 to 7 cycles after a core reset ends: answered after at most %0d cycles", longest);
    stop_streams();
    drain();
  endtask

  // 17: a receiver reset of each stream while both directions cancel

  // rms distance of the canceled outputs from the symbols sent, over count outputs from a symbol
  function automatic real residual(int d, int first, int count);
    real sum;
    real sent_i;
    real sent_q;
    int used;
    cplx_t y;
    sum = 0.0;
    used = 0;
    for (int n = (first < 0) ? 0 : first; n < first + count && n < main_of[d].size(); n++) begin
      if (!model[d].canceled(n)) continue;
      sources[d].clean(d, 2 * sent_word[d][main_of[d][n]], sent_i, sent_q);
      y = unpack_sample(observed[d][n]);
      sum += (real'(y.i) - sent_i) * (real'(y.i) - sent_i) + (real'(y.q) - sent_q) * (real'(y.q) - sent_q);
      used++;
    end
    return (used == 0) ? -1.0 : $sqrt(sum / used);
  endfunction

  // A receiver reset while the transmitter goes on at its own pace, so the words offered in the reset are
  // lost and the stream keeps its timing against the other one.
  task automatic rx_reset_in_stream(input int d, input int length);
    @(posedge rx_clk[d]);
    #(rx_nominal / 4.0);
    rx_rst_n[d] = 0;
    logs[d].start_epoch();
    main_alternative[d].push_back(logs[d].size());
    alternative_after[d].push_back(cycle);
    repeat (length) @(posedge rx_clk[d]);
    #(rx_nominal / 4.0);
    rx_rst_n[d] = 1;
  endtask

  // one path of the other polarization, on time, with no rotation
  function automatic void set_leakage(real gain);
    for (int d = 0; d < 2; d++) begin
      sources[d].cross_gain = gain;
      sources[d].channel = '{0.0, 1.0, 0.0};
      sources[d].cross_delay = 0;
      sources[d].cross_angle = 0.0;
      sources[d].cross_drift = 0.0;
    end
  endfunction

  task automatic test_rx_realign();
    logic [31:0] earlier[2];
    logic [31:0] value;
    real level[2];
    real after;
    longint reset_cycle;
    int first;
    int b;
    bit restarted;

    // both receivers at the same rate, drift_cancel has them apart
    rx_ppm[1] = rx_ppm[0];
    power_up();
    identify();

    // each word holds its own symbol and 0.13 of the other polarization's symbol of the same instant
    set_leakage(0.13);
    clear_tap_sets();
    write_config(ADDR_CROSS_OFFSET, 32'h3FF);
    write_config(ADDR_CROSS_OFFSET + 1, 32'h3FF);
    start_streams("sustained");
    wait_symbols(0, 40);
    join_both();
    repeat (20) begin
      wait_core_cycles(2000);
      check_all(0);
    end

    for (int x = 0; x < 2; x++) begin
      for (int d = 0; d < 2; d++) begin
        level[d] = residual(d, checked[d] - 1000, 1000);
        reg_read(ADDR_RESTART_SYMBOL + d, earlier[d]);
      end
      fork
        rx_reset_in_stream(x, 6);
        wait_flag(x, STATE_REALIGN, 2000, value);
      join
      follow_new_restart(1 - x, earlier[1 - x], restarted);
      if (!restarted) return;
      follow_new_restart(x, earlier[x], restarted);

      // the directions start again from the zero taps of set 0 and converge within 800 symbols of their join
      wait_symbols(x, 2000);
      check_all(0);
      for (int d = 0; d < 2; d++) begin
        after = residual(d, checked[d] - 1000, 1000);
        $display("rx%s reset: %s residual %0.0f rms before it, %0.0f after it", direction_name[x], direction_name[d], level[d], after);
        if (after < 0.0 || after > 1000.0)
          fail($sformatf("%s residual %0.0f rms after the rx%s reset, above 1000 (%0.0f before it)", direction_name[d], after,
                         direction_name[x], level[d]));
      end
      if (!restarted) return;

      // At this run's phases no strobe falls while the receiver's flag is set, so REALIGN takes effect at the
      // first strobe after the release. A strobe in the flag's second cycle would take it there instead.
      reset_cycle = alternative_after[x][alternative_after[x].size() - 1];
      for (first = 0; first < model[x].strobe.size() && model[x].strobe[first] <= reset_cycle + 8; first++) ;
      b = model[x].bypass_events[model[x].bypass_events.size() - 1];
      if (b != first) fail($sformatf("%s entered BYPASS at symbol %0d, not at its first strobe after its receiver reset (symbol %0d)",
                                     direction_name[x], b, first));
    end
    stop_streams();
    drain();
  endtask

  // 18: both directions cancel with the receivers 200 ppm apart, for 600,000 cycles

  // rms distance of the main symbols from the symbols sent, the interference left without cancellation
  function automatic real leakage(int d, int first, int count);
    real sum;
    real sent_i;
    real sent_q;
    cplx_t m;
    sum = 0.0;
    for (int n = first; n < first + count; n++) begin
      sources[d].clean(d, 2 * sent_word[d][main_of[d][n]], sent_i, sent_q);
      m = unpack_sample(logs[d].sample0(main_of[d][n]));
      sum += (real'(m.i) - sent_i) * (real'(m.i) - sent_i) + (real'(m.q) - sent_q) * (real'(m.q) - sent_q);
    end
    return (count <= 0) ? -1.0 : $sqrt(sum / count);
  endfunction

  task automatic test_drift_cancel();
    int window_edge[2][$];
    int windows;
    int count;
    real level;
    real uncanceled;
    longint window_start;
    longint bypass_start;
    coeffs_t saved[2];
    logic [31:0] value;
    int b;
    int rejoin[2];
    int rejoin_symbols;
    windows = 6;
    rejoin_symbols = 500;
    void'($value$plusargs("windows=%d", windows));
    power_up();
    identify();

    // 4-QAM symbols, each word with 0.13 of the other polarization's symbol of the same instant
    set_leakage(0.13);
    for (int d = 0; d < 2; d++) sources[d].bits = 1;
    clear_tap_sets();
    write_config(ADDR_QAM, 32'h11);
    write_config(ADDR_MAIN_FILL, 17);
    write_config(ADDR_MAIN_FILL + 1, 17);
    write_config(ADDR_CROSS_OFFSET, 32'h3FF);
    write_config(ADDR_CROSS_OFFSET + 1, 32'h3FF);
    start_streams("sustained");
    wait_symbols(0, 40);
    join_both();
    repeat (4) begin
      wait_core_cycles(10000);
      check_all(0);
    end

    // windows of 100,000 cycles, each edge taken at the symbol count of its cycle
    for (int d = 0; d < 2; d++) window_edge[d].push_back(observed[d].size());
    window_start = cycle;
    repeat (windows) begin
      repeat (10) begin
        wait_core_cycles(10000);
        check_all(0);
      end
      for (int d = 0; d < 2; d++) window_edge[d].push_back(observed[d].size());
    end

    // Both directions save, stay bypassed for 20,000 cycles while the streams go on drifting, and restart
    // from the saved taps. The interference must be where the taps left it when they join. The residual is
    // taken over the first 500 symbols after each join, because the taps adapt to a misplaced interference
    // within a few hundred symbols and a longer window hides the restart's error.
    slow_core_ok = 1;
    command_save(2'b11);
    read_tap_set(0, tap_set_of(0), saved[0]);
    read_tap_set(1, tap_set_of(1), saved[1]);
    slow_core_ok = 0;
    wait_core_cycles(120);
    check_before(last_save[0]);
    for (int d = 0; d < 2; d++) check_saved(d, saved[d], last_save[d]);
    check_all(0);
    for (int d = 0; d < 2; d++) mirror_saved(d, saved[d]);
    write_config(ADDR_CONTROL, image.control | 32'h3);
    for (int d = 0; d < 2; d++) begin
      wait_state(d, ST_BYPASS, 400, value);
      take_bypass(d, 0, b);
    end
    bypass_start = cycle;
    while (cycle < bypass_start + 20000) begin
      wait_core_cycles(5000);
      check_all(0);
    end
    join_both();
    for (int d = 0; d < 2; d++) begin
      rejoin[d] = expected_join[d];
      while (observed[d].size() < rejoin[d] + rejoin_symbols) begin
        wait_core_cycles(2000);
        check_all(0);
      end
    end
    stop_streams();
    drain();
    check_all(1);

    for (int d = 0; d < 2; d++) begin
      for (int w = 0; w <= windows; w++) begin
        // the last entry is the whole run
        int first;
        int last;
        first = (w < windows) ? window_edge[d][w] : window_edge[d][0];
        last = (w < windows) ? window_edge[d][w + 1] : window_edge[d][windows];
        if (last > main_of[d].size()) last = main_of[d].size();
        count = 0;
        for (int n = first; n < last; n++) if (model[d].canceled(n)) count++;
        level = residual(d, first, last - first);
        uncanceled = leakage(d, first, last - first);
        if (w < windows)
          $display("%s cycles %0d to %0d: residual %0.0f rms over %0d symbols, %0.0f without cancellation", direction_name[d],
                   window_start + 100000 * w, window_start + 100000 * (w + 1), level, last - first, uncanceled);
        else
          $display("%s whole run: residual %0.0f rms over %0d symbols, %0.0f without cancellation", direction_name[d], level,
                   last - first, uncanceled);
        if (count != last - first)
          fail_figure($sformatf("%s canceled %0d of %0d symbols from symbol %0d", direction_name[d], count, last - first, first));
        if (level < 0.0 || level > 1000.0)
          fail_figure($sformatf("%s residual %0.0f rms from symbol %0d to %0d, above 1000", direction_name[d], level, first, last - 1));
      end
    end

    for (int d = 0; d < 2; d++) begin
      int r;
      int target;
      r = restart_log_symbol[d][restart_log_symbol[d].size() - 1];
      target = restart_log_target[d][restart_log_target[d].size() - 1];
      count = 0;
      for (int n = rejoin[d]; n < rejoin[d] + rejoin_symbols && n < main_of[d].size(); n++) if (model[d].canceled(n)) count++;
      level = residual(d, rejoin[d], rejoin_symbols);
      uncanceled = leakage(d, rejoin[d], rejoin_symbols);
      $display("%s restart at symbol %0d with fine offset %0d, restart fill %0d at cross target %0d: %s", direction_name[d], r,
               model[d].fine_seen(model[d].strobe[r], r), model[d].restart_fill(r, target), target,
               $sformatf("residual %0.0f rms over %0d symbols from the join at %0d, %0.0f without cancellation", level, rejoin_symbols,
                         rejoin[d], uncanceled));
      if (count != rejoin_symbols)
        fail_figure($sformatf("%s canceled %0d of the %0d symbols from its join at symbol %0d", direction_name[d], count, rejoin_symbols, rejoin[d]));
      if (level < 0.0 || level > 1000.0)
        fail_figure($sformatf("%s residual %0.0f rms over the %0d symbols from its join at symbol %0d after the restart, above 1000",
                              direction_name[d], level, rejoin_symbols, rejoin[d]));
    end
  endtask

  // 19: the cross fill of both directions under uneven words and a 200 ppm rate difference

  // peak-to-peak deviation of a pattern's words from even spacing, in word periods
  function automatic real pattern_spread(int d);
    int words;
    int k;
    real period;
    real deviation;
    real low;
    real high;
    int first;
    words = 0;
    first = -1;
    for (int i = 0; i < pattern[d].size(); i++) begin
      if (!pattern[d][i]) continue;
      if (first < 0) first = i;
      words++;
    end
    period = real'(pattern[d].size()) / real'(words);
    low = 0.0;
    high = 0.0;
    k = 0;
    for (int i = 0; i < pattern[d].size(); i++) begin
      if (!pattern[d][i]) continue;
      deviation = real'(i - first) - real'(k) * period;
      if (deviation < low) low = deviation;
      if (deviation > high) high = deviation;
      k++;
    end
    return (high - low) / period;
  endfunction

  real fill_lower;
  real fill_upper;
  int fill_next[2];
  int fill_lowest[2];
  int fill_highest[2];
  int fill_count[2];
  int fill_outside[2];

  // the fills of processed strobes before a cycle against the bound, from the model's fill of each strobe
  function automatic void check_fill_bound(int d, longint last_cycle);
    int fill;
    while (fill_next[d] < model[d].a_next && model[d].strobe[fill_next[d]] < last_cycle) begin
      fill = model[d].fill_at[fill_next[d]];
      if (fill >= 0) begin
        fill_count[d]++;
        if (fill < fill_lowest[d]) fill_lowest[d] = fill;
        if (fill > fill_highest[d]) fill_highest[d] = fill;
        if (real'(fill) < fill_lower || real'(fill) >= fill_upper) begin
          fill_outside[d]++;
          if (fill_outside[d] <= 10)
            fail_figure($sformatf("%s cross fill %0d at symbol %0d (strobe cycle %0d), outside %0.2f to %0.2f", direction_name[d], fill,
                                  fill_next[d], model[d].strobe[fill_next[d]], fill_lower, fill_upper));
        end
      end
      fill_next[d]++;
    end
  endfunction

  function automatic string event_names(logic [31:0] value);
    string names[6] = '{"main overflow H", "main overflow V", "cross overflow H", "cross overflow V", "cross underflow H",
                        "cross underflow V"};
    string text;
    text = "";
    for (int k = 0; k < 6; k++) if (value[k]) text = (text == "") ? names[k] : {text, ", ", names[k]};
    return text;
  endfunction

  task automatic test_fill_bound();
    // the rate term's peak error under a 200 ppm drift at RATE_SHIFT 12, in words
    real drift_peak = 0.60;
    longint length;
    longint start;
    longint stop_cycle;
    real spread[2];
    real width;
    real margin;
    int target;
    int events;
    int read_direction[$];
    int read_fill[$];
    longint read_cycle[$];
    int read_low[2];
    int read_high[2];
    logic [31:0] value;
    logic [31:0] restart[2];
    length = 4000000;
    void'($value$plusargs("cycles=%d", length));
    power_up();
    identify();
    for (int d = 0; d < 2; d++) for (int set = 0; set < 8; set++) write_tap_set(d, set, zero_coeffs());
    write_config(ADDR_FADE_THRESHOLD, 32'hFFFF);
    write_config(ADDR_TIMING_LOOP, {8'd0, 3'd0, 5'd12, 3'd0, 5'd6, 8'd0});
    write_config(ADDR_CONTROL, 32'h0F);
    set_pattern(0, "pairs");
    set_pattern(1, "pairs");
    wait_symbols(0, 40);
    join_both();
    for (int d = 0; d < 2; d++) reg_read(ADDR_RESTART_SYMBOL + d, restart[d]);

    // W from the words of both receivers, FINE_RANGE 0
    for (int d = 0; d < 2; d++) spread[d] = pattern_spread(d);
    width = 1.0 + 0.5 + spread[0] + spread[1];
    margin = drift_peak + 1.64 * width;
    target = decode_config(image, 0, taps).cross_target;
    fill_lower = real'(target) - margin;
    fill_upper = real'(target) + margin + 1.0;
    $display("word spread H %0.3f, V %0.3f word periods; W = %0.3f, B = %0.3f; bound %0.2f <= fill < %0.2f at T = %0d",
             spread[0], spread[1], width, margin, fill_lower, fill_upper, target);

    for (int d = 0; d < 2; d++) begin
      fill_next[d] = 0;
      fill_lowest[d] = 1 << 30;
      fill_highest[d] = -1;
      fill_count[d] = 0;
      fill_outside[d] = 0;
      read_low[d] = 1 << 30;
      read_high[d] = -1;
    end
    events = 0;
    start = cycle;
    while (cycle < start + length) begin
      wait_core_cycles(20000);
      check_all(0);
      for (int d = 0; d < 2; d++) begin
        check_fill_bound(d, cycle);
        reg_read(ADDR_FILL + d, value);
        read_direction.push_back(d);
        read_fill.push_back(int'(value[25:16]));
        read_cycle.push_back(forward_cycle + 3);
      end
      reg_read(ADDR_EVENTS, value);
      if (value[5:0] != 0) begin
        events++;
        if (events <= 10) fail_figure($sformatf("EVENTS %b (%s) after %0d cycles", value[5:0], event_names(value), cycle - start));
        reg_write_word(ADDR_EVENTS, value);
      end
    end
    if (events > 0) fail_figure($sformatf("EVENTS set in %0d of the reads", events));
    for (int d = 0; d < 2; d++) begin
      reg_read(ADDR_RESTART_SYMBOL + d, value);
      if (value !== restart[d])
        fail_figure($sformatf("%s restarted at symbol %0d after its first restart at %0d", direction_name[d], value, restart[d]));
    end
    stop_cycle = cycle;
    stop_streams();
    drain();
    check_all(1);

    // The zero taps keep the read position out of the outputs, so the fill registers stand in for them. The
    // core takes a read three cycles after the forwarding edge, and each read must give the model's fill there.
    foreach (read_fill[k]) begin
      int d;
      d = read_direction[k];
      if (read_fill[k] < read_low[d]) read_low[d] = read_fill[k];
      if (read_fill[k] > read_high[d]) read_high[d] = read_fill[k];
      if (model[d].fill_in(read_cycle[k]) != read_fill[k])
        fail($sformatf("FILL_%s reads cross fill %0d in cycle %0d, the model has %0d", direction_name[d], read_fill[k], read_cycle[k],
                       model[d].fill_in(read_cycle[k])));
    end
    for (int d = 0; d < 2; d++) begin
      check_fill_bound(d, stop_cycle);
      $display("%s cross fill from %0d to %0d over %0d processed strobes in %0d cycles, %0d outside the bound; FILL_%s reads from %0d to %0d",
               direction_name[d], fill_lowest[d], fill_highest[d], fill_count[d], stop_cycle - start, fill_outside[d], direction_name[d],
               read_low[d], read_high[d]);
      if (fill_count[d] == 0) fail_figure($sformatf("%s processed no strobe", direction_name[d]));
    end
  endtask

  // a run may list several tests, separated by commas, which follow each other in one simulation
  function automatic void split_tests(string list, ref string names[$]);
    int start;
    names.delete();
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic run_test();
    foreach (tests[k]) run_one(tests[k]);
  endtask

  task automatic run_one(input string name);
    case (name)
      "sustained": test_sustained();
      "idle": test_idle();
      "resets": test_resets();
      "reset_transfer": test_reset_transfer();
      "loss": test_loss();
      "fade": test_fade();
      "registers": test_registers();
      "faults": test_faults();
      "bypass": test_bypass();
      "skew": test_skew();
      "lowrate": test_lowrate();
      "gates": test_gates();
      "saves": test_saves();
      "tap_access": test_tap_access();
      "reset_answer": test_reset_answer();
      "config_copy": test_config_copy();
      "rx_realign": test_rx_realign();
      "drift_cancel": test_drift_cancel();
      "fill_bound": test_fill_bound();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // watchdog and result

  initial begin
    real limit_us;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 9.411;
    if (!$value$plusargs("test=%s", test)) test = "sustained";
    verbose = $test$plusargs("verbose");
    rx_nominal = 18.821;
    rx_ppm[0] = 100.0;
    rx_ppm[1] = -100.0;
    reg_period = 40.0;
    core_start_ps = 1000;
    rx_start_ps[0] = 3100;
    rx_start_ps[1] = 5300;
    reg_start_ps = 2300;
    split_tests(test, tests);
    limit_us = 0.0;
    foreach (tests[k]) begin
      case (tests[k])
        "idle": limit_us += 4000.0;
        "drift_cancel": limit_us += 10000.0;
        "fill_bound": limit_us += 45000.0;
        default: limit_us += 2000.0;
      endcase
    end
    void'($value$plusargs("limit_us=%f", limit_us));
    fork
      begin
        #(limit_us * 1000.0);
        $display("ERROR: watchdog after %0.0f us in test %s", limit_us, test);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    run_test();
    check_all(1);
    check_save_spacing();
    for (int d = 0; d < 2; d++) begin
      finish_direction(d);
      if (unchecked[d] > 0) begin
        string reasons;
        reasons = "";
        foreach (model[d].lost_reason[k]) reasons = {reasons, " ", model[d].lost_reason[k], ";"};
        if (unchecked_allowed) note($sformatf("%0d canceled %s symbols not predicted:%s", unchecked[d], direction_name[d], reasons));
        else fail($sformatf("%0d canceled %s symbols not predicted:%s", unchecked[d], direction_name[d], reasons));
      end
      errors += model[d].errors;
    end
    $display("%s: %0d H and %0d V symbols checked, %0d words offered", test, total_checked[0] + checked[0], total_checked[1] + checked[1],
             logs[0].size() + logs[1].size());
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
