// Orsay-EQ top-level testbench
module orsay_eq_tb;

  localparam int CHANNELS = 8;
  localparam int TAPS = 48;
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_DECISIONS = 8192;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam int READBACK_POLL_LIMIT = 64;
  localparam int FLUSH_SAMPLES = 12;
  localparam int RESET_STRETCH = 4;
  localparam int HANG_CYCLES = 10000;
  localparam int QUIET_CYCLES = 600;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CHAN_EN = 12'h00C;
  localparam logic [11:0] REG_RB_CMD = 12'h010;
  localparam logic [11:0] REG_RB_STATUS = 12'h014;
  localparam logic [11:0] REG_RB_DATA = 12'h018;
  localparam logic [11:0] REG_FREEZE = 12'h01C;
  localparam logic [11:0] REG_CHANNEL_BASE = 12'h100;
  localparam logic [11:0] OFS_MODE = 12'h000;
  localparam logic [11:0] OFS_STEP = 12'h004;
  localparam logic [11:0] OFS_GAIN = 12'h008;
  localparam logic [11:0] OFS_MSE_THR = 12'h00C;
  localparam logic [11:0] OFS_SETTLE = 12'h010;
  localparam logic [11:0] OFS_MSE = 12'h014;

  localparam logic [31:0] ID_VALUE = 32'h4F455131;
  localparam logic [31:0] MODE_RESET = 32'h00000001;
  localparam logic [31:0] STEP_RESET = 32'h00266666;
  localparam logic [31:0] GAIN_RESET = 32'h0000A1BA;
  localparam logic [31:0] MSE_THR_RESET = 32'h04B000A0;
  localparam logic [31:0] SETTLE_RESET = 32'h000000A0;

  // hwdata while the master is in reset: a legal RB_CMD (DFE tap 23 of
  // channel 5) that no fabric reset test writes itself
  localparam logic [31:0] RESET_WDATA = 32'h00011705;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_DROPPED = 2;

  localparam int FEED_ALWAYS = 0;
  localparam int FEED_STARVE = 1;
  localparam int FEED_BURST = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LONG = 3;
  localparam int READY_PULSE = 4;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;

  logic cin_valid = 1'b0;
  wire cin_ready;
  logic [2:0] cin_chan = 3'd0;
  logic [9:0] cin_i = 10'd0;
  logic [9:0] cin_q = 10'd0;

  wire perr_valid;
  wire [2:0] perr_chan;
  wire [9:0] perr_phase;

  wire dec_valid;
  logic dec_ready = 1'b0;
  wire [2:0] dec_chan;
  wire [3:0] dec_i;
  wire [3:0] dec_q;
  wire dec_lock;

  logic hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd0;
  logic [31:0] hwdata = 32'd0;
  wire hready;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;

  logic scan_en = 1'b0;
  logic [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  // One slave on the bus
  assign hready = hreadyout;

  orsay_eq dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .cin_valid  (cin_valid),
    .cin_ready  (cin_ready),
    .cin_chan   (cin_chan),
    .cin_i      (cin_i),
    .cin_q      (cin_q),
    .perr_valid (perr_valid),
    .perr_chan  (perr_chan),
    .perr_phase (perr_phase),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_chan   (dec_chan),
    .dec_i      (dec_i),
    .dec_q      (dec_q),
    .dec_lock   (dec_lock),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks
  // Inputs are driven on the falling edge and outputs are read at the sample
  // events, a tenth of a period before each rising edge, so the bench never
  // races the design in a zero-delay simulation.
  real core_period = 1.0;
  real hclk_period = 2.5;
  real hclk_phase = 0.37;
  event core_sample;
  event hclk_sample;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    #(0.4 * core_period);
    forever begin
      -> core_sample;
      #(0.1 * core_period) core_clk = 1'b1;
      #(0.5 * core_period) core_clk = 1'b0;
      #(0.4 * core_period);
    end
  end

  initial begin : fabric_clock
    #(hclk_phase);
    forever begin
      #(0.4 * hclk_period) -> hclk_sample;
      #(0.1 * hclk_period) hclk = 1'b1;
      #(0.5 * hclk_period) hclk = 1'b0;
    end
  end

  // Run state
  string test_name = "workload";
  bit first_test = 1'b1;
  string cases_dir = "tests/cases";
  int seed = 1;
  bit failed = 1'b0;
  longint cycle = 0;
  longint last_activity = 0;
  int lanes = 0;
  int slot_cycles = 16;
  logic [31:0] config_value = 32'd0;

  // Vectors
  logic [31:0] size_words [0:2*CHANNELS+1];
  logic [31:0] config_words [0:6*CHANNELS-1];
  logic [31:0] sample_words [0:CHANNELS*MAX_SAMPLES-1];
  logic [31:0] expect_words [0:CHANNELS*MAX_DECISIONS-1];
  logic [31:0] coef_words [0:CHANNELS*TAPS-1];
  logic [31:0] final_words [0:CHANNELS-1];
  int samples_per_slot = 0;
  int decisions_per_slot = 0;
  int sample_total [CHANNELS];
  int decision_total [CHANNELS];
  logic [7:0] enable_mask = 8'd0;

  // Per-channel progress
  int sent [CHANNELS];
  int dec_seen [CHANNELS];
  int perr_seen [CHANNELS];
  longint last_accepted [CHANNELS];
  bit disable_watch [CHANNELS];
  int perr_after_disable [CHANNELS];
  longint accepted_total = 0;
  longint decisions_total = 0;
  longint perr_total = 0;
  longint last_perr_cycle = 0;
  int last_perr_channel = -1;

  // Core reset tracking
  bit reset_at_edge = 1'b0;
  int since_reset = 1000000;
  bit judge = 1'b0;
  bit quiet = 1'b0;

  // Throughput window
  bit window_open = 1'b0;
  bit window_closed = 1'b0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;
  longint window_start_count = 0;
  longint window_end_count = 0;
  longint last_decision_cycle [CHANNELS];
  longint max_decision_gap = 0;

  // Sample driver
  int feed_mode = FEED_ALWAYS;
  bit feed_hold = 1'b1;
  bit feed_on [CHANNELS];
  int feed_limit [CHANNELS];
  int favour_channel = -1;
  int burst_channel = 0;
  int burst_left = 0;
  int idle_left = 0;
  bit cin_fire = 1'b0;

  // Decision-ready driver
  int ready_mode = READY_HIGH;
  bit ready_pulse = 1'b0;
  int ready_left = 0;

  // AHB master
  int ahb_phase = 0;
  int ahb_longest = 0;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      sample_total[c] = 0;
      decision_total[c] = 0;
      sent[c] = 0;
      dec_seen[c] = 0;
      perr_seen[c] = 0;
      last_accepted[c] = 0;
      disable_watch[c] = 1'b0;
      perr_after_disable[c] = 0;
      last_decision_cycle[c] = -1;
      feed_on[c] = 1'b0;
      feed_limit[c] = MAX_SAMPLES;
    end
  end

  // Failure
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("%0.3f ns, cycle %0d: %s", $realtime, cycle, message);
      $display("BENCH FAIL %s", message);
      $finish;
    end
  endtask

  function automatic string signed10(input logic [9:0] value);
    return $sformatf("%0d", $signed(value));
  endfunction

  // Vector loading
  task automatic load_case(input string name);
    string dir;
    dir = {cases_dir, "/", name};
    for (int i = 0; i < 2 * CHANNELS + 2; i++) size_words[i] = 32'd0;
    for (int i = 0; i < 6 * CHANNELS; i++) config_words[i] = 32'hFFFFFFFF;
    for (int i = 0; i < CHANNELS * TAPS; i++) coef_words[i] = 32'hFFFFFFFF;
    for (int i = 0; i < CHANNELS; i++) final_words[i] = 32'hFFFFFFFF;
    $readmemh({dir, "/sizes.hex"}, size_words);
    samples_per_slot = int'(size_words[0]);
    decisions_per_slot = int'(size_words[1]);
    if (samples_per_slot <= 0 || samples_per_slot > MAX_SAMPLES || decisions_per_slot <= 0 || decisions_per_slot > MAX_DECISIONS) begin
      fail($sformatf("case %s: sizes.hex missing or out of range (NS %0d, ND %0d)", name, samples_per_slot, decisions_per_slot));
      return;
    end
    for (int i = 0; i < CHANNELS * samples_per_slot; i++) sample_words[i] = 32'hFFFFFFFF;
    for (int i = 0; i < CHANNELS * decisions_per_slot; i++) expect_words[i] = 32'hFFFFFFFF;
    $readmemh({dir, "/config.hex"}, config_words);
    $readmemh({dir, "/samples.hex"}, sample_words);
    $readmemh({dir, "/expect.hex"}, expect_words);
    $readmemh({dir, "/coef.hex"}, coef_words);
    $readmemh({dir, "/final.hex"}, final_words);

    enable_mask = 8'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      sample_total[c] = int'(size_words[2 + 2 * c]);
      decision_total[c] = int'(size_words[3 + 2 * c]);
      if (sample_total[c] > samples_per_slot || decision_total[c] > decisions_per_slot) begin
        fail($sformatf("case %s: channel %0d sizes exceed the slot size", name, c));
        return;
      end
      if (config_words[6 * c][31:1] != 0) begin
        fail($sformatf("case %s: config.hex missing or bad enable word for channel %0d", name, c));
        return;
      end
      enable_mask[c] = config_words[6 * c][0];
      for (int s = 0; s < sample_total[c]; s++) begin
        if (sample_words[c * samples_per_slot + s][31:20] != 0) begin
          fail($sformatf("case %s: samples.hex missing or short at channel %0d sample %0d", name, c, s));
          return;
        end
      end
      for (int n = 0; n < decision_total[c]; n++) begin
        if (expect_words[c * decisions_per_slot + n][31:19] != 0) begin
          fail($sformatf("case %s: expect.hex missing or short at channel %0d symbol %0d", name, c, n));
          return;
        end
      end
      if (final_words[c][31:16] != 0) begin
        fail($sformatf("case %s: final.hex missing or short at channel %0d", name, c));
        return;
      end
    end
    if (coef_words[CHANNELS * TAPS - 1] == 32'hFFFFFFFF && coef_words[0] == 32'hFFFFFFFF) begin
      fail($sformatf("case %s: coef.hex missing", name));
      return;
    end
    $display("case %s: NS %0d ND %0d enable %02h", name, samples_per_slot, decisions_per_slot, enable_mask);
  endtask

  // Monitor
  // Runs at every core sample event. A handshake seen here happens at the
  // rising edge that follows.
  always @(core_sample) begin
    monitor_cycle();
  end

  task automatic monitor_cycle();
    bit in_reset;
    cycle++;
    if (reset_at_edge) since_reset = 0;
    else if (since_reset < 1000000) since_reset++;
    reset_at_edge = !core_rst_n;
    cin_fire = 1'b0;
    if (!judge || failed) return;

    // Outputs during a core reset
    in_reset = since_reset < RESET_STRETCH;
    if (in_reset) begin
      if (cin_ready || dec_valid || perr_valid) begin
        fail($sformatf("core reset: cin_ready %0b dec_valid %0b perr_valid %0b, all must be low", cin_ready, dec_valid, perr_valid));
        return;
      end
    end
    if (quiet && (dec_valid || perr_valid)) begin
      fail($sformatf("stale output after core reset: dec_valid %0b (channel %0d) perr_valid %0b (channel %0d)", dec_valid, dec_chan, perr_valid, perr_chan));
      return;
    end

    // Handshakes
    cin_fire = cin_valid && cin_ready;
    if (cin_fire) note_sample_taken(int'(cin_chan));
    if (perr_valid) check_phase(int'(perr_chan), perr_phase);
    if (dec_valid && dec_ready) check_decision(int'(dec_chan), dec_i, dec_q, dec_lock);

    // Hang watchdog
    if (cin_fire || perr_valid || (dec_valid && dec_ready)) last_activity = cycle;
    if (cycle - last_activity > HANG_CYCLES) fail($sformatf("no sample, decision, phase error or AHB access for %0d cycles", HANG_CYCLES));
  endtask

  task automatic note_sample_taken(input int c);
    sent[c]++;
    accepted_total++;
    last_accepted[c] = accepted_total;
    if (sent[c] >= sample_total[c] && !window_closed) begin
      window_closed = 1'b1;
      window_end_ns = $realtime;
      window_end_count = decisions_total;
    end
  endtask

  task automatic check_phase(input int c, input logic [9:0] phase);
    logic [31:0] word;
    if (disable_watch[c]) begin
      perr_after_disable[c]++;
      if (perr_after_disable[c] > 1) begin
        fail($sformatf("channel %0d: %0d phase errors after its disable, at most the symbol in flight may finish", c, perr_after_disable[c]));
        return;
      end
    end
    if (perr_seen[c] >= decision_total[c]) begin
      fail($sformatf("channel %0d: extra phase error %s after all %0d symbols", c, signed10(phase), decision_total[c]));
      return;
    end
    word = expect_words[c * decisions_per_slot + perr_seen[c]];
    if (phase !== word[18:9]) begin
      fail($sformatf("channel %0d symbol %0d: phase error expected %s, got %s", c, perr_seen[c], signed10(word[18:9]), signed10(phase)));
      return;
    end
    perr_seen[c]++;
    perr_total++;
    last_perr_cycle = cycle;
    last_perr_channel = c;
  endtask

  task automatic check_decision(input int c, input logic [3:0] level_i, input logic [3:0] level_q, input logic lock);
    logic [31:0] word;
    if (dec_seen[c] >= decision_total[c]) begin
      fail($sformatf("channel %0d: extra decision (i %0d q %0d lock %0b) after all %0d symbols", c, level_i, level_q, lock, decision_total[c]));
      return;
    end
    word = expect_words[c * decisions_per_slot + dec_seen[c]];
    if ({lock, level_i, level_q} !== word[8:0]) begin
      fail($sformatf("channel %0d symbol %0d: decision expected i %0d q %0d lock %0b, got i %0d q %0d lock %0b",
                     c, dec_seen[c], word[7:4], word[3:0], word[8], level_i, level_q, lock));
      return;
    end
    dec_seen[c]++;
    decisions_total++;

    // Steady-state rate and spacing, while every channel still has samples
    if (!window_open && !window_closed && all_channels_running()) begin
      window_open = 1'b1;
      window_start_ns = $realtime;
      window_start_count = decisions_total;
    end
    if (window_open && !window_closed && last_decision_cycle[c] >= 0) begin
      if (cycle - last_decision_cycle[c] > max_decision_gap) max_decision_gap = cycle - last_decision_cycle[c];
    end
    last_decision_cycle[c] = cycle;
  endtask

  function automatic bit all_channels_running();
    for (int c = 0; c < CHANNELS; c++) begin
      if (decision_total[c] > 0 && dec_seen[c] < 4) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Sample driver
  // An offer is held until it is taken. feed_hold withdraws it, which the
  // bench does only around a core reset.
  initial begin : sample_driver
    int c;
    forever begin
      @(negedge core_clk);
      if (cin_valid && !cin_fire && !feed_hold) continue;
      cin_valid = 1'b0;
      if (feed_hold || failed) continue;
      if (idle_left > 0) begin
        idle_left--;
        continue;
      end
      if (feed_mode == FEED_STARVE && $urandom_range(99) < 20) begin
        idle_left = $urandom_range(60, 1);
        continue;
      end
      c = pick_channel();
      if (c < 0) continue;
      cin_valid = 1'b1;
      cin_chan = c[2:0];
      cin_i = sample_words[c * samples_per_slot + sent[c]][19:10];
      cin_q = sample_words[c * samples_per_slot + sent[c]][9:0];
    end
  end

  function automatic bit can_feed(input int c);
    return feed_on[c] && sent[c] < sample_total[c] && sent[c] < feed_limit[c];
  endfunction

  function automatic int pick_channel();
    int count;
    int choice;
    if (feed_mode == FEED_BURST && burst_left > 0 && can_feed(burst_channel)) begin
      burst_left--;
      return burst_channel;
    end
    if (favour_channel >= 0 && can_feed(favour_channel) && $urandom_range(9) < 3) return favour_channel;
    count = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (can_feed(c)) count++;
    end
    if (count == 0) return -1;
    choice = $urandom_range(count - 1);
    for (int c = 0; c < CHANNELS; c++) begin
      if (can_feed(c)) begin
        if (choice == 0) begin
          if (feed_mode == FEED_BURST) begin
            burst_channel = c;
            burst_left = $urandom_range(40, 20) - 1;
          end
          return c;
        end
        choice--;
      end
    end
    return -1;
  endfunction

  // Decision-ready driver
  initial begin : ready_driver
    forever begin
      @(negedge core_clk);
      if (ready_pulse) begin
        dec_ready = 1'b1;
        ready_pulse = 1'b0;
        continue;
      end
      case (ready_mode)
        READY_HIGH: dec_ready = 1'b1;
        READY_LOW: dec_ready = 1'b0;
        READY_RANDOM: begin
          if (ready_left > 0) ready_left--;
          else if (dec_ready && $urandom_range(15) == 0) begin
            dec_ready = 1'b0;
            ready_left = $urandom_range(30, 1);
          end
          else if (!dec_ready) begin
            dec_ready = 1'b1;
            ready_left = $urandom_range(40, 4);
          end
        end
        READY_LONG: begin
          if (ready_left > 0) ready_left--;
          else if (dec_ready) begin
            dec_ready = 1'b0;
            ready_left = $urandom_range(400, 50);
          end
          else begin
            dec_ready = 1'b1;
            ready_left = $urandom_range(300, 50);
          end
        end
        READY_PULSE: begin
          dec_ready = 1'b0;
          if (ready_left > 0) ready_left--;
          else begin
            dec_ready = 1'b1;
            ready_left = $urandom_range(27, 11);
          end
        end
        default: dec_ready = 1'b1;
      endcase
    end
  end

  // AHB-Lite master
  // Single transfers only. Every access must complete within AHB_WAIT_LIMIT
  // hclk cycles of its address phase. An access that sees hresetn low is
  // dropped and leaves the bus to the caller, which drives it idle.
  task automatic ahb_present(input bit write, input logic [11:0] addr, input logic [2:0] size);
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    ahb_phase = 1;
  endtask

  task automatic ahb_complete(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output int resp);
    int cycles;
    bit error_first;
    cycles = 0;
    error_first = 1'b0;
    rdata = 32'd0;
    resp = RESP_DROPPED;

    // Address phase
    forever begin
      @(hclk_sample);
      if (!hresetn) begin
        ahb_phase = 0;
        return;
      end
      if (hready) break;
      cycles++;
      if (cycles > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB address phase at %03h not accepted within %0d hclk cycles", addr, AHB_WAIT_LIMIT));
        return;
      end
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    if (write) hwdata = wdata;
    ahb_phase = 2;

    // Data phase
    forever begin
      @(hclk_sample);
      cycles++;
      if (!hresetn) begin
        ahb_phase = 0;
        return;
      end
      if (hready) break;
      error_first = hresp;
      if (cycles > AHB_WAIT_LIMIT) begin
        fail($sformatf("AHB %s at %03h not completed within %0d hclk cycles", write ? "write" : "read", addr, AHB_WAIT_LIMIT));
        return;
      end
    end
    if (hresp && !error_first) begin
      fail($sformatf("AHB ERROR at %03h without its first cycle (hreadyout low, hresp high)", addr));
      return;
    end
    if (!hresp && error_first) begin
      fail($sformatf("AHB access at %03h completed OKAY after an ERROR cycle", addr));
      return;
    end
    resp = hresp ? RESP_ERROR : RESP_OKAY;
    rdata = hrdata;
    ahb_phase = 0;
    if (cycles > ahb_longest) ahb_longest = cycles;
    last_activity = cycle;
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output int resp);
    @(negedge hclk);
    ahb_present(write, addr, size);
    ahb_complete(write, addr, wdata, rdata, resp);
  endtask

  function automatic string resp_name(input int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      default: return "dropped";
    endcase
  endfunction

  task automatic write_resp(input logic [11:0] addr, input logic [31:0] data, output int resp);
    logic [31:0] unused;
    ahb_access(1'b1, addr, 3'd2, data, unused, resp);
  endtask

  task automatic read_resp(input logic [11:0] addr, output logic [31:0] data, output int resp);
    ahb_access(1'b0, addr, 3'd2, 32'd0, data, resp);
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    write_resp(addr, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("write %08h to %03h: expected OKAY, got %s", data, addr, resp_name(resp)));
  endtask

  task automatic write_error(input logic [11:0] addr, input logic [31:0] data);
    int resp;
    write_resp(addr, data, resp);
    if (resp != RESP_ERROR) fail($sformatf("write %08h to %03h: expected ERROR, got %s", data, addr, resp_name(resp)));
  endtask

  task automatic read_ok(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    read_resp(addr, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("read of %03h: expected OKAY, got %s", addr, resp_name(resp)));
  endtask

  task automatic read_error(input logic [11:0] addr);
    int resp;
    logic [31:0] data;
    read_resp(addr, data, resp);
    if (resp != RESP_ERROR) fail($sformatf("read of %03h: expected ERROR, got %s", addr, resp_name(resp)));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    read_ok(addr, data);
    if (data !== value) fail($sformatf("%s (%03h): expected %08h, got %08h", name, addr, value, data));
  endtask

  // Read until OKAY, for the cycles after a core reset in which the slave may still answer ERROR
  task automatic read_settled(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    for (int tries = 0; tries < 20; tries++) begin
      read_resp(addr, data, resp);
      if (resp == RESP_OKAY) return;
    end
    fail($sformatf("read of %03h still answered ERROR 20 accesses after the core reset", addr));
  endtask

  // Pipelined transfers
  // Each address phase is driven during the data phase of the transfer before
  // it. An entry marked other addresses another slave on the bus (hsel low,
  // htrans NONSEQ), which answers at once and which our slave must ignore.
  localparam int PIPE_DEPTH = 16;
  bit pipe_other [PIPE_DEPTH];
  bit pipe_write [PIPE_DEPTH];
  logic [11:0] pipe_addr [PIPE_DEPTH];
  logic [31:0] pipe_wdata [PIPE_DEPTH];
  logic [31:0] pipe_expect [PIPE_DEPTH];
  int pipe_count = 0;

  task automatic pipe_add(input bit other, input bit write, input logic [11:0] addr, input logic [31:0] value);
    pipe_other[pipe_count] = other;
    pipe_write[pipe_count] = write;
    pipe_addr[pipe_count] = addr;
    pipe_wdata[pipe_count] = write ? value : 32'd0;
    pipe_expect[pipe_count] = write ? 32'd0 : value;
    pipe_count++;
  endtask

  task automatic pipe_address(input int index);
    hsel = !pipe_other[index];
    haddr = pipe_addr[index];
    htrans = 2'b10;
    hwrite = pipe_write[index];
    hsize = 3'd2;
  endtask

  // Every transfer must get OKAY, and every read of our slave its expected value
  task automatic ahb_pipeline();
    int presented;
    int current;
    int next;
    int cycles;
    bit error_first;
    string name;
    presented = 0;
    current = -1;
    next = 1;
    cycles = 0;
    error_first = 1'b0;
    @(negedge hclk);
    pipe_address(0);
    while (!failed && (presented >= 0 || current >= 0)) begin
      @(hclk_sample);
      if (!hresetn) begin
        fail("fabric reset during a pipelined sequence");
        return;
      end
      if (!hready) begin
        cycles++;
        error_first = hresp;
        if (cycles > AHB_WAIT_LIMIT) begin
          fail($sformatf("pipelined transfer %0d at %03h not completed within %0d hclk cycles", current, pipe_addr[current], AHB_WAIT_LIMIT));
          return;
        end
        @(negedge hclk);
        continue;
      end

      // Data phase ends and the address on the bus is taken
      if (current >= 0) begin
        name = $sformatf("pipelined %s %0d at %03h%s", pipe_write[current] ? "write" : "read", current, pipe_addr[current],
                         pipe_other[current] ? " of another slave" : "");
        if (hresp || error_first) begin
          fail($sformatf("%s: ERROR response, expected OKAY", name));
          return;
        end
        if (!pipe_other[current] && !pipe_write[current] && hrdata !== pipe_expect[current]) begin
          fail($sformatf("%s: expected %08h, got %08h", name, pipe_expect[current], hrdata));
          return;
        end
        if (cycles > ahb_longest) ahb_longest = cycles;
      end
      current = presented;
      presented = -1;
      cycles = 0;
      error_first = 1'b0;

      @(negedge hclk);
      if (current >= 0 && pipe_write[current]) hwdata = pipe_other[current] ? ~pipe_wdata[current] : pipe_wdata[current];
      if (next < pipe_count) begin
        pipe_address(next);
        presented = next;
        next++;
      end
      else begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
    end
    pipe_count = 0;
    last_activity = cycle;
  endtask

  function automatic logic [11:0] channel_reg(input int c, input logic [11:0] offset);
    return REG_CHANNEL_BASE + 12'(32 * c) + offset;
  endfunction

  // Core and fabric resets
  // core_reset_begin and fabric_reset_pulse are called on a falling edge of
  // their own clock.
  task automatic core_reset_begin();
    core_rst_n = 1'b0;
    feed_hold = 1'b1;
    @(posedge core_clk);
    clear_streams();
    quiet = 1'b1;
  endtask

  task automatic core_reset_end();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // A master in reset drives no defined write data, so hwdata changes with
  // hresetn. A write left open must then be performed with its own data or
  // not at all.
  task automatic fabric_reset_pulse(input int edges);
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = RESET_WDATA;
    repeat (edges) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic bring_up();
    logic [31:0] data;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(core_sample);
    judge = 1'b1;
    last_activity = cycle;

    read_settled(REG_CONFIG, data);
    config_value = data;
    lanes = int'(data[7:0]);
    if (lanes != 3 && lanes != 4) begin
      fail($sformatf("CONFIG reads %08h, lanes must be 3 or 4", data));
      return;
    end
    slot_cycles = 48 / lanes;
    $display("lanes %0d, slot %0d cycles, core period %0.3f ns", lanes, slot_cycles, core_period);
  endtask

  // Streams
  task automatic clear_streams();
    for (int c = 0; c < CHANNELS; c++) begin
      sent[c] = 0;
      dec_seen[c] = 0;
      perr_seen[c] = 0;
      disable_watch[c] = 1'b0;
      perr_after_disable[c] = 0;
      last_decision_cycle[c] = -1;
    end
    window_open = 1'b0;
    window_closed = 1'b0;
    max_decision_gap = 0;
  endtask

  task automatic configure_channels();
    logic [11:0] base;
    logic [31:0] words [5];
    logic [31:0] data;
    for (int c = 0; c < CHANNELS; c++) begin
      base = channel_reg(c, 12'h000);
      for (int r = 0; r < 5; r++) begin
        words[r] = config_words[6 * c + 1 + r];
        write_ok(base + 12'(4 * r), words[r]);
      end
      for (int r = 0; r < 5; r++) begin
        read_ok(base + 12'(4 * r), data);
        if (data !== stored(r, words[r])) fail($sformatf("channel %0d register %03h: wrote %08h, read %08h", c, base + 12'(4 * r), words[r], data));
      end
    end
  endtask

  task automatic start_streams();
    clear_streams();
    for (int c = 0; c < CHANNELS; c++) feed_on[c] = 1'b1;
    write_ok(REG_CHAN_EN, {24'd0, enable_mask});
    quiet = 1'b0;
    feed_hold = 1'b0;
  endtask

  task automatic restart_channel(input int c);
    sent[c] = 0;
    dec_seen[c] = 0;
    perr_seen[c] = 0;
    disable_watch[c] = 1'b0;
    perr_after_disable[c] = 0;
    last_decision_cycle[c] = -1;
  endtask

  // None of channel c's samples is on offer or can still be in the input FIFO
  function automatic bit channel_flushed(input int c);
    return !(cin_valid && int'(cin_chan) == c) && accepted_total - last_accepted[c] >= FLUSH_SAMPLES;
  endfunction

  function automatic longint decided_sum();
    longint total = 0;
    for (int c = 0; c < CHANNELS; c++) total += dec_seen[c];
    return total;
  endfunction

  function automatic longint expected_sum();
    longint total = 0;
    for (int c = 0; c < CHANNELS; c++) total += decision_total[c];
    return total;
  endfunction

  task automatic wait_progress(input real fraction);
    while (!failed && real'(decided_sum()) < fraction * real'(expected_sum())) @(core_sample);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(core_sample);
  endtask

  function automatic bit all_decided();
    for (int c = 0; c < CHANNELS; c++) begin
      if (dec_seen[c] < decision_total[c] || perr_seen[c] < decision_total[c]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit all_sent();
    for (int c = 0; c < CHANNELS; c++) begin
      if (sent[c] < sample_total[c]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Waits until no phase error has left for the given number of cycles
  task automatic wait_outputs_quiet(input int cycles, input int limit, output bit ok);
    int waited;
    waited = 0;
    ok = 1'b0;
    while (!failed && waited < limit) begin
      @(core_sample);
      waited++;
      if (cycle - last_perr_cycle >= cycles) begin
        ok = 1'b1;
        return;
      end
    end
  endtask

  // One decision leaves a full FIFO, so a stalled pipeline moves on by one symbol
  task automatic step_pipeline();
    longint perr_start;
    bit ok;
    perr_start = perr_total;
    ready_pulse = 1'b1;
    for (int i = 0; i < 200 && perr_total == perr_start; i++) @(core_sample);
    wait_outputs_quiet(48, 400, ok);
  endtask

  // End of a case
  task automatic finish_case(input bit every_tap);
    int waited;
    waited = 0;
    while (!failed && !all_decided()) begin
      @(core_sample);
    end
    ready_mode = READY_HIGH;
    while (!failed && !all_sent()) begin
      @(core_sample);
      waited++;
      if (waited > 4000) fail("samples left that the block never took after the last decision");
    end
    wait_cycles(QUIET_CYCLES);
    if (failed) return;
    for (int c = 0; c < CHANNELS; c++) begin
      if (dec_seen[c] != decision_total[c] || perr_seen[c] != decision_total[c]) begin
        fail($sformatf("channel %0d: %0d decisions and %0d phase errors, expected %0d of each", c, dec_seen[c], perr_seen[c], decision_total[c]));
      end
    end
    check_status();
    check_mse();
    check_coefficients(every_tap);
  endtask

  task automatic check_status();
    logic [31:0] data;
    read_ok(REG_STATUS, data);
    if (data[7:0] !== enable_mask || data[23:16] !== 8'd0 || data[31:24] !== 8'd0) begin
      fail($sformatf("STATUS %08h at the end: active must be %02h with no start pending", data, enable_mask));
    end
  endtask

  task automatic check_mse();
    logic [31:0] data;
    for (int c = 0; c < CHANNELS; c++) begin
      read_ok(channel_reg(c, OFS_MSE), data);
      if (data !== {16'd0, final_words[c][15:0]}) fail($sformatf("channel %0d: MSE expected %0d, got %0d", c, final_words[c][15:0], data));
    end
  endtask

  task automatic readback(input int c, input int bank, input int tap, output logic [31:0] value);
    logic [31:0] status;
    int polls;
    write_ok(REG_RB_CMD, {15'd0, bank[0], 3'd0, tap[4:0], 5'd0, c[2:0]});
    polls = 0;
    status = 32'd0;
    while (!failed && !status[0]) begin
      read_ok(REG_RB_STATUS, status);
      polls++;
      if (polls > READBACK_POLL_LIMIT) begin
        fail($sformatf("readback of channel %0d bank %0d tap %0d: done not set after %0d polls", c, bank, tap, READBACK_POLL_LIMIT));
        return;
      end
    end
    read_ok(REG_RB_DATA, value);
  endtask

  function automatic string bank_name(input int bank);
    if (bank != 0) return "DFE";
    return "FF";
  endfunction

  task automatic check_coefficient(input int c, input int bank, input int tap);
    logic [31:0] value;
    logic [31:0] expected;
    readback(c, bank, tap, value);
    expected = coef_words[c * TAPS + bank * 24 + tap];
    if (value !== expected) begin
      fail($sformatf("channel %0d %s tap %0d: coefficient expected I %0d Q %0d, got I %0d Q %0d", c, bank_name(bank), tap,
                     $signed(expected[31:16]), $signed(expected[15:0]), $signed(value[31:16]), $signed(value[15:0])));
    end
  endtask

  // Every tap of every channel that decided when asked, else the reference
  // tap and five random others
  task automatic check_coefficients(input bit every_tap);
    int t;
    for (int c = 0; c < CHANNELS; c++) begin
      if (decision_total[c] == 0) continue;
      if (every_tap) begin
        for (int i = 0; i < TAPS; i++) check_coefficient(c, i / 24, i % 24);
      end
      else begin
        check_coefficient(c, 0, 6);
        for (int i = 1; i < 6; i++) begin
          t = $urandom_range(TAPS - 1);
          check_coefficient(c, t / 24, t % 24);
        end
      end
    end
  endtask

  // Runs

  task automatic run_workload();
    real rate;
    load_case("mixed");
    configure_channels();
    feed_mode = FEED_ALWAYS;
    ready_mode = READY_HIGH;
    start_streams();
    finish_case(1'b1);
    if (failed) return;
    if (!window_open || !window_closed || window_end_ns <= window_start_ns) begin
      fail("no steady window in which every channel had samples");
      return;
    end
    rate = real'(window_end_count - window_start_count) * 1000.0 / (window_end_ns - window_start_ns);
    $display("FIGURE msym_per_s %0.2f", rate);
    if (rate < 55.6) fail($sformatf("%0.2f Msym/s, the specification needs at least 55.6", rate));
  endtask

  task automatic run_starve();
    load_case("restart");
    configure_channels();
    feed_mode = FEED_STARVE;
    ready_mode = READY_RANDOM;
    start_streams();
    finish_case(1'b1);
  endtask

  task automatic run_burst();
    load_case("restart");
    configure_channels();
    feed_mode = FEED_BURST;
    ready_mode = READY_RANDOM;
    start_streams();
    finish_case(1'b1);
  endtask

  task automatic run_restart();
    load_case("restart");
    configure_channels();
    feed_mode = FEED_ALWAYS;
    ready_mode = READY_RANDOM;
    start_streams();
    finish_case(1'b1);
  endtask

  task automatic run_lone();
    int lone;
    load_case("lone");
    configure_channels();
    feed_mode = FEED_ALWAYS;
    ready_mode = READY_HIGH;
    start_streams();
    finish_case(1'b1);
    if (failed) return;
    lone = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (decision_total[c] > 0) lone = c;
    end
    if (!window_open || max_decision_gap == 0) begin
      fail("lone channel: no steady decisions to measure");
      return;
    end
    $display("FIGURE lone_interval_cycles %0d", max_decision_gap);
    if (max_decision_gap > 64) fail($sformatf("lone channel %0d issues every %0d cycles, at most 64 allowed", lone, max_decision_gap));
  endtask

  // Long dec_ready low periods, and posted readbacks requested while the
  // pipeline is stalled. Channel 0 gets more samples, so it finishes early
  // and its coefficients are final while the others still fill the FIFO.
  // Every second readback is replaced: a request for the reference tap of a
  // running channel is followed at once by the one for channel 0, which must
  // be the one answered.
  task automatic run_backpressure();
    longint start_perr;
    bit stalled;
    bit replaced;
    int checked;
    int tap;
    int bank;
    int first;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] expected;
    int polls;
    load_case("restart");
    configure_channels();
    feed_mode = FEED_ALWAYS;
    favour_channel = 0;
    ready_mode = READY_LONG;
    start_streams();
    while (!failed && (dec_seen[0] < decision_total[0] || perr_seen[0] < decision_total[0])) @(core_sample);
    favour_channel = -1;

    checked = 0;
    for (int attempt = 0; attempt < 12 && checked < 6 && !failed; attempt++) begin
      ready_mode = READY_HIGH;
      wait_cycles(100);
      ready_mode = READY_LOW;
      start_perr = perr_total;
      wait_outputs_quiet(64, 3000, stalled);
      if (!stalled || perr_total - start_perr < 6) begin
        ready_mode = READY_LONG;
        wait_cycles(500);
        continue;
      end

      // Request while stalled
      tap = $urandom_range(23);
      bank = $urandom_range(1);
      replaced = checked % 2 == 1;
      if (replaced) begin
        if (bank == 0 && tap == 6) tap = 7;
        first = $urandom_range(7, 1);
        pipe_add(1'b0, 1'b1, REG_RB_CMD, {15'd0, 1'b0, 3'd0, 5'd6, 5'd0, first[2:0]});
        pipe_add(1'b0, 1'b1, REG_RB_CMD, {15'd0, bank[0], 3'd0, tap[4:0], 5'd0, 3'd0});
        ahb_pipeline();
      end
      else begin
        write_ok(REG_RB_CMD, {15'd0, bank[0], 3'd0, tap[4:0], 5'd0, 3'd0});
      end
      for (int poll = 0; poll < 4; poll++) begin
        read_ok(REG_RB_STATUS, status);
        if (status[0]) begin
          fail($sformatf("readback done while the pipeline is stalled (poll %0d), the read must wait for a free cycle after the stall", poll));
          return;
        end
        repeat (10) @(negedge hclk);
      end
      if (cycle - last_perr_cycle < 64) begin
        fail("pipeline moved while dec_ready was held low");
        return;
      end

      // Release and collect
      ready_mode = READY_HIGH;
      polls = 0;
      status = 32'd0;
      while (!failed && !status[0]) begin
        read_ok(REG_RB_STATUS, status);
        polls++;
        if (polls > READBACK_POLL_LIMIT) begin
          fail("readback done never set after the stall was released");
          return;
        end
      end
      read_ok(REG_RB_DATA, value);
      expected = coef_words[bank * 24 + tap];
      if (value !== expected) begin
        fail($sformatf("channel 0 %s tap %0d read during back-pressure%s: expected %08h, got %08h", bank_name(bank), tap,
                       replaced ? $sformatf(", replacing a request for channel %0d", first) : "", expected, value));
        return;
      end
      checked++;
      ready_mode = READY_LONG;
      wait_cycles(300);
    end
    if (checked < 4) begin
      fail($sformatf("only %0d readbacks were requested during a stall, at least 4 needed", checked));
      return;
    end
    $display("stalled readbacks checked: %0d, of which %0d replaced", checked, checked / 2);

    // Once the FIFO is full, the framer takes single decisions 12 to 28 cycles
    // apart, so the stall rises and falls at irregular times
    ready_mode = READY_LOW;
    wait_outputs_quiet(64, 3000, stalled);
    if (!stalled) begin
      fail("pipeline did not stall with dec_ready held low");
      return;
    end
    ready_mode = READY_PULSE;
    wait_cycles(3000);
    ready_mode = READY_LONG;
    finish_case(1'b0);
  endtask

  // Disable and re-enable channels in mid-traffic
  task automatic run_enable();
    int disabled;
    longint others_before;
    longint others_after;
    bit reached;
    bit in_flight;
    int candidates [4];
    load_case("restart");
    configure_channels();
    feed_mode = FEED_ALWAYS;
    ready_mode = READY_HIGH;
    start_streams();
    wait_progress(0.15);

    // Disable one channel while its samples keep arriving
    disabled = 3;
    write_ok(REG_CHAN_EN, {24'd0, enable_mask & ~(8'd1 << disabled)});
    disable_watch[disabled] = 1'b1;
    perr_after_disable[disabled] = 0;
    wait_cycles(200);
    others_before = decisions_total - dec_seen[disabled];
    wait_cycles(2000);
    others_after = decisions_total - dec_seen[disabled];
    $display("channel %0d disabled: other channels decided %0d symbols in 2000 cycles", disabled, others_after - others_before);
    if (real'(others_after - others_before) < 0.9 * 2000.0 / real'(slot_cycles)) begin
      fail($sformatf("other channels slowed to %0d symbols in 2000 cycles while channel %0d was disabled", others_after - others_before, disabled));
      return;
    end

    // Re-enable it from sample 0, once its old samples have left the input FIFO
    feed_on[disabled] = 1'b0;
    while (!failed && !channel_flushed(disabled)) @(core_sample);
    wait_cycles(400);
    restart_channel(disabled);
    write_ok(REG_CHAN_EN, {24'd0, enable_mask});
    feed_on[disabled] = 1'b1;
    wait_cycles(1000);

    // Re-enable while the framer holds dec_ready low
    candidates[0] = 5;
    candidates[1] = 6;
    candidates[2] = 1;
    candidates[3] = 7;
    reached = 1'b0;
    for (int i = 0; i < 4 && !reached && !failed; i++) begin
      if (!enable_mask[candidates[i]] || sent[candidates[i]] + 60 > sample_total[candidates[i]]) continue;
      stalled_restart(candidates[i], in_flight);
      reached = in_flight;
    end
    if (failed) return;
    if (!reached) begin
      fail("no re-enable found the channel's old symbol still in flight");
      return;
    end
    finish_case(1'b0);
  endtask

  // Stops feeding channel x as the framer stalls the pipeline, then steps it
  // until the channel issued just before x has decided, so x's own symbol is
  // the one in flight. Then x is disabled and re-enabled, and restarts from
  // sample 0. The feed stops only at the stall because x must keep enough
  // samples in its ring to issue once more.
  task automatic stalled_restart(input int x, output bit in_flight);
    bit ok;
    int steps;
    in_flight = 1'b0;
    ready_mode = READY_HIGH;
    wait_cycles(300);
    feed_on[x] = 1'b0;
    ready_mode = READY_LOW;
    wait_outputs_quiet(64, 3000, ok);
    if (!ok) begin
      fail("pipeline did not stall with dec_ready held low");
      return;
    end
    steps = 0;
    while (!failed && !(channel_flushed(x) && last_perr_channel == (x + CHANNELS - 1) % CHANNELS)) begin
      step_pipeline();
      steps++;
      if (steps > 24) begin
        feed_on[x] = 1'b1;
        ready_mode = READY_HIGH;
        return;
      end
    end

    write_ok(REG_CHAN_EN, {24'd0, enable_mask & ~(8'd1 << x)});
    disable_watch[x] = 1'b1;
    perr_after_disable[x] = 0;
    write_ok(REG_CHAN_EN, {24'd0, enable_mask});
    wait_cycles(100);
    ready_mode = READY_HIGH;
    wait_cycles(600);
    in_flight = perr_after_disable[x] == 1;
    $display("channel %0d re-enabled during a stall after %0d steps, symbol in flight: %0d", x, steps, in_flight);
    if (dec_seen[x] != perr_seen[x]) begin
      fail($sformatf("channel %0d: %0d decisions against %0d phase errors after its re-enable", x, dec_seen[x], perr_seen[x]));
      return;
    end
    restart_channel(x);
    feed_on[x] = 1'b1;
  endtask

  // Core reset alone, three times in mid-traffic
  task automatic run_core_reset();
    int resp;
    int open_resp;
    logic [31:0] data;
    bit ok;
    load_case("restart");
    configure_channels();
    feed_mode = FEED_ALWAYS;
    ready_mode = READY_RANDOM;
    start_streams();
    wait_progress(0.2);

    // Long reset with a CHAN_EN write open across its start
    fork
      write_resp(REG_CHAN_EN, 32'h0000000F, open_resp);
      begin
        wait (ahb_phase == 2);
        @(negedge core_clk);
        core_reset_begin();
      end
    join
    $display("write open across the core reset: %s", resp_name(open_resp));
    repeat (20) @(negedge hclk);
    read_resp(REG_ID, data, resp);
    if (resp != RESP_ERROR) fail($sformatf("read of ID during the core reset: %s, expected ERROR", resp_name(resp)));
    write_error(REG_CHAN_EN, 32'h000000FF);
    write_error(channel_reg(0, OFS_STEP), 32'h00200000);
    write_error(REG_RB_CMD, 32'h00000105);
    if (core_rst_n !== 1'b0) fail("core reset ended before the accesses inside it finished");
    while (cycle % 7 != 3) @(core_sample);
    core_reset_end();
    @(posedge core_clk);
    first_access_after_core_reset();
    read_settled(REG_CHAN_EN, data);
    if (data !== 32'd0) fail($sformatf("CHAN_EN reads %08h after the core reset, a write open or refused during it was performed", data));
    read_expect(REG_STATUS, 32'd0, "STATUS after the core reset");
    read_expect(REG_RB_CMD, 32'd0, "RB_CMD after the core reset");
    wait_cycles(300);
    configure_channels();
    start_streams();
    wait_progress(0.15);

    // One-cycle reset with the pipeline stalled and a write open across it
    ready_mode = READY_LOW;
    wait_outputs_quiet(64, 3000, ok);
    if (!ok) fail("pipeline did not stall with dec_ready held low");
    fork
      write_resp(REG_RB_CMD, 32'h00010502, open_resp);
      begin
        wait (ahb_phase == 2);
        @(negedge core_clk);
        @(negedge core_clk);
        core_reset_begin();
        core_reset_end();
      end
    join
    $display("write open across the one-cycle core reset: %s", resp_name(open_resp));
    read_settled(REG_RB_CMD, data);
    if (data !== 32'd0) fail($sformatf("RB_CMD reads %08h after a one-cycle core reset, the write open across it was performed", data));
    wait_cycles(200);
    ready_mode = READY_HIGH;
    wait_cycles(300);
    configure_channels();
    ready_mode = READY_RANDOM;
    start_streams();
    wait_progress(0.15);

    // One-cycle reset with the pipeline stalled and an access right after it
    ready_mode = READY_LOW;
    wait_outputs_quiet(64, 3000, ok);
    if (!ok) fail("pipeline did not stall with dec_ready held low");
    @(negedge core_clk);
    core_reset_begin();
    core_reset_end();
    @(posedge core_clk);
    first_access_after_core_reset();
    wait_cycles(200);
    ready_mode = READY_HIGH;
    wait_cycles(300);
    configure_channels();
    ready_mode = READY_RANDOM;
    start_streams();
    finish_case(1'b0);
  endtask

  // Stalls from every source at the ports, released and reset at every cycle
  // offset. The stall only ever rises in the cycle after the decision write
  // that fills the FIFO, so each part tries to move it off that slot cycle.
  task automatic run_stall_sweep();
    bit ok;
    bit stalled;
    longint perr_start;
    int tap;
    logic [31:0] data;
    logic [31:0] value;
    load_case("restart");
    configure_channels();
    feed_mode = FEED_ALWAYS;
    ready_mode = READY_HIGH;
    start_streams();
    wait_phase_errors(40);

    // Readbacks at random times while the FIFO stays nearly full. Some of them
    // take the free read cycle just before a stall, and the macro output then
    // changes while the pass still needs the word it read before. The data of
    // a running channel is not known here, so only done is checked, and the
    // decisions after it must still match.
    ready_mode = READY_LOW;
    wait_outputs_quiet(64, 3000, ok);
    if (!ok) begin
      fail("pipeline did not stall with dec_ready held low");
      return;
    end
    ready_mode = READY_PULSE;
    for (int i = 0; i < 300 && !failed && real'(decided_sum()) < 0.75 * real'(expected_sum()); i++) begin
      repeat ($urandom_range(7)) @(negedge hclk);
      tap = $urandom_range(23);
      readback($urandom_range(CHANNELS - 1), $urandom_range(1), tap, value);
    end

    // One-cycle core resets 0 to 15 cycles after a phase error, so that they
    // fall on every cycle of the slot, with the pipeline running in even
    // rounds and stalled in odd ones. Every channel restarts from sample 0.
    for (int offset = 0; offset < 16 && !failed; offset++) begin
      stalled = offset % 2 == 1;
      ready_mode = stalled ? READY_LOW : READY_HIGH;
      if (stalled) begin
        wait_outputs_quiet(64, 3000, ok);
        if (!ok) begin
          fail("pipeline did not stall with dec_ready held low");
          return;
        end
        ready_pulse = 1'b1;
      end
      perr_start = perr_total;
      while (!failed && perr_total == perr_start) @(core_sample);
      wait_cycles(offset);
      @(negedge core_clk);
      core_reset_begin();
      core_reset_end();
      ready_mode = READY_HIGH;
      read_settled(REG_CHAN_EN, data);
      configure_channels();
      start_streams();
      wait_phase_errors(24);
    end

    // Single decisions taken 1 to 32 cycles apart
    ready_mode = READY_LOW;
    wait_outputs_quiet(64, 3000, ok);
    if (!ok) begin
      fail("pipeline did not stall with dec_ready held low");
      return;
    end
    for (int spacing = 1; spacing <= 32 && !failed; spacing++) begin
      repeat (3) begin
        ready_pulse = 1'b1;
        wait_cycles(spacing);
      end
    end

    // dec_ready high for 1 to 12 cycles, each time after the FIFO has filled again
    for (int width = 1; width <= 12 && !failed; width++) begin
      wait_outputs_quiet(40, 3000, ok);
      if (!ok) begin
        fail($sformatf("pipeline did not stall again before a %0d-cycle release", width));
        return;
      end
      ready_mode = READY_HIGH;
      wait_cycles(width);
      ready_mode = READY_LOW;
    end

    ready_mode = READY_PULSE;
    wait_cycles(3000);
    ready_mode = READY_RANDOM;
    finish_case(1'b1);
  endtask

  task automatic wait_phase_errors(input int count);
    longint target;
    target = perr_total + count;
    while (!failed && perr_total < target) @(core_sample);
  endtask

  // A write of STEP presented in the first hclk cycle after the core reset
  // ends. Either response is allowed, but it must match what was done.
  task automatic first_access_after_core_reset();
    int resp;
    logic [31:0] data;
    write_resp(channel_reg(0, OFS_STEP), 32'h00255555, resp);
    $display("first access after the core reset: %s", resp_name(resp));
    if (resp == RESP_DROPPED) fail("first access after the core reset was lost");
    read_settled(channel_reg(0, OFS_STEP), data);
    if (resp == RESP_OKAY && data !== 32'h00255555) fail($sformatf("STEP write answered OKAY after the core reset, but STEP reads %08h", data));
    if (resp == RESP_ERROR && data !== STEP_RESET) fail($sformatf("STEP write answered ERROR after the core reset, but STEP reads %08h", data));
  endtask

  // Fabric reset alone, in mid-traffic. The core keeps deciding and is checked throughout.
  task automatic run_fabric_reset();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] written;
    int resp;
    int open_resp;
    logic [11:0] addresses [3];
    logic [31:0] values [3];
    load_case("restart");
    configure_channels();
    feed_mode = FEED_ALWAYS;
    ready_mode = READY_RANDOM;
    start_streams();
    wait_progress(0.1);

    addresses[0] = REG_ID;
    values[0] = ID_VALUE;
    addresses[1] = REG_CONFIG;
    values[1] = config_value;
    addresses[2] = REG_CHAN_EN;
    values[2] = {24'd0, enable_mask};

    // One-cycle reset while the acknowledge of a finished read returns
    for (int k = 0; k < 8 && !failed; k++) begin
      read_expect(addresses[k % 3], values[k % 3], "register before a fabric reset");
      repeat (k % 4) @(negedge hclk);
      @(negedge hclk);
      fabric_reset_pulse(1);
      ahb_present(1'b0, addresses[(k + 1) % 3], 3'd2);
      ahb_complete(1'b0, addresses[(k + 1) % 3], 32'd0, data, resp);
      if (resp != RESP_OKAY || data !== values[(k + 1) % 3]) begin
        fail($sformatf("first read after a fabric reset (%0d cycles after the previous read): %s %08h, expected OKAY %08h",
                       k % 4, resp_name(resp), data, values[(k + 1) % 3]));
      end
    end

    // One-cycle reset while the acknowledge of a finished write returns
    for (int k = 0; k < 8 && !failed; k++) begin
      written = {15'd0, k[0], 3'd0, 5'(k + 3), 5'd0, 3'(k)};
      write_ok(REG_RB_CMD, written);
      repeat (k % 4) @(negedge hclk);
      @(negedge hclk);
      fabric_reset_pulse(1);
      ahb_present(1'b0, REG_RB_CMD, 3'd2);
      ahb_complete(1'b0, REG_RB_CMD, 32'd0, data, resp);
      if (resp != RESP_OKAY || data !== written) begin
        fail($sformatf("first read of RB_CMD after a fabric reset: %s %08h, expected OKAY %08h", resp_name(resp), data, written));
      end
      written = {15'd0, !k[0], 3'd0, 5'(k + 9), 5'd0, 3'(7 - k)};
      write_ok(REG_RB_CMD, written);
      read_expect(REG_RB_CMD, written, "RB_CMD after a write that follows a fabric reset");
    end

    // Reset with an access open, at every point of its handshake
    previous = written;
    for (int k = 0; k < 10 && !failed; k++) begin
      written = {15'd0, 1'b0, 3'd0, 5'(k + 1), 5'd0, 3'(k)};
      fork
        write_resp(REG_RB_CMD, written, open_resp);
        begin
          wait (ahb_phase == 1);
          repeat (k) @(negedge hclk);
          @(negedge hclk);
          fabric_reset_pulse(k == 9 ? 12 : 1);
          ahb_present(1'b0, REG_RB_CMD, 3'd2);
          ahb_complete(1'b0, REG_RB_CMD, 32'd0, data, resp);
        end
      join
      if (resp != RESP_OKAY) fail($sformatf("first read after a fabric reset with an open write: %s", resp_name(resp)));
      if (open_resp == RESP_OKAY && data !== written) fail($sformatf("RB_CMD write completed before the fabric reset, but RB_CMD reads %08h", data));
      if (data !== written && data !== previous) fail($sformatf("RB_CMD reads %08h after a fabric reset, expected %08h or %08h", data, previous, written));
      previous = written ^ 32'h00010000;
      write_ok(REG_RB_CMD, previous);
      read_expect(REG_RB_CMD, previous, "RB_CMD after a write that follows a fabric reset");
    end

    // One-cycle reset in the data phase's second cycle, as the write's request
    // crosses to the core. The idle time before it alternates by one cycle,
    // so the reset meets both phases of hclk against core_clk.
    for (int k = 0; k < 8 && !failed; k++) begin
      written = {15'd0, k[1], 3'd0, 5'(k + 12), 5'd0, 3'(k + 1)};
      repeat (8 + k % 2) @(negedge hclk);
      fork
        write_resp(REG_RB_CMD, written, open_resp);
        begin
          wait (ahb_phase == 2);
          @(negedge hclk);
          fabric_reset_pulse(1);
          ahb_present(1'b0, REG_RB_CMD, 3'd2);
          ahb_complete(1'b0, REG_RB_CMD, 32'd0, data, resp);
        end
      join
      if (resp != RESP_OKAY) fail($sformatf("first read after a fabric reset with a write crossing: %s", resp_name(resp)));
      if (data !== written && data !== previous) fail($sformatf("RB_CMD reads %08h after a fabric reset with a write crossing, expected %08h or %08h", data, previous, written));
      previous = written ^ 32'h00000700;
      write_ok(REG_RB_CMD, previous);
      read_expect(REG_RB_CMD, previous, "RB_CMD after a write that follows a fabric reset");
    end

    // Long reset with a read open
    fork
      read_resp(REG_CONFIG, data, open_resp);
      begin
        wait (ahb_phase == 2);
        @(negedge hclk);
        fabric_reset_pulse(12);
        ahb_present(1'b0, REG_ID, 3'd2);
        ahb_complete(1'b0, REG_ID, 32'd0, data, resp);
      end
    join
    if (resp != RESP_OKAY || data !== ID_VALUE) fail($sformatf("first read of ID after a long fabric reset: %s %08h", resp_name(resp), data));

    finish_case(1'b0);
  endtask

  // Clean channels at the reset configuration
  // The steady case carries the window start and NCO that the model decided
  // each symbol with. While the RTL's decisions and phase errors match the
  // model's, its sampling instant is the carried one, which must hold still
  // after lock. The window is also probed at the ports: a symbol must wait
  // while its channel is one sample short of the model's need, and must be
  // decided once that sample is in.
  localparam real STEADY_RATE = 2.4;
  localparam int STEADY_WIDTH = 64;
  localparam int PROBE_LEAD = 40;
  // Four issue intervals of a lone channel
  localparam int HOLD_CYCLES = 256;

  // With floor shifts in the loop filter, the 64-symbol mean of the instant
  // walks 0.09 to 0.11 samples in the 3,000 symbols of this case, and with
  // rounding it stays within 0.015
  localparam real STEADY_LIMIT = 0.04;

  // Loops around bus accesses and waits run to a variable bound, so that
  // their body is built once and not unrolled by the simulator
  int channel_count = CHANNELS;
  int probe_count = 3;
  int sequence_count = 6;

  logic [39:0] timing_words [0:CHANNELS*MAX_DECISIONS-1];

  task automatic load_timing(input string name);
    for (int i = 0; i < CHANNELS * decisions_per_slot; i++) timing_words[i] = '1;
    $readmemh({cases_dir, "/", name, "/timing.hex"}, timing_words);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int n = 0; n < decision_total[c]; n++) begin
        if (timing_words[c * decisions_per_slot + n][39:24] >= MAX_SAMPLES) begin
          fail($sformatf("case %s: timing.hex missing or short at channel %0d symbol %0d", name, c, n));
          return;
        end
      end
    end
  endtask

  // Point A of symbol n, in 2**-20 samples from the channel's first sample
  function automatic longint point_a(input int c, input int n);
    logic [39:0] word;
    word = timing_words[c * decisions_per_slot + n];
    return (longint'(word[39:24]) <<< 20) + longint'(word[19:0]);
  endfunction

  // Samples that symbol n needs: its second window starts at the sample at or
  // before point B and is 8 samples long
  function automatic int samples_needed(input int c, input int n);
    longint half_step;
    half_step = longint'(config_words[6 * c + 2][21:0]) >>> 1;
    return int'((point_a(c, n) + half_step) >>> 20) + 8;
  endfunction

  function automatic real sampling_instant(input int c, input int n);
    return real'(point_a(c, n)) / 1048576.0 - STEADY_RATE * real'(n);
  endfunction

  // Waits until channel c, held at its feed limit, has decided the given
  // number of symbols, and checks that no more follow once its last sample
  // has had time to pass the input FIFO and its next symbol to issue
  task automatic wait_held(input int c, input int decided);
    int waited;
    waited = 0;
    while (!failed && (sent[c] < feed_limit[c] || (cin_valid && int'(cin_chan) == c) || perr_seen[c] < decided || dec_seen[c] < decided)) begin
      @(core_sample);
      waited++;
      if (waited > HANG_CYCLES) begin
        fail($sformatf("channel %0d: %0d symbols decided with %0d samples sent, the model decides %0d", c, perr_seen[c], sent[c], decided));
        return;
      end
    end
    wait_cycles(HOLD_CYCLES);
    if (!failed && (perr_seen[c] != decided || dec_seen[c] != decided)) begin
      fail($sformatf("channel %0d decided symbol %0d with %0d samples, the model needs %0d", c, decided, sent[c], samples_needed(c, decided)));
    end
  endtask

  task automatic probe_window(input int c, input int n);
    int need;
    while (!failed && perr_seen[c] < n - PROBE_LEAD) @(core_sample);
    need = samples_needed(c, n);
    if (sent[c] >= need) begin
      fail($sformatf("channel %0d: %0d samples sent before the probe of symbol %0d, which needs %0d", c, sent[c], n, need));
      return;
    end
    feed_limit[c] = need - 1;
    wait_held(c, n);
    feed_limit[c] = need;
    wait_held(c, n + 1);
    feed_limit[c] = MAX_SAMPLES;
  endtask

  // Each enabled channel in turn, 300 symbols after the probe before
  task automatic probe_windows();
    int enabled [CHANNELS];
    int count;
    int n;
    count = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (decision_total[c] > 0) begin
        enabled[count] = c;
        count++;
      end
    end
    for (int k = 0; k < count * probe_count && !failed; k++) begin
      n = 400 + 300 * k;
      if (n + 2 < decision_total[enabled[k % count]]) probe_window(enabled[k % count], n);
    end
  endtask

  // First locked symbol of channel c in the decisions, checked to stay locked
  task automatic lock_symbol(input int c, output int locked_at);
    locked_at = -1;
    for (int n = 0; n < decision_total[c]; n++) begin
      if (expect_words[c * decisions_per_slot + n][8] && locked_at < 0) locked_at = n;
      if (!expect_words[c * decisions_per_slot + n][8] && locked_at >= 0) begin
        fail($sformatf("channel %0d loses lock at symbol %0d after locking at %0d", c, n, locked_at));
        return;
      end
    end
    if (locked_at < 0) fail($sformatf("channel %0d never locks", c));
  endtask

  // Means of the instant over STEADY_WIDTH symbols, from lock to the end
  task automatic check_instant(input int c);
    int locked_at;
    real sum;
    real first;
    real mean;
    real most;
    lock_symbol(c, locked_at);
    if (failed) return;
    if (decision_total[c] < locked_at + 2 * STEADY_WIDTH) begin
      fail($sformatf("channel %0d locks at symbol %0d of %0d, too late to measure its instant", c, locked_at, decision_total[c]));
      return;
    end
    sum = 0.0;
    for (int n = locked_at; n < locked_at + STEADY_WIDTH; n++) sum += sampling_instant(c, n);
    first = sum / STEADY_WIDTH;
    mean = first;
    most = 0.0;
    for (int n = locked_at + STEADY_WIDTH; n < decision_total[c]; n++) begin
      sum += sampling_instant(c, n) - sampling_instant(c, n - STEADY_WIDTH);
      mean = sum / STEADY_WIDTH;
      if (mean - first > most) most = mean - first;
      if (first - mean > most) most = first - mean;
    end
    $display("channel %0d: locked at symbol %0d, instant %0.4f samples, then walks %0.4f by symbol %0d and %0.4f at most",
             c, locked_at, first, mean - first, decision_total[c] - 1, most);
    if (most > STEADY_LIMIT) fail($sformatf("channel %0d: sampling instant walks %0.4f samples after lock, at most %0.2f allowed", c, most, STEADY_LIMIT));
  endtask

  task automatic run_steady();
    load_case("steady");
    load_timing("steady");
    if (failed) return;
    configure_channels();
    feed_mode = FEED_ALWAYS;
    ready_mode = READY_HIGH;
    start_streams();
    probe_windows();
    finish_case(1'b1);
    for (int c = 0; c < CHANNELS && !failed; c++) begin
      if (decision_total[c] > 0) check_instant(c);
    end
  endtask

  // Read dropped by a fabric reset
  // A read of GAIN is dropped by a one-cycle fabric reset just after its
  // request has risen, while a write to STEP has left its data in the slave,
  // and a CHAN_EN access is presented in the first cycle after the reset.
  // The request may still reach the core, which must then perform it as
  // that read or not at all. Channel 0 is idle so that STEP can be written,
  // and the running channels are those whose CHAN_EN bits the write data
  // lacks, so a write of it to CHAN_EN would stop them.
  localparam logic [31:0] STEP_WRITTEN = 32'h00123456;
  localparam logic [31:0] RB_CMD_KEPT = 32'h00010B06;
  localparam int ACK_FALL_CYCLES = 12;
  localparam int NEXT_HALFWORD = 0;
  localparam int NEXT_MISALIGNED = 1;
  localparam int NEXT_REWRITE = 2;

  logic [11:0] kept_address [48];
  logic [31:0] kept_value [48];
  int kept_count = 0;

  task automatic keep(input logic [11:0] address, input logic [31:0] value);
    for (int k = 0; k < kept_count; k++) begin
      if (kept_address[k] == address) begin
        kept_value[k] = value;
        return;
      end
    end
    kept_address[kept_count] = address;
    kept_value[kept_count] = value;
    kept_count++;
  endtask

  task automatic set_hclk_period(input real period);
    @(negedge hclk);
    hclk_period = period;
    repeat (4) @(negedge hclk);
  endtask

  // Every register as the bench left it, and the running channels locked with no start pending
  task automatic check_kept(input logic [7:0] running, input string when);
    logic [31:0] data;
    for (int k = 0; k < kept_count && !failed; k++) begin
      read_ok(kept_address[k], data);
      if (data !== kept_value[k]) fail($sformatf("register %03h %s: expected %08h, got %08h", kept_address[k], when, kept_value[k], data));
    end
    read_ok(REG_STATUS, data);
    if (!failed && (data[7:0] !== running || data[15:8] !== running || data[23:16] !== 8'd0)) begin
      fail($sformatf("STATUS %08h %s: channels %02h must stay active and locked, with no start pending", data, when, running));
    end
  endtask

  task automatic dropped_read(input logic [7:0] running, input int next);
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [31:0] data;
    int expected;
    int open_resp;
    int resp;
    string what;
    string when;
    address = next == NEXT_MISALIGNED ? REG_CHAN_EN + 12'd2 : REG_CHAN_EN;
    size = next == NEXT_HALFWORD ? 3'd1 : 3'd2;
    wdata = next == NEXT_REWRITE ? {24'd0, running} : 32'h000000FF;
    expected = next == NEXT_REWRITE ? RESP_OKAY : RESP_ERROR;
    case (next)
      NEXT_HALFWORD: what = "a halfword write of CHAN_EN";
      NEXT_MISALIGNED: what = "a misaligned write on CHAN_EN";
      default: what = "a write of CHAN_EN's own value";
    endcase
    when = $sformatf("after a read of GAIN dropped by a fabric reset and %s, hclk %0.2f ns", what, hclk_period);

    // The read's request must rise in the cycle after its address phase, so
    // the STEP write's acknowledge is given time to fall first
    write_ok(channel_reg(0, OFS_STEP), STEP_WRITTEN);
    keep(channel_reg(0, OFS_STEP), STEP_WRITTEN);
    repeat (ACK_FALL_CYCLES) @(negedge hclk);
    fork
      read_resp(channel_reg(0, OFS_GAIN), data, open_resp);
      begin
        wait (ahb_phase == 2);
        @(negedge hclk);
        fabric_reset_pulse(1);
        ahb_present(1'b1, address, size);
        ahb_complete(1'b1, address, wdata, data, resp);
      end
    join
    if (open_resp != RESP_DROPPED) fail($sformatf("read of GAIN answered %s, the fabric reset must drop it", resp_name(open_resp)));
    if (resp != expected) fail($sformatf("%s: %s, expected %s", when, resp_name(resp), resp_name(expected)));
    if (!failed) check_kept(running, when);
    if (!failed) $display("hclk %0.2f ns, read of GAIN dropped, then %s: %s, no register or channel changed", hclk_period, what, resp_name(resp));
  endtask

  // Three sequences at an hclk period of 1 core period and three at 1.25,
  // with the running channels checked bit-exact throughout
  task automatic run_dropped_read();
    logic [7:0] running;
    int c;
    int r;
    int locked_at;
    int target [CHANNELS];
    load_case("steady");
    load_timing("steady");
    if (failed) return;
    configure_channels();
    running = enable_mask;
    kept_count = 0;
    keep(REG_CHAN_EN, {24'd0, running});
    keep(REG_RB_CMD, RB_CMD_KEPT);
    if (config_value[16]) keep(REG_FREEZE, 32'd0);
    for (int k = 0; k < 5 * channel_count && !failed; k++) begin
      c = k / 5;
      r = k % 5;
      if (running[c]) keep(channel_reg(c, 12'(4 * r)), stored(r, config_words[6 * c + 1 + r]));
      else begin
        write_ok(channel_reg(c, 12'(4 * r)), pattern(c, r));
        keep(channel_reg(c, 12'(4 * r)), stored(r, pattern(c, r)));
      end
    end
    write_ok(REG_RB_CMD, RB_CMD_KEPT);
    feed_mode = FEED_ALWAYS;
    ready_mode = READY_HIGH;
    start_streams();

    for (int k = 0; k < channel_count && !failed; k++) begin
      if (!running[k]) continue;
      lock_symbol(k, locked_at);
      while (!failed && dec_seen[k] < locked_at + 8) @(core_sample);
    end
    if (!failed) check_kept(running, "before the sequences");

    for (int round = 0; round < sequence_count && !failed; round++) begin
      if (round % 3 == 0) set_hclk_period(round < 3 ? 1.0 : 1.25);
      dropped_read(running, round % 3);
    end
    set_hclk_period(2.5);

    // The running channels go on for 48 more symbols each
    for (int k = 0; k < CHANNELS; k++) begin
      target[k] = 0;
      if (!running[k] || failed) continue;
      target[k] = perr_seen[k] + 48;
      if (target[k] >= decision_total[k] || sent[k] >= samples_needed(k, target[k])) begin
        fail($sformatf("channel %0d has no room for 48 more symbols after the sequences", k));
        return;
      end
      feed_limit[k] = samples_needed(k, target[k]) - 1;
    end
    for (int k = 0; k < channel_count && !failed; k++) begin
      if (running[k]) wait_held(k, target[k]);
    end
    if (!failed) check_kept(running, "at the end");
  endtask

  // Constant input
  // Every channel is sent one sample over and over. Each row of the resampler
  // table sums to unity, so both T/2 samples of every symbol equal that sample,
  // and the bench follows the channel processing of the specification with
  // no table. The samples are chosen so that y leaves the outer decision
  // levels on each rail in both modes.
  localparam int CONSTANT_SAMPLES = 300;

  task automatic constant_channel(input int c, input int sample_i, input int sample_q, input logic [31:0] mode,
                                  input logic [31:0] step, input logic [31:0] gain, input logic [31:0] thresholds,
                                  input logic [31:0] settle);
    config_words[6 * c] = 32'd1;
    config_words[6 * c + 1] = mode;
    config_words[6 * c + 2] = step;
    config_words[6 * c + 3] = gain;
    config_words[6 * c + 4] = thresholds;
    config_words[6 * c + 5] = settle;
    for (int s = 0; s < CONSTANT_SAMPLES; s++) sample_words[c * CONSTANT_SAMPLES + s] = {12'd0, 10'(sample_i), 10'(sample_q)};
    sample_total[c] = CONSTANT_SAMPLES;
    model_channel(c, sample_i, sample_q);
  endtask

  task automatic build_constant_case();
    samples_per_slot = CONSTANT_SAMPLES;
    decisions_per_slot = CONSTANT_SAMPLES;
    enable_mask = 8'hFF;
    constant_channel(0, 100, -275, 32'd0, 32'h00266666, 32'h0000A1BA, 32'h12C00280, 32'd100);
    constant_channel(1, -275, 100, 32'd0, 32'h00266666, 32'h0000A1BA, 32'h12C00280, 32'd100);
    constant_channel(2, 280, 150, 32'd0, 32'h00266666, 32'h0000A198, 32'h12C00280, 32'd100);
    constant_channel(3, -120, 275, 32'd0, 32'h0024CCCD, 32'h0000A1BA, 32'h12C00280, 32'd40);
    constant_channel(4, 500, -230, 32'd1, 32'h00266666, 32'h0000A1BA, 32'h04B000A0, 32'd160);
    constant_channel(5, -60, -280, 32'd1, 32'h00266666, 32'h0000A1BA, 32'h006400A0, 32'd30);
    constant_channel(6, -270, 45, 32'd1, 32'h00266666, 32'h00008387, 32'h04B000A0, 32'd160);
    constant_channel(7, 35, 265, 32'd1, 32'h00280000, 32'h0000A1BA, 32'h04B00190, 32'd60);
    for (int c = 0; c < CHANNELS; c++) $display("constant case: channel %0d decides %0d symbols, final mse %0d", c, decision_total[c], final_words[c]);
  endtask

  function automatic longint round_shift(input longint value, input int shift);
    if (shift == 0) return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  // Ties to even, for the sums that accumulate
  function automatic longint round_even(input longint value, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0) return value;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient++;
    return quotient;
  endfunction

  function automatic longint toward(input longint value, input longint target);
    if (value > target) return value - 1;
    if (value < target) return value + 1;
    return value;
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint wrap24(input longint value);
    longint low;
    low = value & 64'hFFFFFF;
    return low >= 64'h800000 ? low - 64'h1000000 : low;
  endfunction

  function automatic longint limit(input longint value, input longint low, input longint high);
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  // Level code, level in y units and decision value in x units of one rail
  task automatic slice(input longint y, input bit qam256, output int code, output longint level, output longint decision);
    if (qam256) begin
      code = int'(limit((y + 1024) >>> 7, 0, 15));
      level = 128 * code - 960;
      decision = 32 * code - 240;
    end
    else begin
      code = int'(limit((y + 1024) >>> 8, 0, 7));
      level = 256 * code - 896;
      decision = 64 * code - 224;
    end
  endtask

  function automatic longint stop_and_go(input longint error, input longint error8, input longint y, input bit qam256);
    longint sato;
    sato = (y >= 0 ? (qam256 ? 680 : 672) : (qam256 ? -680 : -672)) - y;
    return ((error < 0) == (sato < 0)) ? error8 : 0;
  endfunction

  // One channel from its enable start, filling expect_words, decision_total,
  // coef_words and final_words as the case files would
  task automatic model_channel(input int c, input int sample_i, input int sample_q);
    bit qam256;
    longint step;
    int mu_ff;
    int mu_fb;
    int kp;
    int ki;
    longint lock_threshold;
    longint restart_threshold;
    int settle;
    longint coef_i [TAPS];
    longint coef_q [TAPS];
    longint operand_i [TAPS];
    longint operand_q [TAPS];
    longint old_i [TAPS];
    longint old_q [TAPS];
    longint tau;
    longint window;
    int pass;
    longint stored_i;
    longint stored_q;
    longint previous_y_i;
    longint previous_y_q;
    longint previous_dv_i;
    longint previous_dv_q;
    longint integ;
    longint mse;
    bit lock;
    int count;
    int symbols;
    longint later;
    longint acc_i;
    longint acc_q;
    longint y_i;
    longint y_q;
    longint gradient_i;
    longint gradient_q;
    int code_i;
    int code_q;
    longint level_i;
    longint level_q;
    longint dv_i;
    longint dv_q;
    longint error_i;
    longint error_q;
    longint error8_i;
    longint error8_q;
    longint phase;
    longint timing;
    longint nudge;
    longint new_tau;
    bit restart;
    int mu;

    qam256 = config_words[6 * c + 1][0];
    step = longint'(config_words[6 * c + 2][21:0]);
    mu_ff = int'(config_words[6 * c + 3][3:0]);
    mu_fb = int'(config_words[6 * c + 3][7:4]);
    kp = int'(config_words[6 * c + 3][11:8]);
    ki = int'(config_words[6 * c + 3][15:12]);
    lock_threshold = longint'(config_words[6 * c + 4][15:0]);
    restart_threshold = longint'(config_words[6 * c + 4][31:16]);
    settle = int'(config_words[6 * c + 5][7:0]);
    tau = 0;
    window = 0;
    symbols = 0;

    // Channel start
    pass = 0;
    stored_i = 0;
    stored_q = 0;
    previous_y_i = 0;
    previous_y_q = 0;
    previous_dv_i = 0;
    previous_dv_q = 0;
    integ = 0;
    mse = 0;
    lock = 1'b0;
    count = 0;
    for (int t = 0; t < TAPS; t++) begin
      operand_i[t] = 0;
      operand_q[t] = 0;
    end

    forever begin
      // Both windows must be filled
      later = (tau & 64'hFFFFF) + (step >>> 1);
      if (window + (later >>> 20) + 8 > CONSTANT_SAMPLES) break;

      // Regressors
      for (int t = 0; t < TAPS; t++) begin
        old_i[t] = operand_i[t];
        old_q[t] = operand_q[t];
      end
      for (int k = 23; k >= 2; k--) begin
        operand_i[k] = old_i[k - 2];
        operand_q[k] = old_q[k - 2];
      end
      operand_i[0] = sample_i;
      operand_q[0] = sample_q;
      operand_i[1] = sample_i;
      operand_q[1] = sample_q;
      for (int k = 23; k >= 1; k--) begin
        operand_i[24 + k] = old_i[24 + k - 1];
        operand_q[24 + k] = old_q[24 + k - 1];
      end
      operand_i[24] = previous_dv_i;
      operand_q[24] = previous_dv_q;

      // Filter
      if (pass == 0) begin
        for (int t = 0; t < TAPS; t++) begin
          coef_i[t] = (t == 6) ? 16384 : 0;
          coef_q[t] = 0;
        end
      end
      acc_i = 0;
      acc_q = 0;
      for (int t = 0; t < TAPS; t++) begin
        acc_i += (coef_i[t] >>> 4) * operand_i[t] - (coef_q[t] >>> 4) * operand_q[t];
        acc_q += (coef_i[t] >>> 4) * operand_q[t] + (coef_q[t] >>> 4) * operand_i[t];
      end
      acc_i = wrap24(acc_i);
      acc_q = wrap24(acc_q);
      y_i = saturate(round_shift(acc_i, 8), 12);
      y_q = saturate(round_shift(acc_q, 8), 12);

      // LMS update with the previous error and regressor, after the leak of its passes.
      // Above MU 11 a kind of tap updates with the step size 11 in every 2**(MU - 11)-th
      // pass and holds in the others, leak included.
      if (pass > 0) begin
        for (int t = 0; t < TAPS; t++) begin
          mu = t < 24 ? mu_ff : mu_fb;
          if (mu > 11 && pass % (1 << (mu - 11)) != 0) continue;
          gradient_i = stored_i * old_i[t] + stored_q * old_q[t];
          gradient_q = stored_q * old_i[t] - stored_i * old_q[t];
          if (pass % (1 << (t < 24 ? mu : (mu > 4 ? mu - 4 : 0))) == 0) begin
            coef_i[t] = toward(coef_i[t], t == 6 ? 16384 : 0);
            coef_q[t] = toward(coef_q[t], 0);
          end
          coef_i[t] = saturate(coef_i[t] + round_even(gradient_i, mu > 11 ? 11 : mu), 16);
          coef_q[t] = saturate(coef_q[t] + round_even(gradient_q, mu > 11 ? 11 : mu), 16);
        end
      end

      // Slicer, error and phase error
      slice(y_i, qam256, code_i, level_i, dv_i);
      slice(y_q, qam256, code_q, level_q, dv_q);
      error_i = level_i - y_i;
      error_q = level_q - y_q;
      error8_i = saturate(round_shift(error_i, 1), 8);
      error8_q = saturate(round_shift(error_q, 1), 8);
      phase = saturate(round_shift(y_q * dv_i - y_i * dv_q, 9), 10);
      expect_words[c * CONSTANT_SAMPLES + symbols] = {13'd0, 10'(phase), lock, 4'(code_i), 4'(code_q)};
      symbols++;
      if (!lock) begin
        stored_i = stop_and_go(error_i, error8_i, y_i, qam256);
        stored_q = stop_and_go(error_q, error8_q, y_q, qam256);
      end
      else begin
        stored_i = error8_i;
        stored_q = error8_q;
      end

      // Timing loop
      timing = y_i * previous_dv_i + y_q * previous_dv_q - previous_y_i * dv_i - previous_y_q * dv_q;
      integ = limit(integ + round_even(timing, ki), -(longint'(1) <<< 21), (longint'(1) <<< 21) - 1);
      nudge = limit(round_even(timing, kp) + integ, -(longint'(1) <<< 19), (longint'(1) <<< 19) - 1);
      new_tau = (tau + step + nudge) & 64'hFFFFFF;
      window += ((new_tau >>> 20) - (tau >>> 20)) & 15;
      tau = new_tau;

      // MSE monitor and lock
      mse = mse + ((error8_i * error8_i + error8_q * error8_q - mse) >>> 5);
      if (count < 255) count++;
      restart = count >= settle && mse > restart_threshold;
      if (!restart && count >= settle && mse < lock_threshold) lock = 1'b1;
      previous_y_i = y_i;
      previous_y_q = y_q;
      previous_dv_i = dv_i;
      previous_dv_q = dv_q;
      pass++;

      // An MSE restart keeps tau, the ring and the coefficients just written
      if (restart) begin
        pass = 0;
        stored_i = 0;
        stored_q = 0;
        previous_y_i = 0;
        previous_y_q = 0;
        previous_dv_i = 0;
        previous_dv_q = 0;
        integ = 0;
        mse = 0;
        lock = 1'b0;
        count = 0;
        for (int t = 0; t < TAPS; t++) begin
          operand_i[t] = 0;
          operand_q[t] = 0;
        end
      end
    end

    decision_total[c] = symbols;
    for (int t = 0; t < TAPS; t++) coef_words[c * TAPS + t] = {16'(coef_i[t]), 16'(coef_q[t])};
    final_words[c] = {16'd0, 16'(mse)};
  endtask

  task automatic run_constant();
    build_constant_case();
    configure_channels();
    feed_mode = FEED_ALWAYS;
    ready_mode = READY_RANDOM;
    start_streams();
    finish_case(1'b1);
  endtask

  // Register map, reset values and access rules
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] held;
    int resp;
    logic [11:0] base;
    logic [11:0] unmapped [12];
    logic [11:0] read_only [5];

    // Identification and reset values
    read_expect(REG_ID, ID_VALUE, "ID");
    if (config_value[15:8] !== 8'd8 || config_value[31:16] !== 16'd1) fail($sformatf("CONFIG reads %08h, expected 8 channels and bit 16 (FREEZE) set", config_value));
    read_expect(REG_STATUS, 32'd0, "STATUS");
    read_expect(REG_CHAN_EN, 32'd0, "CHAN_EN");
    read_expect(REG_RB_CMD, 32'd0, "RB_CMD");
    read_expect(REG_RB_STATUS, 32'd0, "RB_STATUS");
    read_expect(REG_FREEZE, 32'd0, "FREEZE");
    for (int c = 0; c < CHANNELS; c++) begin
      read_expect(channel_reg(c, OFS_MODE), MODE_RESET, $sformatf("MODE of channel %0d", c));
      read_expect(channel_reg(c, OFS_STEP), STEP_RESET, $sformatf("STEP of channel %0d", c));
      read_expect(channel_reg(c, OFS_MSE), 32'd0, $sformatf("MSE of channel %0d", c));
      read_expect(channel_reg(c, OFS_GAIN), GAIN_RESET, $sformatf("GAIN of channel %0d", c));
      read_expect(channel_reg(c, OFS_MSE_THR), MSE_THR_RESET, $sformatf("MSE_THR of channel %0d", c));
      read_expect(channel_reg(c, OFS_SETTLE), SETTLE_RESET, $sformatf("SETTLE of channel %0d", c));
    end

    // Writable bits, with a different value per channel to catch aliasing
    for (int c = 0; c < CHANNELS; c++) begin
      base = channel_reg(c, 12'h000);
      for (int r = 0; r < 5; r++) begin
        write_ok(base + 12'(4 * r), 32'hFFFFFFFF);
        read_expect(base + 12'(4 * r), stored(r, 32'hFFFFFFFF), $sformatf("channel %0d register %0d after writing ones", c, r));
        write_ok(base + 12'(4 * r), 32'd0);
        read_expect(base + 12'(4 * r), stored(r, 32'd0), $sformatf("channel %0d register %0d after writing zeros", c, r));
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int r = 0; r < 5; r++) write_ok(channel_reg(c, 12'(4 * r)), pattern(c, r));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int r = 0; r < 5; r++) read_expect(channel_reg(c, 12'(4 * r)), stored(r, pattern(c, r)), $sformatf("channel %0d register %0d", c, r));
    end

    // Every bit at zero and at one, with neighbouring bits and channels
    // differing. All registers are written before any is read, in rising and
    // then falling order, so a write to one register must leave the others of
    // its channel as they were.
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int r = 0; r < 5; r++) write_ok(channel_reg(c, 12'(k % 2 == 0 ? 4 * r : 16 - 4 * r)), sweep(k + c));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        for (int r = 0; r < 5; r++) read_expect(channel_reg(c, 12'(4 * r)), stored(r, sweep(k + c)), $sformatf("channel %0d register %0d after %08h", c, r, sweep(k + c)));
      end
    end
    for (int k = 0; k < 4; k++) begin
      write_ok(REG_CHAN_EN, sweep(k + 1));
      read_expect(REG_CHAN_EN, sweep(k + 1) & 32'h000000FF, "CHAN_EN");
      wait_status(sweep(k + 1) & 32'h000000FF);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int r = 0; r < 5; r++) write_ok(channel_reg(c, 12'(4 * r)), pattern(c, r));
    end

    // RW* registers refuse writes while their channel is active
    write_ok(REG_CHAN_EN, 32'hFFFFFF5A);
    read_expect(REG_CHAN_EN, 32'h0000005A, "CHAN_EN");
    wait_status(32'h0000005A);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int r = 0; r < 5; r++) begin
        write_resp(channel_reg(c, 12'(4 * r)), ~pattern(c, r), resp);
        if (c == 1 || c == 3 || c == 4 || c == 6) begin
          if (resp != RESP_ERROR) fail($sformatf("write to register %0d of active channel %0d: %s, expected ERROR", r, c, resp_name(resp)));
          read_expect(channel_reg(c, 12'(4 * r)), stored(r, pattern(c, r)), $sformatf("active channel %0d register %0d after a refused write", c, r));
        end
        else begin
          if (resp != RESP_OKAY) fail($sformatf("write to register %0d of inactive channel %0d: %s, expected OKAY", r, c, resp_name(resp)));
          read_expect(channel_reg(c, 12'(4 * r)), stored(r, ~pattern(c, r)), $sformatf("inactive channel %0d register %0d", c, r));
        end
      end
    end
    write_ok(REG_CHAN_EN, 32'd0);
    wait_status(32'd0);
    for (int r = 0; r < 5; r++) write_ok(channel_reg(3, 12'(4 * r)), pattern(3, r) ^ 32'h1);

    // Readback command fields
    write_ok(REG_RB_CMD, 32'hFFFFF7FF);
    read_expect(REG_RB_CMD, 32'h00011707, "RB_CMD");
    for (int polls = 0; polls <= READBACK_POLL_LIMIT; polls++) begin
      read_ok(REG_RB_STATUS, data);
      if (data[0]) break;
      if (polls == READBACK_POLL_LIMIT) fail("readback done never set with the pipeline idle");
    end
    if (data !== 32'd1) fail($sformatf("RB_STATUS reads %08h, only bit 0 may be set", data));
    for (int tap = 24; tap < 32; tap++) begin
      write_error(REG_RB_CMD, {15'd0, 1'b0, 3'd0, 5'(tap), 5'd0, 3'd2});
    end
    read_expect(REG_RB_CMD, 32'h00011707, "RB_CMD after refused writes");
    write_ok(REG_RB_CMD, 32'h55555555);
    read_expect(REG_RB_CMD, 32'h00011505, "RB_CMD");
    write_ok(REG_RB_CMD, 32'hAAAAAAAA);
    read_expect(REG_RB_CMD, 32'h00000A02, "RB_CMD");

    // Pipelined transfers: reads right behind writes to the same register,
    // and transfers to another slave in between that must change nothing
    pipe_add(1'b0, 1'b1, channel_reg(2, OFS_STEP), 32'h00234567);
    pipe_add(1'b0, 1'b0, channel_reg(2, OFS_STEP), 32'h00234567);
    pipe_add(1'b0, 1'b1, channel_reg(2, OFS_GAIN), 32'h00005A3C);
    pipe_add(1'b1, 1'b1, channel_reg(2, OFS_GAIN), 32'h0000C3A5);
    pipe_add(1'b0, 1'b0, channel_reg(2, OFS_GAIN), 32'h00005A3C);
    pipe_add(1'b0, 1'b1, channel_reg(2, OFS_SETTLE), 32'h0000005B);
    pipe_add(1'b0, 1'b1, channel_reg(2, OFS_MODE), 32'h00000000);
    pipe_add(1'b1, 1'b0, channel_reg(2, OFS_MODE), 32'h00000000);
    pipe_add(1'b0, 1'b0, channel_reg(2, OFS_SETTLE), 32'h0000005B);
    pipe_add(1'b0, 1'b0, channel_reg(2, OFS_MODE), 32'h00000000);
    pipe_add(1'b0, 1'b1, REG_RB_CMD, 32'h00010C03);
    pipe_add(1'b0, 1'b0, REG_RB_CMD, 32'h00010C03);
    pipe_add(1'b1, 1'b1, REG_CHAN_EN, 32'h000000FF);
    pipe_add(1'b0, 1'b0, REG_ID, ID_VALUE);
    pipe_add(1'b0, 1'b0, REG_CHAN_EN, 32'h00000000);
    ahb_pipeline();
    read_expect(channel_reg(2, OFS_GAIN), 32'h00005A3C, "GAIN of channel 2 after a write to another slave");

    // Unmapped and misaligned addresses
    unmapped[0] = 12'h024;
    unmapped[1] = 12'h020;
    unmapped[2] = 12'h0FC;
    unmapped[3] = 12'h118;
    unmapped[4] = 12'h11C;
    unmapped[5] = 12'h1F8;
    unmapped[6] = 12'h200;
    unmapped[7] = 12'h800;
    unmapped[8] = 12'hFFC;
    unmapped[9] = 12'h00D;
    unmapped[10] = 12'h00E;
    unmapped[11] = 12'h10F;
    for (int i = 0; i < 12; i++) begin
      read_error(unmapped[i]);
      write_error(unmapped[i], 32'hFFFFFFFF);
    end
    read_expect(REG_CHAN_EN, 32'd0, "CHAN_EN after writes to unmapped addresses");
    read_expect(channel_reg(0, OFS_MODE), stored(0, ~pattern(0, 0)), "MODE of channel 0 after writes to unmapped addresses");

    // Transfer sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      ahb_access(1'b1, REG_CHAN_EN, 3'(size), 32'hFFFFFFFF, data, resp);
      if (resp != RESP_ERROR) fail($sformatf("write of size %0d: %s, expected ERROR", size, resp_name(resp)));
      ahb_access(1'b0, REG_ID, 3'(size), 32'd0, data, resp);
      if (resp != RESP_ERROR) fail($sformatf("read of size %0d: %s, expected ERROR", size, resp_name(resp)));
    end
    read_expect(REG_CHAN_EN, 32'd0, "CHAN_EN after writes of other sizes");

    // Read-only registers keep their contents under writes
    read_only[0] = REG_ID;
    read_only[1] = REG_CONFIG;
    read_only[2] = REG_STATUS;
    read_only[3] = REG_RB_STATUS;
    read_only[4] = REG_RB_DATA;
    for (int i = 0; i < 5; i++) begin
      read_ok(read_only[i], held);
      write_resp(read_only[i], ~held, resp);
      read_expect(read_only[i], held, "read-only register after a write");
    end
    write_resp(channel_reg(5, OFS_MSE), 32'h0000FFFF, resp);
    read_expect(channel_reg(5, OFS_MSE), 32'd0, "MSE of channel 5 after a write");
  endtask

  // Adaptation freeze
  // The freeze case gives each channel up to four ranges of symbols that issue
  // frozen. The bench holds a channel in front of each end of a range by
  // sending it one sample fewer than the next symbol needs. Once the channel
  // has decided every symbol before that end, no symbol of it can issue, and
  // FREEZE is changed then. So the count of its phase errors names the first
  // symbol that issues with the new setting, whatever the starvation and
  // back-pressure.
  localparam int FREEZE_RANGES = 4;
  localparam int NO_SYMBOL = 32'h0000FFFF;
  localparam int SETTLE_POLL_LIMIT = 64;
  localparam int RETIRE_CYCLES = 24;

  localparam int EDGE_PLAIN = 0;
  localparam int EDGE_STALL = 1;
  localparam int EDGE_FABRIC_OPEN = 2;
  localparam int EDGE_FABRIC_FIRST = 3;

  logic [31:0] range_words [0:2*FREEZE_RANGES*CHANNELS-1];
  logic [31:0] held_words [0:FREEZE_RANGES*CHANNELS*TAPS-1];
  logic [31:0] need_words [0:CHANNELS*MAX_DECISIONS-1];
  logic [31:0] state_words [0:CHANNELS*MAX_DECISIONS-1];
  logic [7:0] freeze_mask = 8'd0;
  bit settled_seen [CHANNELS];
  bit bus_busy = 1'b0;
  bit freeze_reads = 1'b0;
  bit freeze_resets = 1'b0;
  int schedule_epoch = 0;
  int schedule_pass = 0;
  bit schedule_go [CHANNELS];
  int schedules_running = 0;
  int stall_freezes = 0;
  int stall_in_flight = 0;

  // Bus server
  // The freeze runs reach the bus through this one process, so that the
  // access code is built once and not at every call.
  localparam int CALL_ACCESS = 0;
  localparam int CALL_OPEN_FABRIC = 1;
  localparam int CALL_AFTER_FABRIC = 2;
  localparam int CALL_OPEN_CORE = 3;

  int call_kind = CALL_ACCESS;
  bit call_write = 1'b0;
  logic [11:0] call_addr = 12'd0;
  logic [31:0] call_wdata = 32'd0;
  logic [31:0] call_rdata = 32'd0;
  logic [31:0] call_open_rdata = 32'd0;
  int call_resp = RESP_OKAY;
  int call_open_resp = RESP_OKAY;
  int call_edges = 1;
  bit call_pending = 1'b0;

  initial begin : bus_server
    forever begin
      wait (call_pending);
      case (call_kind)
        // A one-cycle fabric reset in the access's data phase, then a read
        // of the same address in the first cycle after it
        CALL_OPEN_FABRIC: begin
          fork
            ahb_access(call_write, call_addr, 3'd2, call_wdata, call_open_rdata, call_open_resp);
            begin
              wait (ahb_phase == 2);
              @(negedge hclk);
              fabric_reset_pulse(1);
              ahb_present(1'b0, call_addr, 3'd2);
              ahb_complete(1'b0, call_addr, 32'd0, call_rdata, call_resp);
            end
          join
        end
        // A fabric reset, and the access in the first cycle after it
        CALL_AFTER_FABRIC: begin
          @(negedge hclk);
          fabric_reset_pulse(call_edges);
          ahb_present(call_write, call_addr, 3'd2);
          ahb_complete(call_write, call_addr, call_wdata, call_rdata, call_resp);
        end
        // A core reset that starts in the access's data phase
        CALL_OPEN_CORE: begin
          fork
            ahb_access(call_write, call_addr, 3'd2, call_wdata, call_rdata, call_resp);
            begin
              wait (ahb_phase == 2);
              @(negedge core_clk);
              core_reset_begin();
            end
          join
        end
        default: ahb_access(call_write, call_addr, 3'd2, call_wdata, call_rdata, call_resp);
      endcase
      call_pending = 1'b0;
    end
  end

  task automatic bus_call(input int kind, input bit write, input logic [11:0] addr, input logic [31:0] wdata, input int edges,
                          output logic [31:0] rdata, output int resp);
    call_kind = kind;
    call_write = write;
    call_addr = addr;
    call_wdata = wdata;
    call_edges = edges;
    call_pending = 1'b1;
    wait (!call_pending);
    rdata = call_rdata;
    resp = call_resp;
  endtask

  task automatic bus_expect(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input int expected,
                            output logic [31:0] rdata);
    int resp;
    bus_call(CALL_ACCESS, write, addr, wdata, 0, rdata, resp);
    if (resp != expected) fail($sformatf("%s %03h: expected %s, got %s", write ? "write of" : "read of", addr, resp_name(expected), resp_name(resp)));
  endtask

  task automatic bus_read(input logic [11:0] addr, output logic [31:0] data);
    bus_expect(1'b0, addr, 32'd0, RESP_OKAY, data);
  endtask

  task automatic bus_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bus_expect(1'b1, addr, data, RESP_OKAY, unused);
  endtask

  task automatic bus_check(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    bus_read(addr, data);
    if (data !== value) fail($sformatf("%s (%03h): expected %08h, got %08h", name, addr, value, data));
  endtask

  // One process at a time on the bus. The check and the claim take no time,
  // so two waiting processes cannot both pass.
  task automatic bus_take();
    while (bus_busy) @(negedge hclk);
    bus_busy = 1'b1;
  endtask

  task automatic bus_give();
    bus_busy = 1'b0;
  endtask

  // FREEZE fields with every channel disabled. Nothing is in flight, so each
  // settled bit must follow its freeze bit at once.
  task automatic freeze_fields();
    logic [31:0] words [5];
    logic [31:0] reads [5];
    if (config_value[31:16] !== 16'd1) fail($sformatf("CONFIG reads %08h, bit 16 must show FREEZE", config_value));
    words[0] = 32'hFFFFFFFF;
    reads[0] = 32'h0000FFFF;
    words[1] = 32'h00000000;
    reads[1] = 32'h00000000;
    words[2] = 32'h5555FF5A;
    reads[2] = 32'h00005A5A;
    words[3] = 32'hAAAA00A5;
    reads[3] = 32'h0000A5A5;
    words[4] = 32'h0000FF00;
    reads[4] = 32'h00000000;
    bus_check(REG_FREEZE, 32'd0, "FREEZE after reset");
    for (int i = 0; i < 5 && !failed; i++) begin
      bus_write(REG_FREEZE, words[i]);
      bus_check(REG_FREEZE, reads[i], $sformatf("FREEZE after writing %08h", words[i]));
    end
    bus_check(REG_CHAN_EN, 32'd0, "CHAN_EN after writes to FREEZE");
    bus_check(REG_RB_CMD, 32'd0, "RB_CMD after writes to FREEZE");
  endtask

  task automatic load_freeze_case(input string name);
    string dir;
    load_case(name);
    if (failed) return;
    dir = {cases_dir, "/", name};
    for (int i = 0; i < 2 * FREEZE_RANGES * CHANNELS; i++) range_words[i] = 32'hFFFFFFFF;
    for (int i = 0; i < FREEZE_RANGES * CHANNELS * TAPS; i++) held_words[i] = 32'hFFFFFFFF;
    for (int i = 0; i < CHANNELS * decisions_per_slot; i++) begin
      need_words[i] = 32'hFFFFFFFF;
      state_words[i] = 32'hFFFFFFFF;
    end
    $readmemh({dir, "/freeze.hex"}, range_words);
    $readmemh({dir, "/frozen.hex"}, held_words);
    $readmemh({dir, "/need.hex"}, need_words);
    $readmemh({dir, "/state.hex"}, state_words);
    for (int i = 0; i < 2 * FREEZE_RANGES * CHANNELS; i++) begin
      if (range_words[i][31:16] != 0) begin
        fail($sformatf("case %s: freeze.hex missing or short at line %0d", name, i));
        return;
      end
    end
    if (held_words[FREEZE_RANGES * CHANNELS * TAPS - 1] === 32'hFFFFFFFF) begin
      fail($sformatf("case %s: frozen.hex missing or short", name));
      return;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int n = 0; n < decision_total[c]; n++) begin
        if (need_words[c * decisions_per_slot + n][31:16] != 0 || state_words[c * decisions_per_slot + n][31:18] != 0) begin
          fail($sformatf("case %s: need.hex or state.hex missing or short at channel %0d symbol %0d", name, c, n));
          return;
        end
      end
    end
  endtask

  function automatic int range_first(input int c, input int r);
    return int'(range_words[2 * (FREEZE_RANGES * c + r)]);
  endfunction

  function automatic int range_end(input int c, input int r);
    return int'(range_words[2 * (FREEZE_RANGES * c + r) + 1]);
  endfunction

  // Samples that channel c may have until it reaches symbol n
  function automatic int hold_before(input int c, input int n);
    if (n >= decision_total[c]) return MAX_SAMPLES;
    return int'(need_words[c * decisions_per_slot + n]) - 1;
  endfunction

  // A settled bit may only be set with its freeze bit, and once seen it stays
  // until the bench clears that freeze bit
  task automatic check_freeze_word(input logic [31:0] data, input string when);
    if (data[31:16] !== 16'd0 || data[7:0] !== freeze_mask || (data[15:8] & ~data[7:0]) !== 8'd0) begin
      fail($sformatf("FREEZE %s: read %08h, bits 7:0 must be %02h and no settled bit without its freeze bit", when, data, freeze_mask));
      return;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (settled_seen[c] && !data[8 + c]) begin
        fail($sformatf("FREEZE %s: read %08h, the settled bit of channel %0d fell while it stayed frozen", when, data, c));
        return;
      end
      if (data[8 + c]) settled_seen[c] = 1'b1;
    end
  endtask

  task automatic read_freeze(input string when, output logic [31:0] data);
    bus_read(REG_FREEZE, data);
    if (!failed) check_freeze_word(data, when);
  endtask

  // The mask goes out with its inverse in the read-only field, which must change nothing
  task automatic write_freeze(input logic [7:0] mask);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!mask[c]) settled_seen[c] = 1'b0;
    end
    freeze_mask = mask;
    bus_write(REG_FREEZE, {16'hA5C3, ~mask, mask});
  endtask

  task automatic wait_settled(input int c, input string when);
    logic [31:0] data;
    for (int polls = 0; polls < SETTLE_POLL_LIMIT && !failed; polls++) begin
      read_freeze(when, data);
      if (data[8 + c]) return;
    end
    fail($sformatf("channel %0d: settled bit not set %0d reads after its freeze (%s)", c, SETTLE_POLL_LIMIT, when));
  endtask

  // MSE and lock of a channel that is held with b symbols decided, against
  // the model's state after symbol b - 1
  task automatic check_channel_state(input int c, input int b);
    logic [31:0] state;
    logic [31:0] mse;
    logic [31:0] status;
    state = state_words[c * decisions_per_slot + b - 1];
    bus_read(channel_reg(c, OFS_MSE), mse);
    bus_read(REG_STATUS, status);
    if (mse !== {16'd0, state[15:0]} || status[c] !== 1'b1 || status[8 + c] !== state[16] || status[16 + c] !== 1'b0) begin
      fail($sformatf("channel %0d held after symbol %0d: MSE %0d and STATUS %08h, expected MSE %0d, active, lock %0b and no start pending",
                     c, b - 1, mse, status, state[15:0], state[16]));
    end
  endtask

  // Waits until channel c has decided b symbols and the last one has retired.
  // Returns 0 when a core reset ended the schedule.
  task automatic wait_decided(input int c, input int b, input int epoch, output bit alive);
    int waited;
    alive = 1'b0;
    waited = 0;
    while (!failed && epoch == schedule_epoch && perr_seen[c] < b) begin
      @(core_sample);
      waited++;
      if (waited == HANG_CYCLES / 2) begin
        $display("channel %0d waits for symbol %0d: %0d decided, %0d of %0d samples sent, FREEZE mask %02h", c, b - 1, perr_seen[c], sent[c],
                 feed_limit[c], freeze_mask);
      end
    end
    if (failed || epoch != schedule_epoch) return;
    wait_cycles(RETIRE_CYCLES);
    if (epoch != schedule_epoch) return;
    if (perr_seen[c] != b) begin
      fail($sformatf("channel %0d decided symbol %0d, which needs sample %0d, with only %0d samples sent", c, b, hold_before(c, b), sent[c]));
      return;
    end
    alive = 1'b1;
  endtask

  task automatic read_tap_set(input int c, input bit hold_bus, output logic [31:0] values [TAPS]);
    logic [31:0] status;
    int polls;
    for (int t = 0; t < TAPS && !failed; t++) begin
      if (!hold_bus) bus_take();
      bus_write(REG_RB_CMD, {15'd0, t >= 24, 3'd0, 5'(t % 24), 5'd0, c[2:0]});
      status = 32'd0;
      for (polls = 0; polls < READBACK_POLL_LIMIT && !status[0] && !failed; polls++) bus_read(REG_RB_STATUS, status);
      if (!status[0]) fail($sformatf("readback of channel %0d tap %0d: done not set after %0d polls", c, t, READBACK_POLL_LIMIT));
      bus_read(REG_RB_DATA, values[t]);
      if (!hold_bus) bus_give();
    end
  endtask

  // All 48 pairs against the set that the model holds through range r
  task automatic check_held_set(input int c, input int r, input logic [31:0] values [TAPS], input string when);
    logic [31:0] expected;
    for (int t = 0; t < TAPS; t++) begin
      expected = held_words[(FREEZE_RANGES * c + r) * TAPS + t];
      if (values[t] !== expected) begin
        fail($sformatf("channel %0d frozen from symbol %0d, %s: %s tap %0d expected I %0d Q %0d, got I %0d Q %0d", c, range_first(c, r), when,
                       bank_name(t / 24), t % 24, $signed(expected[31:16]), $signed(expected[15:0]), $signed(values[t][31:16]), $signed(values[t][15:0])));
        return;
      end
    end
  endtask

  // Changes channel c's freeze bit in front of symbol b, which is held back
  task automatic freeze_edge(input int c, input int b, input bit frozen, input int style, input bit read_set, input int r,
                             input int epoch, output bit alive);
    logic [7:0] mask;
    logic [7:0] old_mask;
    logic [31:0] data;
    logic [31:0] values [TAPS];
    int resp;
    string when;
    wait_decided(c, b, epoch, alive);
    if (!alive) return;
    bus_take();
    if (epoch != schedule_epoch) begin
      bus_give();
      alive = 1'b0;
      return;
    end
    when = $sformatf("at channel %0d symbol %0d", c, b);
    check_channel_state(c, b);

    // The set held through the range, read just before the clear
    if (read_set) begin
      read_tap_set(c, 1'b1, values);
      if (!failed) check_held_set(c, r, values, $sformatf("read at the clear before symbol %0d", b));
    end

    old_mask = freeze_mask;
    mask = frozen ? freeze_mask | (8'd1 << c) : freeze_mask & ~(8'd1 << c);
    if (style == EDGE_FABRIC_OPEN) begin
      // The write may or may not be performed, and is written again if it was not
      bus_call(CALL_OPEN_FABRIC, 1'b1, REG_FREEZE, {16'd0, ~mask, mask}, 1, data, resp);
      $display("FREEZE write open across a fabric reset %s: %s, then reads %08h", when, resp_name(call_open_resp), data);
      if (resp != RESP_OKAY) fail($sformatf("first read of FREEZE after a fabric reset %s: %s", when, resp_name(resp)));
      if (call_open_resp == RESP_OKAY && data[7:0] !== mask) fail($sformatf("FREEZE write answered OKAY before a fabric reset, but FREEZE reads %08h", data));
      if (data[7:0] !== mask && data[7:0] !== old_mask) fail($sformatf("FREEZE reads %08h after a fabric reset with a write open, expected mask %02h or %02h", data, old_mask, mask));
      if (failed) return;
      if (data[7:0] === mask) freeze_mask = mask;
      check_freeze_word(data, {"after a fabric reset ", when});
      if (freeze_mask !== mask) write_freeze(mask);
    end
    else if (style == EDGE_FABRIC_FIRST) begin
      bus_call(CALL_AFTER_FABRIC, 1'b1, REG_FREEZE, {16'd0, ~mask, mask}, 1, data, resp);
      if (resp != RESP_OKAY) fail($sformatf("FREEZE write in the first cycle after a fabric reset %s: %s, expected OKAY", when, resp_name(resp)));
      freeze_mask = mask;
    end
    else begin
      write_freeze(mask);
    end

    // Symbol b - 1 has retired, since its MSE is in the register, so the
    // settled bit must follow at once
    read_freeze(when, data);
    if (frozen && !data[8 + c]) fail($sformatf("channel %0d frozen with nothing in flight %s: FREEZE reads %08h, the settled bit must be set", c, when, data));
    bus_give();
    alive = !failed;
  endtask

  // The freeze bit is set while the framer stalls the pipeline, with symbol
  // b - 1 of the channel in flight, which must complete with its own error.
  // Nothing issues during a stall, so the bench can set the bit, see from the
  // settled bit whether b - 1 is in flight once b - 1 symbols are decided, and
  // if not clear it again and let one more decision out. After 64 such steps
  // the edge moves behind the stall. Each step moves the pipeline by one slot,
  // so a symbol decided in the step after a settled bit was seen set had
  // issued before it.
  task automatic freeze_edge_stalled(input int c, input int b, input int epoch, output bit alive, output bit moved);
    logic [31:0] data;
    bit quiet_outputs;
    bit idle;
    int steps;
    string when;
    alive = 1'b0;
    moved = 1'b0;
    while (!failed && epoch == schedule_epoch && perr_seen[c] < b - 5) @(core_sample);
    bus_take();
    if (failed || epoch != schedule_epoch) begin
      bus_give();
      return;
    end
    when = $sformatf("during a stall at channel %0d symbol %0d", c, b);
    ready_mode = READY_LOW;
    wait_outputs_quiet(64, 3000, quiet_outputs);
    if (!quiet_outputs) begin
      fail("pipeline did not stall with dec_ready held low");
      return;
    end
    data = 32'd0;
    for (steps = 0; !failed && perr_seen[c] < b; steps++) begin
      idle = 1'b0;
      if (perr_seen[c] == b - 1) begin
        write_freeze(freeze_mask | (8'd1 << c));
        read_freeze(when, data);
        if (!data[8 + c]) break;
        write_freeze(freeze_mask & ~(8'd1 << c));
        read_freeze(when, data);
        idle = 1'b1;
      end
      if (steps == 64) begin
        ready_mode = READY_RANDOM;
        bus_give();
        $display("channel %0d symbol %0d was not in flight in 64 steps of a stall, the freeze moves behind it", c, b - 1);
        alive = !failed;
        moved = 1'b1;
        return;
      end
      step_pipeline();
      if (idle && perr_seen[c] == b) begin
        fail($sformatf("channel %0d: settled bit set during a stall while symbol %0d was in flight, which was decided in the next slot", c, b - 1));
        return;
      end
    end
    if (!freeze_mask[c]) begin
      write_freeze(freeze_mask | (8'd1 << c));
      read_freeze(when, data);
    end
    stall_freezes++;
    if (!data[8 + c]) stall_in_flight++;
    $display("channel %0d frozen during a stall after %0d steps, with %0d of %0d symbols decided and settled %0b", c, steps, perr_seen[c], b, data[8 + c]);
    ready_mode = READY_RANDOM;
    wait_settled(c, when);
    if (!failed && perr_seen[c] != b) fail($sformatf("channel %0d: settled with %0d symbols decided, symbol %0d in flight must retire first", c, perr_seen[c], b - 1));
    wait_cycles(RETIRE_CYCLES);
    if (!failed) check_channel_state(c, b);
    bus_give();
    alive = !failed;
  endtask

  // Which edges get a stall, a fabric reset or a full read of the held set
  function automatic int edge_style(input int c, input int r, input bit frozen, input int pass);
    if (!frozen || pass > 0) return EDGE_PLAIN;
    if (!freeze_resets && ((c == 4 && r == 0) || (c == 5 && r == 2) || (c == 1 && r == 1))) return EDGE_STALL;
    if (freeze_resets && c == 3 && r == 0) return EDGE_FABRIC_OPEN;
    if (freeze_resets && c == 5 && r == 0) return EDGE_FABRIC_FIRST;
    return EDGE_PLAIN;
  endfunction

  function automatic bit reads_set(input int c, input int r, input bit frozen);
    return freeze_reads && !frozen && r == 0 && (c == 1 || c == 2 || c == 6);
  endfunction

  // Channel 2's first range: the set read twice while the channel runs frozen
  task automatic double_read(input int c, input int r, input int epoch);
    logic [31:0] sets [2][TAPS];
    while (!failed && epoch == schedule_epoch && perr_seen[c] <= range_first(c, r)) @(core_sample);
    for (int k = 0; k < 2; k++) read_tap_set(c, 1'b0, sets[k]);
    if (failed) return;
    for (int t = 0; t < TAPS; t++) begin
      if (sets[0][t] !== sets[1][t]) begin
        fail($sformatf("channel %0d frozen: %s tap %0d read %08h, then %08h", c, bank_name(t / 24), t % 24, sets[0][t], sets[1][t]));
        return;
      end
    end
    check_held_set(c, r, sets[0], "read twice while frozen");
    $display("channel %0d: 48 pairs read twice while frozen from symbol %0d, %0d symbols decided by then", c, range_first(c, r), perr_seen[c]);
  endtask

  // After the clear that ends channel 6's first range, its next symbol must
  // take the restart that the freeze held off
  task automatic held_restart(input int c, input int b, input int epoch);
    bit alive;
    logic [31:0] state;
    state = state_words[c * decisions_per_slot + b - 1];
    if (state[15:0] <= config_words[6 * c + 4][31:16] || !state_words[c * decisions_per_slot + b][17]) begin
      fail($sformatf("channel %0d: the case holds no restart at symbol %0d", c, b));
      return;
    end
    feed_limit[c] = hold_before(c, b + 1);
    wait_decided(c, b + 1, epoch, alive);
    if (!alive) return;
    bus_take();
    check_channel_state(c, b + 1);
    bus_give();
    $display("channel %0d: mse %0d over RESTART_THR %0d through the freeze, restart at symbol %0d after the clear", c, state[15:0], config_words[6 * c + 4][31:16], b);
  endtask

  task automatic freeze_schedule(input int c, input int epoch, input int pass);
    int edge_symbol [2*FREEZE_RANGES];
    bit edge_frozen [2*FREEZE_RANGES];
    int edge_range [2*FREEZE_RANGES];
    int edges;
    int style;
    bit alive;
    bit moved;
    edges = 0;
    for (int r = 0; r < FREEZE_RANGES; r++) begin
      if (range_first(c, r) == NO_SYMBOL) break;
      edge_symbol[edges] = range_first(c, r);
      edge_frozen[edges] = 1'b1;
      edge_range[edges] = r;
      edges++;
      if (range_end(c, r) < decision_total[c]) begin
        edge_symbol[edges] = range_end(c, r);
        edge_frozen[edges] = 1'b0;
        edge_range[edges] = r;
        edges++;
      end
    end
    for (int k = 0; k < edges && !failed; k++) begin
      if (edge_symbol[k] == 0) continue;
      style = edge_style(c, edge_range[k], edge_frozen[k], pass);
      moved = 1'b0;
      if (style == EDGE_STALL) freeze_edge_stalled(c, edge_symbol[k], epoch, alive, moved);
      if (style != EDGE_STALL || moved) begin
        freeze_edge(c, edge_symbol[k], edge_frozen[k], moved ? EDGE_PLAIN : style, reads_set(c, edge_range[k], edge_frozen[k]),
                    edge_range[k], epoch, alive);
      end
      if (!alive) break;
      if (freeze_reads && c == 6 && !edge_frozen[k] && edge_range[k] == 0) held_restart(c, edge_symbol[k], epoch);
      feed_limit[c] = k + 1 < edges ? hold_before(c, edge_symbol[k + 1]) : MAX_SAMPLES;
      if (freeze_reads && c == 2 && edge_frozen[k] && edge_range[k] == 0) double_read(c, edge_range[k], epoch);
    end
    schedules_running--;
  endtask

  initial begin : freeze_channels
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int channel = c;
      schedule_go[c] = 1'b0;
      fork
        forever begin
          while (!schedule_go[channel]) @(core_sample);
          schedule_go[channel] = 1'b0;
          freeze_schedule(channel, schedule_epoch, schedule_pass);
        end
      join_none
    end
  end

  // Channels frozen from their enable get the bit before CHAN_EN is written
  task automatic start_freeze_schedule(input int pass);
    logic [7:0] mask;
    logic [31:0] data;
    // Written in falling order and read back after, so a write that also
    // lands on a register written before it shows
    for (int c = 0; c < CHANNELS && !failed; c++) begin
      for (int r = 4; r >= 0; r--) bus_write(channel_reg(c, 12'(4 * r)), config_words[6 * c + 1 + r]);
      for (int r = 0; r < 5; r++) bus_check(channel_reg(c, 12'(4 * r)), stored(r, config_words[6 * c + 1 + r]), $sformatf("channel %0d register %0d", c, r));
    end
    mask = 8'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      settled_seen[c] = 1'b0;
      feed_limit[c] = MAX_SAMPLES;
      if (range_first(c, 0) == 0) mask[c] = 1'b1;
      for (int r = FREEZE_RANGES - 1; r >= 0; r--) begin
        if (range_first(c, r) > 0 && range_first(c, r) != NO_SYMBOL) feed_limit[c] = hold_before(c, range_first(c, r));
      end
      if (range_first(c, 0) == 0) feed_limit[c] = hold_before(c, range_end(c, 0));
    end
    write_freeze(mask);
    read_freeze("before the enable", data);
    if (data[15:8] !== mask) fail($sformatf("FREEZE reads %08h with every channel disabled, each settled bit must follow its freeze bit", data));
    schedule_epoch++;
    schedule_pass = pass;
    for (int c = 0; c < CHANNELS; c++) begin
      if (range_first(c, 0) == NO_SYMBOL) continue;
      schedules_running++;
      schedule_go[c] = 1'b1;
    end
    clear_streams();
    for (int c = 0; c < CHANNELS; c++) feed_on[c] = 1'b1;
    bus_write(REG_CHAN_EN, {24'd0, enable_mask});
    quiet = 1'b0;
    feed_hold = 1'b0;
  endtask

  // Each reset alone in mid-traffic with channels frozen. The core reset
  // ends the schedule, which then starts again from sample 0.
  task automatic freeze_reset_events();
    logic [31:0] data;
    logic [31:0] kept;
    int resp;

    // Long fabric reset while channel 1 is frozen; FREEZE must be kept
    while (!failed && perr_seen[1] < 30) @(core_sample);
    bus_take();
    read_freeze("before a fabric reset", kept);
    bus_call(CALL_AFTER_FABRIC, 1'b0, REG_FREEZE, 32'd0, 12, data, resp);
    if (resp != RESP_OKAY || data !== kept) fail($sformatf("first read of FREEZE after a fabric reset: %s %08h, expected OKAY %08h", resp_name(resp), data, kept));
    bus_give();

    // Core reset while channel 3 is frozen, with a FREEZE write open across
    // its start, once the edges with a fabric reset have passed
    while (!failed && !(freeze_mask[3] && perr_seen[3] >= 50 && perr_seen[5] > 70)) @(core_sample);
    bus_take();
    read_freeze("before a core reset", kept);
    $display("core reset with FREEZE at %08h", kept);
    schedule_epoch++;
    bus_call(CALL_OPEN_CORE, 1'b1, REG_FREEZE, 32'h000000FF, 0, data, resp);
    freeze_mask = 8'd0;
    bus_expect(1'b0, REG_FREEZE, 32'd0, RESP_ERROR, data);
    bus_expect(1'b1, REG_FREEZE, 32'h000000FF, RESP_ERROR, data);
    while (cycle % 5 != 2) @(core_sample);
    core_reset_end();
    @(posedge core_clk);
    bus_expect(1'b1, REG_FREEZE, 32'h000000FF, RESP_ERROR, data);
    for (int tries = 0; tries < 20; tries++) begin
      bus_call(CALL_ACCESS, 1'b0, REG_FREEZE, 32'd0, 0, data, resp);
      if (resp == RESP_OKAY) break;
    end
    if (resp != RESP_OKAY || data !== 32'd0) fail($sformatf("FREEZE after the core reset: %s %08h, expected OKAY 00000000", resp_name(resp), data));
    bus_check(REG_CHAN_EN, 32'd0, "CHAN_EN after the core reset");
    bus_check(REG_STATUS, 32'd0, "STATUS after the core reset");
    bus_check(channel_reg(3, OFS_MSE), 32'd0, "MSE of channel 3 after the core reset");
    bus_give();
    while (!failed && schedules_running > 0) @(core_sample);
    wait_cycles(300);
  endtask

  // Freezes come and go on seven channels, checked bit-exact throughout.
  // freeze runs under random starvation and back-pressure; freeze_reset
  // resets each domain in mid-traffic and then runs the case again.
  task automatic run_freeze(input bit resets);
    logic [31:0] data;
    freeze_fields();
    load_freeze_case("freeze");
    if (failed) return;
    feed_mode = resets ? FEED_ALWAYS : FEED_STARVE;
    ready_mode = READY_RANDOM;
    freeze_reads = !resets;
    freeze_resets = resets;
    for (int pass = 0; pass < (resets ? 2 : 1) && !failed; pass++) begin
      start_freeze_schedule(pass);
      if (resets && pass == 0) freeze_reset_events();
    end
    while (!failed && schedules_running > 0) @(core_sample);
    finish_case(1'b1);
    if (failed) return;
    read_freeze("at the end", data);
    if (data[15:8] !== freeze_mask) fail($sformatf("FREEZE reads %08h at the end, every frozen channel must be settled", data));
    if (resets) return;
    $display("freezes set during a stall: %0d, with the channel's symbol in flight: %0d", stall_freezes, stall_in_flight);
    if (stall_in_flight == 0) fail("no freeze was set during a stall with the channel's symbol in flight");
  endtask

  // Coefficient leakage and ties-to-even rounding, checked bit for bit under
  // random back-pressure. Channel 2 of the leak case is frozen over a leak
  // pass, up to one and from one, so the case runs on the freeze schedule
  // with the set reads on. Channel 2's held set is then read twice while it is
  // frozen and again just before its first range is cleared, so a leak on a
  // frozen symbol shows at once, and not only in the final coefficients.
  task automatic run_leak();
    logic [31:0] data;
    load_freeze_case("leak");
    if (failed) return;
    feed_mode = FEED_ALWAYS;
    ready_mode = READY_RANDOM;
    freeze_reads = 1'b1;
    freeze_resets = 1'b0;
    start_freeze_schedule(0);
    while (!failed && schedules_running > 0) @(core_sample);
    finish_case(1'b1);
    if (failed) return;
    read_freeze("at the end", data);
  endtask

  // What a channel register holds after a write: unused bits clear, and STEP
  // no lower than one sample per symbol
  function automatic logic [31:0] stored(input int r, input logic [31:0] value);
    case (r)
      0: return value & 32'h00000001;
      1: return (value & 32'h003FFFFF) < 32'h00100000 ? 32'h00100000 : value & 32'h003FFFFF;
      2: return value & 32'h0000FFFF;
      3: return value;
      default: return value & 32'h000000FF;
    endcase
  endfunction

  function automatic logic [31:0] sweep(input int k);
    case (k % 4)
      0: return 32'h00000000;
      1: return 32'hFFFFFFFF;
      2: return 32'h55555555;
      default: return 32'hAAAAAAAA;
    endcase
  endfunction

  function automatic logic [31:0] pattern(input int c, input int r);
    return 32'h13579BDF ^ (32'(c) * 32'h01010101) ^ (32'(r) << 12) ^ (32'(c) << 20);
  endfunction

  task automatic wait_status(input logic [31:0] value);
    logic [31:0] data;
    for (int polls = 0; polls < 32; polls++) begin
      read_ok(REG_STATUS, data);
      if (data === value) return;
    end
    fail($sformatf("STATUS reads %08h, expected %08h", data, value));
  endtask

  // Watchdog
  initial begin : watchdog
    real limit_ns;
    if (!$value$plusargs("limit_ns=%f", limit_ns)) limit_ns = 250000.0;
    #(limit_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", limit_ns));
  end

  // Test selection
  initial begin : main
    string name;
    if ($value$plusargs("test=%s", name)) test_name = name;
    if ($value$plusargs("cases=%s", name)) cases_dir = name;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    bring_up();
    while (!failed && test_name.len() > 0) begin
      next_test(name);
      if (!failed) run_test(name);
    end
    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("FIGURE ahb_longest_access_cycles %0d", ahb_longest);
      $display("BENCH PASS");
      $finish;
    end
  end

  // A run may name several tests, separated by commas. Each one after the
  // first starts from a reset of both domains, as the first does.
  task automatic next_test(output string name);
    int comma;
    comma = -1;
    for (int i = 0; i < test_name.len() && comma < 0; i++) begin
      if (test_name[i] == ",") comma = i;
    end
    if (comma < 0) begin
      name = test_name;
      test_name = "";
    end
    else begin
      name = test_name.substr(0, comma - 1);
      test_name = test_name.substr(comma + 1, test_name.len() - 1);
    end
    if (!first_test) reset_between_tests();
    first_test = 1'b0;
    $display("test %s", name);
  endtask

  task automatic reset_between_tests();
    logic [31:0] data;
    feed_hold = 1'b1;
    ready_mode = READY_HIGH;
    favour_channel = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      feed_on[c] = 1'b0;
      feed_limit[c] = MAX_SAMPLES;
    end
    wait_cycles(200);
    @(negedge core_clk);
    core_reset_begin();
    @(negedge hclk);
    fabric_reset_pulse(6);
    core_reset_end();
    read_settled(REG_CONFIG, data);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "starve": run_starve();
      "backpressure": run_backpressure();
      "restart": run_restart();
      "enable": run_enable();
      "core_reset": run_core_reset();
      "stall_sweep": run_stall_sweep();
      "fabric_reset": run_fabric_reset();
      "lone": run_lone();
      "burst": run_burst();
      "constant": run_constant();
      "registers": run_registers();
      "steady": run_steady();
      "dropped_read": run_dropped_read();
      "freeze", "freeze_reset": run_freeze(name == "freeze_reset");
      "leak": run_leak();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
