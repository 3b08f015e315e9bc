// Scan shift of the part's netlist at 100 MHz: every chain flushes a known pattern
// ORSAY_TOP names the netlist's top module, given by tests/own/scan_shift.sh
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MARGIN = 200;
  localparam int MAX_CYCLES = 100000;

  logic       core_clk = 1'b0;
  logic       hclk = 1'b0;
  logic       scan_en = 1'b1;
  logic [8:0] scan_in = 9'd0;
  wire  [8:0] scan_out;

  // Functional inputs stay quiet, and the resets inactive, because shift mode takes
  // every flop's scan input whatever its D input does
  `ORSAY_TOP dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .hclk       (hclk),
    .hresetn    (1'b1),
    .cin_valid  (1'b0),
    .cin_ready  (),
    .cin_chan   (3'd0),
    .cin_i      (10'd0),
    .cin_q      (10'd0),
    .perr_valid (),
    .perr_chan  (),
    .perr_phase (),
    .dec_valid  (),
    .dec_ready  (1'b0),
    .dec_chan   (),
    .dec_i      (),
    .dec_q      (),
    .dec_lock   (),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (),
    .hrdata     (),
    .hresp      (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks at 10 ns, outputs sampled 1 ns before the rising edge
  event shift_sample;

  initial begin
    forever begin
      #4.0 -> shift_sample;
      #1.0;
      core_clk = 1'b1;
      hclk = 1'b1;
      #5.0;
      core_clk = 1'b0;
      hclk = 1'b0;
    end
  end

  // Chain description: "chain N clock NAME length L inversions K", other lines ignored
  string chains_file = "";
  bit listed [CHAINS];
  int chain_length [CHAINS];
  int chain_inversions [CHAINS];
  int longest = 0;

  task automatic read_chains();
    int file;
    int fields;
    int chain;
    int length;
    int inversions;
    string line;
    string clock_name;
    for (int k = 0; k < CHAINS; k++) listed[k] = 1'b0;
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("ITEM FAIL chain description %s cannot be opened", chains_file);
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 5 || line.substr(0, 4) != "chain") continue;
      fields = $sscanf(line, "chain %d clock %s length %d inversions %d", chain, clock_name, length, inversions);
      if (fields != 4 || chain < 0 || chain >= CHAINS || length < 0 || length > MAX_CYCLES) begin
        $display("ITEM FAIL chain description line cannot be read: %s", line);
        continue;
      end
      listed[chain] = 1'b1;
      chain_length[chain] = length;
      chain_inversions[chain] = inversions;
      if (length > longest) longest = length;
    end
    $fclose(file);
  endtask

  // Pattern: one LFSR per chain, so that a chain one flop longer or shorter never matches
  logic [15:0] lfsr [CHAINS];
  bit pattern [CHAINS][0:MAX_CYCLES+MARGIN];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int first_mismatch [CHAINS];
  int cycle = 0;
  int total;

  initial begin
    void'($value$plusargs("chains=%s", chains_file));
    read_chains();
    total = longest + MARGIN;
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 16'hACE1 ^ (16'h1357 * (k + 1));
      mismatches[k] = 0;
      compared[k] = 0;
      first_mismatch[k] = -1;
      for (int t = 0; t < total; t++) begin
        pattern[k][t] = lfsr[k][0];
        lfsr[k] = {lfsr[k][0] ^ lfsr[k][2] ^ lfsr[k][3] ^ lfsr[k][5], lfsr[k][15:1]};
      end
    end

    // Bit t goes in before rising edge t and must come out before edge t + length
    for (cycle = 0; cycle < total; cycle++) begin
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][cycle];
      @(shift_sample);
      for (int k = 0; k < CHAINS; k++) begin
        if (!listed[k] || cycle < chain_length[k]) continue;
        compared[k]++;
        if (scan_out[k] !== (pattern[k][cycle - chain_length[k]] ^ chain_inversions[k][0])) begin
          mismatches[k]++;
          if (first_mismatch[k] < 0) first_mismatch[k] = cycle;
        end
      end
      @(negedge core_clk);
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (!listed[k]) continue;
      if (mismatches[k] == 0 && compared[k] > 0)
        $display("ITEM PASS chain %0d shifts %0d bits through %0d flops with %0d inversions", k, compared[k],
                 chain_length[k], chain_inversions[k]);
      else
        $display("ITEM FAIL chain %0d: %0d of %0d bits wrong at scan_out[%0d], the first at shift cycle %0d", k,
                 mismatches[k], compared[k], k, first_mismatch[k]);
    end
    $display("shift of %0d cycles done", total);
    $finish;
  end

endmodule
