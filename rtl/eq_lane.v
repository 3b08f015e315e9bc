// One equalizer lane. It holds R feedforward and R decision-feedback taps of every
// channel and, in a pass, runs one tap per cycle through a complex filter MAC and the
// delayed LMS update, reading each coefficient word once and writing it back once.
// Lane j works one cycle behind lane j-1, which hands it the pass, its two oldest
// samples and its oldest decision. Coefficient readback borrows a read cycle that the
// pass leaves free.
module eq_lane #(
  parameter LANES = 3,
  parameter INDEX = 0,
  parameter RING_BITS = $clog2(24 / LANES),
  parameter PASS_BITS = 40 + 2 * RING_BITS,
  parameter ADDRESS_BITS = $clog2(8 * (24 / LANES))
) (
  input  wire                    clk,
  input  wire                    rst,
  input  wire                    advance,
  input  wire                    scan_en,

  // Pass from the lane before, or from the unit's input at lane 0
  input  wire                    pass_in_valid,
  input  wire [1:0]              kick_in,
  input  wire [PASS_BITS-1:0]    pass_in,
  input  wire [19:0]             newer_sample_in,
  input  wire [19:0]             older_sample_in,
  input  wire [7:0]              decision_in,

  // Pass to the lane after
  output wire                    pass_out_valid,
  output wire [1:0]              kick_out,
  output wire [PASS_BITS-1:0]    pass_out,
  output wire [19:0]             newer_sample_out,
  output wire [19:0]             older_sample_out,
  output wire [7:0]              decision_out,

  // Partial sum of the pass
  output reg                     sum_valid,
  output wire [2:0]              sum_chan,
  output wire [23:0]             sum_i,
  output wire [23:0]             sum_q,

  // Coefficient readback
  input  wire                    readback_want,
  input  wire [ADDRESS_BITS-1:0] readback_address,
  output wire                    readback_fire,
  output wire [63:0]             coefficient_word
);

  localparam R = 24 / LANES;
  localparam P = 2 * R;
  localparam TAP_BITS = $clog2(P);
  localparam WORD_BITS = $clog2(R);
  localparam LAST_TAP = P - 1;
  localparam REFERENCE_LANE = 6 / R;
  localparam REFERENCE_TAP = R - 1 - (6 % R);

  // Word of tap t: pairs run from the oldest down, feedforward words first
  function [WORD_BITS-1:0] word;
    input [TAP_BITS-1:0] tap;
    begin
      if (tap < R)
        word = R / 2 - 1 - tap[TAP_BITS-1:1];
      else
        word = 3 * R / 2 - 1 - tap[TAP_BITS-1:1];
    end
  endfunction

  // Pass register
  wire [PASS_BITS-1:0] pass;

  lane_register #(.WIDTH(PASS_BITS)) u_pass (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (advance & pass_in_valid),
    .d       (pass_in),
    .q       (pass)
  );

  wire [2:0]           chan;
  wire                 start;
  wire [7:0]           count;
  wire                 mode;
  wire [3:0]           step_ff;
  wire [3:0]           step_fb;
  wire [7:0]           error_i;
  wire [7:0]           error_q;
  wire                 leak_ff;
  wire                 leak_fb;
  wire                 leak_ref;
  wire [RING_BITS-1:0] sample_head;
  wire [RING_BITS-1:0] decision_head;

  assign {chan, start, count, mode, step_ff, step_fb, error_i, error_q, leak_ff, leak_fb, leak_ref, sample_head,
          decision_head} = pass;

  // Lane 0 keeps the new samples and decision with the pass. The other lanes take
  // theirs from the lane before when its buffers are complete.
  wire [47:0] incoming;

  generate
    if (INDEX == 0) begin : first
      lane_register #(.WIDTH(48)) u_new_entries (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .enable  (advance & pass_in_valid),
        .d       ({newer_sample_in, older_sample_in, decision_in}),
        .q       (incoming)
      );
    end else begin : later
      assign incoming = {newer_sample_in, older_sample_in, decision_in};
    end
  endgenerate

  // Progress from the load: the first tap enters the sequence three cycles later.
  // A later lane runs one cycle behind the lane before, so its first two stages
  // are that lane's last two, and it keeps only the third.
  wire [2:0] kick;

  generate
    if (INDEX == 0) begin : first_kick
      reg [2:0] stages;

      always @(posedge clk) begin
        if (rst)
          stages <= 3'd0;
        else if (advance)
          stages <= {stages[1:0], pass_in_valid};
      end

      assign kick = stages;
    end else begin : later_kick
      reg last_stage;

      always @(posedge clk) begin
        if (rst)
          last_stage <= 1'b0;
        else if (advance)
          last_stage <= kick_in[1];
      end

      assign kick = {last_stage, kick_in};
    end
  endgenerate

  assign pass_out_valid = kick[0];
  assign kick_out = kick[2:1];
  assign pass_out = pass;

  // Tap sequence
  reg                tap_active;
  reg [TAP_BITS-1:0] tap;

  always @(posedge clk) begin
    if (rst)
      tap_active <= 1'b0;
    else if (advance) begin
      if (kick[2])
        tap_active <= 1'b1;
      else if (tap == LAST_TAP)
        tap_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst)
      tap <= 0;
    else if (advance) begin
      if (kick[2])
        tap <= 0;
      else if (tap_active)
        tap <= tap + 1'b1;
    end
  end

  reg [2:0] read_chan;
  reg       read_start;

  always @(posedge clk) begin
    if (advance & kick[2]) begin
      read_chan <= chan;
      read_start <= start;
    end
  end

  // Tap pipeline: read, select, multiply, product, accumulate, add, saturate
  reg                read_valid;
  reg                select_valid;
  reg                multiply_valid;
  reg                product_valid;
  reg                accumulate_valid;
  reg                add_valid;
  reg                saturate_valid;
  reg [TAP_BITS-1:0] read_tap;
  reg [TAP_BITS-1:0] select_tap;
  reg [TAP_BITS-1:0] multiply_tap;
  reg [TAP_BITS-1:0] product_tap;
  reg [TAP_BITS-1:0] accumulate_tap;
  reg [TAP_BITS-1:0] add_tap;
  reg [TAP_BITS-1:0] saturate_tap;

  always @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      select_valid <= 1'b0;
      multiply_valid <= 1'b0;
      product_valid <= 1'b0;
      accumulate_valid <= 1'b0;
      add_valid <= 1'b0;
      saturate_valid <= 1'b0;
    end else if (advance) begin
      read_valid <= tap_active;
      select_valid <= read_valid;
      multiply_valid <= select_valid;
      product_valid <= multiply_valid;
      accumulate_valid <= product_valid;
      add_valid <= accumulate_valid;
      saturate_valid <= add_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      read_tap <= tap;
      select_tap <= read_tap;
      multiply_tap <= select_tap;
      product_tap <= multiply_tap;
      accumulate_tap <= product_tap;
      add_tap <= accumulate_tap;
      saturate_tap <= add_tap;
    end
  end

  // Pass context of each stage, taken as the pass's first tap enters it
  reg        select_start;
  reg [7:0]  select_count;
  reg        select_mode;
  reg        select_bank;
  reg [15:0] multiply_error;
  reg [3:0]  accumulate_step_ff;
  reg [3:0]  accumulate_step_fb;
  reg        product_leak_ff;
  reg        product_leak_fb;
  reg        product_leak_ref;
  reg        product_hold_ff;
  reg        product_hold_fb;
  reg [2:0]  write_chan;
  wire       history_bank;

  always @(posedge clk) begin
    if (advance & read_valid & (read_tap == 0)) begin
      select_start <= start;
      select_count <= count;
      select_mode <= mode;
      select_bank <= history_bank;
    end
  end

  // Pass 0 runs with a zero error, so the update writes the initial coefficients
  always @(posedge clk) begin
    if (advance & select_valid & (select_tap == 0))
      multiply_error <= start ? 16'd0 : {error_i, error_q};
  end

  always @(posedge clk) begin
    if (advance & multiply_valid & (multiply_tap == 0)) begin
      product_leak_ff <= leak_ff;
      product_leak_fb <= leak_fb;
      product_leak_ref <= leak_ref;
      product_hold_ff <= &step_ff;
      product_hold_fb <= &step_fb;
    end
  end

  always @(posedge clk) begin
    if (advance & product_valid & (product_tap == 0)) begin
      accumulate_step_ff <= step_ff;
      accumulate_step_fb <= step_fb;
    end
  end

  // Leak and hold of the tap entering the accumulate stage. They are picked by tap kind a
  // stage early so that the leak adder and the gradient's clear in the update start from
  // registers. Step code 15 holds the taps of its kind: the pass adds no gradient to them.
  // The reference tap takes its own leak flag, which is the FF one at MU_FF 10 and below.
  reg  accumulate_leak;
  reg  accumulate_hold;
  wire product_reference = (INDEX == REFERENCE_LANE) && (product_tap == REFERENCE_TAP);

  always @(posedge clk) begin
    if (advance & product_valid) begin
      accumulate_leak <= (product_tap >= R) ? product_leak_fb :
                         product_reference ? product_leak_ref : product_leak_ff;
      accumulate_hold <= (product_tap >= R) ? product_hold_fb : product_hold_ff;
    end
  end

  always @(posedge clk) begin
    if (advance & add_valid & (add_tap == 0))
      write_chan <= chan;
  end

  // History ring and operands
  wire [19:0] filter_operand;
  wire [19:0] update_operand;

  lane_history #(.LANES(LANES), .INDEX(INDEX)) u_history (
    .clk              (clk),
    .rst              (rst),
    .advance          (advance),
    .scan_en          (scan_en),
    .load             (pass_in_valid),
    .chan             (chan),
    .start            (start),
    .sample_head      (sample_head),
    .decision_head    (decision_head),
    .newer_sample_in  (incoming[47:28]),
    .older_sample_in  (incoming[27:8]),
    .decision_in      (incoming[7:0]),
    .newer_sample_out (newer_sample_out),
    .older_sample_out (older_sample_out),
    .decision_out     (decision_out),
    .bank             (history_bank),
    .select_valid     (select_valid),
    .select_tap       (select_tap),
    .select_start     (select_start),
    .select_count     (select_count),
    .select_mode      (select_mode),
    .select_bank      (select_bank),
    .filter_operand   (filter_operand),
    .update_operand   (update_operand)
  );

  // Coefficient reads: one word for every second tap, none in pass 0
  wire                    read_request_next = tap_active & ~tap[0] & ~read_start;
  reg                     read_request;
  reg  [ADDRESS_BITS-1:0] read_address;
  reg                     read_done;
  reg                     readback_read;
  reg                     write_request;
  reg  [ADDRESS_BITS-1:0] write_address;
  wire [63:0]             read_data;
  wire [63:0]             write_data;

  always @(posedge clk) begin
    if (rst)
      read_request <= 1'b0;
    else if (advance)
      read_request <= read_request_next;
  end

  always @(posedge clk) begin
    if (advance)
      read_address <= {read_chan, word(tap)};
  end

  // Readback takes a cycle in which the pass neither reads nor writes. A stall
  // freezes the pass, so a cycle found free stays free until the read is made.
  wire write_request_next = saturate_valid & saturate_tap[0];
  wire pass_reads_next = advance ? read_request_next : read_request;
  wire pass_writes_next = advance ? write_request_next : write_request;

  assign readback_fire = readback_read & advance;

  always @(posedge clk) begin
    if (rst)
      readback_read <= 1'b0;
    else
      readback_read <= readback_want & ~readback_fire & ~pass_reads_next & ~pass_writes_next;
  end

  // The word register takes the macro output in the first cycle that advances
  // after a read, pass or readback alike.
  always @(posedge clk) begin
    if (rst)
      read_done <= 1'b0;
    else if (advance)
      read_done <= read_request | readback_read;
  end

  coef_ram #(.LANES(LANES)) u_coefficients (
    .clk           (clk),
    .read          ((read_request | readback_read) & advance),
    .read_address  (readback_read ? readback_address : read_address),
    .read_data     (read_data),
    .write         (write_request & advance),
    .write_address (write_address),
    .write_data    (write_data)
  );

  lane_register #(.WIDTH(64)) u_word (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (advance & read_done),
    .d       (read_data),
    .q       (coefficient_word)
  );

  // Coefficient of the tap, chosen in the select stage so that the multiplier starts
  // from a register. The odd tap of a word is taken from the macro output as the word
  // register loads, and the even tap a cycle later from the word register, before a
  // readback can reload it.
  wire [31:0] stored = select_tap[0] ? coefficient_word[63:32] : read_data[31:0];
  wire        reference = (INDEX == REFERENCE_LANE) && (select_tap == REFERENCE_TAP);
  wire [31:0] coefficient_next = select_start ? (reference ? {16'd16384, 16'd0} : 32'd0) : stored;
  wire [31:0] coefficient;

  lane_register #(.WIDTH(32)) u_coefficient (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (advance & select_valid),
    .d       (coefficient_next),
    .q       (coefficient)
  );

  // Filter product, top 12 bits of the coefficient
  wire signed [22:0] product_i;
  wire signed [22:0] product_q;

  lane_multiplier #(.A_WIDTH(12), .CONJUGATE(0)) u_filter (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .load_partial (advance & multiply_valid),
    .load_product (advance & product_valid),
    .a_i          (coefficient[31:20]),
    .a_q          (coefficient[15:4]),
    .b_i          (filter_operand[19:10]),
    .b_q          (filter_operand[9:0]),
    .p_i          (product_i),
    .p_q          (product_q)
  );

  // Accumulate modulo 2^24
  wire [47:0] sum;
  wire [23:0] product_i_wide = {{1{product_i[22]}}, product_i};
  wire [23:0] product_q_wide = {{1{product_q[22]}}, product_q};
  wire        first_tap = (accumulate_tap == 0);
  wire [23:0] next_i = (first_tap ? 24'd0 : sum[47:24]) + product_i_wide;
  wire [23:0] next_q = (first_tap ? 24'd0 : sum[23:0]) + product_q_wide;

  // Cleared in reset, since the first-tap mask alone does not keep an unknown sum out of a
  // four-state simulation of the synthesized adder
  lane_register #(.WIDTH(48)) u_sum (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (advance & accumulate_valid),
    .d       (rst ? 48'd0 : {next_i, next_q}),
    .q       (sum)
  );

  always @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else if (advance)
      sum_valid <= accumulate_valid & (accumulate_tap == LAST_TAP);
  end

  assign sum_i = sum[47:24];
  assign sum_q = sum[23:0];
  assign sum_chan = write_chan;

  // Update gradient e(n-1) times the conjugate of the old operand
  wire signed [18:0] gradient_i;
  wire signed [18:0] gradient_q;

  lane_multiplier #(.A_WIDTH(8), .CONJUGATE(1)) u_gradient (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .load_partial (advance & multiply_valid),
    .load_product (advance & product_valid),
    .a_i          (multiply_error[15:8]),
    .a_q          (multiply_error[7:0]),
    .b_i          (update_operand[19:10]),
    .b_q          (update_operand[9:0]),
    .p_i          (gradient_i),
    .p_q          (gradient_q)
  );

  wire        accumulate_reference = (INDEX == REFERENCE_LANE) && (accumulate_tap == REFERENCE_TAP);
  wire [31:0] updated;

  lane_update u_update (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .load_first  (advance & multiply_valid),
    .load_second (advance & product_valid),
    .load_third  (advance & accumulate_valid),
    .load_sum    (advance & add_valid),
    .leak        (accumulate_leak),
    .hold        (accumulate_hold),
    .reference   (accumulate_reference),
    .coefficient (coefficient),
    .gradient_i  (gradient_i),
    .gradient_q  (gradient_q),
    .step_shift  ((accumulate_tap >= R) ? accumulate_step_fb : accumulate_step_ff),
    .updated     (updated)
  );

  // Coefficient write: the odd tap fills the low half, the even tap the high half
  // and starts the write
  lane_register #(.WIDTH(32)) u_write_low (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (advance & saturate_valid & ~saturate_tap[0]),
    .d       (updated),
    .q       (write_data[31:0])
  );

  lane_register #(.WIDTH(32)) u_write_high (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (advance & write_request_next),
    .d       (updated),
    .q       (write_data[63:32])
  );

  always @(posedge clk) begin
    if (rst)
      write_request <= 1'b0;
    else if (advance)
      write_request <= write_request_next;
  end

  always @(posedge clk) begin
    if (advance & write_request_next)
      write_address <= {write_chan, word(saturate_tap)};
  end

endmodule
