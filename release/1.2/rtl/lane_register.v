// Clock-gated data register, split so that no gate drives more than 48 flops
module lane_register #(
  parameter WIDTH = 32
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             scan_en,
  input  wire             enable,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  localparam GATES = (WIDTH + 47) / 48;
  localparam SLICE = (WIDTH + GATES - 1) / GATES;

  genvar g;

  generate
    for (g = 0; g < GATES; g = g + 1) begin : slice
      localparam LOW = g * SLICE;
      localparam HIGH = (LOW + SLICE > WIDTH) ? WIDTH - 1 : LOW + SLICE - 1;

      wire            gated_clk;
      reg [HIGH:LOW]  bits;

      // Reset opens the gate so that a stall cannot hold the register shut
      clock_gate u_gate (
        .clk         (clk),
        .enable      (enable | rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        bits <= d[HIGH:LOW];
      end

      assign q[HIGH:LOW] = bits;
    end
  endgenerate

endmodule
