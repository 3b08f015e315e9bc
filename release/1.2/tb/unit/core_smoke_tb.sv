// Smoke test of the core pipeline through the top-level ports
`timescale 1ns / 1ps

module core_smoke_tb #(
  parameter LANES = 3
);

  localparam P = 48 / LANES;

  // Clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;

  // Ports
  logic        core_rst_n;
  logic        hresetn;
  logic        cin_valid;
  wire         cin_ready;
  logic [2:0]  cin_chan;
  logic [9:0]  cin_i;
  logic [9:0]  cin_q;
  wire         perr_valid;
  wire  [2:0]  perr_chan;
  wire  [9:0]  perr_phase;
  wire         dec_valid;
  logic        dec_ready;
  wire  [2:0]  dec_chan;
  wire  [3:0]  dec_i;
  wire  [3:0]  dec_q;
  wire         dec_lock;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  wire         hreadyout;
  wire  [31:0] hrdata;
  wire         hresp;
  logic        scan_en;
  logic [8:0]  scan_in;
  wire  [8:0]  scan_out;

  orsay_eq #(.LANES(LANES)) dut (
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
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Vectors
  string case_dir;
  string test;
  int    seed;
  int    errors;
  int    ns;
  int    nd;
  logic [31:0] sizes [0:17];
  logic [31:0] config_words [0:47];
  localparam MAX_SAMPLES = 8192;
  localparam MAX_DECISIONS = 4096;

  logic [19:0] samples [0:8*MAX_SAMPLES-1];
  logic [18:0] expect_words [0:8*MAX_DECISIONS-1];
  int    sample_total [8];
  int    decision_total [8];

  // Progress
  int sent [8];
  int decided [8];
  int phased [8];
  longint cycle;
  longint first_issue_cycle;
  longint last_decision_cycle;
  int issues;
  int stall_cycles;

  // Issue intervals, seen at the scheduler's issue strobe
  longint last_issue [8];
  longint interval_min;
  longint interval_max;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (dut.u_scheduler.stall)
      stall_cycles <= stall_cycles + 1;
    if (dut.u_scheduler.issue_valid & dut.u_scheduler.advance) begin
      int c;
      c = dut.u_scheduler.issue_chan;
      if (issues == 0)
        first_issue_cycle = cycle;
      issues <= issues + 1;
      if (last_issue[c] >= 0) begin
        if (cycle - last_issue[c] < interval_min)
          interval_min = cycle - last_issue[c];
        if (cycle - last_issue[c] > interval_max)
          interval_max = cycle - last_issue[c];
      end
      last_issue[c] = cycle;
    end
  end

  // Decision latency from the equalizer output y to dec_valid, measured while
  // the framer is always ready, so that no decision waits in the FIFO
  longint y_cycle [8];
  longint latency_max;

  always @(posedge core_clk) begin
    if (dut.y_valid & dut.advance)
      y_cycle[dut.y_chan] = cycle;
    if (test != "stall" && core_rst_n && dec_valid && dec_ready && cycle - y_cycle[dec_chan] > latency_max)
      latency_max = cycle - y_cycle[dec_chan];
  end

  // Event trace of the pipeline, for the first cycles of a run
  int trace_cycles;

  always @(posedge core_clk) begin
    if (cycle < trace_cycles && dut.advance) begin
      if (dut.u_scheduler.issue_load)
        $display("%0d pick channel %0d (slot %0d)", cycle, dut.u_scheduler.chosen_chan, dut.u_scheduler.slot);
      if (dut.u_resampler.reading)
        $display("%0d read step %0d even %h odd %h", cycle, dut.u_resampler.read_step,
                 dut.u_resampler.address_even, dut.u_resampler.address_odd);
      if (dut.history_write)
        $display("%0d history write %h odd %0d", cycle, dut.history_address, dut.history_odd);
      if (dut.pass_valid)
        $display("%0d pass channel %0d count %0d A %0d,%0d B %0d,%0d", cycle, dut.pass_chan, dut.pass_count,
                 $signed(dut.pass_a_i), $signed(dut.pass_a_q), $signed(dut.pass_b_i), $signed(dut.pass_b_q));
      if (dut.y_valid)
        $display("%0d y channel %0d %0d,%0d", cycle, dut.y_chan, $signed(dut.y_i), $signed(dut.y_q));
      if (dut.fifo_write)
        $display("%0d fifo write %h", cycle, dut.fifo_data);
      if (dut.decision_write)
        $display("%0d decision write channel %0d", cycle, dut.decision_chan);
      if (dut.monitor_write)
        $display("%0d monitor write channel %0d", cycle, dut.monitor_chan);
      if (dut.retire_write)
        $display("%0d retire channel %0d tau %h", cycle, dut.retire_chan, dut.retire_tau);
    end
    if (cycle < trace_cycles && dec_valid && dec_ready)
      $display("%0d dec channel %0d", cycle, dec_chan);
    if (cycle < trace_cycles && perr_valid)
      $display("%0d perr channel %0d", cycle, perr_chan);
  end

  // Reset checks: from the edge that samples core_rst_n low until the stretched
  // reset ends four cycles later, no output may be valid
  int reset_age;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      reset_age <= 1;
    else if (reset_age != 0 && reset_age < 8)
      reset_age <= reset_age + 1;
    if (reset_age >= 1 && reset_age <= 4 && (cin_ready !== 1'b0 || dec_valid !== 1'b0 || perr_valid !== 1'b0)) begin
      $display("ERROR %0d: an output is valid or unknown during the core reset", cycle);
      errors++;
    end
    if (reset_age != 0 && ((^{cin_ready, dec_valid, perr_valid}) === 1'bx)) begin
      $display("ERROR %0d: a control output is unknown after the core reset", cycle);
      errors++;
    end
  end

  bit fabric_reset_seen;

  always @(posedge hclk) begin
    if (!hresetn)
      fabric_reset_seen <= 1'b1;
    if (fabric_reset_seen && ((^{hreadyout, hresp}) === 1'bx)) begin
      $display("ERROR: a bus output is unknown after the fabric reset");
      errors++;
    end
  end

  // Decisions
  always @(posedge core_clk) begin
    if (core_rst_n && dec_valid && dec_ready) begin
      int c;
      logic [18:0] want;
      c = dec_chan;
      if (decided[c] >= decision_total[c]) begin
        $display("ERROR %0d: extra decision on channel %0d", cycle, c);
        errors++;
      end else begin
        want = expect_words[c * nd + decided[c]];
        if ({dec_lock, dec_i, dec_q} !== want[8:0]) begin
          if (errors < 20)
            $display("ERROR %0d: channel %0d symbol %0d decision %0d/%h/%h, expected %0d/%h/%h",
                     cycle, c, decided[c], dec_lock, dec_i, dec_q, want[8], want[7:4], want[3:0]);
          errors++;
        end
      end
      decided[c] <= decided[c] + 1;
      last_decision_cycle = cycle;
    end
  end

  // Phase errors, exactly one per symbol
  always @(posedge core_clk) begin
    if (core_rst_n && perr_valid) begin
      int c;
      logic [18:0] want;
      c = perr_chan;
      if (phased[c] >= decision_total[c]) begin
        $display("ERROR %0d: extra phase error on channel %0d", cycle, c);
        errors++;
      end else begin
        want = expect_words[c * nd + phased[c]];
        if (perr_phase !== want[18:9]) begin
          if (errors < 20)
            $display("ERROR %0d: channel %0d symbol %0d phase error %0d, expected %0d",
                     cycle, c, phased[c], $signed(perr_phase), $signed(want[18:9]));
          errors++;
        end
      end
      phased[c] <= phased[c] + 1;
    end
  end

  // Framer: always ready, or ready in random bursts with long pauses
  int ready_hold;

  bit framer_paused;

  always @(posedge core_clk) begin
    if (framer_paused) begin
      dec_ready <= 1'b0;
    end else if (test == "stall") begin
      if (ready_hold > 0) begin
        ready_hold <= ready_hold - 1;
      end else begin
        dec_ready <= ~dec_ready;
        ready_hold <= dec_ready ? $urandom_range(20, 600) : $urandom_range(1, 40);
      end
    end else begin
      dec_ready <= 1'b1;
    end
  end

  // Channelizer: channels in turn, with random gaps in the starve test
  int next_chan;
  bit feeding;
  bit held [8];

  always @(posedge core_clk) begin
    if (!feeding) begin
      cin_valid <= 1'b0;
    end else begin
      if (cin_valid && cin_ready)
        sent[cin_chan] = sent[cin_chan] + 1;
      if (!cin_valid || cin_ready) begin
        int pick;
        pick = -1;
        for (int k = 0; k < 8; k++) begin
          int c;
          c = (next_chan + k) % 8;
          if (pick < 0 && !held[c] && sent[c] < sample_total[c])
            pick = c;
        end
        if (pick < 0 || (test == "starve" && $urandom_range(0, 7) != 0)) begin
          cin_valid <= 1'b0;
        end else begin
          cin_valid <= 1'b1;
          cin_chan <= pick;
          cin_i <= samples[pick * ns + sent[pick]][19:10];
          cin_q <= samples[pick * ns + sent[pick]][9:0];
          next_chan <= (pick + 1) % 8;
        end
      end
    end
  end

  // AHB-Lite access, one at a time. Inputs change and outputs are looked at on
  // the falling edge of hclk, half a cycle away from the edge that samples them.
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = 3'd2;
    while (!hreadyout)
      @(negedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (!hreadyout)
      @(negedge hclk);
    read_data = hrdata;
    error = hresp;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    ahb_access(1'b1, address, data, ignored, error);
    if (error) begin
      $display("ERROR: write of %h to %h answered with ERROR", data, address);
      errors++;
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, address, 32'd0, data, error);
    if (error) begin
      $display("ERROR: read of %h answered with ERROR", address);
      errors++;
    end
  endtask

  // Channel configuration from the vectors, then the enables
  task automatic configure(output logic [7:0] enables);
    logic [31:0] word;
    ahb_read(12'h000, word);
    if (word !== 32'h4F455131) begin
      $display("ERROR: ID reads %h", word);
      errors++;
    end
    enables = 8'd0;
    for (int c = 0; c < 8; c++) begin
      ahb_write(12'h100 + 32 * c, config_words[6 * c + 1]);
      ahb_write(12'h104 + 32 * c, config_words[6 * c + 2]);
      ahb_write(12'h108 + 32 * c, config_words[6 * c + 3]);
      ahb_write(12'h10C + 32 * c, config_words[6 * c + 4]);
      ahb_write(12'h110 + 32 * c, config_words[6 * c + 5]);
      enables[c] = config_words[6 * c][0] & (sample_total[c] != 0);
    end
    ahb_write(12'h00C, {24'd0, enables});
  endtask

  task automatic start_traffic();
    @(posedge core_clk);
    feeding <= 1'b1;
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [31:0] word;
    logic [7:0]  enables;
    bit          done;
    real         elapsed;

    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/mixed";
    if (!$value$plusargs("test=%s", test))
      test = "smoke";
    if (!$value$plusargs("trace=%d", trace_cycles))
      trace_cycles = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Vectors
    $readmemh({case_dir, "/sizes.hex"}, sizes);
    $readmemh({case_dir, "/config.hex"}, config_words);
    ns = sizes[0];
    nd = sizes[1];
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/expect.hex"}, expect_words);
    for (int c = 0; c < 8; c++) begin
      sample_total[c] = sizes[2 + 2 * c];
      decision_total[c] = sizes[3 + 2 * c];
      last_issue[c] = -1;
    end
    interval_min = 1000000;
    interval_max = 0;
    latency_max = 0;

    // Reset
    errors = 0;
    cycle = 0;
    issues = 0;
    stall_cycles = 0;
    feeding = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    cin_valid = 1'b0;
    dec_ready = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'd0;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'd0;
    scan_en = 1'b0;
    scan_in = 9'd0;
    repeat (10) @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    repeat (60) @(posedge core_clk);
    configure(enables);
    start_traffic();

    // Disable channel 0 mid-traffic, let it drain, then start it again from its first sample
    if (test == "reenable") begin
      wait (decided[0] >= 60);
      held[0] = 1'b1;
      ahb_write(12'h00C, {24'd0, enables & 8'hFE});
      do ahb_read(12'h008, word); while (word[0]);
      repeat (100) @(posedge core_clk);
      if (decided[0] != phased[0]) begin
        $display("ERROR: channel 0 stopped with %0d decisions and %0d phase errors", decided[0], phased[0]);
        errors++;
      end
      $display("channel 0 disabled after %0d symbols", decided[0]);
      ahb_write(12'h00C, {24'd0, enables});
      @(posedge core_clk);
      sent[0] = 0;
      decided[0] = 0;
      phased[0] = 0;
      held[0] = 1'b0;
    end

    // A one-cycle core reset while the framer stalls the pipeline, then the whole run again
    if (test == "reset") begin
      wait (decided[0] >= 40);
      framer_paused = 1'b1;
      wait (stall_cycles >= 30);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      @(negedge core_clk);
      core_rst_n = 1'b1;
      feeding = 1'b0;
      framer_paused = 1'b0;
      repeat (4) @(posedge core_clk);
      for (int c = 0; c < 8; c++) begin
        sent[c] = 0;
        decided[c] = 0;
        phased[c] = 0;
      end
      repeat (60) @(posedge core_clk);
      configure(enables);
      start_traffic();
    end

    // Wait for every channel to finish
    done = 1'b0;
    while (!done) begin
      @(posedge core_clk);
      done = 1'b1;
      for (int c = 0; c < 8; c++)
        if (decided[c] < decision_total[c] || phased[c] < decision_total[c] || sent[c] < sample_total[c])
          done = 1'b0;
    end
    repeat (200) @(posedge core_clk);

    // Counts
    for (int c = 0; c < 8; c++) begin
      if (decided[c] != decision_total[c] || phased[c] != decision_total[c]) begin
        $display("ERROR: channel %0d gave %0d decisions and %0d phase errors, expected %0d",
                 c, decided[c], phased[c], decision_total[c]);
        errors++;
      end
    end
    if (latency_max > 5) begin
      $display("ERROR: a decision took %0d cycles from y to dec_valid", latency_max);
      errors++;
    end
    if (test == "stall" && stall_cycles == 0) begin
      $display("ERROR: the stall test never stalled");
      errors++;
    end

    elapsed = real'(last_decision_cycle - first_issue_cycle);
    $display("issues %0d over %0.0f cycles: %0.1f Msym/s at 1 GHz", issues, elapsed,
             1000.0 * issues / elapsed);
    $display("issue interval of one channel: %0d to %0d cycles", interval_min, interval_max);
    $display("stalled cycles %0d", stall_cycles);
    if (test != "stall")
      $display("decision latency from y to dec_valid: %0d cycles", latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
