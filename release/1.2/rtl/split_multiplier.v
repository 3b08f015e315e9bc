// Signed multiplier in two pipeline stages. The first stage multiplies a by the
// signed upper part and by the unsigned lower part of b, and the second adds
// the two partial products. Each stage has its own clock gate.
module split_multiplier #(
  parameter A_WIDTH   = 12,
  parameter B_WIDTH   = 10,
  parameter LOW_WIDTH = 5
) (
  input  wire                              clk,
  input  wire                              scan_en,
  input  wire                              load_partial,
  input  wire                              load_product,
  input  wire signed [A_WIDTH-1:0]         a,
  input  wire signed [B_WIDTH-1:0]         b,
  output wire signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  // Operand split
  wire signed [HIGH_WIDTH-1:0] b_high = b[B_WIDTH-1:LOW_WIDTH];
  wire signed [LOW_WIDTH:0]    b_low = {1'b0, b[LOW_WIDTH-1:0]};

  // Partial products
  wire partial_clock;
  reg signed [A_WIDTH+HIGH_WIDTH-1:0] partial_high;
  reg signed [A_WIDTH+LOW_WIDTH:0]    partial_low;

  clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (load_partial),
    .test_enable (scan_en),
    .gated_clk   (partial_clock)
  );

  always @(posedge partial_clock) begin
    partial_high <= a * b_high;
    partial_low <= a * b_low;
  end

  // Sum
  wire product_clock;
  reg signed [A_WIDTH+B_WIDTH-1:0] sum;

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (load_product),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always @(posedge product_clock) begin
    sum <= (partial_high <<< LOW_WIDTH) + partial_low;
  end

  assign product = sum;

endmodule
