// Decision latency, from a pass's last coefficient read to the output register
`timescale 1ns / 1ps

// Part under test: ORSAY_TOP is the module, ORSAY_LANES its lane count and ORSAY_CORE
// the hierarchical path of its orsay_eq core, all given by tests/own/latency.sh
module latency_tb;

  localparam int LANES = `ORSAY_LANES;
  localparam int CHANNELS = 8;
  localparam int MAX_SAMPLES = 16384;
  localparam int R = 24 / LANES;
  localparam int ADDRESS_BITS = $clog2(8 * R);
  localparam int LIMIT = 12;
  localparam int AHB_WAIT_LIMIT = 64;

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
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  wire  [8:0]  scan_out;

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
    .dec_ready  (1'b1),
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
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out)
  );

  // Probes: the last lane's coefficient macro, its readback cycles, the stall and the FIFO
  wire                    coef_read = `ORSAY_CORE.u_equalizer.lane[LANES-1].u_lane.u_coefficients.regfile.u_macro.ren_in;
  wire [ADDRESS_BITS-1:0] coef_address = `ORSAY_CORE.u_equalizer.lane[LANES-1].u_lane.u_coefficients.regfile.u_macro.raddr_in;
  wire                    readback_read = `ORSAY_CORE.u_equalizer.lane[LANES-1].u_lane.readback_read;
  wire                    advance = `ORSAY_CORE.advance;
  wire [2:0]              fifo_stored = `ORSAY_CORE.u_decision_fifo.stored;
  wire                    pass_zero = `ORSAY_CORE.u_equalizer.take & `ORSAY_CORE.u_equalizer.pass_start;

  // Clocks, sampled a tenth of a period before each rising edge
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
  logic [31:0] size_words [0:2*CHANNELS+1];
  logic [31:0] config_words [0:6*CHANNELS-1];
  logic [31:0] sample_words [0:CHANNELS*MAX_SAMPLES-1];
  int samples_per_slot;
  int sample_total [CHANNELS];
  int decision_total [CHANNELS];
  int sent [CHANNELS];
  logic [7:0] enable_mask = 8'd0;
  int decisions_expected = 0;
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
    for (int c = 0; c < CHANNELS; c++) begin
      sample_total[c] = int'(size_words[2 + 2 * c]);
      decision_total[c] = int'(size_words[3 + 2 * c]);
      sent[c] = 0;
      if (config_words[6 * c][31:1] != 0) begin
        $display("ITEM FAIL case: %s/config.hex is missing or bad at channel %0d", cases_dir, c);
        case_ok = 1'b0;
        return;
      end
      enable_mask[c] = config_words[6 * c][0];
      if (enable_mask[c]) decisions_expected += decision_total[c];
    end
    if (decisions_expected == 0) begin
      $display("ITEM FAIL case: %s expects no decision", cases_dir);
      case_ok = 1'b0;
    end
  endtask

  // AHB-Lite writes, single transfers
  int ahb_errors = 0;

  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output bit okay);
    int waited;
    okay = 1'b0;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    waited = 0;
    @(hclk_sample);
    while (hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT) begin
      waited++;
      @(hclk_sample);
    end
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    @(hclk_sample);
    while (hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT) begin
      waited++;
      @(hclk_sample);
    end
    okay = waited < AHB_WAIT_LIMIT && hresp === 1'b0;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    bit okay;
    ahb_transfer(1'b1, addr, data, okay);
    if (!okay) ahb_errors++;
  endtask

  // Samples of the enabled channels, always offered
  bit feeding = 1'b0;
  bit sample_taken;
  int feed_channel = 0;
  int next;

  function automatic int next_channel(input int after);
    int c;
    for (int step = 1; step <= CHANNELS; step++) begin
      c = (after + step) % CHANNELS;
      if (enable_mask[c] && sent[c] < sample_total[c]) return c;
    end
    return -1;
  endfunction

  always begin
    @(core_sample);
    sample_taken = cin_valid && cin_ready === 1'b1;
    @(negedge core_clk);
    if (sample_taken) sent[feed_channel]++;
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
    end
  end

  // Measurement. Sample n comes just before rising edge n, so a read enable seen at sample n
  // reads at edge n, and a decision first seen at sample n was loaded at edge n - 1.
  longint cycle = 0;
  int reads [CHANNELS];
  longint last_read [CHANNELS];
  bit pending [CHANNELS];
  bit disturbed [CHANNELS];
  int decisions = 0;
  int measured = 0;
  int without_read = 0;
  int starts = 0;
  int disturbances = 0;
  int longest = -1;
  int shortest = 1000000;
  int histogram [0:63];
  int latency;
  int read_chan;

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      reads[c] = 0;
      pending[c] = 1'b0;
      disturbed[c] = 1'b0;
    end
    for (int k = 0; k < 64; k++) histogram[k] = 0;
  end

  always @(core_sample) begin
    cycle++;
    if (feeding) begin
      // A stall anywhere between a read and its decision spoils that measurement
      if (advance !== 1'b1) begin
        for (int c = 0; c < CHANNELS; c++)
          if (pending[c]) disturbed[c] = 1'b1;
      end

      if (pass_zero === 1'b1 && advance === 1'b1) starts++;

      if (coef_read === 1'b1 && readback_read !== 1'b1 && advance === 1'b1) begin
        read_chan = coef_address[ADDRESS_BITS-1 -: 3];
        reads[read_chan]++;
        if (reads[read_chan] % R == 0) begin
          last_read[read_chan] = cycle;
          pending[read_chan] = 1'b1;
          disturbed[read_chan] = 1'b0;
        end
      end

      if (dec_valid === 1'b1) begin
        decisions++;
        if (!pending[dec_chan]) begin
          without_read++;
        end else if (disturbed[dec_chan] || fifo_stored != 3'd0) begin
          disturbances++;
          pending[dec_chan] = 1'b0;
        end else begin
          latency = int'(cycle - 1 - last_read[dec_chan]);
          measured++;
          if (latency > longest) longest = latency;
          if (latency < shortest) shortest = latency;
          if (latency >= 0 && latency < 64) histogram[latency]++;
          pending[dec_chan] = 1'b0;
        end
      end
    end
  end

  // Run
  initial begin
    bit okay;
    int polls;
    longint idle_since;
    string spread;

    void'($value$plusargs("cases=%s", cases_dir));
    load_case();
    if (!case_ok) begin
      $display("ITEM FAIL run: no usable case, nothing simulated");
      $finish;
    end

    repeat (8) @(negedge core_clk);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    polls = 0;
    do begin
      ahb_transfer(1'b0, 12'h000, 32'd0, okay);
      polls++;
    end while (!okay && polls < 64);
    if (!okay) ahb_errors++;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!enable_mask[c]) continue;
      for (int k = 1; k < 6; k++)
        write_register(12'h100 + 12'(32 * c) + 12'(4 * (k - 1)), config_words[6 * c + k]);
    end
    write_register(12'h00C, {24'd0, enable_mask});
    feeding = 1'b1;

    // Until every expected decision is out, or nothing has happened for a long time
    idle_since = cycle;
    while (decisions < decisions_expected && cycle - idle_since < 5000) begin
      @(core_sample);
      if (dec_valid === 1'b1 || sample_taken) idle_since = cycle;
    end

    spread = "";
    for (int k = 0; k < 64; k++)
      if (histogram[k] > 0) spread = {spread, $sformatf(" %0d cycles x %0d,", k, histogram[k])};
    $display("decision latency at %0d lanes: %0d symbols measured, shortest %0d, longest %0d cycles;%s",
             LANES, measured, shortest, longest, spread);
    $display("FIGURE decision_latency_cycles %0d", longest);

    if (ahb_errors == 0 && decisions == decisions_expected && disturbances == 0 && without_read == starts)
      $display("ITEM PASS run: %0d of %0d decisions, %0d of them from pass 0, which reads no coefficient",
               decisions, decisions_expected, without_read);
    else
      $display("ITEM FAIL run: %0d of %0d decisions, %0d AHB errors, %0d measurements spoiled by a stall or a full FIFO, %0d decisions without a read where %0d passes were pass 0",
               decisions, decisions_expected, ahb_errors, disturbances, without_read, starts);
    if (measured > 0 && measured + without_read == decisions && longest <= LIMIT)
      $display("ITEM PASS latency: longest %0d cycles over %0d symbols, the limit is %0d", longest, measured, LIMIT);
    else if (measured == 0)
      $display("ITEM FAIL latency: no symbol measured");
    else
      $display("ITEM FAIL latency: longest %0d cycles over %0d symbols, the limit is %0d", longest, measured, LIMIT);
    $finish;
  end

endmodule
