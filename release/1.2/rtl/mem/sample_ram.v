// Resampler history macro, 64 words of 21 bits
module sample_ram (
  input  wire        clk,
  input  wire        rst,
  input  wire        advance,
  input  wire        read,
  input  wire        write,
  input  wire [5:0]  address,
  input  wire [20:0] write_data,
  output wire [20:0] read_data
);

  // While the pipeline is stalled, the last read is repeated at its own
  // address, so the data stays on rd_out until the stage behind it advances.
  // The macro does not promise to hold rd_out with ce_in low.
  reg       held_read;
  reg [5:0] held_address;

  always @(posedge clk) begin
    if (rst)
      held_read <= 1'b0;
    else if (advance)
      held_read <= read;
  end

  always @(posedge clk) begin
    if (advance)
      held_address <= address;
  end

  wire       macro_enable = advance ? (read | write) : held_read;
  wire       macro_write = advance & write;
  wire [5:0] macro_address = advance ? address : held_address;

  fakeram7_64x21 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
