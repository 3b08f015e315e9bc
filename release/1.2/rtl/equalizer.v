// Equalizer lanes with their combiner. A pass enters lane 0 and ripples one lane per
// cycle to the east, each lane filtering and updating its own taps, and the combiner
// adds the lane sums into y. The unit keeps the ring heads of every channel and
// serves coefficient readback from the lane that holds the tap.
module equalizer #(
  parameter LANES = 3
) (
  input  wire               clk,
  input  wire               rst,
  input  wire               advance,
  input  wire               scan_en,
  input  wire               pass_valid,
  input  wire [2:0]         pass_chan,
  input  wire               pass_start,
  input  wire [7:0]         pass_count,
  input  wire               pass_mode,
  input  wire [3:0]         pass_step_ff,
  input  wire [3:0]         pass_step_fb,
  input  wire signed [7:0]  pass_err_i,
  input  wire signed [7:0]  pass_err_q,
  input  wire               pass_leak_ff,
  input  wire               pass_leak_fb,
  input  wire               pass_leak_ref,
  input  wire [3:0]         pass_dec_i,
  input  wire [3:0]         pass_dec_q,
  input  wire signed [9:0]  pass_a_i,
  input  wire signed [9:0]  pass_a_q,
  input  wire signed [9:0]  pass_b_i,
  input  wire signed [9:0]  pass_b_q,
  output wire               y_valid,
  output wire [2:0]         y_chan,
  output wire signed [11:0] y_i,
  output wire signed [11:0] y_q,
  input  wire               rb_req,
  input  wire [2:0]         rb_chan,
  input  wire               rb_bank,
  input  wire [4:0]         rb_tap,
  output wire               rb_done,
  output wire [31:0]        rb_data
);

  localparam R = 24 / LANES;

  // Only 3 and 4 lanes fit the macros, so any other count names a missing module
  generate
    if (LANES != 3 && LANES != 4) begin : unsupported
      lanes_must_be_3_or_4 u_stop ();
    end
  endgenerate

  function [2:0] ring;
    input [3:0] value;
    begin
      ring = (value >= R) ? value - R : value;
    end
  endfunction

  // Ring heads per channel, cleared by the channel's pass 0
  reg  [23:0] sample_heads;
  reg  [23:0] decision_heads;
  wire        take = pass_valid & ~rst;
  wire [2:0]  sample_head = pass_start ? 3'd0 : sample_heads[3*pass_chan +: 3];
  wire [2:0]  decision_head = pass_start ? 3'd0 : decision_heads[3*pass_chan +: 3];

  // One decoded write per channel. A write through a computed part-select is read back
  // wrongly from Yosys's Verilog by Verilator, which the mutant runs rely on.
  genvar c;

  generate
    for (c = 0; c < 8; c = c + 1) begin : head
      always @(posedge clk) begin
        if (rst) begin
          sample_heads[3*c +: 3] <= 3'd0;
          decision_heads[3*c +: 3] <= 3'd0;
        end else if (advance & take & (pass_chan == c)) begin
          sample_heads[3*c +: 3] <= ring(sample_head + 4'd2);
          decision_heads[3*c +: 3] <= ring(decision_head + 4'd1);
        end
      end
    end
  endgenerate

  // Lane chain
  wire [LANES:0]        chain_valid;
  wire [46*LANES+45:0]  chain_pass;
  wire [48*LANES+47:0]  chain_entries;
  wire [LANES-1:0]      sum_valid;
  wire [24*LANES-1:0]   sum_i;
  wire [24*LANES-1:0]   sum_q;
  wire [3*LANES-1:0]    sum_chan;
  wire [LANES-1:0]      readback_want;
  wire [LANES-1:0]      readback_fire;
  wire [64*LANES-1:0]   coefficient_words;
  reg  [1:0]            readback_lane;
  reg  [5:0]            readback_address;

  assign chain_valid[0] = take;
  assign chain_pass[45:0] = {pass_chan, pass_start, pass_count, pass_mode, pass_step_ff, pass_step_fb,
                             pass_err_i, pass_err_q, pass_leak_ff, pass_leak_fb, pass_leak_ref, sample_head,
                             decision_head};
  assign chain_entries[47:0] = {pass_b_i, pass_b_q, pass_a_i, pass_a_q, pass_dec_i, pass_dec_q};

  genvar j;

  generate
    for (j = 0; j < LANES; j = j + 1) begin : lane
      eq_lane #(.LANES(LANES), .INDEX(j)) u_lane (
        .clk              (clk),
        .rst              (rst),
        .advance          (advance),
        .scan_en          (scan_en),
        .pass_in_valid    (chain_valid[j]),
        .pass_in          (chain_pass[46*j +: 46]),
        .newer_sample_in  (chain_entries[48*j+28 +: 20]),
        .older_sample_in  (chain_entries[48*j+8 +: 20]),
        .decision_in      (chain_entries[48*j +: 8]),
        .pass_out_valid   (chain_valid[j+1]),
        .pass_out         (chain_pass[46*(j+1) +: 46]),
        .newer_sample_out (chain_entries[48*(j+1)+28 +: 20]),
        .older_sample_out (chain_entries[48*(j+1)+8 +: 20]),
        .decision_out     (chain_entries[48*(j+1) +: 8]),
        .sum_valid        (sum_valid[j]),
        .sum_chan         (sum_chan[3*j +: 3]),
        .sum_i            (sum_i[24*j +: 24]),
        .sum_q            (sum_q[24*j +: 24]),
        .readback_want    (readback_want[j]),
        .readback_address (readback_address),
        .readback_fire    (readback_fire[j]),
        .coefficient_word (coefficient_words[64*j +: 64])
      );
    end
  endgenerate

  lane_combiner #(.LANES(LANES)) u_combiner (
    .clk       (clk),
    .rst       (rst),
    .advance   (advance),
    .scan_en   (scan_en),
    .sum_valid (sum_valid),
    .sum_i     (sum_i),
    .sum_q     (sum_q),
    .last_chan (sum_chan[3*(LANES-1) +: 3]),
    .y_valid   (y_valid),
    .y_chan    (y_chan),
    .y_i       (y_i),
    .y_q       (y_q)
  );

  // Readback. The request is held until done, so its fields are decoded once. The
  // handshake runs on every cycle. Only the macro read waits for a free cycle that
  // advances, and the word is taken after the next advancing cycle has loaded it.
  localparam READBACK_IDLE = 3'd0;
  localparam READBACK_REQUEST = 3'd1;
  localparam READBACK_WAIT = 3'd2;
  localparam READBACK_CAPTURE = 3'd3;
  localparam READBACK_DONE = 3'd4;

  reg  [2:0] readback_state;
  reg        readback_low;
  reg        readback_valid_tap;
  wire [1:0] tap_lane = (rb_tap >= 3 * R) ? 2'd3 : (rb_tap >= 2 * R) ? 2'd2 : (rb_tap >= R) ? 2'd1 : 2'd0;
  wire [4:0] local_tap = rb_tap - tap_lane * R;
  wire [2:0] tap_word = rb_bank ? R / 2 + local_tap[2:1] : local_tap[2:1];

  always @(posedge clk) begin
    if (rst)
      readback_state <= READBACK_IDLE;
    else begin
      case (readback_state)
        READBACK_IDLE:
          if (rb_req)
            readback_state <= (rb_tap < 5'd24) ? READBACK_REQUEST : READBACK_CAPTURE;
        READBACK_REQUEST:
          if (|readback_fire)
            readback_state <= READBACK_WAIT;
        READBACK_WAIT:
          if (advance)
            readback_state <= READBACK_CAPTURE;
        READBACK_CAPTURE:
          readback_state <= READBACK_DONE;
        default:
          readback_state <= READBACK_IDLE;
      endcase
    end
  end

  always @(posedge clk) begin
    if ((readback_state == READBACK_IDLE) & rb_req) begin
      readback_lane <= tap_lane;
      readback_address <= {rb_chan, tap_word};
      readback_low <= local_tap[0];
      readback_valid_tap <= (rb_tap < 5'd24);
    end
  end

  genvar k;

  generate
    for (k = 0; k < LANES; k = k + 1) begin : want
      assign readback_want[k] = (readback_state == READBACK_REQUEST) & (readback_lane == k);
    end
  endgenerate

  // Odd taps sit in the low half of their word, and a tap above 23 reads as zero
  wire [63:0] readback_word = coefficient_words[64*readback_lane +: 64];
  wire [31:0] readback_half = readback_low ? readback_word[31:0] : readback_word[63:32];

  lane_register #(.WIDTH(32)) u_readback_data (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (readback_state == READBACK_CAPTURE),
    .d       (readback_valid_tap ? readback_half : 32'd0),
    .q       (rb_data)
  );

  assign rb_done = (readback_state == READBACK_DONE);

endmodule
