--- a/rtl/tap_store.sv
+++ b/rtl/tap_store.sv
@@ -18,6 +18,7 @@
   output logic [31:0]        reload_data,
   output logic [1:0]         reload_done,
   output logic [1:0]         save_done,
+  output logic [1:0]         save_copy,
 
   input  logic               access_request,
   input  logic               access_write,
@@ -75,6 +76,10 @@
   assign job_active = job_reload_q || job_save_q || job_access_q;
   assign job_last = job_access_q || job_tap_q == LAST_TAP;
 
+  // copy cycles of a save, which hold the update of its direction
+  assign save_copy[0] = job_save_q && !job_direction_q;
+  assign save_copy[1] = job_save_q && job_direction_q;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       job_reload_q <= 1'b0;
--- a/rtl/tap_update.sv
+++ b/rtl/tap_update.sv
@@ -7,6 +7,7 @@
   input  logic [23:0]            scaled_error,
   input  logic                   error_valid,
   input  logic                   symbol_update,
+  input  logic                   hold,
   // the two oldest positions are never read, as the capture sees at most one later pair
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [(TAPS+2)*32-1:0] line,
@@ -40,8 +41,9 @@
     end
   end
 
-  // the commit waits a cycle when a filter reads its real part in cycle 28
-  assign commit = (update_at[28] & !filter_read_real) | update_at[29];
+  // The commit waits a cycle when a filter reads its real part in cycle 28. A commit in a
+  // cycle of a save's copy is dropped, so that the saved set comes from one update.
+  assign commit = ((update_at[28] & !filter_read_real) | update_at[29]) & !hold;
 
   // samples are taken in cycle 24, seven cycles after the symbol's own pair entered.
   // a pair that entered from cycle 21 on has moved them by two positions, and strobes
--- a/rtl/xpic.sv
+++ b/rtl/xpic.sv
@@ -431,6 +431,7 @@
   logic        reload_write_v;
   logic [3:0]  reload_tap;
   logic [31:0] reload_data;
+  logic [1:0]  save_copy;
 
   tap_update u_tap_update_h (
     .clk              (gclk_tap),
@@ -439,6 +440,7 @@
     .scaled_error     (scaled_error_h),
     .error_valid      (error_valid_h),
     .symbol_update    (symbol_update_25_h),
+    .hold             (save_copy[0]),
     .line             (line_h),
     .pair_entered     (pair_entered_h),
     .filter_read_real (filter_read_real_h),
@@ -455,6 +457,7 @@
     .scaled_error     (scaled_error_v),
     .error_valid      (error_valid_v),
     .symbol_update    (symbol_update_25_v),
+    .hold             (save_copy[1]),
     .line             (line_v),
     .pair_entered     (pair_entered_v),
     .filter_read_real (filter_read_real_v),
@@ -496,6 +499,7 @@
     .reload_data       (reload_data),
     .reload_done       (reload_done),
     .save_done         (),
+    .save_copy         (save_copy),
     .access_request    (access_request),
     .access_write      (access_write),
     .access_address    (access_address),
--- a/rtl/xpic_pkg.sv
+++ b/rtl/xpic_pkg.sv
@@ -76,7 +76,7 @@
 
   // register map
   localparam logic [31:0] ID_VALUE = 32'h5850_4943;
-  localparam logic [7:0]  REVISION = 8'd1;
+  localparam logic [7:0]  REVISION = 8'd2;
 
   localparam logic [15:0] ADDRESS_ID             = 16'h0000;
   localparam logic [15:0] ADDRESS_BUILD          = 16'h0001;
