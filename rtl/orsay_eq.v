// Orsay-EQ: timing recovery and adaptive equalizer for eight SC-QAM channels
module orsay_eq #(
  parameter LANES = 3
) (
  // Clocks and resets
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        hclk,
  input  wire        hresetn,

  // Channelizer samples
  input  wire        cin_valid,
  output wire        cin_ready,
  input  wire [2:0]  cin_chan,
  input  wire [9:0]  cin_i,
  input  wire [9:0]  cin_q,

  // Carrier phase error
  output wire        perr_valid,
  output wire [2:0]  perr_chan,
  output wire [9:0]  perr_phase,

  // Decisions to the framer
  output wire        dec_valid,
  input  wire        dec_ready,
  output wire [2:0]  dec_chan,
  output wire [3:0]  dec_i,
  output wire [3:0]  dec_q,
  output wire        dec_lock,

  // AHB-Lite slave
  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire        hreadyout,
  output wire [31:0] hrdata,
  output wire        hresp,

  // Scan
  input  wire        scan_en,
  input  wire [8:0]  scan_in,
  output wire [8:0]  scan_out
);

  // Elaboration stops here for a lane count that the memory wrappers do not cover
  generate
    if (LANES < 2 || LANES > 4) begin : lane_count_check
      lanes_must_be_2_3_or_4 u_stop ();
    end
  endgenerate

  // The flow stitches the chains, so the RTL only ties the outputs
  assign scan_out = 9'd0;

  // Core reset
  wire rst;

  core_reset u_core_reset (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .rst        (rst)
  );

  // AHB-Lite slave and crossing
  wire        hs_req;
  wire        hs_write;
  wire [11:0] hs_addr;
  wire [31:0] hs_wdata;
  wire        hs_ack;
  wire [31:0] hs_rdata;
  wire        hs_error;
  wire        core_in_reset;

  ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .hs_req        (hs_req),
    .hs_write      (hs_write),
    .hs_addr       (hs_addr),
    .hs_wdata      (hs_wdata),
    .hs_ack        (hs_ack),
    .hs_rdata      (hs_rdata),
    .hs_error      (hs_error),
    .core_in_reset (core_in_reset)
  );

  // Registers
  wire [7:0]   chan_enable;
  wire [7:0]   start_request;
  wire [7:0]   cfg_mode;
  wire [175:0] cfg_step;
  wire [127:0] cfg_gain;
  wire [255:0] cfg_mse_thr;
  wire [63:0]  cfg_settle;
  wire [7:0]   chan_active;
  wire [7:0]   chan_locked;
  wire [7:0]   chan_inflight_next;
  wire [7:0]   chan_freeze;
  wire [7:0]   chan_frozen;
  wire [7:0]   chan_start_pending;
  wire [127:0] chan_mse;
  wire         rb_req;
  wire [2:0]   rb_chan;
  wire         rb_bank;
  wire [4:0]   rb_tap;
  wire         rb_done;
  wire [31:0]  rb_data;

  reg_file #(.LANES(LANES)) u_reg_file (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .hs_req             (hs_req),
    .hs_write           (hs_write),
    .hs_addr            (hs_addr),
    .hs_wdata           (hs_wdata),
    .hs_ack             (hs_ack),
    .hs_rdata           (hs_rdata),
    .hs_error           (hs_error),
    .core_in_reset      (core_in_reset),
    .chan_enable        (chan_enable),
    .start_request      (start_request),
    .cfg_mode           (cfg_mode),
    .cfg_step           (cfg_step),
    .cfg_gain           (cfg_gain),
    .cfg_mse_thr        (cfg_mse_thr),
    .cfg_settle         (cfg_settle),
    .chan_active        (chan_active),
    .chan_locked        (chan_locked),
    .chan_start_pending (chan_start_pending),
    .chan_mse           (chan_mse),
    .chan_inflight_next (chan_inflight_next),
    .chan_freeze        (chan_freeze),
    .chan_frozen        (chan_frozen),
    .rb_req             (rb_req),
    .rb_chan            (rb_chan),
    .rb_bank            (rb_bank),
    .rb_tap             (rb_tap),
    .rb_done            (rb_done),
    .rb_data            (rb_data)
  );

  // Scheduler and channel state
  wire         fifo_full_next;
  wire         advance;
  wire         write_turn;
  wire [7:0]   ring_hold;
  wire [31:0]  ring_pointer;
  wire         sample_taken;
  wire [2:0]   sample_chan;

  wire         issue_valid;
  wire [2:0]   issue_chan;
  wire [23:0]  issue_tau;
  wire [20:0]  issue_half_step;
  wire [7:0]   issue_count;
  wire         issue_mode;
  wire [3:0]   issue_step_ff;
  wire [3:0]   issue_step_fb;
  wire [7:0]   issue_error_i;
  wire [7:0]   issue_error_q;
  wire         issue_leak_ff;
  wire         issue_leak_fb;
  wire         issue_leak_ref;
  wire [3:0]   issue_code_i;
  wire [3:0]   issue_code_q;

  wire         y_valid;
  wire [2:0]   y_chan;
  wire [11:0]  y_i;
  wire [11:0]  y_q;

  wire [23:0]  lookup_tau;
  wire [21:0]  lookup_integ;
  wire [11:0]  lookup_y_i;
  wire [11:0]  lookup_y_q;
  wire [3:0]   lookup_code_i;
  wire [3:0]   lookup_code_q;
  wire [7:0]   lookup_count;
  wire         lookup_lock;
  wire [15:0]  lookup_mse;

  wire         decision_write;
  wire [2:0]   decision_chan;
  wire [3:0]   decision_code_i;
  wire [3:0]   decision_code_q;
  wire [11:0]  decision_y_i;
  wire [11:0]  decision_y_q;
  wire [7:0]   decision_error_i;
  wire [7:0]   decision_error_q;

  wire         monitor_write;
  wire [2:0]   monitor_chan;
  wire         monitor_restart;
  wire [15:0]  monitor_mse;
  wire [7:0]   monitor_count;
  wire         monitor_lock;

  wire         retire_write;
  wire [2:0]   retire_chan;
  wire [23:0]  retire_tau;
  wire [23:0]  retire_tau_half;
  wire [3:0]   retire_old_window;
  wire [21:0]  retire_integ;

  scheduler #(.LANES(LANES)) u_scheduler (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .fifo_full_next     (fifo_full_next),
    .advance            (advance),
    .write_turn         (write_turn),
    .chan_enable        (chan_enable),
    .start_request      (start_request),
    .cfg_mode           (cfg_mode),
    .cfg_step           (cfg_step),
    .cfg_gain           (cfg_gain),
    .chan_frozen        (chan_frozen),
    .chan_inflight_next (chan_inflight_next),
    .chan_active        (chan_active),
    .chan_start_pending (chan_start_pending),
    .chan_locked        (chan_locked),
    .chan_mse           (chan_mse),
    .ring_hold          (ring_hold),
    .ring_pointer       (ring_pointer),
    .sample_taken       (sample_taken),
    .sample_chan        (sample_chan),
    .issue_valid        (issue_valid),
    .issue_chan         (issue_chan),
    .issue_tau          (issue_tau),
    .issue_half_step    (issue_half_step),
    .issue_count        (issue_count),
    .issue_mode         (issue_mode),
    .issue_step_ff        (issue_step_ff),
    .issue_step_fb        (issue_step_fb),
    .issue_error_i      (issue_error_i),
    .issue_error_q      (issue_error_q),
    .issue_leak_ff      (issue_leak_ff),
    .issue_leak_fb      (issue_leak_fb),
    .issue_leak_ref     (issue_leak_ref),
    .issue_code_i       (issue_code_i),
    .issue_code_q       (issue_code_q),
    .lookup_load        (y_valid & advance),
    .lookup_chan        (y_chan),
    .lookup_tau         (lookup_tau),
    .lookup_integ       (lookup_integ),
    .lookup_y_i         (lookup_y_i),
    .lookup_y_q         (lookup_y_q),
    .lookup_code_i      (lookup_code_i),
    .lookup_code_q      (lookup_code_q),
    .lookup_count       (lookup_count),
    .lookup_lock        (lookup_lock),
    .lookup_mse         (lookup_mse),
    .decision_write     (decision_write),
    .decision_chan      (decision_chan),
    .decision_code_i    (decision_code_i),
    .decision_code_q    (decision_code_q),
    .decision_y_i       (decision_y_i),
    .decision_y_q       (decision_y_q),
    .decision_error_i   (decision_error_i),
    .decision_error_q   (decision_error_q),
    .monitor_write      (monitor_write),
    .monitor_chan       (monitor_chan),
    .monitor_restart    (monitor_restart),
    .monitor_mse        (monitor_mse),
    .monitor_count      (monitor_count),
    .monitor_lock       (monitor_lock),
    .retire_write       (retire_write),
    .retire_chan        (retire_chan),
    .retire_tau         (retire_tau),
    .retire_tau_half    (retire_tau_half),
    .retire_old_window  (retire_old_window),
    .retire_integ       (retire_integ)
  );

  // Input buffer
  wire        history_write;
  wire        history_odd;
  wire [5:0]  history_address;
  wire [20:0] history_data;

  input_buffer u_input_buffer (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .advance         (advance),
    .write_turn      (write_turn),
    .cin_valid       (cin_valid),
    .cin_ready       (cin_ready),
    .cin_chan        (cin_chan),
    .cin_i           (cin_i),
    .cin_q           (cin_q),
    .chan_enable     (chan_enable),
    .ring_hold       (ring_hold),
    .ring_pointer    (ring_pointer),
    .sample_taken    (sample_taken),
    .sample_chan     (sample_chan),
    .history_write   (history_write),
    .history_odd     (history_odd),
    .history_address (history_address),
    .history_data    (history_data)
  );

  // Resampler
  wire        pass_valid;
  wire [2:0]  pass_chan;
  wire        pass_start;
  wire [7:0]  pass_count;
  wire        pass_mode;
  wire [3:0]  pass_step_ff;
  wire [3:0]  pass_step_fb;
  wire [7:0]  pass_err_i;
  wire [7:0]  pass_err_q;
  wire        pass_leak_ff;
  wire        pass_leak_fb;
  wire        pass_leak_ref;
  wire [3:0]  pass_dec_i;
  wire [3:0]  pass_dec_q;
  wire [9:0]  pass_a_i;
  wire [9:0]  pass_a_q;
  wire [9:0]  pass_b_i;
  wire [9:0]  pass_b_q;

  resampler u_resampler (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .advance         (advance),
    .issue_valid     (issue_valid),
    .issue_chan      (issue_chan),
    .issue_tau       (issue_tau),
    .issue_half_step (issue_half_step),
    .issue_count     (issue_count),
    .issue_mode      (issue_mode),
    .issue_step_ff     (issue_step_ff),
    .issue_step_fb     (issue_step_fb),
    .issue_error_i   (issue_error_i),
    .issue_error_q   (issue_error_q),
    .issue_leak_ff   (issue_leak_ff),
    .issue_leak_fb   (issue_leak_fb),
    .issue_leak_ref  (issue_leak_ref),
    .issue_code_i    (issue_code_i),
    .issue_code_q    (issue_code_q),
    .history_write   (history_write),
    .history_odd     (history_odd),
    .history_address (history_address),
    .history_data    (history_data),
    .pass_valid      (pass_valid),
    .pass_chan       (pass_chan),
    .pass_start      (pass_start),
    .pass_count      (pass_count),
    .pass_mode       (pass_mode),
    .pass_step_ff      (pass_step_ff),
    .pass_step_fb      (pass_step_fb),
    .pass_err_i      (pass_err_i),
    .pass_err_q      (pass_err_q),
    .pass_leak_ff    (pass_leak_ff),
    .pass_leak_fb    (pass_leak_fb),
    .pass_leak_ref   (pass_leak_ref),
    .pass_dec_i      (pass_dec_i),
    .pass_dec_q      (pass_dec_q),
    .pass_a_i        (pass_a_i),
    .pass_a_q        (pass_a_q),
    .pass_b_i        (pass_b_i),
    .pass_b_q        (pass_b_q)
  );

  // Equalizer lanes
  equalizer #(.LANES(LANES)) u_equalizer (
    .clk          (core_clk),
    .rst          (rst),
    .advance      (advance),
    .scan_en      (scan_en),
    .pass_valid   (pass_valid),
    .pass_chan    (pass_chan),
    .pass_start   (pass_start),
    .pass_count   (pass_count),
    .pass_mode    (pass_mode),
    .pass_step_ff   (pass_step_ff),
    .pass_step_fb   (pass_step_fb),
    .pass_err_i   (pass_err_i),
    .pass_err_q   (pass_err_q),
    .pass_leak_ff (pass_leak_ff),
    .pass_leak_fb (pass_leak_fb),
    .pass_leak_ref (pass_leak_ref),
    .pass_dec_i   (pass_dec_i),
    .pass_dec_q   (pass_dec_q),
    .pass_a_i     (pass_a_i),
    .pass_a_q     (pass_a_q),
    .pass_b_i     (pass_b_i),
    .pass_b_q     (pass_b_q),
    .y_valid      (y_valid),
    .y_chan       (y_chan),
    .y_i          (y_i),
    .y_q          (y_q),
    .rb_req       (rb_req),
    .rb_chan      (rb_chan),
    .rb_bank      (rb_bank),
    .rb_tap       (rb_tap),
    .rb_done      (rb_done),
    .rb_data      (rb_data)
  );

  // Slicer
  wire        decided_valid;
  wire [2:0]  decided_chan;
  wire        decided_mode;
  wire [11:0] decided_y_i;
  wire [11:0] decided_y_q;
  wire [3:0]  decided_code_i;
  wire [3:0]  decided_code_q;
  wire        fifo_write;
  wire [11:0] fifo_data;
  wire        perr_valid_q;

  slicer u_slicer (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .advance          (advance),
    .y_valid          (y_valid),
    .y_chan           (y_chan),
    .y_i              (y_i),
    .y_q              (y_q),
    .cfg_mode         (cfg_mode),
    .cfg_mse_thr      (cfg_mse_thr),
    .cfg_settle       (cfg_settle),
    .lookup_lock      (lookup_lock),
    .lookup_mse       (lookup_mse),
    .lookup_count     (lookup_count),
    .chan_freeze      (chan_freeze),
    .decided_valid    (decided_valid),
    .decided_chan     (decided_chan),
    .decided_mode     (decided_mode),
    .decided_y_i      (decided_y_i),
    .decided_y_q      (decided_y_q),
    .decided_code_i   (decided_code_i),
    .decided_code_q   (decided_code_q),
    .fifo_write       (fifo_write),
    .fifo_data        (fifo_data),
    .perr_valid       (perr_valid_q),
    .perr_chan        (perr_chan),
    .perr_phase       (perr_phase),
    .decision_write   (decision_write),
    .decision_chan    (decision_chan),
    .decision_code_i  (decision_code_i),
    .decision_code_q  (decision_code_q),
    .decision_y_i     (decision_y_i),
    .decision_y_q     (decision_y_q),
    .decision_error_i (decision_error_i),
    .decision_error_q (decision_error_q),
    .monitor_write    (monitor_write),
    .monitor_chan     (monitor_chan),
    .monitor_restart  (monitor_restart),
    .monitor_mse      (monitor_mse),
    .monitor_count    (monitor_count),
    .monitor_lock     (monitor_lock)
  );

  assign perr_valid = perr_valid_q & ~rst;

  // Timing loop
  timing_loop u_timing_loop (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .advance           (advance),
    .decided_valid     (decided_valid),
    .decided_chan      (decided_chan),
    .decided_mode      (decided_mode),
    .decided_y_i       (decided_y_i),
    .decided_y_q       (decided_y_q),
    .decided_code_i    (decided_code_i),
    .decided_code_q    (decided_code_q),
    .lookup_tau        (lookup_tau),
    .lookup_integ      (lookup_integ),
    .lookup_y_i        (lookup_y_i),
    .lookup_y_q        (lookup_y_q),
    .lookup_code_i     (lookup_code_i),
    .lookup_code_q     (lookup_code_q),
    .lookup_count      (lookup_count),
    .cfg_step          (cfg_step),
    .cfg_gain          (cfg_gain),
    .monitor_restart   (monitor_restart),
    .retire_write      (retire_write),
    .retire_chan       (retire_chan),
    .retire_tau        (retire_tau),
    .retire_tau_half   (retire_tau_half),
    .retire_old_window (retire_old_window),
    .retire_integ      (retire_integ)
  );

  // Decision FIFO
  decision_fifo u_decision_fifo (
    .clk        (core_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .write      (fifo_write),
    .write_data (fifo_data),
    .full_next  (fifo_full_next),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_chan   (dec_chan),
    .dec_i      (dec_i),
    .dec_q      (dec_q),
    .dec_lock   (dec_lock)
  );

endmodule
