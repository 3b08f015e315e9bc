// Slot scheduler and per-channel state. A slot counter of P cycles paces the
// pipeline. Two cycles before each slot boundary one eligible channel is chosen
// round-robin and its fields are broadcast, so that the resampler reads the
// history in the first eight cycles of the slot. The scheduler also holds every
// channel's NCO, ring count, stored decision, error and monitor state, applies
// channel starts, and owns the global stall register.
module scheduler #(
  parameter LANES = 3
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // Stall
  input  wire         fifo_full_next,
  output wire         advance,
  output wire         write_turn,

  // Register file
  input  wire [7:0]   chan_enable,
  input  wire [7:0]   start_request,
  input  wire [7:0]   cfg_mode,
  input  wire [175:0] cfg_step,
  input  wire [127:0] cfg_gain,
  input  wire [7:0]   chan_frozen,
  output wire [7:0]   chan_inflight_next,
  output wire [7:0]   chan_active,
  output wire [7:0]   chan_start_pending,
  output wire [7:0]   chan_locked,
  output wire [127:0] chan_mse,

  // Input buffer
  output wire [7:0]   ring_hold,
  output wire [31:0]  ring_pointer,
  input  wire         sample_taken,
  input  wire [2:0]   sample_chan,

  // Issue
  output reg          issue_valid,
  output wire [2:0]   issue_chan,
  output wire [23:0]  issue_tau,
  output wire [20:0]  issue_half_step,
  output wire [7:0]   issue_count,
  output wire         issue_mode,
  output wire [3:0]   issue_step_ff,
  output wire [3:0]   issue_step_fb,
  output wire [7:0]   issue_error_i,
  output wire [7:0]   issue_error_q,
  output wire         issue_leak_ff,
  output wire         issue_leak_fb,
  output wire         issue_leak_ref,
  output wire [3:0]   issue_code_i,
  output wire [3:0]   issue_code_q,

  // Lookup for the slicer and the timing loop
  input  wire         lookup_load,
  input  wire [2:0]   lookup_chan,
  output wire [23:0]  lookup_tau,
  output wire [21:0]  lookup_integ,
  output wire [11:0]  lookup_y_i,
  output wire [11:0]  lookup_y_q,
  output wire [3:0]   lookup_code_i,
  output wire [3:0]   lookup_code_q,
  output wire [7:0]   lookup_count,
  output wire         lookup_lock,
  output wire [15:0]  lookup_mse,

  // Decision write
  input  wire         decision_write,
  input  wire [2:0]   decision_chan,
  input  wire [3:0]   decision_code_i,
  input  wire [3:0]   decision_code_q,
  input  wire [11:0]  decision_y_i,
  input  wire [11:0]  decision_y_q,
  input  wire [7:0]   decision_error_i,
  input  wire [7:0]   decision_error_q,

  // Monitor write
  input  wire         monitor_write,
  input  wire [2:0]   monitor_chan,
  input  wire         monitor_restart,
  input  wire [15:0]  monitor_mse,
  input  wire [7:0]   monitor_count,
  input  wire         monitor_lock,

  // Retire
  input  wire         retire_write,
  input  wire [2:0]   retire_chan,
  input  wire [23:0]  retire_tau,
  input  wire [23:0]  retire_tau_half,
  input  wire [3:0]   retire_old_window,
  input  wire [21:0]  retire_integ
);

  localparam P = 48 / LANES;
  localparam SLOT_BITS = $clog2(P);
  localparam ISSUE_FIELDS = 89;
  localparam LOOKUP_FIELDS = 103;

  integer i;

  // Global stall
  reg stall;

  always @(posedge clk) begin
    if (rst)
      stall <= 1'b0;
    else
      stall <= fifo_full_next;
  end

  assign advance = ~stall;

  // Slot counter
  reg [SLOT_BITS-1:0] slot;

  always @(posedge clk) begin
    if (rst)
      slot <= 0;
    else if (advance)
      slot <= (slot == P - 1) ? 0 : slot + 1'b1;
  end

  wire pick_turn = (slot == P - 2);

  // The resampler reads the history in slot cycles 0 to 7. An input sample is
  // taken in cycles 7 to P-2 and written in the cycle after.
  assign write_turn = (slot >= 7) & (slot <= P - 2);

  // Retire arithmetic, shared by all channels
  wire [3:0] retire_advance = retire_tau[23:20] - retire_old_window;
  wire [3:0] retire_offset_wide = retire_tau_half[23:20] - retire_tau[23:20];
  wire [1:0] retire_offset = retire_offset_wide[1:0];

  // Per-channel state
  wire [7:0] start_apply;
  wire [7:0] inflight_of;
  wire [7:0] inflight_next_of;
  wire [7:0] pending_of;
  wire [7:0] lock_of;
  wire [7:0] eligible;
  wire [ISSUE_FIELDS-1:0]  issue_fields_of  [0:7];
  wire [LOOKUP_FIELDS-1:0] lookup_fields_of [0:7];

  reg [7:0] chosen;
  wire      issue_load;

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : channel
      wire retire_hit = retire_write & (retire_chan == c);
      wire decision_hit = decision_write & (decision_chan == c);
      wire monitor_hit = monitor_write & (monitor_chan == c);
      wire taken = sample_taken & (sample_chan == c);
      wire start = start_apply[c];

      // Start requests and symbols in flight
      reg pending;
      reg inflight;

      always @(posedge clk) begin
        if (rst)
          pending <= 1'b0;
        else
          pending <= (pending & ~start) | start_request[c];
      end

      wire inflight_next = ~rst & ((issue_load & chosen[c]) | (inflight & ~retire_hit));

      always @(posedge clk) begin
        inflight <= inflight_next;
      end

      assign start_apply[c] = pending & ~inflight;

      // Ring count and write pointer
      reg [4:0] avail;
      reg [3:0] pointer;

      wire [4:0] avail_retired = retire_hit ? avail - {1'b0, retire_advance} : avail;
      wire [4:0] avail_retired_plus = avail_retired + 5'd1;

      always @(posedge clk) begin
        if (rst | start)
          avail <= 5'd0;
        else if (taken)
          avail <= avail_retired_plus;
        else
          avail <= avail_retired;
      end

      always @(posedge clk) begin
        if (rst | start)
          pointer <= 4'd0;
        else if (taken)
          pointer <= pointer + 4'd1;
      end

      // NCO, loop integrator and next window offset
      wire        timing_clock;
      reg  [23:0] tau;
      reg  [21:0] integ;
      reg  [1:0]  offset;

      clock_gate u_gate_timing (
        .clk         (clk),
        .enable      (retire_hit | start | rst),
        .test_enable (scan_en),
        .gated_clk   (timing_clock)
      );

      // An enable start places the first window at ring index 0, so its offset
      // is the integer part of the half step.
      always @(posedge timing_clock) begin
        if (rst) begin
          tau <= 24'd0;
          integ <= 22'd0;
          offset <= 2'd0;
        end else if (start) begin
          tau <= 24'd0;
          integ <= 22'd0;
          offset <= {1'b0, cfg_step[c * 22 + 21]};
        end else begin
          tau <= retire_tau;
          integ <= retire_integ;
          offset <= retire_offset;
        end
      end

      // Stored decision, equalizer output and error
      wire        decision_clock;
      reg  [3:0]  code_i;
      reg  [3:0]  code_q;
      reg  [11:0] y_i;
      reg  [11:0] y_q;
      reg  [7:0]  error_i;
      reg  [7:0]  error_q;

      wire restart_hit = monitor_hit & monitor_restart;

      clock_gate u_gate_decision (
        .clk         (clk),
        .enable      (decision_hit | restart_hit | start | rst),
        .test_enable (scan_en),
        .gated_clk   (decision_clock)
      );

      always @(posedge decision_clock) begin
        if (rst | start | restart_hit) begin
          code_i <= 4'd0;
          code_q <= 4'd0;
          y_i <= 12'd0;
          y_q <= 12'd0;
          error_i <= 8'd0;
          error_q <= 8'd0;
        end else begin
          code_i <= decision_code_i;
          code_q <= decision_code_q;
          y_i <= decision_y_i;
          y_q <= decision_y_q;
          error_i <= decision_error_i;
          error_q <= decision_error_q;
        end
      end

      // MSE monitor and pass number
      wire        monitor_clock;
      reg  [15:0] mse;
      reg  [7:0]  count;
      reg         lock;
      reg  [14:0] pass_number;

      clock_gate u_gate_monitor (
        .clk         (clk),
        .enable      (monitor_hit | start | rst),
        .test_enable (scan_en),
        .gated_clk   (monitor_clock)
      );

      always @(posedge monitor_clock) begin
        if (rst | start) begin
          mse <= 16'd0;
          count <= 8'd0;
          lock <= 1'b0;
          pass_number <= 15'd0;
        end else begin
          mse <= monitor_mse;
          count <= monitor_count;
          lock <= monitor_lock;
          pass_number <= monitor_restart ? 15'd0 : pass_number + 15'd1;
        end
      end

      // Eligibility, judged one cycle ahead of the pick
      reg eligible_next;

      always @(posedge clk) begin
        if (rst)
          eligible_next <= 1'b0;
        else
          eligible_next <= chan_enable[c] & ~pending & ~inflight & (avail >= 5'd8 + offset);
      end

      assign eligible[c] = eligible_next;
      assign inflight_of[c] = inflight;
      assign inflight_next_of[c] = inflight_next;
      assign pending_of[c] = pending;
      assign lock_of[c] = lock;
      assign ring_hold[c] = avail[4] | pending | start_request[c];
      assign ring_pointer[c * 4 +: 4] = pointer;
      assign chan_mse[c * 16 +: 16] = mse;

      // Step codes and leak flags of the next pass. A step size above 11 updates with the
      // step size 11 in the passes that are multiples of 2**(MU - 11) and sends step code 15,
      // which adds no gradient, in the others: bits 14:11 of its mask select the pass number's
      // low bits that must be zero. The FF taps leak every 2**MU_FF passes and the DFE taps
      // every 2**max(MU_FB - 4, 0), at every step size; the feedback mask is the MU_FB mask
      // moved down four bits, which also floors its shift at zero. A leak pass is never a held
      // one. Pass 0 leaks as well, which is harmless because it writes the initial coefficients.
      // Above MU_FF 10 the reference tap leaks twice as often as the other FF taps, every
      // 2**(MU_FF - 1) passes, which are update passes. Below, its flag is the FF one.
      wire [3:0]  mu_ff = cfg_gain[c * 16 +: 4];
      wire [3:0]  mu_fb = cfg_gain[c * 16 + 4 +: 4];
      wire [14:0] ff_mask = ~(15'h7FFF << mu_ff);
      wire [18:0] fb_mask = ~(19'h7FFFF << mu_fb);
      wire        leak_ff = (pass_number & ff_mask) == 15'd0;
      wire        leak_fb = (pass_number & fb_mask[18:4]) == 15'd0;
      wire [14:0] ref_mask = (mu_ff > 4'd10) ? {1'b0, ff_mask[14:1]} : ff_mask;
      wire        leak_ref = (pass_number & ref_mask) == 15'd0;
      wire        hold_ff = |(pass_number[3:0] & ff_mask[14:11]);
      wire        hold_fb = |(pass_number[3:0] & fb_mask[14:11]);
      wire [3:0]  step_ff = hold_ff ? 4'd15 : (mu_ff > 4'd11) ? 4'd11 : mu_ff;
      wire [3:0]  step_fb = hold_fb ? 4'd15 : (mu_fb > 4'd11) ? 4'd11 : mu_fb;

      assign issue_fields_of[c] = {
        tau,
        cfg_step[c * 22 + 1 +: 21],
        count,
        cfg_mode[c],
        step_ff,
        step_fb,
        error_i,
        error_q,
        leak_ff,
        leak_fb,
        leak_ref,
        code_i,
        code_q
      };

      assign lookup_fields_of[c] = {
        tau,
        integ,
        y_i,
        y_q,
        code_i,
        code_q,
        count,
        lock,
        mse
      };
    end
  endgenerate

  assign chan_active = chan_enable | inflight_of | pending_of;
  assign chan_start_pending = pending_of;
  assign chan_locked = lock_of;
  assign chan_inflight_next = inflight_next_of;

  // Round-robin pick, searching first above the channel issued last
  reg  [7:0] above_last;
  wire [7:0] candidates = eligible & chan_enable & ~pending_of;
  wire [7:0] candidates_above = candidates & above_last;
  wire [7:0] search = (candidates_above != 8'd0) ? candidates_above : candidates;

  always @(*) begin
    chosen = search & (~search + 8'd1);
  end

  assign issue_load = advance & pick_turn & (candidates != 8'd0);

  always @(posedge clk) begin
    if (rst)
      above_last <= 8'd0;
    else if (issue_load)
      above_last <= ~(chosen | (chosen - 8'd1));
  end

  always @(posedge clk) begin
    if (rst)
      issue_valid <= 1'b0;
    else if (advance)
      issue_valid <= pick_turn & (candidates != 8'd0);
  end

  // Issue fields of the chosen channel
  reg [ISSUE_FIELDS-1:0] chosen_fields;

  always @(*) begin
    chosen_fields = {ISSUE_FIELDS{1'b0}};
    for (i = 0; i < 8; i = i + 1)
      chosen_fields = chosen_fields | ({ISSUE_FIELDS{chosen[i]}} & issue_fields_of[i]);
  end

  wire [2:0] chosen_chan;

  assign chosen_chan[0] = chosen[1] | chosen[3] | chosen[5] | chosen[7];
  assign chosen_chan[1] = chosen[2] | chosen[3] | chosen[6] | chosen[7];
  assign chosen_chan[2] = chosen[4] | chosen[5] | chosen[6] | chosen[7];

  wire                     issue_clock_low;
  wire                     issue_clock_high;
  reg  [42:0]              issue_fields_low;
  reg  [ISSUE_FIELDS-44:0] issue_fields_high;
  reg  [2:0]               issue_chan_q;

  clock_gate u_gate_issue_low (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clock_low)
  );

  clock_gate u_gate_issue_high (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clk   (issue_clock_high)
  );

  always @(posedge issue_clock_low) begin
    issue_fields_low <= chosen_fields[42:0];
    issue_chan_q <= chosen_chan;
  end

  always @(posedge issue_clock_high) begin
    issue_fields_high <= chosen_fields[ISSUE_FIELDS-1:43];
  end

  wire [7:0] issued_error_i;
  wire [7:0] issued_error_q;
  wire       issued_leak_ff;
  wire       issued_leak_fb;
  wire       issued_leak_ref;

  assign issue_chan = issue_chan_q;
  assign {
    issue_tau,
    issue_half_step,
    issue_count,
    issue_mode,
    issue_step_ff,
    issue_step_fb,
    issued_error_i,
    issued_error_q,
    issued_leak_ff,
    issued_leak_fb,
    issued_leak_ref,
    issue_code_i,
    issue_code_q
  } = {issue_fields_high, issue_fields_low};

  // A symbol of a frozen channel carries a zero error on both rails and no leak, so its pass
  // writes every coefficient back unchanged. The applied freeze state of the issued channel
  // holds through its pass. The stored error itself is kept.
  wire       issued_frozen = chan_frozen[issue_chan_q];

  assign issue_error_i = issued_error_i & {8{~issued_frozen}};
  assign issue_error_q = issued_error_q & {8{~issued_frozen}};
  assign issue_leak_ff = issued_leak_ff & ~issued_frozen;
  assign issue_leak_fb = issued_leak_fb & ~issued_frozen;
  assign issue_leak_ref = issued_leak_ref & ~issued_frozen;

  // Lookup of the channel whose equalizer output has arrived
  wire        lookup_clock_timing;
  wire        lookup_clock_history;
  wire        lookup_clock_monitor;
  reg  [45:0] lookup_timing;
  reg  [31:0] lookup_history;
  reg  [24:0] lookup_monitor;

  wire [LOOKUP_FIELDS-1:0] looked_up = lookup_fields_of[lookup_chan];

  clock_gate u_gate_lookup_timing (
    .clk         (clk),
    .enable      (lookup_load),
    .test_enable (scan_en),
    .gated_clk   (lookup_clock_timing)
  );

  clock_gate u_gate_lookup_history (
    .clk         (clk),
    .enable      (lookup_load),
    .test_enable (scan_en),
    .gated_clk   (lookup_clock_history)
  );

  clock_gate u_gate_lookup_monitor (
    .clk         (clk),
    .enable      (lookup_load),
    .test_enable (scan_en),
    .gated_clk   (lookup_clock_monitor)
  );

  always @(posedge lookup_clock_timing) begin
    lookup_timing <= looked_up[102:57];
  end

  always @(posedge lookup_clock_history) begin
    lookup_history <= looked_up[56:25];
  end

  always @(posedge lookup_clock_monitor) begin
    lookup_monitor <= looked_up[24:0];
  end

  assign {
    lookup_tau,
    lookup_integ,
    lookup_y_i,
    lookup_y_q,
    lookup_code_i,
    lookup_code_q,
    lookup_count,
    lookup_lock,
    lookup_mse
  } = {lookup_timing, lookup_history, lookup_monitor};

endmodule
