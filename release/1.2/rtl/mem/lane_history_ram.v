// Lane history macro, 64 words of 28 bits on one port
module lane_history_ram (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [5:0]  address,
  input  wire [27:0] write_data,
  output wire [27:0] read_data
);

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
