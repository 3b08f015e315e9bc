// Channelizer input FIFO of four samples: a head register and three entries
// behind it. The head sample is written into the resampler history in a write
// cycle of the slot, dropped when its channel is disabled, and held while its
// channel's ring is full or a start is pending.
module input_buffer (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        advance,
  input  wire        write_turn,

  // Channelizer
  input  wire        cin_valid,
  output wire        cin_ready,
  input  wire [2:0]  cin_chan,
  input  wire [9:0]  cin_i,
  input  wire [9:0]  cin_q,

  // Channel state
  input  wire [7:0]  chan_enable,
  input  wire [7:0]  ring_hold,
  input  wire [31:0] ring_pointer,
  output wire        sample_taken,
  output wire [2:0]  sample_chan,

  // History write
  output reg         history_write,
  output reg         history_odd,
  output reg  [5:0]  history_address,
  output reg  [20:0] history_data
);

  // Occupancy, head included
  reg  [2:0] count;
  reg        ready;
  reg        head_valid;
  reg  [1:0] stored;
  reg  [1:0] write_index;
  reg  [1:0] read_index;

  wire push = cin_valid & cin_ready;
  wire pop;

  wire [2:0] count_next = count + {2'd0, push} - {2'd0, pop};
  wire       head_free = ~head_valid | pop;
  wire       from_store = head_free & (stored != 2'd0);
  wire       bypass = head_free & (stored == 2'd0) & push;
  wire       to_store = push & ~bypass;

  always @(posedge clk) begin
    if (rst) begin
      count <= 3'd0;
      ready <= 1'b0;
      head_valid <= 1'b0;
      stored <= 2'd0;
      write_index <= 2'd0;
      read_index <= 2'd0;
    end else begin
      count <= count_next;
      ready <= (count_next != 3'd4);
      if (head_free)
        head_valid <= (stored != 2'd0) | push;
      stored <= stored + {1'b0, to_store} - {1'b0, from_store};
      if (to_store)
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      if (from_store)
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
    end
  end

  assign cin_ready = ready & ~rst;

  // Entries behind the head
  wire [22:0] entry_of [0:2];

  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : slot
      wire       entry_clock;
      reg [22:0] entry;

      clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (to_store & (write_index == k)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        entry <= {cin_chan, cin_i, cin_q};
      end

      assign entry_of[k] = entry;
    end
  endgenerate

  // Head register, with its channel also held one-hot
  wire [22:0] head_next = from_store ? entry_of[read_index] : {cin_chan, cin_i, cin_q};
  wire        head_clock;
  reg  [22:0] head;
  reg  [7:0]  head_select;

  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (from_store | bypass),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always @(posedge head_clock) begin
    head <= head_next;
    head_select <= 8'd1 << head_next[22:20];
  end

  // Head decision
  wire [2:0] head_chan = head[22:20];
  wire       head_enabled = |(head_select & chan_enable);
  wire       head_free_to_write = |(head_select & chan_enable & ~ring_hold);
  wire [3:0] head_pointer = ring_pointer[head_chan * 4 +: 4];

  wire drop = head_valid & ~head_enabled;
  wire take = head_valid & head_free_to_write & write_turn & advance;

  assign pop = drop | take;
  assign sample_taken = take;
  assign sample_chan = head_chan;

  // History write request, made in the cycle before the macro write
  always @(posedge clk) begin
    if (rst)
      history_write <= 1'b0;
    else if (advance)
      history_write <= take;
  end

  wire request_clock;

  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always @(posedge request_clock) begin
    history_odd <= head_pointer[0];
    history_address <= {head_chan, head_pointer[3:1]};
    history_data <= {1'b0, head[19:0]};
  end

endmodule
