// Decision FIFO of eight entries: the output register that drives dec_* and seven behind it
module decision_fifo (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // Slicer
  input  wire        write,
  input  wire [11:0] write_data,
  output wire        full_next,

  // Framer
  output wire        dec_valid,
  input  wire        dec_ready,
  output wire [2:0]  dec_chan,
  output wire [3:0]  dec_i,
  output wire [3:0]  dec_q,
  output wire        dec_lock
);

  // Occupancy, output register included. The stall takes dec_ready through
  // two gates only.
  reg  [2:0] stored;
  reg        out_valid;
  wire       read = out_valid & dec_ready;

  assign full_next = out_valid & ((stored == 3'd7) | ((stored == 3'd6) & write)) & ~read;

  // Storage behind the output register, seven entries in a ring
  reg [2:0] head;
  reg [2:0] tail;

  wire out_free = ~out_valid | read;
  wire from_store = out_free & (stored != 3'd0);
  wire bypass = out_free & (stored == 3'd0) & write;
  wire to_store = write & ~bypass;

  always @(posedge clk) begin
    if (rst) begin
      head <= 3'd0;
      tail <= 3'd0;
      stored <= 3'd0;
    end else begin
      if (from_store)
        head <= (head == 3'd6) ? 3'd0 : head + 3'd1;
      if (to_store)
        tail <= (tail == 3'd6) ? 3'd0 : tail + 3'd1;
      stored <= stored + {2'd0, to_store} - {2'd0, from_store};
    end
  end

  wire [11:0] store_of [0:6];

  genvar k;
  generate
    for (k = 0; k < 7; k = k + 1) begin : entry
      wire       store_clock;
      reg [11:0] store;

      clock_gate u_gate_store (
        .clk         (clk),
        .enable      (to_store & (tail == k)),
        .test_enable (scan_en),
        .gated_clk   (store_clock)
      );

      always @(posedge store_clock) begin
        store <= write_data;
      end

      assign store_of[k] = store;
    end
  endgenerate

  // Output register
  always @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else if (out_free)
      out_valid <= (stored != 3'd0) | write;
  end

  wire       out_clock;
  reg [11:0] out_data;

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (from_store | bypass | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always @(posedge out_clock) begin
    if (rst)
      out_data <= 12'd0;
    else if (from_store)
      out_data <= store_of[head];
    else
      out_data <= write_data;
  end

  assign dec_valid = out_valid & ~rst;
  assign {dec_chan, dec_i, dec_q, dec_lock} = out_data;

endmodule
