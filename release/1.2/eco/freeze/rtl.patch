diff -ru a/rtl/orsay_eq.v b/rtl/orsay_eq.v
--- a/rtl/orsay_eq.v
+++ b/rtl/orsay_eq.v
@@ -109,6 +109,9 @@
   wire [63:0]  cfg_settle;
   wire [7:0]   chan_active;
   wire [7:0]   chan_locked;
+  wire [7:0]   chan_inflight_next;
+  wire [7:0]   chan_freeze;
+  wire [7:0]   chan_frozen;
   wire [7:0]   chan_start_pending;
   wire [127:0] chan_mse;
   wire         rb_req;
@@ -141,6 +144,9 @@
     .chan_locked        (chan_locked),
     .chan_start_pending (chan_start_pending),
     .chan_mse           (chan_mse),
+    .chan_inflight_next (chan_inflight_next),
+    .chan_freeze        (chan_freeze),
+    .chan_frozen        (chan_frozen),
     .rb_req             (rb_req),
     .rb_chan            (rb_chan),
     .rb_bank            (rb_bank),
@@ -221,6 +227,8 @@
     .cfg_mode           (cfg_mode),
     .cfg_step           (cfg_step),
     .cfg_gain           (cfg_gain),
+    .chan_frozen        (chan_frozen),
+    .chan_inflight_next (chan_inflight_next),
     .chan_active        (chan_active),
     .chan_start_pending (chan_start_pending),
     .chan_locked        (chan_locked),
@@ -417,6 +425,7 @@
     .lookup_lock      (lookup_lock),
     .lookup_mse       (lookup_mse),
     .lookup_count     (lookup_count),
+    .chan_freeze      (chan_freeze),
     .decided_valid    (decided_valid),
     .decided_chan     (decided_chan),
     .decided_mode     (decided_mode),
diff -ru a/rtl/reg_file.v b/rtl/reg_file.v
--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -28,6 +28,9 @@
   input  wire [7:0]        chan_locked,
   input  wire [7:0]        chan_start_pending,
   input  wire [8*16-1:0]   chan_mse,
+  input  wire [7:0]        chan_inflight_next,
+  output wire [7:0]        chan_freeze,
+  output wire [7:0]        chan_frozen,
   output wire              rb_req,
   output wire [2:0]        rb_chan,
   output wire              rb_bank,
@@ -127,7 +130,7 @@
   wire global_select = (request_word[9:3] == 7'd0);
   wire channel_select = (request_word[9:6] == 4'd1);
   wire config_select = channel_select & (offset < 3'd5);
-  wire mapped = (global_select & (offset != 3'd7)) | (channel_select & (offset < 3'd6));
+  wire mapped = global_select | (channel_select & (offset < 3'd6));
 
   wire [7:0] active = chan_active | chan_enable;
   wire tap_invalid = global_select & (offset == 3'd4) & (request_wdata[12:8] > 5'd23);
@@ -156,6 +159,24 @@
     end
   end
 
+  // Adaptation freeze. The applied bits hold the freeze state that each channel's symbols in
+  // flight issued with: they follow the freeze bits while the channel has no symbol in flight and
+  // hold through a pass, so a write never changes the error of a pass that has issued. The
+  // scheduler gates the broadcast error with them, and the settled bits read freeze & applied.
+  // They take the in-flight flags' next state, since channel 7's flag net reaches M6 in the release
+  // layout, which the change in metal keeps.
+  reg  [7:0] freeze;
+  reg  [7:0] applied;
+  wire [7:0] freeze_next = rst ? 8'd0 : (global_write & (offset == 3'd7)) ? request_wdata[7:0] : freeze;
+
+  always @(posedge clk) begin
+    freeze <= freeze_next;
+  end
+
+  always @(posedge clk) begin
+    applied <= (chan_inflight_next & applied) | (~chan_inflight_next & freeze);
+  end
+
   // Coefficient readback
   reg [2:0] command_channel;
   reg [4:0] command_tap;
@@ -305,13 +326,13 @@
     if (global_select) begin
       case (offset)
         3'd0: read_value = BLOCK_ID;
-        3'd1: read_value = {16'd0, CHANNELS, LANE_COUNT};
+        3'd1: read_value = {15'd0, 1'b1, CHANNELS, LANE_COUNT};
         3'd2: read_value = {8'd0, chan_start_pending, chan_locked, active};
         3'd3: read_value = {24'd0, enable};
         3'd4: read_value = {15'd0, command_bank, 3'd0, command_tap, 5'd0, command_channel};
         3'd5: read_value = {31'd0, done};
         3'd6: read_value = readback_data;
-        default: read_value = 32'd0;
+        default: read_value = {16'd0, freeze & applied, freeze};
       endcase
     end else if (channel_select) begin
       case (offset)
@@ -349,6 +370,8 @@
   assign hs_error = response_error;
   assign core_in_reset = in_reset;
   assign chan_enable = enable;
+  assign chan_freeze = freeze;
+  assign chan_frozen = applied;
   assign start_request = start;
   assign rb_req = read_open;
   assign rb_chan = read_channel;
diff -ru a/rtl/scheduler.v b/rtl/scheduler.v
--- a/rtl/scheduler.v
+++ b/rtl/scheduler.v
@@ -22,6 +22,8 @@
   input  wire [7:0]   cfg_mode,
   input  wire [175:0] cfg_step,
   input  wire [127:0] cfg_gain,
+  input  wire [7:0]   chan_frozen,
+  output wire [7:0]   chan_inflight_next,
   output wire [7:0]   chan_active,
   output wire [7:0]   chan_start_pending,
   output wire [7:0]   chan_locked,
@@ -129,6 +131,7 @@
   // Per-channel state
   wire [7:0] start_apply;
   wire [7:0] inflight_of;
+  wire [7:0] inflight_next_of;
   wire [7:0] pending_of;
   wire [7:0] lock_of;
   wire [7:0] eligible;
@@ -158,13 +161,10 @@
           pending <= (pending & ~start) | start_request[c];
       end
 
+      wire inflight_next = ~rst & ((issue_load & chosen[c]) | (inflight & ~retire_hit));
+
       always @(posedge clk) begin
-        if (rst)
-          inflight <= 1'b0;
-        else if (issue_load & chosen[c])
-          inflight <= 1'b1;
-        else if (retire_hit)
-          inflight <= 1'b0;
+        inflight <= inflight_next;
       end
 
       assign start_apply[c] = pending & ~inflight;
@@ -296,6 +296,7 @@
 
       assign eligible[c] = eligible_next;
       assign inflight_of[c] = inflight;
+      assign inflight_next_of[c] = inflight_next;
       assign pending_of[c] = pending;
       assign lock_of[c] = lock;
       assign ring_hold[c] = avail[4] | pending | start_request[c];
@@ -332,6 +333,7 @@
   assign chan_active = chan_enable | inflight_of | pending_of;
   assign chan_start_pending = pending_of;
   assign chan_locked = lock_of;
+  assign chan_inflight_next = inflight_next_of;
 
   // Round-robin pick, searching first above the channel issued last
   reg  [7:0] above_last;
@@ -403,6 +405,9 @@
     issue_fields_high <= chosen_fields[ISSUE_FIELDS-1:43];
   end
 
+  wire [7:0] issued_error_i;
+  wire [7:0] issued_error_q;
+
   assign issue_chan = issue_chan_q;
   assign {
     issue_tau,
@@ -411,12 +416,20 @@
     issue_mode,
     issue_mu_ff,
     issue_mu_fb,
-    issue_error_i,
-    issue_error_q,
+    issued_error_i,
+    issued_error_q,
     issue_code_i,
     issue_code_q
   } = {issue_fields_high, issue_fields_low};
 
+  // A symbol of a frozen channel carries a zero error on both rails, so its pass writes every
+  // coefficient back unchanged. The applied freeze state of the issued channel holds through
+  // its pass. The stored error itself is kept.
+  wire       issued_frozen = chan_frozen[issue_chan_q];
+
+  assign issue_error_i = issued_error_i & {8{~issued_frozen}};
+  assign issue_error_q = issued_error_q & {8{~issued_frozen}};
+
   // Lookup of the channel whose equalizer output has arrived
   wire        lookup_clock_timing;
   wire        lookup_clock_history;
diff -ru a/rtl/slicer.v b/rtl/slicer.v
--- a/rtl/slicer.v
+++ b/rtl/slicer.v
@@ -21,6 +21,7 @@
   input  wire               lookup_lock,
   input  wire [15:0]        lookup_mse,
   input  wire [7:0]         lookup_count,
+  input  wire [7:0]         chan_freeze,
 
   // Decided symbol, for the timing loop
   output reg                decided_valid,
@@ -359,7 +360,9 @@
 
   // Lock and restart verdict
   wire settled = (count_next >= settle);
-  wire restart = settled & (mse_next > restart_threshold);
+  // No MSE restart while the channel's adaptation is frozen; the first symbol decided after the
+  // freeze is cleared restarts the channel if its mse is still above the threshold.
+  wire restart = settled & (mse_next > restart_threshold) & ~chan_freeze[decided_chan];
   wire locking = settled & (mse_next < lock_threshold);
 
   wire verdict_clock;
