// Timing loop. The Mueller-Muller error of a symbol is formed from its y and
// decision and those of the channel's previous symbol, then a PI loop filter
// moves the channel's NCO. The new NCO, the window offset of the next symbol
// and the integrator are handed to the scheduler, which retires the symbol.
module timing_loop (
  input  wire               clk,
  input  wire               rst,
  input  wire               scan_en,
  input  wire               advance,

  // Decided symbol
  input  wire               decided_valid,
  input  wire [2:0]         decided_chan,
  input  wire               decided_mode,
  input  wire signed [11:0] decided_y_i,
  input  wire signed [11:0] decided_y_q,
  input  wire [3:0]         decided_code_i,
  input  wire [3:0]         decided_code_q,

  // Channel state and configuration
  input  wire [23:0]        lookup_tau,
  input  wire signed [21:0] lookup_integ,
  input  wire signed [11:0] lookup_y_i,
  input  wire signed [11:0] lookup_y_q,
  input  wire [3:0]         lookup_code_i,
  input  wire [3:0]         lookup_code_q,
  input  wire [7:0]         lookup_count,
  input  wire [175:0]       cfg_step,
  input  wire [127:0]       cfg_gain,
  input  wire               monitor_restart,

  // Retire
  output wire               retire_write,
  output wire [2:0]         retire_chan,
  output reg  [23:0]        retire_tau,
  output reg  [23:0]        retire_tau_half,
  output wire [3:0]         retire_old_window,
  output reg  [21:0]        retire_integ
);

  // Stage valids, named by the cycle after y in which they are seen
  reg valid_2;
  reg valid_3;
  reg valid_4;
  reg valid_5;
  reg valid_6;
  reg valid_7;
  reg valid_8;
  reg valid_9;
  reg valid_10;
  reg valid_11;

  always @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
      valid_9 <= 1'b0;
      valid_10 <= 1'b0;
      valid_11 <= 1'b0;
    end else if (advance) begin
      valid_2 <= decided_valid;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      valid_7 <= valid_6;
      valid_8 <= valid_7;
      valid_9 <= valid_8;
      valid_10 <= valid_9;
      valid_11 <= valid_10;
    end
  end

  // Decision values as multiples of 16. The previous decision counts as zero
  // in the channel's first symbol, since a level code cannot express zero.
  wire first = (lookup_count == 8'd0);

  wire signed [4:0] m_i = decided_mode ? {~decided_code_i[3], decided_code_i[2:0], 1'b1} : {~decided_code_i[2], decided_code_i[1:0], 2'b10};
  wire signed [4:0] m_q = decided_mode ? {~decided_code_q[3], decided_code_q[2:0], 1'b1} : {~decided_code_q[2], decided_code_q[1:0], 2'b10};
  wire signed [4:0] level_prev_i = decided_mode ? {~lookup_code_i[3], lookup_code_i[2:0], 1'b1} : {~lookup_code_i[2], lookup_code_i[1:0], 2'b10};
  wire signed [4:0] level_prev_q = decided_mode ? {~lookup_code_q[3], lookup_code_q[2:0], 1'b1} : {~lookup_code_q[2], lookup_code_q[1:0], 2'b10};
  wire signed [4:0] m_prev_i = first ? 5'sd0 : level_prev_i;
  wire signed [4:0] m_prev_q = first ? 5'sd0 : level_prev_q;

  // Mueller-Muller products
  wire signed [16:0] late_i;
  wire signed [16:0] late_q;
  wire signed [16:0] early_i;
  wire signed [16:0] early_q;

  wire load_partial = advance & decided_valid;
  wire load_product = advance & valid_2;

  split_multiplier #(.A_WIDTH(12), .B_WIDTH(5), .LOW_WIDTH(2)) u_multiply_late_i (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_partial (load_partial),
    .load_product (load_product),
    .a            (decided_y_i),
    .b            (m_prev_i),
    .product      (late_i)
  );

  split_multiplier #(.A_WIDTH(12), .B_WIDTH(5), .LOW_WIDTH(2)) u_multiply_late_q (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_partial (load_partial),
    .load_product (load_product),
    .a            (decided_y_q),
    .b            (m_prev_q),
    .product      (late_q)
  );

  split_multiplier #(.A_WIDTH(12), .B_WIDTH(5), .LOW_WIDTH(2)) u_multiply_early_i (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_partial (load_partial),
    .load_product (load_product),
    .a            (lookup_y_i),
    .b            (m_i),
    .product      (early_i)
  );

  split_multiplier #(.A_WIDTH(12), .B_WIDTH(5), .LOW_WIDTH(2)) u_multiply_early_q (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_partial (load_partial),
    .load_product (load_product),
    .a            (lookup_y_q),
    .b            (m_q),
    .product      (early_q)
  );

  // Loop settings of the channel
  wire       settings_clock;
  reg [21:0] step;
  reg [3:0]  kp;
  reg [3:0]  ki;

  clock_gate u_gate_settings (
    .clk         (clk),
    .enable      (advance & decided_valid),
    .test_enable (scan_en),
    .gated_clk   (settings_clock)
  );

  always @(posedge settings_clock) begin
    step <= cfg_step[decided_chan * 22 +: 22];
    kp <= cfg_gain[decided_chan * 16 + 8 +: 4];
    ki <= cfg_gain[decided_chan * 16 + 12 +: 4];
  end

  // NCO plus one step, and plus a step and a half
  wire       stepped_clock;
  reg [23:0] tau_stepped;
  reg [22:0] step_and_half;

  clock_gate u_gate_stepped (
    .clk         (clk),
    .enable      (advance & valid_2),
    .test_enable (scan_en),
    .gated_clk   (stepped_clock)
  );

  always @(posedge stepped_clock) begin
    tau_stepped <= lookup_tau + {2'b00, step};
    step_and_half <= {1'b0, step} + {2'b00, step[21:1]};
  end

  wire       stepped_half_clock;
  reg [23:0] tau_stepped_half;

  clock_gate u_gate_stepped_half (
    .clk         (clk),
    .enable      (advance & valid_3),
    .test_enable (scan_en),
    .gated_clk   (stepped_half_clock)
  );

  always @(posedge stepped_half_clock) begin
    tau_stepped_half <= lookup_tau + {1'b0, step_and_half};
  end

  // Timing error, in units of 16
  wire              terms_clock;
  reg signed [17:0] late_sum;
  reg signed [17:0] early_sum;

  clock_gate u_gate_terms (
    .clk         (clk),
    .enable      (advance & valid_3),
    .test_enable (scan_en),
    .gated_clk   (terms_clock)
  );

  always @(posedge terms_clock) begin
    late_sum <= late_i + late_q;
    early_sum <= early_i + early_q;
  end

  wire              error_clock;
  reg signed [18:0] error_sum;

  clock_gate u_gate_error (
    .clk         (clk),
    .enable      (advance & valid_4),
    .test_enable (scan_en),
    .gated_clk   (error_clock)
  );

  always @(posedge error_clock) begin
    error_sum <= late_sum - early_sum;
  end

  wire signed [23:0] timing_error = {error_sum[18], error_sum, 4'd0};

  // Loop gains
  wire              gains_clock;
  reg signed [23:0] error_integral;
  reg signed [23:0] error_proportional;

  clock_gate u_gate_gains (
    .clk         (clk),
    .enable      (advance & valid_5),
    .test_enable (scan_en),
    .gated_clk   (gains_clock)
  );

  // Each gain rounds to nearest with ties to even. The error shifted by one place
  // less keeps the round bit as its LSB, and a one added there carries into the
  // quotient when the round bit is set. The one is added only when a bit below the
  // round bit is set or the quotient is odd, so an exact half goes to the even
  // side. A biased rounding here would be integrated into a steady walk of the
  // sampling instant.
  wire signed [24:0] integral_half = $signed({timing_error, 1'b0}) >>> ki;
  wire signed [24:0] proportional_half = $signed({timing_error, 1'b0}) >>> kp;
  wire        [24:0] integral_dropped = ~(25'h1FFFFFF << ki);
  wire        [24:0] proportional_dropped = ~(25'h1FFFFFF << kp);
  wire               integral_sticky = |({timing_error, 1'b0} & integral_dropped);
  wire               proportional_sticky = |({timing_error, 1'b0} & proportional_dropped);
  wire               integral_tie_up = integral_sticky | integral_half[1];
  wire               proportional_tie_up = proportional_sticky | proportional_half[1];
  wire signed [24:0] integral_rounded = integral_half + $signed({24'd0, integral_tie_up});
  wire signed [24:0] proportional_rounded = proportional_half + $signed({24'd0, proportional_tie_up});

  always @(posedge gains_clock) begin
    error_integral <= integral_rounded[24:1];
    error_proportional <= proportional_rounded[24:1];
  end

  // Integrator, added in one cycle and clamped in the next
  wire               integ_sum_clock;
  reg  signed [24:0] integ_sum;

  clock_gate u_gate_integ_sum (
    .clk         (clk),
    .enable      (advance & valid_6),
    .test_enable (scan_en),
    .gated_clk   (integ_sum_clock)
  );

  always @(posedge integ_sum_clock) begin
    integ_sum <= lookup_integ + error_integral;
  end

  wire               integ_clock;
  reg  signed [21:0] integ_next;

  clock_gate u_gate_integ (
    .clk         (clk),
    .enable      (advance & valid_7),
    .test_enable (scan_en),
    .gated_clk   (integ_clock)
  );

  always @(posedge integ_clock) begin
    if (integ_sum > 25'sd2097151)
      integ_next <= 22'sh1FFFFF;
    else if (integ_sum < -25'sd2097152)
      integ_next <= 22'sh200000;
    else
      integ_next <= integ_sum[21:0];
  end

  // Loop filter output, added and clamped the same way
  wire               control_sum_clock;
  reg  signed [24:0] control_sum;

  clock_gate u_gate_control_sum (
    .clk         (clk),
    .enable      (advance & valid_8),
    .test_enable (scan_en),
    .gated_clk   (control_sum_clock)
  );

  always @(posedge control_sum_clock) begin
    control_sum <= error_proportional + integ_next;
  end

  wire               control_clock;
  reg  signed [19:0] control;

  clock_gate u_gate_control (
    .clk         (clk),
    .enable      (advance & valid_9),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always @(posedge control_clock) begin
    if (control_sum > 25'sd524287)
      control <= 20'sh7FFFF;
    else if (control_sum < -25'sd524288)
      control <= 20'sh80000;
    else
      control <= control_sum[19:0];
  end

  // NCO update
  wire [23:0] control_wide = {{4{control[19]}}, control};
  wire        retire_clock;
  wire        retire_half_clock;

  clock_gate u_gate_retire (
    .clk         (clk),
    .enable      (advance & valid_10),
    .test_enable (scan_en),
    .gated_clk   (retire_clock)
  );

  clock_gate u_gate_retire_half (
    .clk         (clk),
    .enable      (advance & valid_10),
    .test_enable (scan_en),
    .gated_clk   (retire_half_clock)
  );

  always @(posedge retire_clock) begin
    retire_tau <= tau_stepped + control_wide;
    retire_integ <= monitor_restart ? 22'd0 : integ_next;
  end

  always @(posedge retire_half_clock) begin
    retire_tau_half <= tau_stepped_half + control_wide;
  end

  // The decided and lookup registers hold until the next symbol's y, at least
  // 12 cycles, which is one cycle past the retire
  assign retire_write = valid_11 & advance;
  assign retire_chan = decided_chan;
  assign retire_old_window = lookup_tau[23:20];

endmodule
