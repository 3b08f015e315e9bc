diff -ru a/tb/orsay_eq_tb.sv b/tb/orsay_eq_tb.sv
--- a/tb/orsay_eq_tb.sv
+++ b/tb/orsay_eq_tb.sv
@@ -20,6 +20,7 @@
   localparam logic [11:0] REG_RB_CMD = 12'h010;
   localparam logic [11:0] REG_RB_STATUS = 12'h014;
   localparam logic [11:0] REG_RB_DATA = 12'h018;
+  localparam logic [11:0] REG_FREEZE = 12'h01C;
   localparam logic [11:0] REG_CHANNEL_BASE = 12'h100;
   localparam logic [11:0] OFS_MODE = 12'h000;
   localparam logic [11:0] OFS_STEP = 12'h004;
@@ -160,6 +161,7 @@
 
   // Run state
   string test_name = "workload";
+  bit first_test = 1'b1;
   string cases_dir = "tests/cases";
   int seed = 1;
   bit failed = 1'b0;
@@ -215,6 +217,7 @@
   int feed_mode = FEED_ALWAYS;
   bit feed_hold = 1'b1;
   bit feed_on [CHANNELS];
+  int feed_limit [CHANNELS];
   int favour_channel = -1;
   int burst_channel = 0;
   int burst_left = 0;
@@ -242,6 +245,7 @@
       perr_after_disable[c] = 0;
       last_decision_cycle[c] = -1;
       feed_on[c] = 1'b0;
+      feed_limit[c] = MAX_SAMPLES;
     end
   end
 
@@ -456,7 +460,7 @@
   end
 
   function automatic bit can_feed(input int c);
-    return feed_on[c] && sent[c] < sample_total[c];
+    return feed_on[c] && sent[c] < sample_total[c] && sent[c] < feed_limit[c];
   endfunction
 
   function automatic int pick_channel();
@@ -1933,11 +1937,12 @@
 
     // Identification and reset values
     read_expect(REG_ID, ID_VALUE, "ID");
-    if (config_value[15:8] !== 8'd8 || config_value[31:16] !== 16'd0) fail($sformatf("CONFIG reads %08h, expected 8 channels", config_value));
+    if (config_value[15:8] !== 8'd8 || config_value[31:16] !== 16'd1) fail($sformatf("CONFIG reads %08h, expected 8 channels and bit 16 (FREEZE) set", config_value));
     read_expect(REG_STATUS, 32'd0, "STATUS");
     read_expect(REG_CHAN_EN, 32'd0, "CHAN_EN");
     read_expect(REG_RB_CMD, 32'd0, "RB_CMD");
     read_expect(REG_RB_STATUS, 32'd0, "RB_STATUS");
+    read_expect(REG_FREEZE, 32'd0, "FREEZE");
     for (int c = 0; c < CHANNELS; c++) begin
       read_expect(channel_reg(c, OFS_MODE), MODE_RESET, $sformatf("MODE of channel %0d", c));
       read_expect(channel_reg(c, OFS_STEP), STEP_RESET, $sformatf("STEP of channel %0d", c));
@@ -2045,7 +2050,7 @@
     read_expect(channel_reg(2, OFS_GAIN), 32'h00005A3C, "GAIN of channel 2 after a write to another slave");
 
     // Unmapped and misaligned addresses
-    unmapped[0] = 12'h01C;
+    unmapped[0] = 12'h024;
     unmapped[1] = 12'h020;
     unmapped[2] = 12'h0FC;
     unmapped[3] = 12'h118;
@@ -2089,6 +2094,660 @@
     read_expect(channel_reg(5, OFS_MSE), 32'd0, "MSE of channel 5 after a write");
   endtask
 
+  // Adaptation freeze
+  // The freeze case gives each channel up to four ranges of symbols that issue
+  // frozen. The bench holds a channel in front of each end of a range by
+  // sending it one sample fewer than the next symbol needs. Once the channel
+  // has decided every symbol before that end, no symbol of it can issue, and
+  // FREEZE is changed then. So the count of its phase errors names the first
+  // symbol that issues with the new setting, whatever the starvation and
+  // back-pressure.
+  localparam int FREEZE_RANGES = 4;
+  localparam int NO_SYMBOL = 32'h0000FFFF;
+  localparam int SETTLE_POLL_LIMIT = 64;
+  localparam int RETIRE_CYCLES = 24;
+
+  localparam int EDGE_PLAIN = 0;
+  localparam int EDGE_STALL = 1;
+  localparam int EDGE_FABRIC_OPEN = 2;
+  localparam int EDGE_FABRIC_FIRST = 3;
+
+  logic [31:0] range_words [0:2*FREEZE_RANGES*CHANNELS-1];
+  logic [31:0] held_words [0:FREEZE_RANGES*CHANNELS*TAPS-1];
+  logic [31:0] need_words [0:CHANNELS*MAX_DECISIONS-1];
+  logic [31:0] state_words [0:CHANNELS*MAX_DECISIONS-1];
+  logic [7:0] freeze_mask = 8'd0;
+  bit settled_seen [CHANNELS];
+  bit bus_busy = 1'b0;
+  bit freeze_reads = 1'b0;
+  bit freeze_resets = 1'b0;
+  int schedule_epoch = 0;
+  int schedule_pass = 0;
+  bit schedule_go [CHANNELS];
+  int schedules_running = 0;
+  int stall_freezes = 0;
+  int stall_in_flight = 0;
+
+  // Bus server
+  // The freeze runs reach the bus through this one process, so that the
+  // access code is built once and not at every call.
+  localparam int CALL_ACCESS = 0;
+  localparam int CALL_OPEN_FABRIC = 1;
+  localparam int CALL_AFTER_FABRIC = 2;
+  localparam int CALL_OPEN_CORE = 3;
+
+  int call_kind = CALL_ACCESS;
+  bit call_write = 1'b0;
+  logic [11:0] call_addr = 12'd0;
+  logic [31:0] call_wdata = 32'd0;
+  logic [31:0] call_rdata = 32'd0;
+  logic [31:0] call_open_rdata = 32'd0;
+  int call_resp = RESP_OKAY;
+  int call_open_resp = RESP_OKAY;
+  int call_edges = 1;
+  bit call_pending = 1'b0;
+
+  initial begin : bus_server
+    forever begin
+      wait (call_pending);
+      case (call_kind)
+        // A one-cycle fabric reset in the access's data phase, then a read
+        // of the same address in the first cycle after it
+        CALL_OPEN_FABRIC: begin
+          fork
+            ahb_access(call_write, call_addr, 3'd2, call_wdata, call_open_rdata, call_open_resp);
+            begin
+              wait (ahb_phase == 2);
+              @(negedge hclk);
+              fabric_reset_pulse(1);
+              ahb_present(1'b0, call_addr, 3'd2);
+              ahb_complete(1'b0, call_addr, 32'd0, call_rdata, call_resp);
+            end
+          join
+        end
+        // A fabric reset, and the access in the first cycle after it
+        CALL_AFTER_FABRIC: begin
+          @(negedge hclk);
+          fabric_reset_pulse(call_edges);
+          ahb_present(call_write, call_addr, 3'd2);
+          ahb_complete(call_write, call_addr, call_wdata, call_rdata, call_resp);
+        end
+        // A core reset that starts in the access's data phase
+        CALL_OPEN_CORE: begin
+          fork
+            ahb_access(call_write, call_addr, 3'd2, call_wdata, call_rdata, call_resp);
+            begin
+              wait (ahb_phase == 2);
+              @(negedge core_clk);
+              core_reset_begin();
+            end
+          join
+        end
+        default: ahb_access(call_write, call_addr, 3'd2, call_wdata, call_rdata, call_resp);
+      endcase
+      call_pending = 1'b0;
+    end
+  end
+
+  task automatic bus_call(input int kind, input bit write, input logic [11:0] addr, input logic [31:0] wdata, input int edges,
+                          output logic [31:0] rdata, output int resp);
+    call_kind = kind;
+    call_write = write;
+    call_addr = addr;
+    call_wdata = wdata;
+    call_edges = edges;
+    call_pending = 1'b1;
+    wait (!call_pending);
+    rdata = call_rdata;
+    resp = call_resp;
+  endtask
+
+  task automatic bus_expect(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input int expected,
+                            output logic [31:0] rdata);
+    int resp;
+    bus_call(CALL_ACCESS, write, addr, wdata, 0, rdata, resp);
+    if (resp != expected) fail($sformatf("%s %03h: expected %s, got %s", write ? "write of" : "read of", addr, resp_name(expected), resp_name(resp)));
+  endtask
+
+  task automatic bus_read(input logic [11:0] addr, output logic [31:0] data);
+    bus_expect(1'b0, addr, 32'd0, RESP_OKAY, data);
+  endtask
+
+  task automatic bus_write(input logic [11:0] addr, input logic [31:0] data);
+    logic [31:0] unused;
+    bus_expect(1'b1, addr, data, RESP_OKAY, unused);
+  endtask
+
+  task automatic bus_check(input logic [11:0] addr, input logic [31:0] value, input string name);
+    logic [31:0] data;
+    bus_read(addr, data);
+    if (data !== value) fail($sformatf("%s (%03h): expected %08h, got %08h", name, addr, value, data));
+  endtask
+
+  // One process at a time on the bus. The check and the claim take no time,
+  // so two waiting processes cannot both pass.
+  task automatic bus_take();
+    while (bus_busy) @(negedge hclk);
+    bus_busy = 1'b1;
+  endtask
+
+  task automatic bus_give();
+    bus_busy = 1'b0;
+  endtask
+
+  // FREEZE fields with every channel disabled. Nothing is in flight, so each
+  // settled bit must follow its freeze bit at once.
+  task automatic freeze_fields();
+    logic [31:0] words [5];
+    logic [31:0] reads [5];
+    if (config_value[31:16] !== 16'd1) fail($sformatf("CONFIG reads %08h, bit 16 must show FREEZE", config_value));
+    words[0] = 32'hFFFFFFFF;
+    reads[0] = 32'h0000FFFF;
+    words[1] = 32'h00000000;
+    reads[1] = 32'h00000000;
+    words[2] = 32'h5555FF5A;
+    reads[2] = 32'h00005A5A;
+    words[3] = 32'hAAAA00A5;
+    reads[3] = 32'h0000A5A5;
+    words[4] = 32'h0000FF00;
+    reads[4] = 32'h00000000;
+    bus_check(REG_FREEZE, 32'd0, "FREEZE after reset");
+    for (int i = 0; i < 5 && !failed; i++) begin
+      bus_write(REG_FREEZE, words[i]);
+      bus_check(REG_FREEZE, reads[i], $sformatf("FREEZE after writing %08h", words[i]));
+    end
+    bus_check(REG_CHAN_EN, 32'd0, "CHAN_EN after writes to FREEZE");
+    bus_check(REG_RB_CMD, 32'd0, "RB_CMD after writes to FREEZE");
+  endtask
+
+  task automatic load_freeze_case(input string name);
+    string dir;
+    load_case(name);
+    if (failed) return;
+    dir = {cases_dir, "/", name};
+    for (int i = 0; i < 2 * FREEZE_RANGES * CHANNELS; i++) range_words[i] = 32'hFFFFFFFF;
+    for (int i = 0; i < FREEZE_RANGES * CHANNELS * TAPS; i++) held_words[i] = 32'hFFFFFFFF;
+    for (int i = 0; i < CHANNELS * decisions_per_slot; i++) begin
+      need_words[i] = 32'hFFFFFFFF;
+      state_words[i] = 32'hFFFFFFFF;
+    end
+    $readmemh({dir, "/freeze.hex"}, range_words);
+    $readmemh({dir, "/frozen.hex"}, held_words);
+    $readmemh({dir, "/need.hex"}, need_words);
+    $readmemh({dir, "/state.hex"}, state_words);
+    for (int i = 0; i < 2 * FREEZE_RANGES * CHANNELS; i++) begin
+      if (range_words[i][31:16] != 0) begin
+        fail($sformatf("case %s: freeze.hex missing or short at line %0d", name, i));
+        return;
+      end
+    end
+    if (held_words[FREEZE_RANGES * CHANNELS * TAPS - 1] === 32'hFFFFFFFF) begin
+      fail($sformatf("case %s: frozen.hex missing or short", name));
+      return;
+    end
+    for (int c = 0; c < CHANNELS; c++) begin
+      for (int n = 0; n < decision_total[c]; n++) begin
+        if (need_words[c * decisions_per_slot + n][31:16] != 0 || state_words[c * decisions_per_slot + n][31:18] != 0) begin
+          fail($sformatf("case %s: need.hex or state.hex missing or short at channel %0d symbol %0d", name, c, n));
+          return;
+        end
+      end
+    end
+  endtask
+
+  function automatic int range_first(input int c, input int r);
+    return int'(range_words[2 * (FREEZE_RANGES * c + r)]);
+  endfunction
+
+  function automatic int range_end(input int c, input int r);
+    return int'(range_words[2 * (FREEZE_RANGES * c + r) + 1]);
+  endfunction
+
+  // Samples that channel c may have until it reaches symbol n
+  function automatic int hold_before(input int c, input int n);
+    if (n >= decision_total[c]) return MAX_SAMPLES;
+    return int'(need_words[c * decisions_per_slot + n]) - 1;
+  endfunction
+
+  // A settled bit may only be set with its freeze bit, and once seen it stays
+  // until the bench clears that freeze bit
+  task automatic check_freeze_word(input logic [31:0] data, input string when);
+    if (data[31:16] !== 16'd0 || data[7:0] !== freeze_mask || (data[15:8] & ~data[7:0]) !== 8'd0) begin
+      fail($sformatf("FREEZE %s: read %08h, bits 7:0 must be %02h and no settled bit without its freeze bit", when, data, freeze_mask));
+      return;
+    end
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (settled_seen[c] && !data[8 + c]) begin
+        fail($sformatf("FREEZE %s: read %08h, the settled bit of channel %0d fell while it stayed frozen", when, data, c));
+        return;
+      end
+      if (data[8 + c]) settled_seen[c] = 1'b1;
+    end
+  endtask
+
+  task automatic read_freeze(input string when, output logic [31:0] data);
+    bus_read(REG_FREEZE, data);
+    if (!failed) check_freeze_word(data, when);
+  endtask
+
+  // The mask goes out with its inverse in the read-only field, which must change nothing
+  task automatic write_freeze(input logic [7:0] mask);
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (!mask[c]) settled_seen[c] = 1'b0;
+    end
+    freeze_mask = mask;
+    bus_write(REG_FREEZE, {16'hA5C3, ~mask, mask});
+  endtask
+
+  task automatic wait_settled(input int c, input string when);
+    logic [31:0] data;
+    for (int polls = 0; polls < SETTLE_POLL_LIMIT && !failed; polls++) begin
+      read_freeze(when, data);
+      if (data[8 + c]) return;
+    end
+    fail($sformatf("channel %0d: settled bit not set %0d reads after its freeze (%s)", c, SETTLE_POLL_LIMIT, when));
+  endtask
+
+  // MSE and lock of a channel that is held with b symbols decided, against
+  // the model's state after symbol b - 1
+  task automatic check_channel_state(input int c, input int b);
+    logic [31:0] state;
+    logic [31:0] mse;
+    logic [31:0] status;
+    state = state_words[c * decisions_per_slot + b - 1];
+    bus_read(channel_reg(c, OFS_MSE), mse);
+    bus_read(REG_STATUS, status);
+    if (mse !== {16'd0, state[15:0]} || status[c] !== 1'b1 || status[8 + c] !== state[16] || status[16 + c] !== 1'b0) begin
+      fail($sformatf("channel %0d held after symbol %0d: MSE %0d and STATUS %08h, expected MSE %0d, active, lock %0b and no start pending",
+                     c, b - 1, mse, status, state[15:0], state[16]));
+    end
+  endtask
+
+  // Waits until channel c has decided b symbols and the last one has retired.
+  // Returns 0 when a core reset ended the schedule.
+  task automatic wait_decided(input int c, input int b, input int epoch, output bit alive);
+    int waited;
+    alive = 1'b0;
+    waited = 0;
+    while (!failed && epoch == schedule_epoch && perr_seen[c] < b) begin
+      @(core_sample);
+      waited++;
+      if (waited == HANG_CYCLES / 2) begin
+        $display("channel %0d waits for symbol %0d: %0d decided, %0d of %0d samples sent, FREEZE mask %02h", c, b - 1, perr_seen[c], sent[c],
+                 feed_limit[c], freeze_mask);
+      end
+    end
+    if (failed || epoch != schedule_epoch) return;
+    wait_cycles(RETIRE_CYCLES);
+    if (epoch != schedule_epoch) return;
+    if (perr_seen[c] != b) begin
+      fail($sformatf("channel %0d decided symbol %0d, which needs sample %0d, with only %0d samples sent", c, b, hold_before(c, b), sent[c]));
+      return;
+    end
+    alive = 1'b1;
+  endtask
+
+  task automatic read_tap_set(input int c, input bit hold_bus, output logic [31:0] values [TAPS]);
+    logic [31:0] status;
+    int polls;
+    for (int t = 0; t < TAPS && !failed; t++) begin
+      if (!hold_bus) bus_take();
+      bus_write(REG_RB_CMD, {15'd0, t >= 24, 3'd0, 5'(t % 24), 5'd0, c[2:0]});
+      status = 32'd0;
+      for (polls = 0; polls < READBACK_POLL_LIMIT && !status[0] && !failed; polls++) bus_read(REG_RB_STATUS, status);
+      if (!status[0]) fail($sformatf("readback of channel %0d tap %0d: done not set after %0d polls", c, t, READBACK_POLL_LIMIT));
+      bus_read(REG_RB_DATA, values[t]);
+      if (!hold_bus) bus_give();
+    end
+  endtask
+
+  // All 48 pairs against the set that the model holds through range r
+  task automatic check_held_set(input int c, input int r, input logic [31:0] values [TAPS], input string when);
+    logic [31:0] expected;
+    for (int t = 0; t < TAPS; t++) begin
+      expected = held_words[(FREEZE_RANGES * c + r) * TAPS + t];
+      if (values[t] !== expected) begin
+        fail($sformatf("channel %0d frozen from symbol %0d, %s: %s tap %0d expected I %0d Q %0d, got I %0d Q %0d", c, range_first(c, r), when,
+                       bank_name(t / 24), t % 24, $signed(expected[31:16]), $signed(expected[15:0]), $signed(values[t][31:16]), $signed(values[t][15:0])));
+        return;
+      end
+    end
+  endtask
+
+  // Changes channel c's freeze bit in front of symbol b, which is held back
+  task automatic freeze_edge(input int c, input int b, input bit frozen, input int style, input bit read_set, input int r,
+                             input int epoch, output bit alive);
+    logic [7:0] mask;
+    logic [7:0] old_mask;
+    logic [31:0] data;
+    logic [31:0] values [TAPS];
+    int resp;
+    string when;
+    wait_decided(c, b, epoch, alive);
+    if (!alive) return;
+    bus_take();
+    if (epoch != schedule_epoch) begin
+      bus_give();
+      alive = 1'b0;
+      return;
+    end
+    when = $sformatf("at channel %0d symbol %0d", c, b);
+    check_channel_state(c, b);
+
+    // The set held through the range, read just before the clear
+    if (read_set) begin
+      read_tap_set(c, 1'b1, values);
+      if (!failed) check_held_set(c, r, values, $sformatf("read at the clear before symbol %0d", b));
+    end
+
+    old_mask = freeze_mask;
+    mask = frozen ? freeze_mask | (8'd1 << c) : freeze_mask & ~(8'd1 << c);
+    if (style == EDGE_FABRIC_OPEN) begin
+      // The write may or may not be performed, and is written again if it was not
+      bus_call(CALL_OPEN_FABRIC, 1'b1, REG_FREEZE, {16'd0, ~mask, mask}, 1, data, resp);
+      $display("FREEZE write open across a fabric reset %s: %s, then reads %08h", when, resp_name(call_open_resp), data);
+      if (resp != RESP_OKAY) fail($sformatf("first read of FREEZE after a fabric reset %s: %s", when, resp_name(resp)));
+      if (call_open_resp == RESP_OKAY && data[7:0] !== mask) fail($sformatf("FREEZE write answered OKAY before a fabric reset, but FREEZE reads %08h", data));
+      if (data[7:0] !== mask && data[7:0] !== old_mask) fail($sformatf("FREEZE reads %08h after a fabric reset with a write open, expected mask %02h or %02h", data, old_mask, mask));
+      if (failed) return;
+      if (data[7:0] === mask) freeze_mask = mask;
+      check_freeze_word(data, {"after a fabric reset ", when});
+      if (freeze_mask !== mask) write_freeze(mask);
+    end
+    else if (style == EDGE_FABRIC_FIRST) begin
+      bus_call(CALL_AFTER_FABRIC, 1'b1, REG_FREEZE, {16'd0, ~mask, mask}, 1, data, resp);
+      if (resp != RESP_OKAY) fail($sformatf("FREEZE write in the first cycle after a fabric reset %s: %s, expected OKAY", when, resp_name(resp)));
+      freeze_mask = mask;
+    end
+    else begin
+      write_freeze(mask);
+    end
+
+    // Symbol b - 1 has retired, since its MSE is in the register, so the
+    // settled bit must follow at once
+    read_freeze(when, data);
+    if (frozen && !data[8 + c]) fail($sformatf("channel %0d frozen with nothing in flight %s: FREEZE reads %08h, the settled bit must be set", c, when, data));
+    bus_give();
+    alive = !failed;
+  endtask
+
+  // The freeze bit is set while the framer stalls the pipeline, with symbol
+  // b - 1 of the channel in flight, which must complete with its own error.
+  // Nothing issues during a stall, so the bench can set the bit, see from the
+  // settled bit whether b - 1 is in flight once b - 1 symbols are decided, and
+  // if not clear it again and let one more decision out. After 64 such steps
+  // the edge moves behind the stall. Each step moves the pipeline by one slot,
+  // so a symbol decided in the step after a settled bit was seen set had
+  // issued before it.
+  task automatic freeze_edge_stalled(input int c, input int b, input int epoch, output bit alive, output bit moved);
+    logic [31:0] data;
+    bit quiet_outputs;
+    bit idle;
+    int steps;
+    string when;
+    alive = 1'b0;
+    moved = 1'b0;
+    while (!failed && epoch == schedule_epoch && perr_seen[c] < b - 5) @(core_sample);
+    bus_take();
+    if (failed || epoch != schedule_epoch) begin
+      bus_give();
+      return;
+    end
+    when = $sformatf("during a stall at channel %0d symbol %0d", c, b);
+    ready_mode = READY_LOW;
+    wait_outputs_quiet(64, 3000, quiet_outputs);
+    if (!quiet_outputs) begin
+      fail("pipeline did not stall with dec_ready held low");
+      return;
+    end
+    data = 32'd0;
+    for (steps = 0; !failed && perr_seen[c] < b; steps++) begin
+      idle = 1'b0;
+      if (perr_seen[c] == b - 1) begin
+        write_freeze(freeze_mask | (8'd1 << c));
+        read_freeze(when, data);
+        if (!data[8 + c]) break;
+        write_freeze(freeze_mask & ~(8'd1 << c));
+        read_freeze(when, data);
+        idle = 1'b1;
+      end
+      if (steps == 64) begin
+        ready_mode = READY_RANDOM;
+        bus_give();
+        $display("channel %0d symbol %0d was not in flight in 64 steps of a stall, the freeze moves behind it", c, b - 1);
+        alive = !failed;
+        moved = 1'b1;
+        return;
+      end
+      step_pipeline();
+      if (idle && perr_seen[c] == b) begin
+        fail($sformatf("channel %0d: settled bit set during a stall while symbol %0d was in flight, which was decided in the next slot", c, b - 1));
+        return;
+      end
+    end
+    if (!freeze_mask[c]) begin
+      write_freeze(freeze_mask | (8'd1 << c));
+      read_freeze(when, data);
+    end
+    stall_freezes++;
+    if (!data[8 + c]) stall_in_flight++;
+    $display("channel %0d frozen during a stall after %0d steps, with %0d of %0d symbols decided and settled %0b", c, steps, perr_seen[c], b, data[8 + c]);
+    ready_mode = READY_RANDOM;
+    wait_settled(c, when);
+    if (!failed && perr_seen[c] != b) fail($sformatf("channel %0d: settled with %0d symbols decided, symbol %0d in flight must retire first", c, perr_seen[c], b - 1));
+    wait_cycles(RETIRE_CYCLES);
+    if (!failed) check_channel_state(c, b);
+    bus_give();
+    alive = !failed;
+  endtask
+
+  // Which edges get a stall, a fabric reset or a full read of the held set
+  function automatic int edge_style(input int c, input int r, input bit frozen, input int pass);
+    if (!frozen || pass > 0) return EDGE_PLAIN;
+    if (!freeze_resets && ((c == 4 && r == 0) || (c == 5 && r == 2) || (c == 1 && r == 1))) return EDGE_STALL;
+    if (freeze_resets && c == 3 && r == 0) return EDGE_FABRIC_OPEN;
+    if (freeze_resets && c == 5 && r == 0) return EDGE_FABRIC_FIRST;
+    return EDGE_PLAIN;
+  endfunction
+
+  function automatic bit reads_set(input int c, input int r, input bit frozen);
+    return freeze_reads && !frozen && r == 0 && (c == 1 || c == 2 || c == 6);
+  endfunction
+
+  // Channel 2's first range: the set read twice while the channel runs frozen
+  task automatic double_read(input int c, input int r, input int epoch);
+    logic [31:0] sets [2][TAPS];
+    while (!failed && epoch == schedule_epoch && perr_seen[c] <= range_first(c, r)) @(core_sample);
+    for (int k = 0; k < 2; k++) read_tap_set(c, 1'b0, sets[k]);
+    if (failed) return;
+    for (int t = 0; t < TAPS; t++) begin
+      if (sets[0][t] !== sets[1][t]) begin
+        fail($sformatf("channel %0d frozen: %s tap %0d read %08h, then %08h", c, bank_name(t / 24), t % 24, sets[0][t], sets[1][t]));
+        return;
+      end
+    end
+    check_held_set(c, r, sets[0], "read twice while frozen");
+    $display("channel %0d: 48 pairs read twice while frozen from symbol %0d, %0d symbols decided by then", c, range_first(c, r), perr_seen[c]);
+  endtask
+
+  // After the clear that ends channel 6's first range, its next symbol must
+  // take the restart that the freeze held off
+  task automatic held_restart(input int c, input int b, input int epoch);
+    bit alive;
+    logic [31:0] state;
+    state = state_words[c * decisions_per_slot + b - 1];
+    if (state[15:0] <= config_words[6 * c + 4][31:16] || !state_words[c * decisions_per_slot + b][17]) begin
+      fail($sformatf("channel %0d: the case holds no restart at symbol %0d", c, b));
+      return;
+    end
+    feed_limit[c] = hold_before(c, b + 1);
+    wait_decided(c, b + 1, epoch, alive);
+    if (!alive) return;
+    bus_take();
+    check_channel_state(c, b + 1);
+    bus_give();
+    $display("channel %0d: mse %0d over RESTART_THR %0d through the freeze, restart at symbol %0d after the clear", c, state[15:0], config_words[6 * c + 4][31:16], b);
+  endtask
+
+  task automatic freeze_schedule(input int c, input int epoch, input int pass);
+    int edge_symbol [2*FREEZE_RANGES];
+    bit edge_frozen [2*FREEZE_RANGES];
+    int edge_range [2*FREEZE_RANGES];
+    int edges;
+    int style;
+    bit alive;
+    bit moved;
+    edges = 0;
+    for (int r = 0; r < FREEZE_RANGES; r++) begin
+      if (range_first(c, r) == NO_SYMBOL) break;
+      edge_symbol[edges] = range_first(c, r);
+      edge_frozen[edges] = 1'b1;
+      edge_range[edges] = r;
+      edges++;
+      if (range_end(c, r) < decision_total[c]) begin
+        edge_symbol[edges] = range_end(c, r);
+        edge_frozen[edges] = 1'b0;
+        edge_range[edges] = r;
+        edges++;
+      end
+    end
+    for (int k = 0; k < edges && !failed; k++) begin
+      if (edge_symbol[k] == 0) continue;
+      style = edge_style(c, edge_range[k], edge_frozen[k], pass);
+      moved = 1'b0;
+      if (style == EDGE_STALL) freeze_edge_stalled(c, edge_symbol[k], epoch, alive, moved);
+      if (style != EDGE_STALL || moved) begin
+        freeze_edge(c, edge_symbol[k], edge_frozen[k], moved ? EDGE_PLAIN : style, reads_set(c, edge_range[k], edge_frozen[k]),
+                    edge_range[k], epoch, alive);
+      end
+      if (!alive) break;
+      if (freeze_reads && c == 6 && !edge_frozen[k] && edge_range[k] == 0) held_restart(c, edge_symbol[k], epoch);
+      feed_limit[c] = k + 1 < edges ? hold_before(c, edge_symbol[k + 1]) : MAX_SAMPLES;
+      if (freeze_reads && c == 2 && edge_frozen[k] && edge_range[k] == 0) double_read(c, edge_range[k], epoch);
+    end
+    schedules_running--;
+  endtask
+
+  initial begin : freeze_channels
+    for (int c = 0; c < CHANNELS; c++) begin
+      automatic int channel = c;
+      schedule_go[c] = 1'b0;
+      fork
+        forever begin
+          while (!schedule_go[channel]) @(core_sample);
+          schedule_go[channel] = 1'b0;
+          freeze_schedule(channel, schedule_epoch, schedule_pass);
+        end
+      join_none
+    end
+  end
+
+  // Channels frozen from their enable get the bit before CHAN_EN is written
+  task automatic start_freeze_schedule(input int pass);
+    logic [7:0] mask;
+    logic [31:0] data;
+    // Written in falling order and read back after, so a write that also
+    // lands on a register written before it shows
+    for (int c = 0; c < CHANNELS && !failed; c++) begin
+      for (int r = 4; r >= 0; r--) bus_write(channel_reg(c, 12'(4 * r)), config_words[6 * c + 1 + r]);
+      for (int r = 0; r < 5; r++) bus_check(channel_reg(c, 12'(4 * r)), stored(r, config_words[6 * c + 1 + r]), $sformatf("channel %0d register %0d", c, r));
+    end
+    mask = 8'd0;
+    for (int c = 0; c < CHANNELS; c++) begin
+      settled_seen[c] = 1'b0;
+      feed_limit[c] = MAX_SAMPLES;
+      if (range_first(c, 0) == 0) mask[c] = 1'b1;
+      for (int r = FREEZE_RANGES - 1; r >= 0; r--) begin
+        if (range_first(c, r) > 0 && range_first(c, r) != NO_SYMBOL) feed_limit[c] = hold_before(c, range_first(c, r));
+      end
+      if (range_first(c, 0) == 0) feed_limit[c] = hold_before(c, range_end(c, 0));
+    end
+    write_freeze(mask);
+    read_freeze("before the enable", data);
+    if (data[15:8] !== mask) fail($sformatf("FREEZE reads %08h with every channel disabled, each settled bit must follow its freeze bit", data));
+    schedule_epoch++;
+    schedule_pass = pass;
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (range_first(c, 0) == NO_SYMBOL) continue;
+      schedules_running++;
+      schedule_go[c] = 1'b1;
+    end
+    clear_streams();
+    for (int c = 0; c < CHANNELS; c++) feed_on[c] = 1'b1;
+    bus_write(REG_CHAN_EN, {24'd0, enable_mask});
+    quiet = 1'b0;
+    feed_hold = 1'b0;
+  endtask
+
+  // Each reset alone in mid-traffic with channels frozen. The core reset
+  // ends the schedule, which then starts again from sample 0.
+  task automatic freeze_reset_events();
+    logic [31:0] data;
+    logic [31:0] kept;
+    int resp;
+
+    // Long fabric reset while channel 1 is frozen; FREEZE must be kept
+    while (!failed && perr_seen[1] < 30) @(core_sample);
+    bus_take();
+    read_freeze("before a fabric reset", kept);
+    bus_call(CALL_AFTER_FABRIC, 1'b0, REG_FREEZE, 32'd0, 12, data, resp);
+    if (resp != RESP_OKAY || data !== kept) fail($sformatf("first read of FREEZE after a fabric reset: %s %08h, expected OKAY %08h", resp_name(resp), data, kept));
+    bus_give();
+
+    // Core reset while channel 3 is frozen, with a FREEZE write open across
+    // its start, once the edges with a fabric reset have passed
+    while (!failed && !(freeze_mask[3] && perr_seen[3] >= 50 && perr_seen[5] > 70)) @(core_sample);
+    bus_take();
+    read_freeze("before a core reset", kept);
+    $display("core reset with FREEZE at %08h", kept);
+    schedule_epoch++;
+    bus_call(CALL_OPEN_CORE, 1'b1, REG_FREEZE, 32'h000000FF, 0, data, resp);
+    freeze_mask = 8'd0;
+    bus_expect(1'b0, REG_FREEZE, 32'd0, RESP_ERROR, data);
+    bus_expect(1'b1, REG_FREEZE, 32'h000000FF, RESP_ERROR, data);
+    while (cycle % 5 != 2) @(core_sample);
+    core_reset_end();
+    @(posedge core_clk);
+    bus_expect(1'b1, REG_FREEZE, 32'h000000FF, RESP_ERROR, data);
+    for (int tries = 0; tries < 20; tries++) begin
+      bus_call(CALL_ACCESS, 1'b0, REG_FREEZE, 32'd0, 0, data, resp);
+      if (resp == RESP_OKAY) break;
+    end
+    if (resp != RESP_OKAY || data !== 32'd0) fail($sformatf("FREEZE after the core reset: %s %08h, expected OKAY 00000000", resp_name(resp), data));
+    bus_check(REG_CHAN_EN, 32'd0, "CHAN_EN after the core reset");
+    bus_check(REG_STATUS, 32'd0, "STATUS after the core reset");
+    bus_check(channel_reg(3, OFS_MSE), 32'd0, "MSE of channel 3 after the core reset");
+    bus_give();
+    while (!failed && schedules_running > 0) @(core_sample);
+    wait_cycles(300);
+  endtask
+
+  // Freezes come and go on seven channels, checked bit-exact throughout.
+  // freeze runs under random starvation and back-pressure; freeze_reset
+  // resets each domain in mid-traffic and then runs the case again.
+  task automatic run_freeze(input bit resets);
+    logic [31:0] data;
+    freeze_fields();
+    load_freeze_case("freeze");
+    if (failed) return;
+    feed_mode = resets ? FEED_ALWAYS : FEED_STARVE;
+    ready_mode = READY_RANDOM;
+    freeze_reads = !resets;
+    freeze_resets = resets;
+    for (int pass = 0; pass < (resets ? 2 : 1) && !failed; pass++) begin
+      start_freeze_schedule(pass);
+      if (resets && pass == 0) freeze_reset_events();
+    end
+    while (!failed && schedules_running > 0) @(core_sample);
+    finish_case(1'b1);
+    if (failed) return;
+    read_freeze("at the end", data);
+    if (data[15:8] !== freeze_mask) fail($sformatf("FREEZE reads %08h at the end, every frozen channel must be settled", data));
+    if (resets) return;
+    $display("freezes set during a stall: %0d, with the channel's symbol in flight: %0d", stall_freezes, stall_in_flight);
+    if (stall_in_flight == 0) fail("no freeze was set during a stall with the channel's symbol in flight");
+  endtask
+
   // What a channel register holds after a write: unused bits clear, and STEP
   // no lower than one sample per symbol
   function automatic logic [31:0] stored(input int r, input logic [31:0] value);
@@ -2139,22 +2798,9 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     void'($urandom(seed));
     bring_up();
-    if (!failed) begin
-      case (test_name)
-        "workload": run_workload();
-        "starve": run_starve();
-        "backpressure": run_backpressure();
-        "restart": run_restart();
-        "enable": run_enable();
-        "core_reset": run_core_reset();
-        "stall_sweep": run_stall_sweep();
-        "fabric_reset": run_fabric_reset();
-        "lone": run_lone();
-        "burst": run_burst();
-        "constant": run_constant();
-        "registers": run_registers();
-        default: fail($sformatf("unknown test %s", test_name));
-      endcase
+    while (!failed && test_name.len() > 0) begin
+      next_test(name);
+      if (!failed) run_test(name);
     end
     if (!failed) begin
       $display("FIGURE cycles %0d", cycle);
@@ -2164,4 +2810,62 @@
     end
   end
 
+  // A run may name several tests, separated by commas. Each one after the
+  // first starts from a reset of both domains, as the first does.
+  task automatic next_test(output string name);
+    int comma;
+    comma = -1;
+    for (int i = 0; i < test_name.len() && comma < 0; i++) begin
+      if (test_name[i] == ",") comma = i;
+    end
+    if (comma < 0) begin
+      name = test_name;
+      test_name = "";
+    end
+    else begin
+      name = test_name.substr(0, comma - 1);
+      test_name = test_name.substr(comma + 1, test_name.len() - 1);
+    end
+    if (!first_test) reset_between_tests();
+    first_test = 1'b0;
+    $display("test %s", name);
+  endtask
+
+  task automatic reset_between_tests();
+    logic [31:0] data;
+    feed_hold = 1'b1;
+    ready_mode = READY_HIGH;
+    favour_channel = -1;
+    for (int c = 0; c < CHANNELS; c++) begin
+      feed_on[c] = 1'b0;
+      feed_limit[c] = MAX_SAMPLES;
+    end
+    wait_cycles(200);
+    @(negedge core_clk);
+    core_reset_begin();
+    @(negedge hclk);
+    fabric_reset_pulse(6);
+    core_reset_end();
+    read_settled(REG_CONFIG, data);
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload": run_workload();
+      "starve": run_starve();
+      "backpressure": run_backpressure();
+      "restart": run_restart();
+      "enable": run_enable();
+      "core_reset": run_core_reset();
+      "stall_sweep": run_stall_sweep();
+      "fabric_reset": run_fabric_reset();
+      "lone": run_lone();
+      "burst": run_burst();
+      "constant": run_constant();
+      "registers": run_registers();
+      "freeze", "freeze_reset": run_freeze(name == "freeze_reset");
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
 endmodule
