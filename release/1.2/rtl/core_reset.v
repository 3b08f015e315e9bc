// Core reset, stretched to four cycles after any low sample of core_rst_n
module core_reset (
  input  wire clk,
  input  wire core_rst_n,
  output wire rst
);

  reg [3:0] hold;

  always @(posedge clk) begin
    if (!core_rst_n)
      hold <= 4'b1111;
    else
      hold <= {hold[2:0], 1'b0};
  end

  assign rst = hold[3];

endmodule
