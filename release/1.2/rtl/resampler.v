// Polyphase resampler. After each issue it reads both history macros for eight
// cycles, one even and one odd ring sample per cycle, so that four cycles cover
// the window of A and four the window of B. Each pair of taps is multiplied in
// two stages and accumulated, then A and B are rounded, saturated to 10 bits
// and handed to the equalizer together with the slot's fields.
module resampler (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        advance,

  // Issue
  input  wire        issue_valid,
  input  wire [2:0]  issue_chan,
  input  wire [23:0] issue_tau,
  input  wire [20:0] issue_half_step,
  input  wire [7:0]  issue_count,
  input  wire        issue_mode,
  input  wire [3:0]  issue_step_ff,
  input  wire [3:0]  issue_step_fb,
  input  wire [7:0]  issue_error_i,
  input  wire [7:0]  issue_error_q,
  input  wire        issue_leak_ff,
  input  wire        issue_leak_fb,
  input  wire        issue_leak_ref,
  input  wire [3:0]  issue_code_i,
  input  wire [3:0]  issue_code_q,

  // History write from the input buffer
  input  wire        history_write,
  input  wire        history_odd,
  input  wire [5:0]  history_address,
  input  wire [20:0] history_data,

  // Pass to the equalizer
  output reg         pass_valid,
  output wire [2:0]  pass_chan,
  output wire        pass_start,
  output wire [7:0]  pass_count,
  output wire        pass_mode,
  output wire [3:0]  pass_step_ff,
  output wire [3:0]  pass_step_fb,
  output wire [7:0]  pass_err_i,
  output wire [7:0]  pass_err_q,
  output wire        pass_leak_ff,
  output wire        pass_leak_fb,
  output wire        pass_leak_ref,
  output wire [3:0]  pass_dec_i,
  output wire [3:0]  pass_dec_q,
  output wire [9:0]  pass_a_i,
  output wire [9:0]  pass_a_q,
  output wire [9:0]  pass_b_i,
  output wire [9:0]  pass_b_q
);

  // Read step of the history, 0 to 7 while reading
  reg       reading;
  reg [2:0] read_step;

  // Windows of the issued symbol. The window of B starts at tau + h, which is
  // added in two cycles: the carry out of the low 15 bits first, then the top.
  // The issue fields hold until the next pick, so the second cycle reads them too.
  wire       window_clock;
  reg  [3:0] window_start;
  reg  [4:0] phase_a;
  reg        low_carry;

  wire [15:0] low_sum = {1'b0, issue_tau[14:0]} + {1'b0, issue_half_step[14:0]};

  clock_gate u_gate_window (
    .clk         (clk),
    .enable      (advance & issue_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always @(posedge window_clock) begin
    window_start <= issue_tau[23:20];
    phase_a <= issue_tau[19:15];
    low_carry <= low_sum[15];
  end

  wire       later_clock;
  reg  [1:0] offset_b;
  reg  [4:0] phase_b;

  wire [6:0] later = {2'b00, issue_tau[19:15]} + {1'b0, issue_half_step[20:15]} + {6'd0, low_carry};

  clock_gate u_gate_later (
    .clk         (clk),
    .enable      (advance & reading & (read_step == 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (later_clock)
  );

  always @(posedge later_clock) begin
    offset_b <= later[6:5];
    phase_b <= later[4:0];
  end

  wire [3:0] start_b = window_start + {2'b00, offset_b};

  // Read addresses, one step per cycle
  reg [5:0] address_even;
  reg [5:0] address_odd;

  wire [2:0] next_step = issue_valid ? 3'd0 : read_step + 3'd1;
  wire [3:0] next_start = issue_valid ? issue_tau[23:20] : (next_step[2] ? start_b : window_start);
  wire [2:0] next_odd = next_start[3:1] + {1'b0, next_step[1:0]};
  wire [2:0] next_even = next_odd + {2'b00, next_start[0]};

  always @(posedge clk) begin
    if (rst)
      reading <= 1'b0;
    else if (advance)
      reading <= issue_valid | (reading & (read_step != 3'd7));
  end

  wire address_clock;

  clock_gate u_gate_address (
    .clk         (clk),
    .enable      (advance & (issue_valid | reading)),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always @(posedge address_clock) begin
    read_step <= next_step;
    address_even <= {issue_chan, next_even};
    address_odd <= {issue_chan, next_odd};
  end

  // History macros
  wire [20:0] even_data;
  wire [20:0] odd_data;

  sample_ram u_even (
    .clk        (clk),
    .rst        (rst),
    .advance    (advance),
    .read       (reading),
    .write      (history_write & ~history_odd),
    .address    (reading ? address_even : history_address),
    .write_data (history_data),
    .read_data  (even_data)
  );

  sample_ram u_odd (
    .clk        (clk),
    .rst        (rst),
    .advance    (advance),
    .read       (reading),
    .write      (history_write & history_odd),
    .address    (reading ? address_odd : history_address),
    .write_data (history_data),
    .read_data  (odd_data)
  );

  // Step tags along the datapath
  reg       data_valid;
  reg [2:0] data_step;
  reg       operand_valid;
  reg [2:0] operand_step;
  reg       partial_valid;
  reg [2:0] partial_step;
  reg       product_valid;
  reg [2:0] product_step;
  reg       pair_valid;
  reg [2:0] pair_step;
  reg       sum_valid;
  reg [2:0] sum_step;

  always @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else if (advance) begin
      data_valid <= reading;
      operand_valid <= data_valid;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
      pair_valid <= product_valid;
      sum_valid <= pair_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      data_step <= read_step;
      operand_step <= data_step;
      partial_step <= operand_step;
      product_step <= partial_step;
      pair_step <= product_step;
      sum_step <= pair_step;
    end
  end

  // Macro outputs and table taps
  wire samples_clock;
  reg [19:0] sample_even;
  reg [19:0] sample_odd;

  clock_gate u_gate_samples (
    .clk         (clk),
    .enable      (advance & data_valid),
    .test_enable (scan_en),
    .gated_clk   (samples_clock)
  );

  always @(posedge samples_clock) begin
    sample_even <= even_data[19:0];
    sample_odd <= odd_data[19:0];
  end

  wire signed [11:0] table_even;
  wire signed [11:0] table_odd;

  resampler_table u_table (
    .phase    (data_step[2] ? phase_b : phase_a),
    .pair     (data_step[1:0]),
    .tap_even (table_even),
    .tap_odd  (table_odd)
  );

  // The even tap belongs to the sample at the window start's parity, so for an
  // odd start the taps are crossed here rather than the macro outputs.
  wire swap = data_step[2] ? start_b[0] : window_start[0];

  wire taps_clock;
  reg signed [11:0] coef_even;
  reg signed [11:0] coef_odd;

  clock_gate u_gate_taps (
    .clk         (clk),
    .enable      (advance & data_valid),
    .test_enable (scan_en),
    .gated_clk   (taps_clock)
  );

  always @(posedge taps_clock) begin
    coef_even <= swap ? table_odd : table_even;
    coef_odd <= swap ? table_even : table_odd;
  end

  // Products
  wire signed [21:0] product_even_i;
  wire signed [21:0] product_even_q;
  wire signed [21:0] product_odd_i;
  wire signed [21:0] product_odd_q;

  wire load_partial = advance & operand_valid;
  wire load_product = advance & partial_valid;

  split_multiplier #(.A_WIDTH(12), .B_WIDTH(10), .LOW_WIDTH(5)) u_multiply_even_i (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_partial (load_partial),
    .load_product (load_product),
    .a            (coef_even),
    .b            (sample_even[19:10]),
    .product      (product_even_i)
  );

  split_multiplier #(.A_WIDTH(12), .B_WIDTH(10), .LOW_WIDTH(5)) u_multiply_even_q (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_partial (load_partial),
    .load_product (load_product),
    .a            (coef_even),
    .b            (sample_even[9:0]),
    .product      (product_even_q)
  );

  split_multiplier #(.A_WIDTH(12), .B_WIDTH(10), .LOW_WIDTH(5)) u_multiply_odd_i (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_partial (load_partial),
    .load_product (load_product),
    .a            (coef_odd),
    .b            (sample_odd[19:10]),
    .product      (product_odd_i)
  );

  split_multiplier #(.A_WIDTH(12), .B_WIDTH(10), .LOW_WIDTH(5)) u_multiply_odd_q (
    .clk          (clk),
    .scan_en      (scan_en),
    .load_partial (load_partial),
    .load_product (load_product),
    .a            (coef_odd),
    .b            (sample_odd[9:0]),
    .product      (product_odd_q)
  );

  // Sum of the pair, then accumulation over the four pairs of a window
  wire pair_clock;
  reg signed [22:0] pair_i;
  reg signed [22:0] pair_q;

  clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (advance & product_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  always @(posedge pair_clock) begin
    pair_i <= product_even_i + product_odd_i;
    pair_q <= product_even_q + product_odd_q;
  end

  wire sum_clock;
  reg signed [23:0] sum_i;
  reg signed [23:0] sum_q;

  wire window_first = (pair_step[1:0] == 2'd0);

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (advance & pair_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always @(posedge sum_clock) begin
    sum_i <= (window_first ? 24'sd0 : sum_i) + pair_i;
    sum_q <= (window_first ? 24'sd0 : sum_q) + pair_q;
  end

  // Round and saturate
  wire signed [12:0] scaled_i = (sum_i + 24'sd1024) >>> 11;
  wire signed [12:0] scaled_q = (sum_q + 24'sd1024) >>> 11;
  wire        [9:0]  rounded_i;
  wire        [9:0]  rounded_q;

  assign rounded_i = (scaled_i > 13'sd511) ? 10'h1FF : (scaled_i < -13'sd512) ? 10'h200 : scaled_i[9:0];
  assign rounded_q = (scaled_q > 13'sd511) ? 10'h1FF : (scaled_q < -13'sd512) ? 10'h200 : scaled_q[9:0];

  wire window_done = sum_valid & (sum_step[1:0] == 2'd3);

  wire a_clock;
  reg [9:0] a_i;
  reg [9:0] a_q;

  clock_gate u_gate_a (
    .clk         (clk),
    .enable      (advance & window_done & ~sum_step[2]),
    .test_enable (scan_en),
    .gated_clk   (a_clock)
  );

  always @(posedge a_clock) begin
    a_i <= rounded_i;
    a_q <= rounded_q;
  end

  // Slot fields, taken from the issue while the reads run
  wire fields_clock;
  reg [2:0] field_chan;
  reg [7:0] field_count;
  reg       field_mode;
  reg [3:0] field_step_ff;
  reg [3:0] field_step_fb;
  reg [7:0] field_error_i;
  reg [7:0] field_error_q;
  reg       field_leak_ff;
  reg       field_leak_fb;
  reg       field_leak_ref;
  reg [3:0] field_code_i;
  reg [3:0] field_code_q;

  clock_gate u_gate_fields (
    .clk         (clk),
    .enable      (advance & reading & (read_step == 3'd3)),
    .test_enable (scan_en),
    .gated_clk   (fields_clock)
  );

  always @(posedge fields_clock) begin
    field_chan <= issue_chan;
    field_count <= issue_count;
    field_mode <= issue_mode;
    field_step_ff <= issue_step_ff;
    field_step_fb <= issue_step_fb;
    field_error_i <= issue_error_i;
    field_error_q <= issue_error_q;
    field_leak_ff <= issue_leak_ff;
    field_leak_fb <= issue_leak_fb;
    field_leak_ref <= issue_leak_ref;
    field_code_i <= issue_code_i;
    field_code_q <= issue_code_q;
  end

  // Pass registers
  wire pass_load = advance & window_done & sum_step[2];

  always @(posedge clk) begin
    if (rst)
      pass_valid <= 1'b0;
    else if (advance)
      pass_valid <= window_done & sum_step[2];
  end

  wire pass_samples_clock;
  wire pass_fields_clock;
  reg [9:0] pass_a_i_q;
  reg [9:0] pass_a_q_q;
  reg [9:0] pass_b_i_q;
  reg [9:0] pass_b_q_q;
  reg [46:0] pass_fields;

  clock_gate u_gate_pass_samples (
    .clk         (clk),
    .enable      (pass_load),
    .test_enable (scan_en),
    .gated_clk   (pass_samples_clock)
  );

  clock_gate u_gate_pass_fields (
    .clk         (clk),
    .enable      (pass_load),
    .test_enable (scan_en),
    .gated_clk   (pass_fields_clock)
  );

  always @(posedge pass_samples_clock) begin
    pass_a_i_q <= a_i;
    pass_a_q_q <= a_q;
    pass_b_i_q <= rounded_i;
    pass_b_q_q <= rounded_q;
  end

  always @(posedge pass_fields_clock) begin
    pass_fields <= {
      field_chan,
      field_count,
      field_mode,
      field_step_ff,
      field_step_fb,
      field_error_i,
      field_error_q,
      field_leak_ff,
      field_leak_fb,
      field_leak_ref,
      field_code_i,
      field_code_q
    };
  end

  assign {
    pass_chan,
    pass_count,
    pass_mode,
    pass_step_ff,
    pass_step_fb,
    pass_err_i,
    pass_err_q,
    pass_leak_ff,
    pass_leak_fb,
    pass_leak_ref,
    pass_dec_i,
    pass_dec_q
  } = pass_fields;

  assign pass_start = (pass_count == 8'd0);
  assign pass_a_i = pass_a_i_q;
  assign pass_a_q = pass_a_q_q;
  assign pass_b_i = pass_b_i_q;
  assign pass_b_q = pass_b_q_q;

endmodule
