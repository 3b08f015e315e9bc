// Lane history macros of 64 words of 28 bits on one port, one bank for 3 and 4 lanes and two for 2
module lane_history_ram #(
  parameter LANES = 3,
  parameter ADDRESS_BITS = $clog2(8 * (24 / LANES))
) (
  input  wire                    clk,
  input  wire                    enable,
  input  wire                    write,
  input  wire [ADDRESS_BITS-1:0] address,
  input  wire [27:0]             write_data,
  output wire [27:0]             read_data
);

  localparam BANKS = (LANES == 2) ? 2 : 1;

  // With two banks the top channel bit picks the bank, so channels 0 to 3 sit in bank 0
  // and 4 to 7 in bank 1, each at chan[1:0]*16 + slot. The other bank is left idle.
  wire [6:0]          bank_address = address;
  wire [28*BANKS-1:0] bank_data;

  genvar b;

  generate
    for (b = 0; b < BANKS; b = b + 1) begin : bank
      wire selected = (bank_address[6] == b);

      fakeram7_64x28 u_macro (
        .clk     (clk),
        .ce_in   (enable & selected),
        .we_in   (write & selected),
        .addr_in (bank_address[5:0]),
        .wd_in   (write_data),
        .rd_out  (bank_data[28*b +: 28])
      );
    end
  endgenerate

  // Output of the bank read last. It changes only with a read, so a stall holds it
  // together with the macro output.
  reg read_bank;

  always @(posedge clk) begin
    if (enable & ~write)
      read_bank <= bank_address[6];
  end

  assign read_data = read_bank ? bank_data[28*(BANKS-1) +: 28] : bank_data[27:0];

endmodule
