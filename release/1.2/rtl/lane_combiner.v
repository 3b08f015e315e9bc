// Sum of the lane partial sums, then y = sat12(rnd(acc, 8)). The lanes finish one
// cycle apart, lane 0 first, so one running total takes each lane's sum in the cycle
// it is offered and needs a single 24-bit adder.
module lane_combiner #(
  parameter LANES = 3
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  advance,
  input  wire                  scan_en,
  input  wire [LANES-1:0]      sum_valid,
  input  wire [24*LANES-1:0]   sum_i,
  input  wire [24*LANES-1:0]   sum_q,
  input  wire [2:0]            last_chan,
  output reg                   y_valid,
  output reg  [2:0]            y_chan,
  output wire signed [11:0]    y_i,
  output wire signed [11:0]    y_q
);

  // Lane sum on offer
  reg [23:0] offered_i;
  reg [23:0] offered_q;
  integer    lane;

  always @(*) begin
    offered_i = 24'd0;
    offered_q = 24'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      offered_i = offered_i | (sum_i[24*lane +: 24] & {24{sum_valid[lane]}});
      offered_q = offered_q | (sum_q[24*lane +: 24] & {24{sum_valid[lane]}});
    end
  end

  // Running total modulo 2^24, restarted by lane 0
  wire [47:0] total;
  wire [23:0] next_i = (sum_valid[0] ? 24'd0 : total[47:24]) + offered_i;
  wire [23:0] next_q = (sum_valid[0] ? 24'd0 : total[23:0]) + offered_q;

  lane_register #(.WIDTH(48)) u_total (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (advance & (|sum_valid)),
    .d       ({next_i, next_q}),
    .q       (total)
  );

  reg       finish;
  reg [2:0] finish_chan;

  always @(posedge clk) begin
    if (rst)
      finish <= 1'b0;
    else if (advance)
      finish <= sum_valid[LANES-1];
  end

  always @(posedge clk) begin
    if (advance & sum_valid[LANES-1])
      finish_chan <= last_chan;
  end

  // Round to nearest with ties up, then saturate: rnd(acc, 8) is acc >> 8 plus bit 7
  wire signed [23:0] total_i = total[47:24];
  wire signed [23:0] total_q = total[23:0];
  wire signed [16:0] rounded_i = (total_i >>> 8) + $signed({16'd0, total_i[7]});
  wire signed [16:0] rounded_q = (total_q >>> 8) + $signed({16'd0, total_q[7]});
  wire [11:0] saturated_i = (rounded_i > 17'sd2047) ? 12'h7FF : (rounded_i < -17'sd2048) ? 12'h800 : rounded_i[11:0];
  wire [11:0] saturated_q = (rounded_q > 17'sd2047) ? 12'h7FF : (rounded_q < -17'sd2048) ? 12'h800 : rounded_q[11:0];

  lane_register #(.WIDTH(24)) u_y (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (advance & finish),
    .d       ({saturated_i, saturated_q}),
    .q       ({y_i, y_q})
  );

  always @(posedge clk) begin
    if (rst)
      y_valid <= 1'b0;
    else if (advance)
      y_valid <= finish;
  end

  always @(posedge clk) begin
    if (advance & finish)
      y_chan <= finish_chan;
  end

endmodule
