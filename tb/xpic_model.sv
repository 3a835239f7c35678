package xpic_model;

  localparam int MAX_TAPS = 14;
  localparam int LINE_SIZE = MAX_TAPS + 4;

  // visibility of one symbol's updates, in core cycles after its strobe
  localparam int SEE_COEFFICIENTS = 12;
  localparam int SEE_POWER = 26;
  localparam int SEE_FINE = 27;
  localparam int SEE_STEPS = 27;

  // coefficient commit, in core cycles after the strobe, one later when a strobe falls on STRADDLE
  localparam int COMMIT = 28;
  localparam int STRADDLE = 11;

  // an automatic save copies its first tap in this cycle of its symbol
  localparam int AUTO_SAVE_START = 3;

  // a word taken by a receiver is counted in the core within this many core cycles
  localparam int LAG_MAX = 14;

  // The synchronized write pointer of core cycle c counts the words whose writing receiver edge saw a cycle
  // count of at most c - POINTER_LAG. The fill register, which the rate term takes, is a cycle later.
  localparam int POINTER_LAG = 5;
  localparam int FILL_LAG = POINTER_LAG + 1;

  typedef enum int {
    ST_RUN = 0,
    ST_BYPASS = 1,
    ST_RELOAD = 2,
    ST_SETTLE = 3
  } state_t;

  typedef struct {
    int i;
    int q;
  } cplx_t;

  typedef struct {
    int i[MAX_TAPS];
    int q[MAX_TAPS];
  } coeffs_t;

  typedef struct {
    int taps;
    int qam_bits;
    int mu;
    int tki;
    int rate_shift;
    int fine_range;
    int pkp;
    int pki;
    int fade_threshold;
    int acq_symbols;
    bit freeze;
    int main_fill;
    int cross_target;
  } direction_config_t;

  // register image kept by the testbench, by word address
  typedef struct {
    logic [31:0] control;
    logic [31:0] qam;
    logic [31:0] mu;
    logic [31:0] main_fill[2];
    logic [31:0] cross_offset[2];
    logic [31:0] timing_loop;
    logic [31:0] phase_loop;
    logic [31:0] fade_threshold;
    logic [31:0] loss;
    logic [31:0] restart;
    logic [31:0] tap_set;
  } register_image_t;

  // number formats

  function automatic longint sat(longint value, int bits);
    longint limit;
    limit = longint'(1) << (bits - 1);
    if (value >= limit) return limit - 1;
    if (value < -limit) return -limit;
    return value;
  endfunction

  function automatic longint sat_symmetric(longint value, longint limit);
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  function automatic longint magnitude(longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic cplx_t unpack_sample(logic [31:0] word);
    cplx_t sample;
    sample.i = int'($signed(word[15:0]));
    sample.q = int'($signed(word[31:16]));
    return sample;
  endfunction

  function automatic logic [31:0] pack_sample(cplx_t sample);
    logic [15:0] part_i;
    logic [15:0] part_q;
    part_i = sample.i[15:0];
    part_q = sample.q[15:0];
    return {part_q, part_i};
  endfunction

  function automatic string show(logic [31:0] word);
    cplx_t sample;
    sample = unpack_sample(word);
    return $sformatf("%08h (%0d,%0d)", word, sample.i, sample.q);
  endfunction

  // register decoding

  function automatic int main_fill_value(logic [31:0] register);
    int value;
    value = int'(register[8:0]);
    if (value == 0) return 1;
    if (value > 480) return 480;
    return value;
  endfunction

  function automatic int cross_target_value(logic [31:0] fill_register, logic [31:0] offset_register);
    int value;
    value = main_fill_value(fill_register) + int'($signed(offset_register[9:0]));
    if (value < 4) return 4;
    if (value > 480) return 480;
    return value;
  endfunction

  function automatic direction_config_t decode_config(register_image_t image, int direction, int taps);
    direction_config_t cfg;
    int field;
    cfg.taps = taps;
    field = (direction == 0) ? int'(image.qam[2:0]) : int'(image.qam[6:4]);
    cfg.qam_bits = (field >= 1 && field <= 4) ? field : 4;
    cfg.mu = (direction == 0) ? int'(image.mu[3:0]) : int'(image.mu[7:4]);
    cfg.tki = int'(image.timing_loop[12:8]);
    cfg.rate_shift = int'(image.timing_loop[20:16]);
    if (cfg.rate_shift < 7) cfg.rate_shift = 7;
    if (cfg.rate_shift > 15) cfg.rate_shift = 15;
    cfg.fine_range = int'(image.timing_loop[31:24]);
    cfg.pkp = int'(image.phase_loop[4:0]);
    cfg.pki = int'(image.phase_loop[12:8]);
    cfg.fade_threshold = int'(image.fade_threshold[15:0]);
    cfg.acq_symbols = int'(image.restart[7:0]);
    cfg.freeze = image.control[2 + direction];
    cfg.main_fill = main_fill_value(image.main_fill[direction]);
    cfg.cross_target = cross_target_value(image.main_fill[direction], image.cross_offset[direction]);
    return cfg;
  endfunction

  function automatic register_image_t reset_image();
    register_image_t image;
    image.control = 32'h0000_0003;
    image.qam = 32'h0000_0022;
    image.mu = 32'h0000_0066;
    image.main_fill[0] = 32'd8;
    image.main_fill[1] = 32'd8;
    image.cross_offset[0] = 32'd0;
    image.cross_offset[1] = 32'd0;
    image.timing_loop = {8'd1, 3'd0, 5'd12, 3'd0, 5'd8, 8'd0};
    image.phase_loop = {19'd0, 5'd10, 3'd0, 5'd4};
    image.fade_threshold = 32'h0000_2000;
    image.loss = {16'd0, 8'd16, 8'd32};
    image.restart = {8'd0, 16'd4096, 8'd64};
    image.tap_set = {20'd0, 4'd12, 1'b0, 3'd0, 1'b0, 3'd0};
    return image;
  endfunction

  // sine table of the derotator

  function automatic int sine_entry(int index);
    real value;
    value = 32767.0 * $sin(2.0 * 3.14159265358979323846 * (real'(index) + 0.5) / 1024.0);
    return int'($floor(value + 0.5));
  endfunction

  // cubic Farrow interpolator, one part

  function automatic int farrow_part(int a, int b0, int c0, int d, longint mu);
    longint k1;
    longint k2;
    longint k3;
    longint mu2;
    longint mu3;
    longint v;
    k3 = -longint'(a) + 3 * longint'(b0) - 3 * longint'(c0) + longint'(d);
    k2 = 3 * longint'(a) - 6 * longint'(b0) + 3 * longint'(c0);
    k1 = -2 * longint'(a) - 3 * longint'(b0) + 6 * longint'(c0) - longint'(d);
    mu2 = (mu * mu) >>> 12;
    mu3 = (mu2 * mu) >>> 12;
    v = 6 * longint'(b0) + ((k1 * mu) >>> 12) + ((k2 * mu2) >>> 12) + ((k3 * mu3) >>> 12);
    return int'(sat((v * 10923 + (longint'(1) << 15)) >>> 16, 16));
  endfunction

  function automatic int decide(int value, int bits);
    int level;
    level = 2 * (value >>> (16 - bits)) + 1;
    return level * (1 << (15 - bits));
  endfunction

  // words of one receiver stream, in the order the writer took them

  class stream_log;
    logic [63:0] words[$];
    longint cycles[$];
    longint write_cycles[$];
    longint epoch_first[$];

    function new();
      epoch_first.push_back(0);
    endfunction

    function void add(logic [63:0] word, longint cycle);
      words.push_back(word);
      cycles.push_back(cycle);
    endfunction

    // A word is written at the receiver edge after the one that took it. A word taken just before a receiver
    // reset is never written, but it keeps its place so that the counts stay word indices.
    function void receiver_edge(longint cycle);
      if (write_cycles.size() < words.size()) write_cycles.push_back(cycle);
    endfunction

    // number of entries of a sorted cycle list at or below a cycle
    static function longint count_at_most(ref longint list[$], input longint cycle);
      longint low;
      longint high;
      longint middle;
      low = 0;
      high = list.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (list[middle] <= cycle) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    // number of words whose writing edge saw a cycle count of at most cycle
    function longint counted_by(longint cycle);
      return count_at_most(write_cycles, cycle);
    endfunction

    // a receiver reset starts a new word count
    function void start_epoch();
      epoch_first.push_back(words.size());
    endfunction

    function longint epoch_start();
      return epoch_first[epoch_first.size() - 1];
    endfunction

    function longint size();
      return words.size();
    endfunction

    function logic [31:0] sample0(longint index);
      return words[index][31:0];
    endfunction

    // number of words taken at or before a core cycle
    function longint written_by(longint cycle);
      return count_at_most(cycles, cycle);
    endfunction

    // first epoch word counted from, for a word index
    function longint epoch_of(longint index);
      longint first;
      first = 0;
      foreach (epoch_first[e]) if (epoch_first[e] <= index) first = epoch_first[e];
      return first;
    endfunction

    // the most recent word whose count since the receiver reset is count modulo 1024
    function longint index_of_count(int count, longint latest);
      longint first;
      longint index;
      first = epoch_of(latest);
      index = first + ((latest - first) / 1024) * 1024 + count;
      if (index > latest) index -= 1024;
      return index;
    endfunction
  endclass

  // clock gate cells and the rising edges each has passed, kept by tb/gate_monitor.sv
  string gate_path[$];
  longint gate_edges[$];

  function automatic int gate_register(string path);
    gate_path.push_back(path);
    gate_edges.push_back(0);
    return gate_path.size() - 1;
  endfunction

  // one direction of the canceller, symbol by symbol

  class direction_model;
    string name;
    stream_log cross_stream;
    int sine[256];
    int errors;

    // inputs of the session
    longint strobe[$];
    int bypass_events[$];
    int fade_expected[$];
    int restart_symbol[$];
    longint restart_cross[$];
    coeffs_t restart_coeffs[$];
    direction_config_t restart_cfg[$];
    int threshold_symbol[$];
    int threshold_value[$];

    // results of the strobe step, by symbol
    state_t state[$];
    cplx_t pair0[$];
    cplx_t pair1[$];
    longint cross_after[$];
    int fill_at[$];

    // results of the filter and update step, by symbol
    longint z_r[$];
    longint z_i[$];
    coeffs_t coeffs_after[$];
    int fine_after[$];
    int freq_after[$];
    int power_after[$];
    int predicted_fade[$];
    int joined[$];

    // strobe step state
    int a_next;
    state_t a_state;
    int a_restart;
    int a_join;
    direction_config_t a_cfg;
    cplx_t history[6];
    longint phase;
    int theta;
    longint cross_next;
    longint rate_filter;
    longint timing_step;

    // filter and update step state
    int b_next;
    int b_restart;
    direction_config_t cfg;
    cplx_t line[LINE_SIZE];
    longint acc_i[MAX_TAPS];
    longint acc_q[MAX_TAPS];
    coeffs_t reload_coeffs;
    longint fine_offset;
    longint phase_filter;
    int power;

    // symbols that cannot be predicted, from a symbol up to the next restart
    int lost_from[$];
    int lost_to[$];
    string lost_reason[$];
    int clamped;

    // saves of this direction by first copy cycle, and the updates they cost
    longint save_first[$];
    bit save_queued[$];
    bit save_automatic[$];
    int save_taps;
    longint committed_through;
    int skipped[$];
    coeffs_t skipped_held[$];
    coeffs_t skipped_step[$];
    int skipped_total;
    int skipped_visible;

    // AUTO_SAVE_x and SAVE_EXP, each taken by the core in some cycle of its window
    longint auto_from[$];
    longint auto_to[$];
    bit auto_on[$];
    int auto_exponent[$];

    function new(string name, stream_log cross_stream);
      this.name = name;
      this.cross_stream = cross_stream;
      foreach (sine[k]) sine[k] = sine_entry(k);
      errors = 0;
      clamped = 0;
      save_taps = 0;
      committed_through = -1;
      skipped_total = 0;
      skipped_visible = 0;
      begin_session();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 20) $display("ERROR: model %s: %s", name, text);
    endfunction

    // after a core reset the symbol count starts again and both directions are bypassed
    function void begin_session();
      strobe.delete();
      bypass_events.delete();
      fade_expected.delete();
      restart_symbol.delete();
      restart_cross.delete();
      restart_coeffs.delete();
      restart_cfg.delete();
      threshold_symbol.delete();
      threshold_value.delete();
      state.delete();
      pair0.delete();
      pair1.delete();
      cross_after.delete();
      fill_at.delete();
      z_r.delete();
      z_i.delete();
      coeffs_after.delete();
      fine_after.delete();
      freq_after.delete();
      power_after.delete();
      predicted_fade.delete();
      joined.delete();
      a_next = 0;
      a_state = ST_BYPASS;
      a_restart = -1;
      a_join = -1;
      b_next = 0;
      b_restart = -1;
      cross_next = 0;
      phase = 0;
      rate_filter = 0;
      timing_step = 0;
      fine_offset = 0;
      lost_from.delete();
      lost_to.delete();
      lost_reason.delete();
      skipped.delete();
      skipped_held.delete();
      skipped_step.delete();
    endfunction

    // events of the session, given ahead of the symbols they name

    function void add_strobe(longint cycle);
      strobe.push_back(cycle);
    endfunction

    function void add_bypass(int symbol);
      if (symbol < a_next) fail($sformatf("bypass at symbol %0d given after the model passed it", symbol));
      bypass_events.push_back(symbol);
    endfunction

    function void expect_fade(int symbol);
      fade_expected.push_back(symbol);
    endfunction

    function void add_restart(int symbol, longint cross_index, coeffs_t coeffs, direction_config_t restart_config);
      if (symbol < a_next) fail($sformatf("restart at symbol %0d given after the model passed it", symbol));
      restart_symbol.push_back(symbol);
      restart_cross.push_back(cross_index);
      restart_coeffs.push_back(coeffs);
      restart_cfg.push_back(restart_config);
    endfunction

    // FADE_THRESHOLD written while the direction runs, from a symbol on
    function void change_threshold(int symbol, int value);
      if (symbol < a_next) fail($sformatf("threshold change at symbol %0d given after the model passed it", symbol));
      threshold_symbol.push_back(symbol);
      threshold_value.push_back(value);
    endfunction

    function int threshold_at(int m);
      int value;
      value = a_cfg.fade_threshold;
      foreach (threshold_symbol[k]) if (threshold_symbol[k] <= m && threshold_symbol[k] > a_restart) value = threshold_value[k];
      return value;
    endfunction

    function int find(int list[$], int value);
      foreach (list[k]) if (list[k] == value) return k;
      return -1;
    endfunction

    function int symbols();
      return strobe.size();
    endfunction

    // history and complex arithmetic

    function void shift_history(cplx_t sample);
      for (int k = 0; k < 5; k++) history[k] = history[k + 1];
      history[5] = sample;
    endfunction

    function cplx_t interpolate(int base, longint mu);
      cplx_t u;
      u.i = farrow_part(history[base - 1].i, history[base].i, history[base + 1].i, history[base + 2].i, mu);
      u.q = farrow_part(history[base - 1].q, history[base].q, history[base + 1].q, history[base + 2].q, mu);
      return u;
    endfunction

    function cplx_t derotate(cplx_t u, int angle);
      int j;
      int quadrant;
      int index;
      longint s;
      longint c;
      cplx_t x;
      j = (angle >> 6) & 1023;
      quadrant = j >> 8;
      index = j & 255;
      case (quadrant)
        0: begin s = sine[index]; c = sine[255 - index]; end
        1: begin s = sine[255 - index]; c = -sine[index]; end
        2: begin s = -sine[index]; c = -sine[255 - index]; end
        default: begin s = -sine[255 - index]; c = sine[index]; end
      endcase
      x.i = int'(sat((longint'(u.i) * c + longint'(u.q) * s + (longint'(1) << 14)) >>> 15, 16));
      x.q = int'(sat((longint'(u.q) * c - longint'(u.i) * s + (longint'(1) << 14)) >>> 15, 16));
      return x;
    endfunction

    // latest processed symbol of the restart whose update a strobe sees
    function int seen_by(longint cycle, int first, int below, int distance);
      for (int j = below - 1; j >= first && j >= 0; j--) begin
        if (cycle - strobe[j] >= distance && state[j] != ST_BYPASS) begin
          if (j >= power_after.size()) begin
            fail($sformatf("symbol %0d needed before its update", j));
            return -1;
          end
          return j;
        end
      end
      return -1;
    endfunction

    // The fine offset is kept across restarts and holds while the taps are frozen, so every symbol carries the
    // value after its own update or hold, and a strobe sees the latest of them that is far enough back.
    function longint fine_seen(longint cycle, int below);
      for (int j = below - 1; j >= 0; j--) begin
        if (cycle - strobe[j] >= SEE_FINE) begin
          if (j >= fine_after.size()) begin
            fail($sformatf("symbol %0d needed before its fine offset", j));
            return 0;
          end
          return fine_after[j];
        end
      end
      return 0;
    endfunction

    // words that restart r leaves in the cross buffer, from the fine offset as it stands
    function int restart_fill(int r, int target);
      int fill;
      fill = target - int'(fine_seen(strobe[r], r) >>> 21);
      if (fill < 0) return 0;
      if (fill > 511) return 511;
      return fill;
    endfunction

    function bit is_lost(int symbol);
      foreach (lost_from[k]) if (symbol >= lost_from[k] && (lost_to[k] < 0 || symbol < lost_to[k])) return 1;
      return 0;
    endfunction

    function void lose(int symbol, string reason);
      if (is_lost(symbol)) return;
      lost_from.push_back(symbol);
      lost_to.push_back(-1);
      lost_reason.push_back(reason);
    endfunction

    function void end_losses(int symbol);
      foreach (lost_to[k]) if (lost_to[k] < 0) lost_to[k] = symbol;
    endfunction

    // strobe step: state, consumption, phase and the cross pair of symbol m
    function void strobe_step();
      int m;
      int restart_index;
      int seen;
      longint step;
      longint sum;
      longint error;
      longint fine;
      int consumed;
      int fill;
      longint mu;
      int base;
      state_t next;
      int latched;
      cplx_t zero;

      m = a_next;
      zero.i = 0;
      zero.q = 0;
      next = a_state;

      // bypass entry and join
      if (find(bypass_events, m) >= 0) begin
        next = ST_BYPASS;
      end else if (a_state == ST_RUN) begin
        seen = seen_by(strobe[m], a_restart, m, SEE_POWER);
        if (seen >= 0 && power_after[seen] > threshold_at(m)) begin
          next = ST_BYPASS;
          predicted_fade.push_back(m);
        end
      end else if (a_state == ST_SETTLE && m == a_join) begin
        latched = (a_cfg.acq_symbols == 0) ? 0 : power_after[a_restart + a_cfg.acq_symbols - 1];
        if (latched <= threshold_at(m)) begin
          next = ST_RUN;
          joined.push_back(m);
        end else begin
          next = ST_BYPASS;
          predicted_fade.push_back(m);
        end
      end

      // restart: realign the cross reader, clear the history and theta
      restart_index = find(restart_symbol, m);
      if (restart_index >= 0) begin
        next = ST_SETTLE;
        a_restart = m;
        a_cfg = restart_cfg[restart_index];
        a_join = m + a_cfg.acq_symbols + 8;
        foreach (history[k]) history[k] = zero;
        theta = 0;
        cross_next = restart_cross[restart_index];
        end_losses(m);
      end

      state.push_back(next);
      a_state = next;
      if (next == ST_RUN && automatic_save_due(m)) add_save(strobe[m] + AUTO_SAVE_START, 0, 1);

      if (next == ST_BYPASS || is_lost(m)) begin
        pair0.push_back(zero);
        pair1.push_back(zero);
        cross_after.push_back(cross_next);
        fill_at.push_back(-1);
        a_next++;
        return;
      end

      // rate term, from the fill and the phase before this strobe's step
      fill = int'((cross_stream.counted_by(strobe[m] - FILL_LAG) - cross_next) & 1023);
      fill_at.push_back(fill);
      fine = fine_seen(strobe[m], m);

      // The restart strobe takes one word and starts from the phase that the fine offset holds. Its own rate
      // error is dropped, so the next strobe steps by the kept integral alone.
      if (m == a_restart) begin
        consumed = 1;
        phase = fine & ((longint'(1) << 21) - 1);
        timing_step = sat_symmetric(rate_filter >>> 16, (longint'(1) << 20) - 1);
      end else begin
        step = timing_step;
        error = (longint'(fill - a_cfg.cross_target) <<< 21) - phase + fine;
        rate_filter = sat_symmetric(rate_filter + (error >>> (2 * a_cfg.rate_shift - 14)), (longint'(1) << 36) - 1);
        timing_step = sat_symmetric((rate_filter >>> 16) + (error >>> a_cfg.rate_shift), (longint'(1) << 20) - 1);
        sum = phase + step;
        if (sum >= (longint'(1) << 21)) begin
          consumed = 2;
          phase = sum - (longint'(1) << 21);
        end else if (sum < 0) begin
          consumed = 0;
          phase = sum + (longint'(1) << 21);
        end else begin
          consumed = 1;
          phase = sum;
        end
      end

      // the reads of cycles t + 1 and t + 2 must find their words
      for (int k = 0; k < consumed; k++) begin
        if (cross_next + k >= cross_stream.counted_by(strobe[m] + 1 + k - POINTER_LAG))
          lose(m, $sformatf("cross underflow at symbol %0d (word %0d)", m, cross_next + k));
      end
      if (is_lost(m)) begin
        pair0.push_back(zero);
        pair1.push_back(zero);
        cross_after.push_back(cross_next);
        a_next++;
        return;
      end

      repeat (consumed) begin
        shift_history(unpack_sample(cross_stream.words[cross_next][31:0]));
        shift_history(unpack_sample(cross_stream.words[cross_next][63:32]));
        cross_next++;
      end
      seen = seen_by(strobe[m], a_restart, m, SEE_STEPS);
      theta = (theta + ((seen >= 0) ? freq_after[seen] : 0)) & 16'hFFFF;

      mu = (phase >> 8) & 12'hFFF;
      base = int'(phase >> 20);
      pair0.push_back(derotate(interpolate(1 + base, mu), theta));
      pair1.push_back(derotate(interpolate(2 + base, mu), theta));
      cross_after.push_back(cross_next);
      a_next++;
    endfunction

    // Cross fill as the block holds it in a core cycle. A strobe's reads move the pointer from two and three
    // cycles after it, and the fill register takes the pointer and the write count a cycle later.
    function int fill_in(longint c);
      int n;
      longint pointer;
      n = a_next - 1;
      while (n >= 0 && strobe[n] + 3 > c) n--;
      if (n < 0) return -1;
      pointer = cross_after[n];
      if (strobe[n] + 3 == c && n > 0 && cross_after[n] - cross_after[n - 1] == 2) pointer--;
      return int'((cross_stream.counted_by(c - FILL_LAG) - pointer) & 1023);
    endfunction

    // strobes up to this cycle must be known before a symbol's loops update
    function bit ready(int n, bit final_part);
      if (n >= strobe.size()) return 0;
      if (final_part) return 1;
      return strobe[strobe.size() - 1] > strobe[n] + COMMIT + 1 - AUTO_SAVE_START;
    endfunction

    function void run_ahead(longint cycle);
      while (a_next < strobe.size() && strobe[a_next] <= cycle) strobe_step();
    endfunction

    function bit canceled(int n);
      return state[n] == ST_RUN;
    endfunction

    function bit processed(int n);
      return state[n] != ST_BYPASS;
    endfunction

    function coeffs_t coefficients_seen(int n);
      int seen;
      seen = seen_by(strobe[n], b_restart, n, SEE_COEFFICIENTS);
      return (seen >= 0) ? coeffs_after[seen] : reload_coeffs;
    endfunction

    // filter step of symbol n, up to the sum Z
    function void front(int n);
      coeffs_t used;
      longint sum_r;
      longint sum_i;
      int restart_index;
      cplx_t zero;

      if (z_r.size() > n) return;
      if (z_r.size() != n) fail($sformatf("symbol %0d filtered out of order", n));
      run_ahead(strobe[n]);
      zero.i = 0;
      zero.q = 0;

      restart_index = find(restart_symbol, n);
      if (restart_index >= 0) begin
        b_restart = n;
        cfg = restart_cfg[restart_index];
        reload_coeffs = restart_coeffs[restart_index];
        for (int k = 0; k < MAX_TAPS; k++) begin
          acc_i[k] = longint'(reload_coeffs.i[k]) * 256;
          acc_q[k] = longint'(reload_coeffs.q[k]) * 256;
        end
        foreach (line[k]) line[k] = zero;
        phase_filter = 0;
        power = 0;
      end

      if (!processed(n) || is_lost(n)) begin
        z_r.push_back(0);
        z_i.push_back(0);
        return;
      end

      for (int k = LINE_SIZE - 1; k >= 2; k--) line[k] = line[k - 2];
      line[0] = pair1[n];
      line[1] = pair0[n];

      used = coefficients_seen(n);
      sum_r = 0;
      sum_i = 0;
      for (int k = 0; k < cfg.taps; k++) begin
        sum_r += longint'(used.i[k]) * line[k].i - longint'(used.q[k]) * line[k].q;
        sum_i += longint'(used.i[k]) * line[k].q + longint'(used.q[k]) * line[k].i;
      end
      z_r.push_back(sum_r);
      z_i.push_back(sum_i);
    endfunction

    function cplx_t canceled_symbol(int n, logic [31:0] main_word);
      cplx_t main;
      cplx_t y;
      main = unpack_sample(main_word);
      y.i = int'(sat(longint'(main.i) + ((z_r[n] + (longint'(1) << 14)) >>> 15), 16));
      y.q = int'(sat(longint'(main.q) + ((z_i[n] + (longint'(1) << 14)) >>> 15), 16));
      return y;
    endfunction

    // output of symbol n for a main word
    function logic [31:0] predict(int n, logic [31:0] main_word);
      front(n);
      if (!canceled(n)) return main_word;
      if (is_lost(n)) return 0;
      return pack_sample(canceled_symbol(n, main_word));
    endfunction

    // canceled symbols that follow an unpredictable event have no prediction
    function bit predictable(int n);
      front(n);
      return !canceled(n) || !is_lost(n);
    endfunction

    // slicer, error, tap update, loops and error power of symbol n
    function void commit(int n, logic [31:0] main_word);
      cplx_t y;
      cplx_t error;
      cplx_t scaled;
      coeffs_t used;
      coeffs_t after;
      longint gradient_r;
      longint gradient_i;
      longint z_round_i;
      longint z_round_q;
      longint detector;
      longint freq;
      longint error_magnitude;
      bit update;
      longint next_i[MAX_TAPS];
      longint next_q[MAX_TAPS];
      longint commit_at;

      front(n);
      if (b_next != n) fail($sformatf("symbol %0d committed out of order", n));
      b_next = n + 1;
      commit_at = commit_cycle(n);

      // A symbol that underflows in RUN still steps the fine offset from the coefficients it used, which are
      // known. Its own output and tap update are not, and the restart that follows reloads the taps.
      if (!processed(n) || is_lost(n)) begin
        if (processed(n) && state[n] == ST_RUN && !cfg.freeze) step_fine(coefficients_seen(n));
        coeffs_after.push_back(reload_coeffs);
        fine_after.push_back(int'(fine_offset));
        freq_after.push_back(0);
        power_after.push_back(0);
        if (commit_at > committed_through) committed_through = commit_at;
        return;
      end

      y = canceled_symbol(n, main_word);

      error.i = decide(y.i, cfg.qam_bits) - y.i;
      error.q = decide(y.q, cfg.qam_bits) - y.q;
      scaled.i = int'(sat(longint'(error.i) >>> cfg.mu, 12));
      scaled.q = int'(sat(longint'(error.q) >>> cfg.mu, 12));
      if (state[n] == ST_RUN && (scaled.i != longint'(error.i) >>> cfg.mu || scaled.q != longint'(error.q) >>> cfg.mu)) clamped++;

      used = coefficients_seen(n);

      // tap update
      update = state[n] == ST_RUN && !cfg.freeze;
      for (int k = 0; k < MAX_TAPS; k++) begin
        next_i[k] = acc_i[k];
        next_q[k] = acc_q[k];
      end
      if (update) begin
        for (int k = 0; k < cfg.taps; k++) begin
          gradient_r = longint'(scaled.i) * line[k].i + longint'(scaled.q) * line[k].q;
          gradient_i = longint'(scaled.q) * line[k].i - longint'(scaled.i) * line[k].q;
          next_i[k] = sat(acc_i[k] + (gradient_r >>> 8), 24);
          next_q[k] = sat(acc_q[k] + (gradient_i >>> 8), 24);
        end
      end

      // fine timing term, held while the taps are frozen
      if (update) step_fine(used);
      fine_after.push_back(int'(fine_offset));

      // phase loop
      z_round_i = (z_r[n] + (longint'(1) << 14)) >>> 15;
      z_round_q = (z_i[n] + (longint'(1) << 14)) >>> 15;
      detector = longint'(error.i) * ((z_round_q >= 0) ? 1 : -1) - longint'(error.q) * ((z_round_i >= 0) ? 1 : -1);
      phase_filter = sat(phase_filter + (detector >>> cfg.pki), 24);
      freq = sat((phase_filter >>> 8) + (detector >>> cfg.pkp), 16);
      freq_after.push_back(int'(freq));

      // error power
      error_magnitude = magnitude(error.i) + magnitude(error.q);
      if (error_magnitude > 65535) error_magnitude = 65535;
      power = int'(longint'(power) + ((error_magnitude - longint'(power)) >>> 4));
      power_after.push_back(power);

      // the update is lost when a save copies in its commit cycle, so the strobes that can start a save are stepped first
      if (update) begin
        run_ahead(commit_at - AUTO_SAVE_START);
        if (save_holds(commit_at)) begin
          coeffs_t held;
          coeffs_t step;
          for (int k = 0; k < MAX_TAPS; k++) begin
            after.i[k] = (k < cfg.taps) ? int'(next_i[k] >>> 8) : 0;
            after.q[k] = (k < cfg.taps) ? int'(next_q[k] >>> 8) : 0;
            held.i[k] = int'(acc_i[k]);
            held.q[k] = int'(acc_q[k]);
            step.i[k] = int'(next_i[k] - acc_i[k]);
            step.q[k] = int'(next_q[k] - acc_q[k]);
          end
          skipped.push_back(n);
          skipped_held.push_back(held);
          skipped_step.push_back(step);
          skipped_total++;
          if (!same_taps(after, coefficients_now())) skipped_visible++;
        end else begin
          for (int k = 0; k < MAX_TAPS; k++) begin
            acc_i[k] = next_i[k];
            acc_q[k] = next_q[k];
          end
        end
      end
      coeffs_after.push_back(coefficients_now());
      if (commit_at > committed_through) committed_through = commit_at;
    endfunction

    function void step_fine(coeffs_t used);
      longint timing_error;
      timing_error = 0;
      for (int k = 0; k < cfg.taps; k++) begin
        if (k < cfg.taps / 2) timing_error += magnitude(used.i[k]) + magnitude(used.q[k]);
        else timing_error -= magnitude(used.i[k]) + magnitude(used.q[k]);
      end
      if (cfg.tki > 0) timing_error += longint'(1) << (cfg.tki - 1);
      fine_offset = sat_symmetric(fine_offset + (timing_error >>> cfg.tki), longint'(cfg.fine_range) << 21);
    endfunction

    function coeffs_t coefficients_now();
      coeffs_t now;
      for (int k = 0; k < MAX_TAPS; k++) begin
        now.i[k] = (k < cfg.taps) ? int'(acc_i[k] >>> 8) : 0;
        now.q[k] = (k < cfg.taps) ? int'(acc_q[k] >>> 8) : 0;
      end
      return now;
    endfunction

    function bit same_taps(coeffs_t a, coeffs_t b);
      for (int k = 0; k < MAX_TAPS; k++) if (a.i[k] != b.i[k] || a.q[k] != b.q[k]) return 0;
      return 1;
    endfunction

    // saves

    function longint commit_cycle(int j);
      for (int m = j + 1; m < strobe.size() && strobe[m] <= strobe[j] + STRADDLE; m++)
        if (strobe[m] == strobe[j] + STRADDLE) return strobe[j] + COMMIT + 1;
      return strobe[j] + COMMIT;
    endfunction

    function void add_save(longint first, bit queued, bit by_strobe);
      if (first <= committed_through)
        fail($sformatf("save from cycle %0d given after the model committed cycle %0d", first, committed_through));
      save_first.push_back(first);
      save_queued.push_back(queued);
      save_automatic.push_back(by_strobe);
    endfunction

    function bit save_holds(longint commit_at);
      foreach (save_first[k]) if (commit_at >= save_first[k] && commit_at < save_first[k] + save_taps) return 1;
      return 0;
    endfunction

    function void set_automatic_save(longint from, longint to, bit on, int exponent);
      bit last_on;
      int last_exponent;
      last_on = (auto_on.size() > 0) ? auto_on[auto_on.size() - 1] : 0;
      last_exponent = (auto_exponent.size() > 0) ? auto_exponent[auto_exponent.size() - 1] : 12;
      if (on == last_on && (!on || exponent == last_exponent)) return;
      auto_from.push_back(from);
      auto_to.push_back(to);
      auto_on.push_back(on);
      auto_exponent.push_back(exponent);
    endfunction

    // strobes in RUN are counted from the join, and every 2^SAVE_EXP-th one starts a save
    function bit automatic_due(int m, bit on, int exponent);
      return on && m > a_join && (m - a_join) % (1 << exponent) == 0;
    endfunction

    // the strobe of symbol m starts an automatic save, if P seen at it is at most half the threshold
    function bit automatic_save_due(int m);
      bit on;
      int exponent;
      int seen;
      on = 0;
      exponent = 12;
      foreach (auto_from[k]) begin
        if (strobe[m] > auto_to[k]) begin
          on = auto_on[k];
          exponent = auto_exponent[k];
        end else if (strobe[m] >= auto_from[k]) begin
          if (automatic_due(m, on, exponent) != automatic_due(m, auto_on[k], auto_exponent[k]))
            fail($sformatf("symbol %0d is due for an automatic save while the core takes its setting (cycles %0d to %0d)",
                           m, auto_from[k], auto_to[k]));
          break;
        end
      end
      if (on && m == a_join) fail($sformatf("symbol %0d joins with automatic saves on, so its save cannot be placed", m));
      if (!automatic_due(m, on, exponent)) return 0;
      seen = seen_by(strobe[m], a_restart, m, SEE_POWER);
      return 2 * ((seen >= 0) ? power_after[seen] : 0) <= threshold_at(m);
    endfunction

    // latest save that starts before a cycle
    function int save_before(longint cycle);
      int latest;
      latest = -1;
      foreach (save_first[k]) if (save_first[k] < cycle && (latest < 0 || save_first[k] > save_first[latest])) latest = k;
      return latest;
    endfunction

    // coefficients as they stand in a core cycle, from the updates committed before it
    function coeffs_t coefficients_in(longint first, output bit known, output string reason);
      int j;
      int r;
      known = 1;
      reason = "";
      if (b_next >= strobe.size() || strobe[b_next] + COMMIT < first) begin
        known = 0;
        reason = $sformatf("the model has not passed cycle %0d", first);
        return reload_coeffs;
      end
      for (j = b_next - 1; j >= 0; j--) if (processed(j) && commit_cycle(j) < first) break;
      if (j < 0 || is_lost(j)) begin
        known = 0;
        reason = "no known update comes before it";
        return reload_coeffs;
      end
      r = -1;
      foreach (restart_symbol[k]) if (restart_symbol[k] > j && (r < 0 || restart_symbol[k] < r)) r = restart_symbol[k];
      if (r >= 0) begin
        if (r < strobe.size() && strobe[r] <= first) return restart_coeffs[find(restart_symbol, r)];
        known = 0;
        reason = $sformatf("the reload ahead of the restart at symbol %0d may come before it", r);
      end
      return coeffs_after[j];
    endfunction

    // The sets that the copy cycles of a save would see had its updates gone through, the first being the set in
    // force in its first cycle, for naming the taps of a torn set.
    function void sets_through(longint first, coeffs_t start, output coeffs_t sets[$], output longint commits[$]);
      longint acc[2][MAX_TAPS];
      bit begun;
      int k;
      sets.delete();
      commits.delete();
      sets.push_back(start);
      commits.push_back(first);
      begun = 0;
      for (int j = 0; j < b_next; j++) begin
        if (state[j] != ST_RUN || commit_cycle(j) < first || commit_cycle(j) >= first + save_taps) continue;
        k = find(skipped, j);
        if (k < 0) begin
          sets.push_back(coeffs_after[j]);
          commits.push_back(commit_cycle(j));
          continue;
        end
        if (!begun) begin
          for (int t = 0; t < MAX_TAPS; t++) begin
            acc[0][t] = skipped_held[k].i[t];
            acc[1][t] = skipped_held[k].q[t];
          end
          begun = 1;
        end
        for (int t = 0; t < MAX_TAPS; t++) begin
          acc[0][t] = sat(acc[0][t] + skipped_step[k].i[t], 24);
          acc[1][t] = sat(acc[1][t] + skipped_step[k].q[t], 24);
          start.i[t] = (t < cfg.taps) ? int'(acc[0][t] >>> 8) : 0;
          start.q[t] = (t < cfg.taps) ? int'(acc[1][t] >>> 8) : 0;
        end
        sets.push_back(start);
        commits.push_back(commit_cycle(j));
      end
    endfunction

    // bypass entries that the model found itself must be the ones the registers report
    function void check_fades(int upto);
      foreach (predicted_fade[k]) begin
        if (predicted_fade[k] < upto && find(fade_expected, predicted_fade[k]) < 0 && find(bypass_events, predicted_fade[k]) < 0)
          fail($sformatf("fade predicted at symbol %0d was not reported", predicted_fade[k]));
      end
      foreach (fade_expected[k]) begin
        if (fade_expected[k] < upto && find(predicted_fade, fade_expected[k]) < 0)
          fail($sformatf("reported fade at symbol %0d was not predicted", fade_expected[k]));
      end
    endfunction

    // coefficients as they stand after the updates committed by a core cycle
    function coeffs_t coefficients_at(longint cycle);
      for (int j = b_next - 1; j >= 0; j--) begin
        if (state[j] != ST_BYPASS && strobe[j] + 29 <= cycle) begin
          if (b_restart > j) return reload_coeffs;
          return coeffs_after[j];
        end
      end
      return reload_coeffs;
    endfunction

    function int power_at(longint cycle);
      for (int j = b_next - 1; j >= 0; j--) begin
        if (state[j] != ST_BYPASS && strobe[j] + SEE_POWER <= cycle) return power_after[j];
      end
      return 0;
    endfunction
  endclass

  // stimulus: QAM symbols of both radios with interference from the other one

  class stream_source;
    int stream;
    int bits;
    real cross_gain;
    real cross_angle;
    real cross_drift;
    int cross_delay;
    real cross_rate;
    real channel[3];
    int noise;
    int seed;

    function new(int stream);
      this.stream = stream;
      bits = 2;
      cross_gain = 0.15;
      cross_angle = (stream == 0) ? 0.7 : -1.9;
      cross_drift = (stream == 0) ? 2.0e-6 : -3.0e-6;
      cross_delay = 4;
      cross_rate = 1.0;
      channel = '{0.3, 1.0, 0.4};
      noise = 64;
      seed = 0;
    endfunction

    static function int unsigned mix(int unsigned x);
      x = x ^ (x >> 16);
      x = x * 32'h7feb352d;
      x = x ^ (x >> 15);
      x = x * 32'h846ca68b;
      x = x ^ (x >> 16);
      return x;
    endfunction

    function int unsigned draw(int source, longint index, int salt);
      return mix(int'(index) * 4 + source + salt * 32'h9e37_79b9 + seed * 32'h2545_f491);
    endfunction

    function int level(int unsigned raw);
      int count;
      count = 1 << bits;
      return (2 * int'(raw % count) - (count - 1)) * (1 << (15 - bits));
    endfunction

    // clean half-symbol samples of a radio
    function void clean(int source, longint half, output real part_i, output real part_q);
      longint symbol;
      int unsigned raw;
      int unsigned next_raw;
      symbol = half >>> 1;
      raw = draw(source, symbol, 1);
      if (half % 2 == 0) begin
        part_i = level(raw);
        part_q = level(raw >> 8);
      end else begin
        next_raw = draw(source, symbol + 1, 1);
        part_i = 0.5 * (level(raw) + level(next_raw));
        part_q = 0.5 * (level(raw >> 8) + level(next_raw >> 8));
      end
    endfunction

    // the other radio's waveform between its half-symbol samples, by linear interpolation
    function void clean_at(int source, real position, output real part_i, output real part_q);
      longint below;
      real fraction;
      real low_i;
      real low_q;
      real high_i;
      real high_q;
      below = longint'($floor(position));
      fraction = position - real'(below);
      clean(source, below, low_i, low_q);
      clean(source, below + 1, high_i, high_q);
      part_i = low_i + fraction * (high_i - low_i);
      part_q = low_q + fraction * (high_q - low_q);
    endfunction

    function int part(real value, int unsigned raw);
      int dither;
      dither = (noise == 0) ? 0 : int'(raw % (2 * noise + 1)) - noise;
      return int'(sat(longint'($floor(value + 0.5)) + dither, 16));
    endfunction

    function logic [31:0] sample(longint half);
      real own_i;
      real own_q;
      real other_i;
      real other_q;
      real sum_i;
      real sum_q;
      real angle;
      cplx_t result;
      clean(stream, half, own_i, own_q);
      sum_i = 0.0;
      sum_q = 0.0;
      // The other radio runs on its own symbol clock, cross_rate of its symbols to one of ours. Its path
      // takes it one half symbol early, on time and one half symbol late, with the weights in channel.
      for (int j = 0; j < 3; j++) begin
        clean_at(1 - stream, real'(half) * cross_rate - 2 * cross_delay + 1 - j, other_i, other_q);
        sum_i += channel[j] * other_i;
        sum_q += channel[j] * other_q;
      end
      angle = cross_angle + 6.283185307179586 * cross_drift * real'(half);
      result.i = part(own_i + cross_gain * (sum_i * $cos(angle) - sum_q * $sin(angle)), draw(stream, half, 2));
      result.q = part(own_q + cross_gain * (sum_i * $sin(angle) + sum_q * $cos(angle)), draw(stream, half, 3));
      return pack_sample(result);
    endfunction

    function logic [63:0] word(longint index);
      return {sample(2 * index + 1), sample(2 * index)};
    endfunction
  endclass

endpackage
