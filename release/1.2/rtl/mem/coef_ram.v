// Lane coefficient macro, 64 words of 64 bits with one read and one write port
module coef_ram (
  input  wire        clk,
  input  wire        read,
  input  wire [5:0]  read_address,
  output wire [63:0] read_data,
  input  wire        write,
  input  wire [5:0]  write_address,
  input  wire [63:0] write_data
);

  // Whole words only, so the mask is tied
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
