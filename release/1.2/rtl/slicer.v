// Slicer, error and MSE monitor. The level codes and the error are found from
// y in the first stage and go straight to the decision FIFO. The later stages
// apply stop-and-go gating, form the carrier phase error and update the MSE
// monitor, whose lock and restart verdict is written back to the channel.
module slicer (
  input  wire               clk,
  input  wire               rst,
  input  wire               scan_en,
  input  wire               advance,

  // Equalizer output
  input  wire               y_valid,
  input  wire [2:0]         y_chan,
  input  wire signed [11:0] y_i,
  input  wire signed [11:0] y_q,

  // Configuration and channel state
  input  wire [7:0]         cfg_mode,
  input  wire [255:0]       cfg_mse_thr,
  input  wire [63:0]        cfg_settle,
  input  wire               lookup_lock,
  input  wire [15:0]        lookup_mse,
  input  wire [7:0]         lookup_count,
  input  wire [7:0]         chan_freeze,

  // Decided symbol, for the timing loop
  output reg                decided_valid,
  output reg  [2:0]         decided_chan,
  output reg                decided_mode,
  output reg  signed [11:0] decided_y_i,
  output reg  signed [11:0] decided_y_q,
  output reg  [3:0]         decided_code_i,
  output reg  [3:0]         decided_code_q,

  // Decision FIFO
  output wire               fifo_write,
  output wire [11:0]        fifo_data,

  // Carrier phase error
  output reg                perr_valid,
  output reg  [2:0]         perr_chan,
  output reg  [9:0]         perr_phase,

  // Decision write
  output wire               decision_write,
  output wire [2:0]         decision_chan,
  output wire [3:0]         decision_code_i,
  output wire [3:0]         decision_code_q,
  output wire [11:0]        decision_y_i,
  output wire [11:0]        decision_y_q,
  output wire [7:0]         decision_error_i,
  output wire [7:0]         decision_error_q,

  // Monitor write
  output wire               monitor_write,
  output wire [2:0]         monitor_chan,
  output reg                monitor_restart,
  output reg  [15:0]        monitor_mse,
  output reg  [7:0]         monitor_count,
  output reg                monitor_lock
);

  // Stage valids, named by the cycle after y in which they are seen
  reg valid_2;
  reg valid_3;
  reg valid_4;
  reg valid_5;
  reg valid_6;
  reg valid_7;
  reg valid_8;

  always @(posedge clk) begin
    if (rst) begin
      decided_valid <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
    end else if (advance) begin
      decided_valid <= y_valid;
      valid_2 <= decided_valid;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      valid_8 <= valid_7;
    end
  end

  // Level codes and error. Between the outer levels, y + 1024 splits into the
  // code and a remainder r, and the error dy - y is simply half a level minus r.
  wire mode_now = cfg_mode[y_chan];

  wire high_i = ~y_i[11] & y_i[10];
  wire low_i = y_i[11] & ~y_i[10];
  wire high_q = ~y_q[11] & y_q[10];
  wire low_q = y_q[11] & ~y_q[10];

  wire signed [12:0] wide_i = y_i;
  wire signed [12:0] wide_q = y_q;
  wire signed [12:0] rest_fine_i = {6'd0, y_i[6:0]};
  wire signed [12:0] rest_fine_q = {6'd0, y_q[6:0]};
  wire signed [12:0] rest_coarse_i = {5'd0, y_i[7:0]};
  wire signed [12:0] rest_coarse_q = {5'd0, y_q[7:0]};

  reg         [3:0]  code_i;
  reg         [3:0]  code_q;
  reg  signed [12:0] error_i;
  reg  signed [12:0] error_q;

  always @(*) begin
    if (mode_now) begin
      code_i = high_i ? 4'd15 : low_i ? 4'd0 : {~y_i[10], y_i[9:7]};
      code_q = high_q ? 4'd15 : low_q ? 4'd0 : {~y_q[10], y_q[9:7]};
      error_i = high_i ? 13'sd960 - wide_i : low_i ? -13'sd960 - wide_i : 13'sd64 - rest_fine_i;
      error_q = high_q ? 13'sd960 - wide_q : low_q ? -13'sd960 - wide_q : 13'sd64 - rest_fine_q;
    end else begin
      code_i = high_i ? 4'd7 : low_i ? 4'd0 : {1'b0, ~y_i[10], y_i[9:8]};
      code_q = high_q ? 4'd7 : low_q ? 4'd0 : {1'b0, ~y_q[10], y_q[9:8]};
      error_i = high_i ? 13'sd896 - wide_i : low_i ? -13'sd896 - wide_i : 13'sd128 - rest_coarse_i;
      error_q = high_q ? 13'sd896 - wide_q : low_q ? -13'sd896 - wide_q : 13'sd128 - rest_coarse_q;
    end
  end

  wire decided_clock_low;
  wire decided_clock_high;
  reg signed [12:0] decided_error_i;
  reg signed [12:0] decided_error_q;

  clock_gate u_gate_decided_low (
    .clk         (clk),
    .enable      (advance & y_valid),
    .test_enable (scan_en),
    .gated_clk   (decided_clock_low)
  );

  clock_gate u_gate_decided_high (
    .clk         (clk),
    .enable      (advance & y_valid),
    .test_enable (scan_en),
    .gated_clk   (decided_clock_high)
  );

  always @(posedge decided_clock_low) begin
    decided_chan <= y_chan;
    decided_mode <= mode_now;
    decided_y_i <= y_i;
    decided_y_q <= y_q;
  end

  always @(posedge decided_clock_high) begin
    decided_code_i <= code_i;
    decided_code_q <= code_q;
    decided_error_i <= error_i;
    decided_error_q <= error_q;
  end

  // Symbols arrive at most once per slot, so the decided registers hold for
  // at least P cycles and the later stages read them in place.
  assign fifo_write = decided_valid & advance;
  assign fifo_data = {decided_chan, decided_code_i, decided_code_q, lookup_lock};

  // Rounded error and stop-and-go gating
  wire signed [13:0] halved_i = (decided_error_i + 14'sd1) >>> 1;
  wire signed [13:0] halved_q = (decided_error_q + 14'sd1) >>> 1;
  wire signed [7:0]  e8_i = (halved_i > 14'sd127) ? 8'sd127 : (halved_i < -14'sd128) ? 8'h80 : halved_i[7:0];
  wire signed [7:0]  e8_q = (halved_q > 14'sd127) ? 8'sd127 : (halved_q < -14'sd128) ? 8'h80 : halved_q[7:0];

  wire signed [11:0] gamma = decided_mode ? 12'sd680 : 12'sd672;
  wire               sato_negative_i = decided_y_i[11] ? (decided_y_i > -gamma) : (decided_y_i > gamma);
  wire               sato_negative_q = decided_y_q[11] ? (decided_y_q > -gamma) : (decided_y_q > gamma);
  wire               keep_i = lookup_lock | (decided_error_i[12] == sato_negative_i);
  wire               keep_q = lookup_lock | (decided_error_q[12] == sato_negative_q);

  wire error_clock;
  reg signed [7:0] e8_i_q;
  reg signed [7:0] e8_q_q;
  reg        [7:0] stored_i;
  reg        [7:0] stored_q;

  clock_gate u_gate_error (
    .clk         (clk),
    .enable      (advance & decided_valid),
    .test_enable (scan_en),
    .gated_clk   (error_clock)
  );

  always @(posedge error_clock) begin
    e8_i_q <= e8_i;
    e8_q_q <= e8_q;
    stored_i <= keep_i ? e8_i : 8'd0;
    stored_q <= keep_q ? e8_q : 8'd0;
  end

  assign decision_write = valid_2 & advance;
  assign decision_chan = decided_chan;
  assign decision_code_i = decided_code_i;
  assign decision_code_q = decided_code_q;
  assign decision_y_i = decided_y_i;
  assign decision_y_q = decided_y_q;
  assign decision_error_i = stored_i;
  assign decision_error_q = stored_q;

  // Carrier phase error. A decision value is 16 times a small number m, so
  // each product is y times m and the factor 16 folds into the rounding.
  wire signed [4:0] m_i = decided_mode ? {~decided_code_i[3], decided_code_i[2:0], 1'b1} : {~decided_code_i[2], decided_code_i[1:0], 2'b10};
  wire signed [4:0] m_q = decided_mode ? {~decided_code_q[3], decided_code_q[2:0], 1'b1} : {~decided_code_q[2], decided_code_q[1:0], 2'b10};

  wire signed [16:0] cross_qi;
  wire signed [16:0] cross_iq;

  split_multiplier #(.A_WIDTH(12), .B_WIDTH(5), .LOW_WIDTH(2)) u_multiply_qi (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_partial (advance & decided_valid),
    .load_product (advance & valid_2),
    .a            (decided_y_q),
    .b            (m_i),
    .product      (cross_qi)
  );

  split_multiplier #(.A_WIDTH(12), .B_WIDTH(5), .LOW_WIDTH(2)) u_multiply_iq (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_partial (advance & decided_valid),
    .load_product (advance & valid_2),
    .a            (decided_y_i),
    .b            (m_q),
    .product      (cross_iq)
  );

  wire              phase_clock;
  reg signed [17:0] phase_sum;

  clock_gate u_gate_phase (
    .clk         (clk),
    .enable      (advance & valid_3),
    .test_enable (scan_en),
    .gated_clk   (phase_clock)
  );

  always @(posedge phase_clock) begin
    phase_sum <= cross_qi - cross_iq + 18'sd16;
  end

  wire signed [12:0] phase_scaled = phase_sum >>> 5;
  wire        [9:0]  phase_rounded = (phase_scaled > 13'sd511) ? 10'h1FF : (phase_scaled < -13'sd512) ? 10'h200 : phase_scaled[9:0];

  // The phase error leaves the stalled region here, so its valid is taken
  // only in a cycle that advances.
  always @(posedge clk) begin
    if (rst) begin
      perr_valid <= 1'b0;
      perr_chan <= 3'd0;
      perr_phase <= 10'd0;
    end else begin
      perr_valid <= valid_4 & advance;
      if (valid_4 & advance) begin
        perr_chan <= decided_chan;
        perr_phase <= phase_rounded;
      end
    end
  end

  // Error power
  wire signed [15:0] square_i;
  wire signed [15:0] square_q;

  split_multiplier #(.A_WIDTH(8), .B_WIDTH(8), .LOW_WIDTH(4)) u_square_i (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_partial (advance & valid_2),
    .load_product (advance & valid_3),
    .a            (e8_i_q),
    .b            (e8_i_q),
    .product      (square_i)
  );

  split_multiplier #(.A_WIDTH(8), .B_WIDTH(8), .LOW_WIDTH(4)) u_square_q (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_partial (advance & valid_2),
    .load_product (advance & valid_3),
    .a            (e8_q_q),
    .b            (e8_q_q),
    .product      (square_q)
  );

  // Monitor settings of the channel
  reg [15:0] lock_threshold;
  reg [15:0] restart_threshold;
  reg [7:0]  settle;

  wire settings_clock;

  clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (advance & decided_valid),
    .test_enable (scan_en),
    .gated_clk   (settings_clock)
  );

  always @(posedge settings_clock) begin
    lock_threshold <= cfg_mse_thr[decided_chan * 32 +: 16];
    restart_threshold <= cfg_mse_thr[decided_chan * 32 + 16 +: 16];
    settle <= cfg_settle[decided_chan * 8 +: 8];
  end

  // MSE update, mse + ((pw - mse) >> 5)
  wire        power_clock;
  reg  [16:0] power;
  reg  [7:0]  count_next;

  clock_gate u_gate_power (
    .clk         (clk),
    .enable      (advance & valid_4),
    .test_enable (scan_en),
    .gated_clk   (power_clock)
  );

  always @(posedge power_clock) begin
    power <= square_i[15:0] + square_q[15:0];
    count_next <= (lookup_count == 8'd255) ? 8'd255 : lookup_count + 8'd1;
  end

  wire signed [17:0] mse_wide = {2'b00, lookup_mse};
  wire signed [17:0] power_wide = {1'b0, power};
  wire               step_clock;
  reg  signed [17:0] mse_step;

  clock_gate u_gate_step (
    .clk         (clk),
    .enable      (advance & valid_5),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always @(posedge step_clock) begin
    mse_step <= power_wide - mse_wide;
  end

  wire signed [17:0] mse_sum = mse_wide + (mse_step >>> 5);
  wire               mse_clock;
  reg         [15:0] mse_next;

  clock_gate u_gate_mse (
    .clk         (clk),
    .enable      (advance & valid_6),
    .test_enable (scan_en),
    .gated_clk   (mse_clock)
  );

  always @(posedge mse_clock) begin
    mse_next <= mse_sum[15:0];
  end

  // Lock and restart verdict
  wire settled = (count_next >= settle);
  // No MSE restart while the channel's adaptation is frozen; the first symbol decided after the
  // freeze is cleared restarts the channel if its mse is still above the threshold.
  wire restart = settled & (mse_next > restart_threshold) & ~chan_freeze[decided_chan];
  wire locking = settled & (mse_next < lock_threshold);

  wire verdict_clock;

  clock_gate u_gate_verdict (
    .clk         (clk),
    .enable      (advance & valid_7),
    .test_enable (scan_en),
    .gated_clk   (verdict_clock)
  );

  always @(posedge verdict_clock) begin
    monitor_restart <= restart;
    monitor_mse <= restart ? 16'd0 : mse_next;
    monitor_count <= restart ? 8'd0 : count_next;
    monitor_lock <= ~restart & (lookup_lock | locking);
  end

  assign monitor_write = valid_8 & advance;
  assign monitor_chan = decided_chan;

endmodule
