// Two-flop synchronizer for one level signal
module sync_2ff #(
  parameter RESET_VALUE = 1'b0
) (
  input  wire clk,
  input  wire rst,
  input  wire d,
  output wire q
);

  reg meta;
  reg sync;

  always @(posedge clk) begin
    if (rst) begin
      meta <= RESET_VALUE;
      sync <= RESET_VALUE;
    end else begin
      meta <= d;
      sync <= meta;
    end
  end

  assign q = sync;

endmodule
