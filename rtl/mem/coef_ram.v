// Lane coefficient macro with one read and one write port, 64 words for 3 and 4 lanes and 128 for 2
module coef_ram #(
  parameter LANES = 3,
  parameter ADDRESS_BITS = $clog2(8 * (24 / LANES))
) (
  input  wire                    clk,
  input  wire                    read,
  input  wire [ADDRESS_BITS-1:0] read_address,
  output wire [63:0]             read_data,
  input  wire                    write,
  input  wire [ADDRESS_BITS-1:0] write_address,
  input  wire [63:0]             write_data
);

  // Whole words only, so the mask is tied. Both branches use the same block name, so the
  // macro is found at regfile.u_macro whatever the lane count.
  generate
    if (LANES == 2) begin : regfile
      fakeregfile_128x64 u_macro (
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
    end else begin : regfile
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
    end
  endgenerate

endmodule
