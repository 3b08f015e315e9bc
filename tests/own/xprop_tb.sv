// Four-state run of the part on RTL or a netlist: no control output unknown after reset
`timescale 1ns / 1ps

// ORSAY_TOP names the part's module, given by tests/own/xprop.sh

module xprop_tb;

  localparam int CHANNELS = 8;
  localparam int MAX_SAMPLES = 16384;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam int REPORT_LIMIT = 10;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CHAN_EN = 12'h00C;
  localparam logic [11:0] REG_RB_CMD = 12'h010;
  localparam logic [11:0] REG_RB_STATUS = 12'h014;
  localparam logic [11:0] REG_RB_DATA = 12'h018;
  localparam logic [11:0] REG_CHANNEL_BASE = 12'h100;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        cin_valid = 1'b0;
  wire         cin_ready;
  logic [2:0]  cin_chan = 3'd0;
  logic [9:0]  cin_i = 10'd0;
  logic [9:0]  cin_q = 10'd0;
  wire         perr_valid;
  wire  [2:0]  perr_chan;
  wire  [9:0]  perr_phase;
  wire         dec_valid;
  logic        dec_ready = 1'b1;
  wire  [2:0]  dec_chan;
  wire  [3:0]  dec_i;
  wire  [3:0]  dec_q;
  wire         dec_lock;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd0;
  logic [31:0] hwdata = 32'd0;
  wire         hready;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = 9'd0;
  wire  [8:0]  scan_out;

  assign hready = hreadyout;

  `ORSAY_TOP dut (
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
  // Outputs are sampled a tenth of a period before each rising edge and inputs change on
  // the falling edge, because a gate netlist's UDP flops update in the active region and
  // would race a bench that samples on the edge itself.
  event core_sample;
  event hclk_sample;

  initial begin
    #0.4;
    forever begin
      -> core_sample;
      #0.1 core_clk = 1'b1;
      #0.5 core_clk = 1'b0;
      #0.4;
    end
  end

  // hclk is offset so that its edges never meet those of core_clk
  initial begin
    #0.37;
    forever begin
      #1.0 -> hclk_sample;
      #0.25 hclk = 1'b1;
      #1.25 hclk = 1'b0;
    end
  end

  // Case
  string cases_dir = "tests/cases/lone";
  int decisions_wanted = 30;
  int cycle_limit = 20000;
  logic [31:0] size_words [0:2*CHANNELS+1];
  logic [31:0] config_words [0:6*CHANNELS-1];
  logic [31:0] sample_words [0:CHANNELS*MAX_SAMPLES-1];
  int samples_per_slot;
  int sample_total [CHANNELS];
  int sent [CHANNELS];
  logic [7:0] enable_mask;
  bit case_ok = 1'b1;

  task automatic load_case();
    for (int i = 0; i < 2 * CHANNELS + 2; i++) size_words[i] = 32'hFFFFFFFF;
    for (int i = 0; i < 6 * CHANNELS; i++) config_words[i] = 32'hFFFFFFFF;
    $readmemh({cases_dir, "/sizes.hex"}, size_words);
    $readmemh({cases_dir, "/config.hex"}, config_words);
    samples_per_slot = int'(size_words[0]);
    if (samples_per_slot <= 0 || samples_per_slot > MAX_SAMPLES) begin
      $display("ITEM FAIL case: %s/sizes.hex is missing or unreadable", cases_dir);
      case_ok = 1'b0;
      return;
    end
    for (int i = 0; i < CHANNELS * samples_per_slot; i++) sample_words[i] = 32'hFFFFFFFF;
    $readmemh({cases_dir, "/samples.hex"}, sample_words, 0, CHANNELS * samples_per_slot - 1);
    enable_mask = 8'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      sample_total[c] = int'(size_words[2 + 2 * c]);
      sent[c] = 0;
      if (config_words[6 * c][31:1] != 0) begin
        $display("ITEM FAIL case: %s/config.hex is missing or bad at channel %0d", cases_dir, c);
        case_ok = 1'b0;
        return;
      end
      enable_mask[c] = config_words[6 * c][0];
      if (enable_mask[c] && sample_words[c * samples_per_slot + sample_total[c] - 1][31:20] != 0) begin
        $display("ITEM FAIL case: %s/samples.hex is short at channel %0d", cases_dir, c);
        case_ok = 1'b0;
        return;
      end
    end
    if (enable_mask == 8'd0) begin
      $display("ITEM FAIL case: %s enables no channel", cases_dir);
      case_ok = 1'b0;
    end
  endtask

  // Checks of unknown values, each counted from the end of its domain's reset
  localparam int CIN_READY = 0;
  localparam int DEC_VALID = 1;
  localparam int PERR_VALID = 2;
  localparam int SCAN_OUT = 3;
  localparam int HREADYOUT = 4;
  localparam int HRESP = 5;
  localparam int DEC_DATA = 6;
  localparam int PERR_DATA = 7;
  localparam int HRDATA = 8;
  localparam int CHECKS = 9;

  string check_name [CHECKS] = '{"cin_ready", "dec_valid", "perr_valid", "scan_out", "hreadyout", "hresp",
                                 "dec_*", "perr_*", "hrdata"};
  bit core_judged = 1'b0;
  bit fabric_judged = 1'b0;
  longint cycle = 0;
  longint hclk_cycle = 0;
  longint core_judged_samples = 0;
  longint fabric_judged_samples = 0;
  int unknown_count [CHECKS];
  int qualified_count [CHECKS];
  int reports = 0;

  initial begin
    for (int k = 0; k < CHECKS; k++) begin
      unknown_count[k] = 0;
      qualified_count[k] = 0;
    end
  end

  task automatic note_unknown(input int check, input string value, input bit fabric);
    unknown_count[check]++;
    if (reports < REPORT_LIMIT) begin
      $display("unknown %s = %s at %0t ps (%s cycle %0d)", check_name[check], value, $time,
               fabric ? "hclk" : "core_clk", fabric ? hclk_cycle : cycle);
      reports++;
    end
  endtask

  always @(core_sample) begin
    cycle++;
    if (core_judged) begin
      core_judged_samples++;
      if ($isunknown(cin_ready)) note_unknown(CIN_READY, $sformatf("%b", cin_ready), 1'b0);
      if ($isunknown(dec_valid)) note_unknown(DEC_VALID, $sformatf("%b", dec_valid), 1'b0);
      if ($isunknown(perr_valid)) note_unknown(PERR_VALID, $sformatf("%b", perr_valid), 1'b0);
      if ($isunknown(scan_out)) note_unknown(SCAN_OUT, $sformatf("%b", scan_out), 1'b0);
      if (dec_valid === 1'b1) begin
        qualified_count[DEC_DATA]++;
        if ($isunknown({dec_chan, dec_i, dec_q, dec_lock}))
          note_unknown(DEC_DATA, $sformatf("chan %b i %b q %b lock %b", dec_chan, dec_i, dec_q, dec_lock), 1'b0);
      end
      if (perr_valid === 1'b1) begin
        qualified_count[PERR_DATA]++;
        if ($isunknown({perr_chan, perr_phase}))
          note_unknown(PERR_DATA, $sformatf("chan %b phase %b", perr_chan, perr_phase), 1'b0);
      end
    end
  end

  always @(hclk_sample) begin
    hclk_cycle++;
    if (fabric_judged) begin
      fabric_judged_samples++;
      if ($isunknown(hreadyout)) note_unknown(HREADYOUT, $sformatf("%b", hreadyout), 1'b1);
      if ($isunknown(hresp)) note_unknown(HRESP, $sformatf("%b", hresp), 1'b1);
    end
  end

  // AHB-Lite master, single transfers with the bus idle between them
  int ahb_errors = 0;
  int ahb_timeouts = 0;

  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit okay);
    int waited;
    okay = 1'b0;
    rdata = 32'hx;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;

    // Address phase
    waited = 0;
    @(hclk_sample);
    while (hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT) begin
      waited++;
      @(hclk_sample);
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    if (write) hwdata = wdata;
    if (waited >= AHB_WAIT_LIMIT) begin
      ahb_timeouts++;
      return;
    end

    // Data phase
    waited = 0;
    @(hclk_sample);
    while (hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT) begin
      waited++;
      @(hclk_sample);
    end
    if (waited >= AHB_WAIT_LIMIT) begin
      ahb_timeouts++;
      return;
    end
    okay = (hresp === 1'b0);
    if (okay && !write) begin
      rdata = hrdata;
      qualified_count[HRDATA]++;
      if ($isunknown(hrdata)) note_unknown(HRDATA, $sformatf("%h at address %h", hrdata, addr), 1'b1);
    end
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit okay;
    ahb_transfer(1'b1, addr, data, unused, okay);
    if (!okay) ahb_errors++;
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    bit okay;
    ahb_transfer(1'b0, addr, 32'd0, data, okay);
    if (!okay) ahb_errors++;
  endtask

  // Samples, one channel after another among the enabled ones
  bit feeding = 1'b0;
  longint samples_taken = 0;
  int feed_channel = 0;

  function automatic int next_channel(input int after);
    int c;
    for (int step = 1; step <= CHANNELS; step++) begin
      c = (after + step) % CHANNELS;
      if (enable_mask[c] && sent[c] < sample_total[c]) return c;
    end
    return -1;
  endfunction

  bit sample_taken;
  int next;

  always begin
    @(core_sample);
    sample_taken = cin_valid && cin_ready === 1'b1;
    @(negedge core_clk);
    if (sample_taken) begin
      sent[feed_channel]++;
      samples_taken++;
    end
    if (feeding && (sample_taken || !cin_valid)) begin
      next = next_channel(feed_channel);
      if (next < 0) begin
        cin_valid = 1'b0;
      end else begin
        feed_channel = next;
        cin_valid = 1'b1;
        cin_chan = next[2:0];
        {cin_i, cin_q} = sample_words[next * samples_per_slot + sent[next]][19:0];
      end
    end else if (!feeding) begin
      cin_valid = 1'b0;
    end
  end

  // Decisions and phase errors. One long dec_ready low period fills the FIFO, so the stall
  // holds the pipeline for a while.
  int decisions = 0;
  int phase_errors = 0;
  longint ready_low_cycles = 0;
  int hold_after = 10;
  int hold_cycles = 800;
  int held = 0;

  always begin
    @(core_sample);
    if (dec_valid === 1'b1 && dec_ready) decisions++;
    if (perr_valid === 1'b1) phase_errors++;
    if (!dec_ready) ready_low_cycles++;
    @(negedge core_clk);
    if (decisions >= hold_after && held < hold_cycles) begin
      dec_ready = 1'b0;
      held++;
    end else begin
      dec_ready = 1'b1;
    end
  end

  // Run
  initial begin
    logic [31:0] data;
    bit okay;
    int polls;
    int c;
    bit traffic_ok;
    string traffic_note;

    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("decisions=%d", decisions_wanted));
    void'($value$plusargs("cycles=%d", cycle_limit));
    load_case();
    if (!case_ok) begin
      $display("ITEM FAIL run: no usable case, nothing simulated");
      $finish;
    end

    // Both resets low for several cycles of their own clock
    repeat (8) @(negedge core_clk);
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fork
      begin
        @(core_sample);
        core_judged = 1'b1;
      end
      begin
        @(hclk_sample);
        fabric_judged = 1'b1;
      end
    join

    // The core reports itself in reset for about 20 hclk cycles, and accesses get ERROR until then
    polls = 0;
    do begin
      ahb_transfer(1'b0, REG_ID, 32'd0, data, okay);
      polls++;
    end while (!okay && polls < 64);
    if (!okay) ahb_errors++;

    // Configure and enable the case's channels
    for (c = 0; c < CHANNELS; c++) begin
      if (!enable_mask[c]) continue;
      for (int k = 1; k < 6; k++)
        write_register(REG_CHANNEL_BASE + 12'(32 * c) + 12'(4 * (k - 1)), config_words[6 * c + k]);
    end
    write_register(REG_CHAN_EN, {24'd0, enable_mask});
    read_register(REG_CHAN_EN, data);
    feeding = 1'b1;

    // Run until enough decisions, then read a coefficient of the first enabled channel
    while (decisions < decisions_wanted && cycle < cycle_limit) @(core_sample);
    for (c = 0; c < CHANNELS - 1; c++)
      if (enable_mask[c]) break;
    write_register(REG_RB_CMD, {15'd0, 1'b0, 3'd0, 5'd6, 5'd0, c[2:0]});
    polls = 0;
    do begin
      read_register(REG_RB_STATUS, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 64);
    read_register(REG_RB_DATA, data);
    read_register(REG_STATUS, data);
    read_register(REG_CHANNEL_BASE + 12'(32 * c) + 12'h014, data);
    repeat (100) @(core_sample);

    // Verdicts
    for (int k = CIN_READY; k <= HRESP; k++) begin
      if (unknown_count[k] > 0)
        $display("ITEM FAIL %s: unknown at %0d samples after reset", check_name[k], unknown_count[k]);
      else
        $display("ITEM PASS %s: never unknown after reset (%0d core_clk and %0d hclk samples)", check_name[k],
                 core_judged_samples, fabric_judged_samples);
    end
    for (int k = DEC_DATA; k <= HRDATA; k++) begin
      if (qualified_count[k] == 0)
        $display("ITEM FAIL %s: never qualified by its valid or ready, so never checked", check_name[k]);
      else if (unknown_count[k] > 0)
        $display("ITEM FAIL %s: unknown in %0d of %0d qualified samples", check_name[k], unknown_count[k],
                 qualified_count[k]);
      else
        $display("ITEM PASS %s: known in all %0d qualified samples", check_name[k], qualified_count[k]);
    end
    traffic_ok = decisions >= decisions_wanted && phase_errors >= decisions_wanted && ahb_errors == 0
                 && ahb_timeouts == 0 && polls < 64 && ready_low_cycles > 0;
    traffic_note = $sformatf("%0d samples, %0d decisions, %0d phase errors, %0d cycles with dec_ready low, %0d AHB errors, %0d AHB time-outs, readback after %0d polls",
                             samples_taken, decisions, phase_errors, ready_low_cycles, ahb_errors, ahb_timeouts, polls);
    $display("ITEM %s traffic: %s", traffic_ok ? "PASS" : "FAIL", traffic_note);
    $finish;
  end

endmodule
