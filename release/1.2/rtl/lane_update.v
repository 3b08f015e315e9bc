// Coefficient update after the error product: round by the step size, add the old
// coefficient and saturate to 16 bits. The old coefficient is delayed here to meet
// the gradient, three stages behind the multiplier input, and when its tap leaks in the
// pass it is moved one LSB towards its initial value on the way. A held tap adds no
// gradient.
module lane_update (
  input  wire               clk,
  input  wire               rst,
  input  wire               scan_en,
  input  wire               load_first,
  input  wire               load_second,
  input  wire               load_third,
  input  wire               load_sum,
  input  wire               leak,
  input  wire               hold,
  input  wire               reference,
  input  wire [31:0]        coefficient,
  input  wire signed [18:0] gradient_i,
  input  wire signed [18:0] gradient_q,
  input  wire [3:0]         step_shift,
  output wire [31:0]        updated
);

  // Old coefficient, I in 31:16 and Q in 15:0
  wire [31:0] coefficient_first;
  wire [31:0] coefficient_second;
  wire [31:0] coefficient_third;

  lane_register #(.WIDTH(32)) u_coefficient_first (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (load_first),
    .d       (coefficient),
    .q       (coefficient_first)
  );

  lane_register #(.WIDTH(32)) u_coefficient_second (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (load_second),
    .d       (coefficient_first),
    .q       (coefficient_second)
  );

  // Leakage towards 16384 on the I rail of the reference tap and zero elsewhere. It is
  // formed here, where the coefficient only waits for the gradient.
  wire [15:0] second_i = coefficient_second[31:16];
  wire [15:0] second_q = coefficient_second[15:0];
  wire        below_i = second_i[15] | (reference & ~second_i[14]);
  wire        below_q = second_q[15];
  wire        at_target_i = ~second_i[15] & (second_i[14] == reference) & (second_i[13:0] == 14'd0);
  wire        at_target_q = (second_q == 16'd0);
  wire        move_i = leak & ~at_target_i;
  wire        move_q = leak & ~at_target_q;
  wire [15:0] leaked_i = second_i + {{15{move_i & ~below_i}}, move_i};
  wire [15:0] leaked_q = second_q + {{15{move_q & ~below_q}}, move_q};

  lane_register #(.WIDTH(32)) u_coefficient_third (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (load_third),
    .d       ({leaked_i, leaked_q}),
    .q       (coefficient_third)
  );

  // Scaled gradient. One extra low bit is shifted along, so that bit 0 of the
  // shift is the rounding bit g[mu-1] and is zero when mu is zero. The register
  // keeps in its place the round-up of ties to even: the rounding bit, and either
  // a one below it or an odd quotient.
  wire signed [19:0] shifted_i = $signed({gradient_i, 1'b0}) >>> step_shift;
  wire signed [19:0] shifted_q = $signed({gradient_q, 1'b0}) >>> step_shift;
  wire [19:0]        dropped = ~(20'hFFFFF << step_shift);
  wire               sticky_i = |({gradient_i, 1'b0} & dropped);
  wire               sticky_q = |({gradient_q, 1'b0} & dropped);
  wire               round_up_i = shifted_i[0] & (sticky_i | shifted_i[1]);
  wire               round_up_q = shifted_q[0] & (sticky_q | shifted_q[1]);
  wire [39:0]        scaled;

  lane_register #(.WIDTH(40)) u_scaled (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (load_third),
    .d       ({shifted_i[19:1], round_up_i, shifted_q[19:1], round_up_q} & {40{~hold}}),
    .q       (scaled)
  );

  // Sum
  wire signed [15:0] old_i = coefficient_third[31:16];
  wire signed [15:0] old_q = coefficient_third[15:0];
  wire signed [19:0] scaled_i_q = scaled[39:20];
  wire signed [19:0] scaled_q_q = scaled[19:0];
  wire signed [19:0] sum_i = old_i + (scaled_i_q >>> 1) + $signed({19'd0, scaled_i_q[0]});
  wire signed [19:0] sum_q = old_q + (scaled_q_q >>> 1) + $signed({19'd0, scaled_q_q[0]});
  wire [39:0]        sum;

  lane_register #(.WIDTH(40)) u_sum (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (load_sum),
    .d       ({sum_i, sum_q}),
    .q       (sum)
  );

  // Saturate
  wire signed [19:0] sum_i_q = sum[39:20];
  wire signed [19:0] sum_q_q = sum[19:0];
  wire [15:0] updated_i = (sum_i_q > 20'sd32767) ? 16'h7FFF : (sum_i_q < -20'sd32768) ? 16'h8000 : sum_i_q[15:0];
  wire [15:0] updated_q = (sum_q_q > 20'sd32767) ? 16'h7FFF : (sum_q_q < -20'sd32768) ? 16'h8000 : sum_q_q[15:0];

  assign updated = {updated_i, updated_q};

endmodule
