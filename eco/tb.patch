--- a/tb/xpic_model.sv
+++ b/tb/xpic_model.sv
@@ -9,6 +9,13 @@
   localparam int SEE_STEPS = 27;
   localparam int RATE_SAMPLE = 25;
 
+  // coefficient commit, in core cycles after the strobe, one later when a strobe falls on STRADDLE
+  localparam int COMMIT = 28;
+  localparam int STRADDLE = 11;
+
+  // an automatic save copies its first tap in this cycle of its symbol
+  localparam int AUTO_SAVE_START = 3;
+
   // a written word reaches the core fill between these delays, in core cycles
   localparam int LAG_MIN = 3;
   localparam int LAG_MAX = 14;
@@ -330,12 +337,34 @@
     bit b_loops_known;
     int clamped;
 
+    // saves of this direction by first copy cycle, and the updates they cost
+    longint save_first[$];
+    bit save_queued[$];
+    bit save_automatic[$];
+    int save_taps;
+    longint committed_through;
+    int skipped[$];
+    coeffs_t skipped_held[$];
+    coeffs_t skipped_step[$];
+    int skipped_total;
+    int skipped_visible;
+
+    // AUTO_SAVE_x and SAVE_EXP, each taken by the core in some cycle of its window
+    longint auto_from[$];
+    longint auto_to[$];
+    bit auto_on[$];
+    int auto_exponent[$];
+
     function new(string name, stream_log cross_stream);
       this.name = name;
       this.cross_stream = cross_stream;
       foreach (sine[k]) sine[k] = sine_entry(k);
       errors = 0;
       clamped = 0;
+      save_taps = 0;
+      committed_through = -1;
+      skipped_total = 0;
+      skipped_visible = 0;
       begin_session();
     endfunction
 
@@ -380,6 +409,9 @@
       lost_to.delete();
       lost_reason.delete();
       b_loops_known = 1;
+      skipped.delete();
+      skipped_held.delete();
+      skipped_step.delete();
     endfunction
 
     // events of the session, given ahead of the symbols they name
@@ -551,6 +583,7 @@
       state.push_back(next);
       restart_of.push_back(a_restart);
       a_state = next;
+      if (next == ST_RUN && automatic_save_due(m)) add_save(strobe[m] + AUTO_SAVE_START, 0, 1);
 
       if (next == ST_BYPASS || is_lost(m)) begin
         pair0.push_back(zero);
@@ -619,7 +652,7 @@
     function bit ready(int n, bit final_part);
       if (n >= strobe.size()) return 0;
       if (final_part) return 1;
-      return strobe[strobe.size() - 1] > strobe[n] + RATE_SAMPLE;
+      return strobe[strobe.size() - 1] > strobe[n] + COMMIT + 1 - AUTO_SAVE_START;
     endfunction
 
     function void run_ahead(longint cycle);
@@ -760,10 +793,15 @@
       longint error_magnitude;
       int rate;
       bit rate_known;
+      bit update;
+      longint next_i[MAX_TAPS];
+      longint next_q[MAX_TAPS];
+      longint commit_at;
 
       front(n);
       if (b_next != n) fail($sformatf("symbol %0d committed out of order", n));
       b_next = n + 1;
+      commit_at = commit_cycle(n);
 
       if (!processed(n) || is_lost(n)) begin
         coeffs_after.push_back(reload_coeffs);
@@ -771,6 +809,7 @@
         freq_after.push_back(0);
         power_after.push_back(0);
         loops_known.push_back(0);
+        if (commit_at > committed_through) committed_through = commit_at;
         return;
       end
 
@@ -785,19 +824,19 @@
       used = coefficients_seen(n);
 
       // tap update
-      if (state[n] == ST_RUN && !cfg.freeze) begin
+      update = state[n] == ST_RUN && !cfg.freeze;
+      for (int k = 0; k < MAX_TAPS; k++) begin
+        next_i[k] = acc_i[k];
+        next_q[k] = acc_q[k];
+      end
+      if (update) begin
         for (int k = 0; k < cfg.taps; k++) begin
           gradient_r = longint'(scaled.i) * line[k].i + longint'(scaled.q) * line[k].q;
           gradient_i = longint'(scaled.q) * line[k].i - longint'(scaled.i) * line[k].q;
-          acc_i[k] = sat(acc_i[k] + (gradient_r >>> 8), 24);
-          acc_q[k] = sat(acc_q[k] + (gradient_i >>> 8), 24);
+          next_i[k] = sat(acc_i[k] + (gradient_r >>> 8), 24);
+          next_q[k] = sat(acc_q[k] + (gradient_i >>> 8), 24);
         end
       end
-      for (int k = 0; k < MAX_TAPS; k++) begin
-        after.i[k] = (k < cfg.taps) ? int'(acc_i[k] >>> 8) : 0;
-        after.q[k] = (k < cfg.taps) ? int'(acc_q[k] >>> 8) : 0;
-      end
-      coeffs_after.push_back(after);
 
       // timing loop
       timing_error = 0;
@@ -828,6 +867,183 @@
       if (error_magnitude > 65535) error_magnitude = 65535;
       power = int'(longint'(power) + ((error_magnitude - longint'(power)) >>> 4));
       power_after.push_back(power);
+
+      // the update is lost when a save copies in its commit cycle, so the strobes that can start a save are stepped first
+      if (update) begin
+        run_ahead(commit_at - AUTO_SAVE_START);
+        if (save_holds(commit_at)) begin
+          coeffs_t held;
+          coeffs_t step;
+          for (int k = 0; k < MAX_TAPS; k++) begin
+            after.i[k] = (k < cfg.taps) ? int'(next_i[k] >>> 8) : 0;
+            after.q[k] = (k < cfg.taps) ? int'(next_q[k] >>> 8) : 0;
+            held.i[k] = int'(acc_i[k]);
+            held.q[k] = int'(acc_q[k]);
+            step.i[k] = int'(next_i[k] - acc_i[k]);
+            step.q[k] = int'(next_q[k] - acc_q[k]);
+          end
+          skipped.push_back(n);
+          skipped_held.push_back(held);
+          skipped_step.push_back(step);
+          skipped_total++;
+          if (!same_taps(after, coefficients_now())) skipped_visible++;
+        end else begin
+          for (int k = 0; k < MAX_TAPS; k++) begin
+            acc_i[k] = next_i[k];
+            acc_q[k] = next_q[k];
+          end
+        end
+      end
+      coeffs_after.push_back(coefficients_now());
+      if (commit_at > committed_through) committed_through = commit_at;
+    endfunction
+
+    function coeffs_t coefficients_now();
+      coeffs_t now;
+      for (int k = 0; k < MAX_TAPS; k++) begin
+        now.i[k] = (k < cfg.taps) ? int'(acc_i[k] >>> 8) : 0;
+        now.q[k] = (k < cfg.taps) ? int'(acc_q[k] >>> 8) : 0;
+      end
+      return now;
+    endfunction
+
+    function bit same_taps(coeffs_t a, coeffs_t b);
+      for (int k = 0; k < MAX_TAPS; k++) if (a.i[k] != b.i[k] || a.q[k] != b.q[k]) return 0;
+      return 1;
+    endfunction
+
+    // saves
+
+    function longint commit_cycle(int j);
+      for (int m = j + 1; m < strobe.size() && strobe[m] <= strobe[j] + STRADDLE; m++)
+        if (strobe[m] == strobe[j] + STRADDLE) return strobe[j] + COMMIT + 1;
+      return strobe[j] + COMMIT;
+    endfunction
+
+    function void add_save(longint first, bit queued, bit by_strobe);
+      if (first <= committed_through)
+        fail($sformatf("save from cycle %0d given after the model committed cycle %0d", first, committed_through));
+      save_first.push_back(first);
+      save_queued.push_back(queued);
+      save_automatic.push_back(by_strobe);
+    endfunction
+
+    function bit save_holds(longint commit_at);
+      foreach (save_first[k]) if (commit_at >= save_first[k] && commit_at < save_first[k] + save_taps) return 1;
+      return 0;
+    endfunction
+
+    function void set_automatic_save(longint from, longint to, bit on, int exponent);
+      bit last_on;
+      int last_exponent;
+      last_on = (auto_on.size() > 0) ? auto_on[auto_on.size() - 1] : 0;
+      last_exponent = (auto_exponent.size() > 0) ? auto_exponent[auto_exponent.size() - 1] : 12;
+      if (on == last_on && (!on || exponent == last_exponent)) return;
+      auto_from.push_back(from);
+      auto_to.push_back(to);
+      auto_on.push_back(on);
+      auto_exponent.push_back(exponent);
+    endfunction
+
+    // strobes in RUN are counted from the join, and every 2^SAVE_EXP-th one starts a save
+    function bit automatic_due(int m, bit on, int exponent);
+      return on && m > a_join && (m - a_join) % (1 << exponent) == 0;
+    endfunction
+
+    // the strobe of symbol m starts an automatic save, if P seen at it is at most half the threshold
+    function bit automatic_save_due(int m);
+      bit on;
+      int exponent;
+      int seen;
+      on = 0;
+      exponent = 12;
+      foreach (auto_from[k]) begin
+        if (strobe[m] > auto_to[k]) begin
+          on = auto_on[k];
+          exponent = auto_exponent[k];
+        end else if (strobe[m] >= auto_from[k]) begin
+          if (automatic_due(m, on, exponent) != automatic_due(m, auto_on[k], auto_exponent[k]))
+            fail($sformatf("symbol %0d is due for an automatic save while the core takes its setting (cycles %0d to %0d)",
+                           m, auto_from[k], auto_to[k]));
+          break;
+        end
+      end
+      if (on && m == a_join) fail($sformatf("symbol %0d joins with automatic saves on, so its save cannot be placed", m));
+      if (!automatic_due(m, on, exponent)) return 0;
+      seen = seen_by(strobe[m], a_restart, m, SEE_POWER);
+      return 2 * ((seen >= 0) ? power_after[seen] : 0) <= threshold_at(m);
+    endfunction
+
+    // latest save that starts before a cycle
+    function int save_before(longint cycle);
+      int latest;
+      latest = -1;
+      foreach (save_first[k]) if (save_first[k] < cycle && (latest < 0 || save_first[k] > save_first[latest])) latest = k;
+      return latest;
+    endfunction
+
+    // coefficients as they stand in a core cycle, from the updates committed before it
+    function coeffs_t coefficients_in(longint first, output bit known, output string reason);
+      int j;
+      int r;
+      known = 1;
+      reason = "";
+      if (b_next >= strobe.size() || strobe[b_next] + COMMIT < first) begin
+        known = 0;
+        reason = $sformatf("the model has not passed cycle %0d", first);
+        return reload_coeffs;
+      end
+      for (j = b_next - 1; j >= 0; j--) if (processed(j) && commit_cycle(j) < first) break;
+      if (j < 0 || is_lost(j)) begin
+        known = 0;
+        reason = "no known update comes before it";
+        return reload_coeffs;
+      end
+      r = -1;
+      foreach (restart_symbol[k]) if (restart_symbol[k] > j && (r < 0 || restart_symbol[k] < r)) r = restart_symbol[k];
+      if (r >= 0) begin
+        if (r < strobe.size() && strobe[r] <= first) return restart_coeffs[find(restart_symbol, r)];
+        known = 0;
+        reason = $sformatf("the reload ahead of the restart at symbol %0d may come before it", r);
+      end
+      return coeffs_after[j];
+    endfunction
+
+    // The sets that the copy cycles of a save would see had its updates gone through, the first being the set in
+    // force in its first cycle, for naming the taps of a torn set.
+    function void sets_through(longint first, coeffs_t start, output coeffs_t sets[$], output longint commits[$]);
+      longint acc[2][MAX_TAPS];
+      bit begun;
+      int k;
+      sets.delete();
+      commits.delete();
+      sets.push_back(start);
+      commits.push_back(first);
+      begun = 0;
+      for (int j = 0; j < b_next; j++) begin
+        if (state[j] != ST_RUN || commit_cycle(j) < first || commit_cycle(j) >= first + save_taps) continue;
+        k = find(skipped, j);
+        if (k < 0) begin
+          sets.push_back(coeffs_after[j]);
+          commits.push_back(commit_cycle(j));
+          continue;
+        end
+        if (!begun) begin
+          for (int t = 0; t < MAX_TAPS; t++) begin
+            acc[0][t] = skipped_held[k].i[t];
+            acc[1][t] = skipped_held[k].q[t];
+          end
+          begun = 1;
+        end
+        for (int t = 0; t < MAX_TAPS; t++) begin
+          acc[0][t] = sat(acc[0][t] + skipped_step[k].i[t], 24);
+          acc[1][t] = sat(acc[1][t] + skipped_step[k].q[t], 24);
+          start.i[t] = (t < cfg.taps) ? int'(acc[0][t] >>> 8) : 0;
+          start.q[t] = (t < cfg.taps) ? int'(acc[1][t] >>> 8) : 0;
+        end
+        sets.push_back(start);
+        commits.push_back(commit_cycle(j));
+      end
     endfunction
 
     // bypass entries that the model found itself must be the ones the registers report
--- a/tb/xpic_tb.sv
+++ b/tb/xpic_tb.sv
@@ -156,6 +156,14 @@
   bit slow_core_ok;
   int last_latency;
   longint reg_release_cycle;
+  int request_edges;
+  longint forward_cycle;
+  longint tap_access_from[$];
+  longint tap_access_to[$];
+
+  // saves
+  longint last_save[2];
+  longint check_limit;
 
   initial begin
     errors = 0;
@@ -169,6 +177,9 @@
     slow_core_ok = 0;
     unchecked_allowed = 0;
     reg_release_cycle = 0;
+    request_edges = 0;
+    forward_cycle = -1;
+    check_limit = -1;
     session = 0;
     in_core_reset = 1;
     core_reset_cycle = 0;
@@ -200,6 +211,7 @@
       unchecked[d] = 0;
       total_checked[d] = 0;
       expected_join[d] = -1;
+      last_save[d] = -1;
     end
     model[0] = new("H", logs[1]);
     model[1] = new("V", logs[0]);
@@ -335,6 +347,16 @@
     if (reg_ack !== 1'b0 && reg_ack !== 1'b1 && reg_rst_n === 1'b1 && !in_core_reset) fail("reg_ack is unknown");
   end
 
+  // forwarding edge of the port, the second that sees reg_req high
+  always @(posedge reg_clk) begin
+    if (reg_req === 1'b1) begin
+      request_edges++;
+      if (request_edges == 2) forward_cycle = cycle;
+    end else begin
+      request_edges = 0;
+    end
+  end
+
   function automatic bit core_address(logic [15:0] address);
     return address == ADDR_COMMAND || (address >= 16'h0100 && address <= 16'h0110) || address[15:8] == 8'h10;
   endfunction
@@ -353,10 +375,12 @@
     int latency;
     int limit;
     bit error_window;
+    longint access_start;
     while (port_busy) @(negedge reg_clk);
     port_busy = 1;
     @(negedge reg_clk);
     while (reg_rst_n !== 1'b1) @(negedge reg_clk);
+    access_start = cycle;
     error_window = core_error_window();
     reg_req = 1;
     reg_write = write;
@@ -382,6 +406,10 @@
       if (latency > 400) break;
     end
     result = reg_rdata;
+    if (address[15:8] == 8'h10) begin
+      tap_access_from.push_back(access_start);
+      tap_access_to.push_back(cycle);
+    end
     if (verbose) $display("%0t: %s %h %h -> %h after %0d cycles%s", $realtime, write ? "write" : "read", address, data, result, latency, answered ? "" : " (no answer)");
     reg_req = 0;
     last_latency = latency;
@@ -413,6 +441,8 @@
 
   // configuration writes also update the image the model decodes
   task automatic write_config(input logic [15:0] address, input logic [31:0] data);
+    longint from;
+    from = cycle;
     reg_write_word(address, data);
     case (address)
       ADDR_CONTROL: image.control = data;
@@ -430,6 +460,7 @@
       ADDR_TAP_SET: image.tap_set = data;
       default: ;
     endcase
+    for (int d = 0; d < 2; d++) model[d].set_automatic_save(from, cycle, image.control[4 + d], int'(image.tap_set[11:8]));
   endtask
 
   function automatic int tap_address(int d, int set, int tap);
@@ -683,6 +714,7 @@
     int n;
     while (checked[d] < observed[d].size() && model[d].ready(checked[d], final_part)) begin
       n = checked[d];
+      if (check_limit >= 0 && model[d].strobe[n] >= check_limit) return;
       model[d].front(n);
       if (main_next[d] < 0) begin
         if (!lock_main(d, n, final_part)) return;
@@ -901,12 +933,14 @@
     reg_read(ADDR_ID, value);
     if (value !== 32'h5850_4943) fail($sformatf("ID reads %h", value));
     reg_read(ADDR_BUILD, value);
-    if (value[15:8] !== 8'd1) fail($sformatf("BUILD revision %0d", value[15:8]));
+    if (value[15:8] !== 8'd2) fail($sformatf("BUILD revision %0d, expected 2", value[15:8]));
     taps = int'(value[7:0]);
     if (taps < 6 || taps > 14 || taps % 2 != 0) begin
       fail($sformatf("BUILD gives TAPS = %0d", taps));
       taps = 12;
     end
+    model[0].save_taps = taps;
+    model[1].save_taps = taps;
 
     // the interference lands near the middle of the filter span
     sources[0].cross_delay = taps / 4;
@@ -1019,42 +1053,162 @@
 
   longint reset_release_size[2];
 
-  // a save copies the coefficients as they stood at some cycle of its window, tap by tap
-  function automatic void check_saved(int d, coeffs_t saved, longint first_cycle, longint last_cycle);
-    coeffs_t candidate;
-    bit found;
-    for (int k = 0; k < taps; k++) begin
-      candidate = model[d].coefficients_at(first_cycle);
-      found = candidate.i[k] == saved.i[k] && candidate.q[k] == saved.q[k];
-      for (int j = 0; j < model[d].b_next && !found; j++) begin
-        if (model[d].state[j] != ST_BYPASS && model[d].strobe[j] + 28 >= first_cycle && model[d].strobe[j] + 28 <= last_cycle) begin
-          candidate = model[d].coeffs_after[j];
-          found = candidate.i[k] == saved.i[k] && candidate.q[k] == saved.q[k];
-        end
+  // The core takes the write three core cycles after the forwarding edge and copies three cycles later.
+  // V, asked for with H, starts two cycles after the last tap of H.
+  task automatic command_save(input logic [1:0] which);
+    longint first;
+    reg_write_word(ADDR_COMMAND, {30'd0, which});
+    first = forward_cycle + 3 + 3;
+    for (int d = 0; d < 2; d++) begin
+      if (!which[d]) continue;
+      model[d].add_save(first, d == 1 && which[0], 0);
+      last_save[d] = first;
+      first += taps + 1;
+    end
+  endtask
+
+  // outputs of the symbols that read their coefficients before a cycle
+  function automatic void check_before(longint limit);
+    check_limit = limit - (COMMIT - SEE_COEFFICIENTS);
+    check_all(0);
+    check_limit = -1;
+  endfunction
+
+  // the stored set must be the whole set in force in the first copy cycle
+  function automatic void check_saved(int d, coeffs_t saved, longint first);
+    coeffs_t expected;
+    coeffs_t sets[$];
+    longint commits[$];
+    bit known;
+    bit torn;
+    int source[MAX_TAPS];
+    string reason;
+    string taps_from;
+    if (first < 0) begin
+      fail($sformatf("%s set read back with no save of the bench behind it", direction_name[d]));
+      return;
+    end
+    expected = model[d].coefficients_in(first, known, reason);
+    if (!known) begin
+      fail($sformatf("%s save from cycle %0d cannot be judged: %s", direction_name[d], first, reason));
+      return;
+    end
+    if (model[d].same_taps(saved, expected)) return;
+
+    // name the set each stored tap came from
+    model[d].sets_through(first, expected, sets, commits);
+    foreach (sets[i]) begin
+      if (i > 0 && model[d].same_taps(saved, sets[i])) begin
+        fail($sformatf("%s save from cycle %0d stored the set after the update committed in cycle %0d, not the set in force in its first cycle",
+                       direction_name[d], first, commits[i]));
+        return;
       end
-      if (!found) fail($sformatf("%s saved tap %0d (%0d,%0d) hits no coefficients of cycles %0d to %0d", direction_name[d], k,
-                                 saved.i[k], saved.q[k], first_cycle, last_cycle));
+    end
+    torn = 1;
+    for (int k = 0; k < taps; k++) begin
+      source[k] = -1;
+      foreach (sets[i]) if (source[k] < 0 && saved.i[k] == sets[i].i[k] && saved.q[k] == sets[i].q[k]) source[k] = i;
+      if (source[k] < 0) torn = 0;
+    end
+    taps_from = "";
+    for (int i = -1; i < sets.size(); i++) begin
+      string list;
+      list = "";
+      for (int k = 0; k < taps; k++) if (source[k] == i) list = {list, $sformatf(" %0d", k)};
+      if (list == "") continue;
+      if (i < 0) taps_from = {taps_from, $sformatf(", taps%s from no set", list)};
+      else if (i == 0) taps_from = {taps_from, $sformatf(", taps%s as in cycle %0d", list, first)};
+      else taps_from = {taps_from, $sformatf(", taps%s after the update committed in cycle %0d", list, commits[i])};
+    end
+    if (torn) fail($sformatf("%s save from cycle %0d stored a torn set%s", direction_name[d], first, taps_from));
+    else fail($sformatf("%s save from cycle %0d stored a set that the model never held%s", direction_name[d], first, taps_from));
+    for (int k = 0; k < taps; k++)
+      if (saved.i[k] != expected.i[k] || saved.q[k] != expected.q[k])
+        $display("  tap %0d stored (%0d,%0d), expected (%0d,%0d)", k, saved.i[k], saved.q[k], expected.i[k], expected.q[k]);
+  endfunction
+
+  function automatic void mirror_saved(int d, coeffs_t saved);
+    for (int k = 0; k < taps; k++) begin
+      tap_mirror[tap_address(d, tap_set_of(d), k)] = {saved.q[k][15:0], saved.i[k][15:0]};
+      tap_known[tap_address(d, tap_set_of(d), k)] = 1;
     end
   endfunction
 
   task automatic save_and_read(input int d, input logic [31:0] command, output coeffs_t saved);
-    longint first_cycle;
-    longint last_cycle;
-    first_cycle = cycle;
     slow_core_ok = 1;
-    reg_write_word(ADDR_COMMAND, command);
+    command_save(command[1:0]);
     read_tap_set(d, tap_set_of(d), saved);
     slow_core_ok = 0;
-    last_cycle = cycle;
     wait_core_cycles(120);
+    check_before(last_save[d]);
+    check_saved(d, saved, last_save[d]);
     check_all(0);
-    check_saved(d, saved, first_cycle, last_cycle);
-    for (int k = 0; k < taps; k++) begin
-      tap_mirror[tap_address(d, tap_set_of(d), k)] = {saved.q[k][15:0], saved.i[k][15:0]};
-      tap_known[tap_address(d, tap_set_of(d), k)] = 1;
+    mirror_saved(d, saved);
+  endtask
+
+  // the latest save of a direction before a read, automatic ones included
+  function automatic longint save_behind(int d, longint read_from);
+    int k;
+    int last;
+    last = model[d].a_next - 1;
+    if (last < 0 || model[d].strobe[last] < read_from) begin
+      fail($sformatf("the %s model has not stepped to cycle %0d, so its saves are not known", direction_name[d], read_from));
+      return -1;
+    end
+    k = model[d].save_before(read_from);
+    return (k >= 0) ? model[d].save_first[k] : -1;
+  endfunction
+
+  // saves that the bench cannot place to the cycle, behind another save or a tap store access
+  function automatic void check_save_spacing();
+    longint first[$];
+    int owner[$];
+    bit queued[$];
+    for (int d = 0; d < 2; d++) begin
+      foreach (model[d].save_first[k]) begin
+        first.push_back(model[d].save_first[k]);
+        owner.push_back(d);
+        queued.push_back(model[d].save_queued[k]);
+      end
     end
+    foreach (first[a]) begin
+      if (queued[a]) continue;
+      foreach (first[b]) begin
+        if (b != a && first[a] >= first[b] && first[a] <= first[b] + taps + 1)
+          fail($sformatf("%s save from cycle %0d meets the %s save from cycle %0d", direction_name[owner[a]], first[a],
+                         direction_name[owner[b]], first[b]));
+      end
+      foreach (tap_access_from[k]) begin
+        if (first[a] >= tap_access_from[k] && first[a] <= tap_access_to[k] + 2)
+          fail($sformatf("%s save from cycle %0d meets a tap store access of cycles %0d to %0d", direction_name[owner[a]], first[a],
+                         tap_access_from[k], tap_access_to[k]));
+      end
+    end
+  endfunction
+
+  // Automatic saves come every 2^SAVE_EXP strobes from the join. Writes of CONTROL and TAP_SET and reads of
+  // the tap store start just after one is seen, so that none of them meets a save.
+  task automatic wait_save_period(input int d);
+    int period;
+    period = 1 << int'(image.tap_set[11:8]);
+    while ((observed[d].size() - expected_join[d]) % period != 4) @(negedge core_clk);
   endtask
 
+  // At full rate the commits of a direction fall every four cycles, in step with its strobes, and a COMMAND
+  // save issued from this edge starts its copy about 16 core cycles later. Each register cycle moves the copy a
+  // quarter cycle against the commits, so the wait ends when the first copy cycle lies offset cycles after one.
+  task automatic wait_save_phase(input int d, input int offset);
+    @(negedge reg_clk);
+    while ((cycle + 16 - last_strobe[d]) % 4 != offset) @(negedge reg_clk);
+  endtask
+
+  function automatic int automatic_saves(int d, longint from, longint to);
+    int count;
+    count = 0;
+    foreach (model[d].save_first[k]) if (model[d].save_automatic[k] && model[d].save_first[k] >= from && model[d].save_first[k] <= to) count++;
+    return count;
+  endfunction
+
   task automatic expect_events(input logic [31:0] wanted);
     logic [31:0] value;
     reg_read(ADDR_EVENTS, value);
@@ -1671,17 +1825,16 @@
     // saves that meet register accesses
     save_and_read(0, 32'h1, saved);
     slow_core_ok = 1;
-    reg_write_word(ADDR_COMMAND, 32'h2);
+    command_save(2'b10);
     reg_write_word(ADDR_TAP_STORE + tap_address(1, 0, 3), 32'h0BAD_CAFE);
     reg_read(ADDR_TAP_STORE + tap_address(1, 0, 3), value);
     if (value !== 32'h0BAD_CAFE) fail($sformatf("register write after a queued save reads back %h", value));
     slow_core_ok = 0;
     tap_mirror[tap_address(1, 0, 3)] = 32'h0BAD_CAFE;
-    both_saved_from = cycle;
     save_and_read(1, 32'h3, saved);
     read_tap_set(0, 0, saved);
-    check_saved(0, saved, both_saved_from, cycle);
-    for (int k = 0; k < taps; k++) tap_mirror[tap_address(0, 0, k)] = {saved.q[k][15:0], saved.i[k][15:0]};
+    check_saved(0, saved, last_save[0]);
+    mirror_saved(0, saved);
     check_tap_words(0, 0);
     check_tap_words(1, 0);
 
@@ -1704,14 +1857,19 @@
 
     // auto save every 64 strobes while V runs
     write_config(ADDR_TAP_SET, {image.tap_set[31:12], 4'd6, image.tap_set[7:0]});
+    wait_save_period(1);
+    auto_save_on = cycle;
     write_config(ADDR_CONTROL, image.control | 32'h20);
     wait_symbols(1, 300);
-    auto_saved_window = cycle;
-    read_tap_set(1, 0, saved);
+    wait_save_period(1);
     write_config(ADDR_CONTROL, image.control & ~32'h20);
+    auto_save_off = cycle;
+    read_tap_set(1, 0, saved);
     wait_core_cycles(120);
     check_all(0);
-    check_saved(1, saved, auto_saved_window - 300 * 5, cycle);
+    check_saved(1, saved, save_behind(1, auto_save_off));
+    if (automatic_saves(1, auto_save_on, auto_save_off) < 4)
+      fail($sformatf("V made %0d automatic saves in 300 symbols at one every 64", automatic_saves(1, auto_save_on, auto_save_off)));
     read_tap_set(1, 0, saved);
     for (int k = 0; k < taps; k++) tap_mirror[tap_address(1, 0, k)] = {saved.q[k][15:0], saved.i[k][15:0]};
     check_tap_words(1, 0);
@@ -1767,8 +1925,8 @@
   endtask
 
   logic [15:0] unlisted[8] = '{16'h0011, 16'h00FF, 16'h0111, 16'h0200, 16'h0FFF, 16'h1100, 16'h8000, 16'hFFFF};
-  longint auto_saved_window;
-  longint both_saved_from;
+  longint auto_save_on;
+  longint auto_save_off;
 
   task automatic check_config_values();
     logic [31:0] value;
@@ -2143,6 +2301,109 @@
     drain();
   endtask
 
+  // 13: saves while both directions adapt at full rate
+
+  task automatic test_saves();
+    logic [31:0] value;
+    coeffs_t saved;
+    coeffs_t other;
+    longint read_from;
+    longint switched_on;
+    int count;
+    power_up();
+    identify();
+    reg_read(ADDR_BUILD, value);
+    if (value !== 32'h0000_0206) fail($sformatf("BUILD reads %h, expected 00000206", value));
+    clear_tap_sets();
+    start_streams("sustained");
+    wait_symbols(0, 40);
+    join_both();
+    start_streams("burst");
+    wait_symbols(0, 200);
+    check_all(0);
+
+    // COMMAND saves of one direction, then of both
+    for (int k = 0; k < 4; k++) begin
+      for (int d = 0; d < 2; d++) begin
+        wait_save_phase(d, (k + 2 * d) % 4);
+        save_and_read(d, 32'h1 << d, saved);
+      end
+    end
+    for (int k = 0; k < 2; k++) begin
+      slow_core_ok = 1;
+      command_save(2'b11);
+      read_tap_set(0, 0, saved);
+      read_tap_set(1, 0, other);
+      slow_core_ok = 0;
+      wait_core_cycles(120);
+      check_before(last_save[0]);
+      check_saved(0, saved, last_save[0]);
+      check_saved(1, other, last_save[1]);
+      check_all(0);
+      mirror_saved(0, saved);
+      mirror_saved(1, other);
+    end
+
+    // automatic saves every 128 strobes, each set read back before the next save
+    write_config(ADDR_TAP_SET, {image.tap_set[31:12], 4'd7, image.tap_set[7:0]});
+    for (int d = 0; d < 2; d++) begin
+      wait_save_period(d);
+      switched_on = cycle;
+      write_config(ADDR_CONTROL, image.control | (32'h10 << d));
+      for (int k = 0; k < 4; k++) begin
+        wait_save_period(d);
+        if (k == 3) write_config(ADDR_CONTROL, image.control & ~(32'h10 << d));
+        read_from = cycle;
+        read_tap_set(d, 0, saved);
+        wait_core_cycles(120);
+        check_all(0);
+        check_saved(d, saved, save_behind(d, read_from));
+        mirror_saved(d, saved);
+      end
+      count = automatic_saves(d, switched_on, cycle);
+      if (count != 4) fail($sformatf("%s made %0d automatic saves in four periods", direction_name[d], count));
+    end
+    check_tap_words(0, 0);
+    check_tap_words(1, 0);
+    stop_streams();
+    drain();
+    check_all(1);
+    check_save_edges();
+  endtask
+
+  // The saves must have met commits of their own direction in the first and last copy cycles and in the
+  // cycles just outside them, and commits of the other direction in the copy cycles.
+  function automatic void check_save_edges();
+    int edges[5];
+    string names[5] = '{"cycle c - 1 of a save", "cycle c of a save", "cycle c + TAPS - 1 of a save", "cycle c + TAPS of a save",
+                        "the copy cycles of a save, by the other direction"};
+    longint offset;
+    foreach (edges[e]) edges[e] = 0;
+    for (int d = 0; d < 2; d++) begin
+      foreach (model[d].save_first[k]) begin
+        for (int j = 0; j < model[d].state.size(); j++) begin
+          if (model[d].state[j] != ST_RUN) continue;
+          offset = model[d].commit_cycle(j) - model[d].save_first[k];
+          if (offset == -1) edges[0]++;
+          if (offset == 0) edges[1]++;
+          if (offset == taps - 1) edges[2]++;
+          if (offset == taps) edges[3]++;
+        end
+        for (int j = 0; j < model[1 - d].state.size(); j++) begin
+          offset = model[1 - d].commit_cycle(j) - model[d].save_first[k];
+          if (model[1 - d].state[j] == ST_RUN && offset >= 0 && offset < taps) edges[4]++;
+        end
+      end
+      $display("%s: %0d saves, %0d automatic, %0d updates lost, %0d of them changing the coefficients", direction_name[d],
+               model[d].save_first.size(), automatic_saves(d, 0, cycle), model[d].skipped_total, model[d].skipped_visible);
+      if (model[d].skipped_visible < 8) fail($sformatf("%s saves met %0d updates that changed the coefficients, fewer than 8", direction_name[d], model[d].skipped_visible));
+    end
+    foreach (edges[e]) begin
+      $display("commits in %s: %0d", names[e], edges[e]);
+      if (edges[e] == 0) fail($sformatf("no commit fell in %s", names[e]));
+    end
+  endfunction
+
   task automatic run_test();
     case (test)
       "sustained": test_sustained();
@@ -2157,6 +2418,7 @@
       "skew": test_skew();
       "lowrate": test_lowrate();
       "gates": test_gates();
+      "saves": test_saves();
       default: fail($sformatf("unknown test %s", test));
     endcase
   endtask
@@ -2188,6 +2450,7 @@
     join_none
     run_test();
     check_all(1);
+    check_save_spacing();
     for (int d = 0; d < 2; d++) begin
       finish_direction(d);
       if (unchecked[d] > 0) begin
