// Complex multiplier in two pipeline stages for the lane datapath. The first stage
// splits each rail of b into a signed upper and an unsigned lower five bits and
// registers the eight partial products, and the second adds them into the real and
// imaginary parts. With CONJUGATE set it multiplies a by the conjugate of b.
module lane_multiplier #(
  parameter A_WIDTH   = 12,
  parameter CONJUGATE = 0
) (
  input  wire                       clk,
  input  wire                       rst,
  input  wire                       scan_en,
  input  wire                       load_partial,
  input  wire                       load_product,
  input  wire signed [A_WIDTH-1:0]  a_i,
  input  wire signed [A_WIDTH-1:0]  a_q,
  input  wire signed [9:0]          b_i,
  input  wire signed [9:0]          b_q,
  output wire signed [A_WIDTH+10:0] p_i,
  output wire signed [A_WIDTH+10:0] p_q
);

  localparam PART = A_WIDTH + 5;
  localparam FULL = A_WIDTH + 11;

  // Operand split
  wire signed [4:0] b_i_high = b_i[9:5];
  wire signed [4:0] b_q_high = b_q[9:5];
  wire signed [5:0] b_i_low = {1'b0, b_i[4:0]};
  wire signed [5:0] b_q_low = {1'b0, b_q[4:0]};

  // Partial products
  wire signed [PART-1:0] ii_high = a_i * b_i_high;
  wire signed [PART-1:0] ii_low = a_i * b_i_low;
  wire signed [PART-1:0] qq_high = a_q * b_q_high;
  wire signed [PART-1:0] qq_low = a_q * b_q_low;
  wire signed [PART-1:0] iq_high = a_i * b_q_high;
  wire signed [PART-1:0] iq_low = a_i * b_q_low;
  wire signed [PART-1:0] qi_high = a_q * b_i_high;
  wire signed [PART-1:0] qi_low = a_q * b_i_low;

  wire [8*PART-1:0] partial;

  lane_register #(.WIDTH(8 * PART)) u_partial (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (load_partial),
    .d       ({ii_high, ii_low, qq_high, qq_low, iq_high, iq_low, qi_high, qi_low}),
    .q       (partial)
  );

  // Products of the rails
  wire signed [PART-1:0] ii_high_q = partial[8*PART-1:7*PART];
  wire signed [PART-1:0] ii_low_q = partial[7*PART-1:6*PART];
  wire signed [PART-1:0] qq_high_q = partial[6*PART-1:5*PART];
  wire signed [PART-1:0] qq_low_q = partial[5*PART-1:4*PART];
  wire signed [PART-1:0] iq_high_q = partial[4*PART-1:3*PART];
  wire signed [PART-1:0] iq_low_q = partial[3*PART-1:2*PART];
  wire signed [PART-1:0] qi_high_q = partial[2*PART-1:PART];
  wire signed [PART-1:0] qi_low_q = partial[PART-1:0];

  wire signed [FULL-1:0] ii = (ii_high_q <<< 5) + ii_low_q;
  wire signed [FULL-1:0] qq = (qq_high_q <<< 5) + qq_low_q;
  wire signed [FULL-1:0] iq = (iq_high_q <<< 5) + iq_low_q;
  wire signed [FULL-1:0] qi = (qi_high_q <<< 5) + qi_low_q;

  // Real and imaginary parts
  wire signed [FULL-1:0] real_part = CONJUGATE ? ii + qq : ii - qq;
  wire signed [FULL-1:0] imaginary_part = CONJUGATE ? qi - iq : iq + qi;

  lane_register #(.WIDTH(2 * FULL)) u_product (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (load_product),
    .d       ({real_part, imaginary_part}),
    .q       ({p_i, p_q})
  );

endmodule
