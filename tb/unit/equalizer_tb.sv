// Unit testbench of the equalizer lanes, checked against a behavioural reference
`timescale 1ns/1ps

module equalizer_tb;

  parameter LANES = 3;

  localparam R = 24 / LANES;
  localparam P = 48 / LANES;
  localparam LATENCY = P + LANES + 10;
  localparam DEPTH = 8;

  // Ports
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        advance = 1'b1;
  logic        scan_en = 1'b0;
  logic        pass_valid = 1'b0;
  logic [2:0]  pass_chan = 3'd0;
  logic        pass_start = 1'b0;
  logic [7:0]  pass_count = 8'd0;
  logic        pass_mode = 1'b0;
  logic [3:0]  pass_step_ff = 4'd0;
  logic [3:0]  pass_step_fb = 4'd0;
  logic        pass_leak_ff = 1'b0;
  logic        pass_leak_fb = 1'b0;
  logic        pass_leak_ref = 1'b0;
  logic [7:0]  pass_err_i = 8'd0;
  logic [7:0]  pass_err_q = 8'd0;
  logic [3:0]  pass_dec_i = 4'd0;
  logic [3:0]  pass_dec_q = 4'd0;
  logic [9:0]  pass_a_i = 10'd0;
  logic [9:0]  pass_a_q = 10'd0;
  logic [9:0]  pass_b_i = 10'd0;
  logic [9:0]  pass_b_q = 10'd0;
  logic        rb_req = 1'b0;
  logic [2:0]  rb_chan = 3'd0;
  logic        rb_bank = 1'b0;
  logic [4:0]  rb_tap = 5'd0;
  wire         y_valid;
  wire  [2:0]  y_chan;
  wire  [11:0] y_i;
  wire  [11:0] y_q;
  wire         rb_done;
  wire  [31:0] rb_data;

  always #0.5 clk = ~clk;

  equalizer #(.LANES(LANES)) dut (
    .clk        (clk),
    .rst        (rst),
    .advance    (advance),
    .scan_en    (scan_en),
    .pass_valid (pass_valid),
    .pass_chan  (pass_chan),
    .pass_start (pass_start),
    .pass_count (pass_count),
    .pass_mode  (pass_mode),
    .pass_step_ff (pass_step_ff),
    .pass_step_fb (pass_step_fb),
    .pass_err_i (pass_err_i),
    .pass_err_q (pass_err_q),
    .pass_leak_ff (pass_leak_ff),
    .pass_leak_fb (pass_leak_fb),
    .pass_leak_ref (pass_leak_ref),
    .pass_dec_i (pass_dec_i),
    .pass_dec_q (pass_dec_q),
    .pass_a_i   (pass_a_i),
    .pass_a_q   (pass_a_q),
    .pass_b_i   (pass_b_i),
    .pass_b_q   (pass_b_q),
    .y_valid    (y_valid),
    .y_chan     (y_chan),
    .y_i        (y_i),
    .y_q        (y_q),
    .rb_req     (rb_req),
    .rb_chan    (rb_chan),
    .rb_bank    (rb_bank),
    .rb_tap     (rb_tap),
    .rb_done    (rb_done),
    .rb_data    (rb_data)
  );

  // Run settings
  string test = "basic";
  int unsigned seed = 1;
  int unsigned random_state;
  int passes_wanted = 400;
  int channels_used = 8;
  int stall_percent = 0;
  int stall_longest = 1;
  int readback_percent = 4;
  int restart_per_mille = 0;
  int irregular = 0;
  int extreme = 0;
  int reset_count = 0;
  int replay = 0;
  string vector_file = "build/lanes/equalizer_vectors.hex";

  // Passes from the reference model, for the replay run
  logic [111:0] vectors [0:4095];
  int           vector_next = 1;
  int           presented_model_i;
  int           presented_model_q;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Reference arithmetic
  function automatic longint rnd(input longint value, input int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  // Ties to even, for the coefficient update
  function automatic longint rnd_even(input longint value, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0)
      return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint toward(input longint value, input longint target);
    if (value > target)
      return value - 1;
    if (value < target)
      return value + 1;
    return value;
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint wrap24(input longint value);
    longint masked;
    masked = value & 64'hFFFFFF;
    if (masked >= 64'h800000)
      masked = masked - 64'h1000000;
    return masked;
  endfunction

  function automatic int level(input int code, input int mode);
    if (mode != 0)
      return 32 * code - 240;
    return 64 * (code & 7) - 224;
  endfunction

  // Reference state per channel: regressors newest first, decision codes, coefficients
  int x_i [8][24];
  int x_q [8][24];
  int d_i [8][24];
  int d_q [8][24];
  int c_i [8][48];
  int c_q [8][48];
  int passes_since_start [8];
  int started [8];
  int in_flight [8];
  int mode_of [8];
  int mu_ff_of [8];
  int mu_fb_of [8];

  // Coefficient snapshots for readback: state after each recent pass and when it was issued
  int  snapshot_i [8][DEPTH][48];
  int  snapshot_q [8][DEPTH][48];
  longint snapshot_issue [8][DEPTH];
  int  snapshot_known [8][DEPTH];
  int  snapshot_total [8];

  // Expected outputs in issue order
  int     expect_chan [$];
  int     expect_i [$];
  int     expect_q [$];
  longint expect_issue [$];
  int     expect_model_i [$];
  int     expect_model_q [$];

  function automatic void push_snapshot(input int chan, input longint issue, input int known);
    int slot;
    int t;
    slot = snapshot_total[chan] % DEPTH;
    for (t = 0; t < 48; t++) begin
      snapshot_i[chan][slot][t] = c_i[chan][t];
      snapshot_q[chan][slot][t] = c_q[chan][t];
    end
    snapshot_issue[chan][slot] = issue;
    snapshot_known[chan][slot] = known;
    snapshot_total[chan] = snapshot_total[chan] + 1;
  endfunction

  function automatic void reference_pass(input int chan, input int start, input int count, input int mode,
                                         input int step_ff, input int step_fb, input int leak_ff, input int leak_fb,
                                         input int leak_ref, input int e_i, input int e_q,
                                         input int dec_i, input int dec_q, input int a_i, input int a_q,
                                         input int b_i, input int b_q, input longint issue);
    int new_x_i [24];
    int new_x_q [24];
    int new_d_i [24];
    int new_d_q [24];
    longint acc_i;
    longint acc_q;
    longint o_i;
    longint o_q;
    longint c12_i;
    longint c12_q;
    longint g_i;
    longint g_q;
    int step;
    int leak;
    int k;
    int t;
    if (start != 0) begin
      for (k = 0; k < 24; k++) begin
        x_i[chan][k] = 0;
        x_q[chan][k] = 0;
        d_i[chan][k] = 0;
        d_q[chan][k] = 0;
      end
      for (t = 0; t < 48; t++) begin
        c_i[chan][t] = 0;
        c_q[chan][t] = 0;
      end
      c_i[chan][6] = 16384;
    end

    // Regressors of this symbol
    acc_i = 0;
    acc_q = 0;
    new_x_i[0] = b_i;
    new_x_q[0] = b_q;
    new_x_i[1] = a_i;
    new_x_q[1] = a_q;
    for (k = 2; k < 24; k++) begin
      new_x_i[k] = x_i[chan][k-2];
      new_x_q[k] = x_q[chan][k-2];
    end
    new_d_i[0] = dec_i;
    new_d_q[0] = dec_q;
    for (k = 1; k < 24; k++) begin
      new_d_i[k] = d_i[chan][k-1];
      new_d_q[k] = d_q[chan][k-1];
    end

    // Filter with the stored coefficients
    for (t = 0; t < 48; t++) begin
      if (t < 24) begin
        o_i = new_x_i[t];
        o_q = new_x_q[t];
      end else if (t - 24 < count) begin
        o_i = level(new_d_i[t-24], mode);
        o_q = level(new_d_q[t-24], mode);
      end else begin
        o_i = 0;
        o_q = 0;
      end
      c12_i = c_i[chan][t] >>> 4;
      c12_q = c_q[chan][t] >>> 4;
      acc_i = acc_i + c12_i * o_i - c12_q * o_q;
      acc_q = acc_q + c12_i * o_q + c12_q * o_i;
    end
    expect_chan.push_back(chan);
    expect_i.push_back(int'(saturate(rnd(wrap24(acc_i), 8), 12)));
    expect_q.push_back(int'(saturate(rnd(wrap24(acc_q), 8), 12)));
    expect_issue.push_back(issue);

    // Delayed update with the previous error and regressor, after the leak. Step code 15
    // holds the taps of its kind, so it adds no gradient, but a leak flag still applies.
    if (start == 0) begin
      for (t = 0; t < 48; t++) begin
        if (t < 24) begin
          o_i = x_i[chan][t];
          o_q = x_q[chan][t];
          step = step_ff;
          leak = (t == 6) ? leak_ref : leak_ff;
        end else begin
          if (t - 24 < count - 1) begin
            o_i = level(d_i[chan][t-24], mode);
            o_q = level(d_q[chan][t-24], mode);
          end else begin
            o_i = 0;
            o_q = 0;
          end
          step = step_fb;
          leak = leak_fb;
        end
        g_i = 0;
        g_q = 0;
        if (step != 15) begin
          g_i = e_i * o_i + e_q * o_q;
          g_q = e_q * o_i - e_i * o_q;
        end
        if (leak != 0) begin
          c_i[chan][t] = int'(toward(c_i[chan][t], t == 6 ? 16384 : 0));
          c_q[chan][t] = int'(toward(c_q[chan][t], 0));
        end
        c_i[chan][t] = int'(saturate(c_i[chan][t] + rnd_even(g_i, step), 16));
        c_q[chan][t] = int'(saturate(c_q[chan][t] + rnd_even(g_q, step), 16));
      end
    end

    for (k = 0; k < 24; k++) begin
      x_i[chan][k] = new_x_i[k];
      x_q[chan][k] = new_x_q[k];
      d_i[chan][k] = new_d_i[k];
      d_q[chan][k] = new_d_q[k];
    end
  endfunction

  // Bookkeeping
  longint cycle = 0;
  longint advanced = 0;
  longint last_issue = -1000;
  int     issued = 0;
  int     checked = 0;
  int     readbacks = 0;
  int     readbacks_checked = 0;
  int     readbacks_in_stall = 0;
  int     errors = 0;
  int     stall_left = 0;
  int     resets_done = 0;
  int     reset_left = 5;
  int     next_channel = 0;
  int     readback_active = 0;
  longint readback_since = 0;
  longint readback_cycle = 0;
  int     readback_advanced = 0;
  int     readback_tap_index = 0;
  int     readback_outside = 0;
  longint last_progress = 0;
  int     draining = 0;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  // A readback may return any coefficient state that was in the macro while it
  // waited. States older than the snapshots, or from before a start, are not judged.
  function automatic void check_readback();
    int chan;
    int tap;
    int matched;
    int judged;
    int total;
    int oldest;
    int n;
    int slot;
    longint visible_from;
    longint visible_to;
    chan = rb_chan;
    tap = readback_tap_index;
    matched = 0;
    judged = 1;
    total = snapshot_total[chan];
    oldest = (total > DEPTH) ? total - DEPTH : 0;
    if (total == 0 || snapshot_issue[chan][oldest % DEPTH] + LATENCY >= readback_since)
      judged = 0;
    for (n = oldest; n < total; n++) begin
      slot = n % DEPTH;
      visible_from = snapshot_issue[chan][slot];
      visible_to = (n + 1 < total) ? snapshot_issue[chan][(n + 1) % DEPTH] + LATENCY : advanced + 1;
      if (visible_from <= advanced && visible_to >= readback_since) begin
        if (rb_data === {snapshot_i[chan][slot][tap][15:0], snapshot_q[chan][slot][tap][15:0]})
          matched = 1;
      end
    end
    if (judged != 0) begin
      readbacks_checked = readbacks_checked + 1;
      if (matched == 0)
        fail($sformatf("readback chan %0d bank %0d tap %0d gave %08h", chan, rb_bank, rb_tap, rb_data));
    end
  endfunction

  // Configuration and operands of a channel, chosen at its start and per pass
  function automatic void choose_config(input int chan);
    mode_of[chan] = pick(0, 1);
    if (extreme != 0) begin
      mu_ff_of[chan] = pick(0, 3);
      mu_fb_of[chan] = pick(0, 3);
    end else begin
      mu_ff_of[chan] = pick(0, 15);
      mu_fb_of[chan] = pick(0, 15);
    end
  endfunction

  function automatic int sample_value();
    if (extreme != 0)
      return (pick(0, 1) != 0) ? pick(-512, -400) : pick(400, 511);
    if (pick(0, 1) != 0)
      return pick(-240, 240);
    return pick(-512, 511);
  endfunction

  function automatic int error_value();
    if (extreme != 0)
      return (pick(0, 1) != 0) ? -128 : 127;
    if (pick(0, 3) == 0)
      return pick(-128, 127);
    return pick(-12, 12);
  endfunction

  // Next channel to issue, or -1
  function automatic int choose_channel();
    int n;
    int chan;
    for (n = 0; n < channels_used; n++) begin
      chan = (next_channel + n) % channels_used;
      if (in_flight[chan] == 0) begin
        next_channel = (chan + 1) % channels_used;
        return chan;
      end
    end
    return -1;
  endfunction

  task automatic present_pass(input int chan);
    int start;
    int leak_ff;
    start = (started[chan] == 0) || (restart_per_mille > 0 && pick(0, 999) < restart_per_mille);
    if (start != 0) begin
      choose_config(chan);
      passes_since_start[chan] = 0;
      started[chan] = 1;
    end
    pass_valid <= 1'b1;
    pass_chan <= chan[2:0];
    pass_start <= start[0];
    pass_count <= (passes_since_start[chan] > 255) ? 8'd255 : passes_since_start[chan][7:0];
    pass_mode <= mode_of[chan][0];
    pass_step_ff <= (pick(0, 3) == 0) ? 4'd15 : mu_ff_of[chan][3:0];
    pass_step_fb <= (pick(0, 3) == 0) ? 4'd15 : mu_fb_of[chan][3:0];
    leak_ff = (pick(0, 3) == 0);
    pass_leak_ff <= leak_ff[0];
    pass_leak_fb <= (pick(0, 3) == 0);
    pass_leak_ref <= (leak_ff != 0) || (pick(0, 2) == 0);
    pass_err_i <= (start != 0) ? 8'd0 : 8'(error_value());
    pass_err_q <= (start != 0) ? 8'd0 : 8'(error_value());
    pass_dec_i <= 4'(pick(0, mode_of[chan] != 0 ? 15 : 7));
    pass_dec_q <= 4'(pick(0, mode_of[chan] != 0 ? 15 : 7));
    pass_a_i <= 10'(sample_value());
    pass_a_q <= 10'(sample_value());
    pass_b_i <= 10'(sample_value());
    pass_b_q <= 10'(sample_value());
    in_flight[chan] = 1;
  endtask

  // Replayed pass, fields as the model produced them
  task automatic present_vector(input logic [111:0] entry);
    pass_valid <= 1'b1;
    pass_chan <= entry[108:106];
    pass_start <= entry[105];
    pass_count <= entry[104:97];
    pass_mode <= entry[96];
    pass_step_ff <= entry[95:92];
    pass_step_fb <= entry[91:88];
    pass_leak_ff <= entry[110];
    pass_leak_fb <= entry[109];
    pass_leak_ref <= entry[111];
    pass_err_i <= entry[87:80];
    pass_err_q <= entry[79:72];
    pass_dec_i <= entry[71:68];
    pass_dec_q <= entry[67:64];
    pass_a_i <= entry[63:54];
    pass_a_q <= entry[53:44];
    pass_b_i <= entry[43:34];
    pass_b_q <= entry[33:24];
    presented_model_i = $signed(entry[23:12]);
    presented_model_q = $signed(entry[11:0]);
    in_flight[entry[108:106]] = 1;
  endtask

  function automatic void forget_all();
    int chan;
    expect_chan.delete();
    expect_i.delete();
    expect_q.delete();
    expect_issue.delete();
    expect_model_i.delete();
    expect_model_q.delete();
    for (chan = 0; chan < 8; chan++) begin
      started[chan] = 0;
      in_flight[chan] = 0;
      snapshot_total[chan] = 0;
    end
  endfunction

  // Macro pins: no access while stalled, and exactly the accesses a pass needs
  longint coefficient_reads = 0;
  longint coefficient_writes = 0;
  longint history_reads = 0;
  longint history_writes = 0;
  longint want_coefficient_reads = 0;
  longint want_coefficient_writes = 0;
  longint want_history_reads = 0;
  longint want_history_writes = 0;
  int     saturated = 0;

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : monitor
      wire       coefficient_read = dut.lane[lane].u_lane.u_coefficients.regfile.u_macro.ren_in;
      wire       coefficient_write = dut.lane[lane].u_lane.u_coefficients.regfile.u_macro.wen_in;
      wire [1:0] bank_enable;
      wire [1:0] bank_write;
      wire [5:0] bank_address [2];
      wire       history_enable = |bank_enable;
      wire       history_write = |(bank_enable & bank_write);

      // Two lanes keep channels 0 to 3 in bank 0 and 4 to 7 in bank 1
      if (LANES == 2) begin : banks
        assign bank_enable = {dut.lane[lane].u_lane.u_history.u_ram.bank[1].u_macro.ce_in,
                              dut.lane[lane].u_lane.u_history.u_ram.bank[0].u_macro.ce_in};
        assign bank_write = {dut.lane[lane].u_lane.u_history.u_ram.bank[1].u_macro.we_in,
                             dut.lane[lane].u_lane.u_history.u_ram.bank[0].u_macro.we_in};
        assign bank_address[0] = dut.lane[lane].u_lane.u_history.u_ram.bank[0].u_macro.addr_in;
        assign bank_address[1] = dut.lane[lane].u_lane.u_history.u_ram.bank[1].u_macro.addr_in;
      end else begin : banks
        assign bank_enable = {1'b0, dut.lane[lane].u_lane.u_history.u_ram.bank[0].u_macro.ce_in};
        assign bank_write = {1'b0, dut.lane[lane].u_lane.u_history.u_ram.bank[0].u_macro.we_in};
        assign bank_address[0] = dut.lane[lane].u_lane.u_history.u_ram.bank[0].u_macro.addr_in;
        assign bank_address[1] = 6'd0;
      end

      // Channel of the pass in the lane, taken where the lane takes it. A pass's history
      // accesses end within R + 6 cycles of its load, well before the lane's next pass.
      int pass_chan_in_lane = -1;
      int accessed_bank;
      int accessed_word;

      // Non-blocking, because the access check below reads it at the same edge
      always @(posedge clk) begin
        if (rst)
          pass_chan_in_lane <= -1;
        else if (advance && dut.lane[lane].u_lane.pass_in_valid)
          pass_chan_in_lane <= int'(dut.lane[lane].u_lane.pass_in[$bits(dut.lane[lane].u_lane.pass_in)-1 -: 3]);
      end

      // History word of a channel: chan*8 + slot in one bank, or chan[1:0]*16 + slot in the
      // bank of chan[2]
      always @(posedge clk) begin
        if (!rst && advance && history_enable) begin
          accessed_bank = bank_enable[1] ? 1 : 0;
          accessed_word = int'(bank_address[accessed_bank]);
          if (bank_enable == 2'b11)
            fail($sformatf("lane %0d enables both history banks at once", lane));
          else if (pass_chan_in_lane < 0)
            fail($sformatf("lane %0d history macro enabled before any pass", lane));
          else if (LANES == 2 && (accessed_bank != pass_chan_in_lane / 4 || accessed_word / 16 != pass_chan_in_lane % 4
                                  || accessed_word % 16 >= R))
            fail($sformatf("lane %0d channel %0d accesses bank %0d word %0d, not bank %0d word %0d*16 plus a slot below %0d",
                           lane, pass_chan_in_lane, accessed_bank, accessed_word, pass_chan_in_lane / 4,
                           pass_chan_in_lane % 4, R));
          else if (LANES != 2 && (accessed_word / 8 != pass_chan_in_lane || accessed_word % 8 >= R))
            fail($sformatf("lane %0d channel %0d accesses history word %0d, not %0d*8 plus a slot below %0d",
                           lane, pass_chan_in_lane, accessed_word, pass_chan_in_lane, R));
        end
      end

      always @(posedge clk) begin
        if (!rst) begin
          if (!advance && (coefficient_read || coefficient_write || history_enable))
            fail($sformatf("lane %0d macro enabled in a stall", lane));
          if (coefficient_read)
            coefficient_reads = coefficient_reads + 1;
          if (coefficient_write)
            coefficient_writes = coefficient_writes + 1;
          if (history_enable && !history_write)
            history_reads = history_reads + 1;
          if (history_enable && history_write)
            history_writes = history_writes + 1;
        end
      end
    end
  endgenerate

  // Accesses of one pass over all lanes. In pass n the decision slot is shared
  // with a sample slot when n mod R is 0 or R-1.
  function automatic void count_accesses(input int start, input int n);
    want_coefficient_writes = want_coefficient_writes + 24;
    if (start != 0) begin
      want_history_writes = want_history_writes + 24;
    end else begin
      want_coefficient_reads = want_coefficient_reads + 24;
      want_history_reads = want_history_reads + 24;
      want_history_writes = want_history_writes + LANES * (((n % R) == 0 || (n % R) == R - 1) ? 2 : 3);
    end
  endfunction

  // One clock edge of the environment: check what the unit offered, then drive
  int     edge_chan;
  int     edge_i;
  int     edge_q;
  longint edge_issue;
  int     edge_due;

  always @(posedge clk) begin
    cycle = cycle + 1;

    // Outputs offered in the cycle that ends here
    if (!rst) begin
      if ($isunknown(y_valid) || $isunknown(rb_done))
        fail("control output unknown");
      if (y_valid === 1'b1 && advance) begin
        if (expect_chan.size() == 0) begin
          fail("y_valid without a pass");
        end else begin
          edge_chan = expect_chan.pop_front();
          edge_i = expect_i.pop_front();
          edge_q = expect_q.pop_front();
          edge_issue = expect_issue.pop_front();
          if ($isunknown({y_chan, y_i, y_q}))
            fail("y unknown");
          else if (y_chan != edge_chan || $signed(y_i) != edge_i || $signed(y_q) != edge_q)
            fail($sformatf("chan %0d y (%0d, %0d), expected chan %0d y (%0d, %0d)",
                           y_chan, $signed(y_i), $signed(y_q), edge_chan, edge_i, edge_q));
          if (replay != 0) begin
            if (expect_model_i.pop_front() != edge_i || expect_model_q.pop_front() != edge_q)
              fail($sformatf("reference and model disagree on chan %0d", edge_chan));
          end
          if (advanced - edge_issue != LATENCY)
            fail($sformatf("latency %0d advancing cycles, expected %0d", advanced - edge_issue, LATENCY));
          in_flight[edge_chan] = 0;
          checked = checked + 1;
          if (edge_i == 2047 || edge_i == -2048 || edge_q == 2047 || edge_q == -2048)
            saturated = saturated + 1;
          last_progress = cycle;
        end
      end
      if (readback_active && advance)
        readback_advanced = 1;
      if (rb_done === 1'b1) begin
        if (!readback_active) begin
          fail("rb_done without a request");
        end else begin
          if (readback_advanced == 0 && readback_outside == 0)
            fail("readback finished without an advancing cycle");
          if (readback_outside != 0) begin
            if (rb_data !== 32'd0)
              fail($sformatf("readback of tap %0d gave %08h", rb_tap, rb_data));
          end else begin
            check_readback();
          end
          readbacks = readbacks + 1;
          if (rb_tap < 24)
            want_coefficient_reads = want_coefficient_reads + 1;
          readback_active = 0;
          rb_req <= 1'b0;
        end
      end
      if (readback_active && cycle - readback_cycle > 4000) begin
        fail("readback never finished");
        readback_active = 0;
      end
    end

    // Pass taken in this cycle
    if (!rst && pass_valid && advance) begin
      edge_chan = pass_chan;
      if (pass_start) begin
        snapshot_total[edge_chan] = 0;
        passes_since_start[edge_chan] = 0;
      end
      reference_pass(edge_chan, pass_start, pass_count, pass_mode, pass_step_ff, pass_step_fb,
                     pass_leak_ff, pass_leak_fb, pass_leak_ref, $signed(pass_err_i), $signed(pass_err_q), pass_dec_i, pass_dec_q,
                     $signed(pass_a_i), $signed(pass_a_q), $signed(pass_b_i), $signed(pass_b_q), advanced);
      push_snapshot(edge_chan, advanced, 1);
      if (replay != 0) begin
        expect_model_i.push_back(presented_model_i);
        expect_model_q.push_back(presented_model_q);
      end
      count_accesses(pass_start, passes_since_start[edge_chan]);
      passes_since_start[edge_chan] = passes_since_start[edge_chan] + 1;
      last_issue = advanced;
      issued = issued + 1;
      pass_valid <= 1'b0;
    end

    if (advance)
      advanced = advanced + 1;

    // Reset, at the start and then in mid-traffic, sometimes inside a stall
    if (reset_left > 0) begin
      reset_left = reset_left - 1;
      if (reset_left == 0)
        rst <= 1'b0;
    end else if (resets_done < reset_count && issued > (resets_done + 1) * passes_wanted / (reset_count + 1)) begin
      rst <= 1'b1;
      reset_left = pick(1, 6);
      resets_done = resets_done + 1;
      pass_valid <= 1'b0;
      rb_req <= 1'b0;
      readback_active = 0;
      forget_all();
      if (pick(0, 1) != 0)
        stall_left = pick(2, 10);
    end

    // Stall: the unit sees a registered enable, low for bursts
    if (stall_left > 0) begin
      stall_left = stall_left - 1;
      advance <= (stall_left == 0);
    end else if (stall_percent > 0 && pick(0, 99) < stall_percent) begin
      stall_left = pick(1, stall_longest);
      advance <= 1'b0;
    end else begin
      advance <= 1'b1;
    end

    // Next pass, at least P advancing cycles after the last one and on a slot
    // boundary unless the run is irregular. "advanced" now numbers the next
    // advancing cycle.
    if (reset_left == 0 && !(pass_valid && !advance) && issued < passes_wanted) begin
      edge_due = (last_issue < 0) || (advanced - last_issue >= P);
      if (irregular == 0 && last_issue >= 0 && ((advanced - last_issue) % P) != 0)
        edge_due = 0;
      if (irregular != 0 && pick(0, 2) == 0)
        edge_due = 0;
      if (pass_valid && advance)
        edge_due = 0;
      if (edge_due != 0 && replay != 0) begin
        if (in_flight[vectors[vector_next][108:106]] == 0) begin
          present_vector(vectors[vector_next]);
          vector_next = vector_next + 1;
        end
      end else if (edge_due != 0) begin
        edge_chan = choose_channel();
        if (edge_chan >= 0)
          present_pass(edge_chan);
      end
    end

    // Readback requests, also while the stall is set
    if (reset_left == 0 && !readback_active && !draining && pick(0, 99) < readback_percent) begin
      edge_chan = pick(0, channels_used - 1);
      readback_tap_index = pick(0, 47);
      rb_req <= 1'b1;
      rb_chan <= edge_chan[2:0];
      rb_bank <= (readback_tap_index >= 24);
      rb_tap <= 5'(readback_tap_index % 24);
      readback_outside = (pick(0, 49) == 0);
      if (readback_outside != 0)
        rb_tap <= 5'(pick(24, 31));
      readback_active = 1;
      readback_since = advanced;
      readback_cycle = cycle;
      readback_advanced = 0;
      if (stall_left > 0)
        readbacks_in_stall = readbacks_in_stall + 1;
    end
  end

  // Settings, run and verdict
  initial begin : run
    int chan;
    if ($value$plusargs("test=%s", test)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B) ^ LANES;
    if (random_state == 0)
      random_state = 1;

    if (test == "basic") begin
      passes_wanted = 400;
    end else if (test == "stall") begin
      passes_wanted = 400;
      stall_percent = 20;
      stall_longest = 40;
      readback_percent = 8;
    end else if (test == "lone") begin
      passes_wanted = 150;
      channels_used = 1;
      stall_percent = 5;
      stall_longest = 6;
      readback_percent = 10;
    end else if (test == "irregular") begin
      passes_wanted = 400;
      irregular = 1;
      stall_percent = 10;
      stall_longest = 8;
      readback_percent = 10;
    end else if (test == "saturate") begin
      passes_wanted = 300;
      extreme = 1;
      restart_per_mille = 20;
    end else if (test == "restart") begin
      passes_wanted = 400;
      restart_per_mille = 60;
      stall_percent = 5;
      stall_longest = 3;
    end else if (test == "long") begin
      passes_wanted = 1100;
      channels_used = 4;
      readback_percent = 2;
    end else if (test == "reset") begin
      passes_wanted = 400;
      reset_count = 4;
      stall_percent = 10;
      stall_longest = 12;
      readback_percent = 10;
    end else if (test == "model") begin
      if ($value$plusargs("vectors=%s", vector_file)) begin
      end
      $readmemh(vector_file, vectors);
      replay = 1;
      passes_wanted = vectors[0];
      stall_percent = 10;
      stall_longest = 10;
      readback_percent = 5;
    end else begin
      $display("BENCH FAIL unknown test %s", test);
      $finish;
    end
    for (chan = 0; chan < 8; chan++) begin
      started[chan] = 0;
      in_flight[chan] = 0;
      snapshot_total[chan] = 0;
      passes_since_start[chan] = 0;
    end


    // Run until every pass is out, with a watchdog
    while (issued < passes_wanted || expect_chan.size() != 0) begin
      @(posedge clk);
      if (cycle - last_progress > 20000) begin
        fail("no progress");
        break;
      end
    end
    draining = 1;
    while (readback_active)
      @(posedge clk);
    repeat (LATENCY + 4) @(posedge clk);
    if (reset_count == 0) begin
      if (coefficient_reads != want_coefficient_reads || coefficient_writes != want_coefficient_writes)
        fail($sformatf("coefficient macros: %0d reads, %0d writes; expected %0d, %0d",
                       coefficient_reads, coefficient_writes, want_coefficient_reads, want_coefficient_writes));
      if (history_reads != want_history_reads || history_writes != want_history_writes)
        fail($sformatf("history macros: %0d reads, %0d writes; expected %0d, %0d",
                       history_reads, history_writes, want_history_reads, want_history_writes));
    end

    $display("lanes %0d test %s seed %0d: %0d passes, %0d outputs checked (%0d saturated), %0d readbacks (%0d checked, %0d asked in a stall), %0d resets, %0d cycles",
             LANES, test, seed, issued, checked, saturated, readbacks, readbacks_checked, readbacks_in_stall, resets_done, cycle);
    if (errors == 0 && checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
