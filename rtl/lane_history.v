// History ring of one lane. A pass reads the lane's R words of the channel, oldest
// sample first, into a sample buffer and a decision buffer indexed by delay. The lane
// takes its operands from there, hands its two oldest samples and its oldest decision
// to the next lane, and writes the new entries back into the slots they free. The
// decision buffer has two banks because the next pass loads it while this pass is
// still filtering with it.
module lane_history #(
  parameter LANES = 3,
  parameter INDEX = 0,
  parameter RING_BITS = $clog2(24 / LANES),
  parameter STEP_BITS = $clog2(48 / LANES)
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 advance,
  input  wire                 scan_en,

  // Pass, from the lane's pass register
  input  wire                 load,
  input  wire [2:0]           chan,
  input  wire                 start,
  input  wire [RING_BITS-1:0] sample_head,
  input  wire [RING_BITS-1:0] decision_head,

  // New entries in, oldest entries out
  input  wire [19:0]          newer_sample_in,
  input  wire [19:0]          older_sample_in,
  input  wire [7:0]           decision_in,
  output wire [19:0]          newer_sample_out,
  output wire [19:0]          older_sample_out,
  output wire [7:0]           decision_out,
  output wire                 bank,

  // Operand selection for one tap
  input  wire                 select_valid,
  input  wire [STEP_BITS-1:0] select_tap,
  input  wire                 select_start,
  input  wire [7:0]           select_count,
  input  wire                 select_mode,
  input  wire                 select_bank,
  output wire [19:0]          filter_operand,
  output wire [19:0]          update_operand
);

  localparam R = 24 / LANES;
  localparam LAST_STEP = R + 4;

  function [RING_BITS-1:0] ring;
    input [STEP_BITS:0] value;
    begin
      ring = (value >= R) ? value - R : value;
    end
  endfunction

  function [9:0] level;
    input [3:0] code;
    input       mode;
    begin
      if (mode)
        level = {~code[3], ~code[3], code[2:0], 1'b1, 4'd0};
      else
        level = {~code[2], ~code[2], code[1:0], 1'b1, 5'd0};
    end
  endfunction

  // Step counter, one step per cycle from the load on
  reg                 active;
  reg [STEP_BITS-1:0] step;

  always @(posedge clk) begin
    if (rst)
      active <= 1'b0;
    else if (advance) begin
      if (load)
        active <= 1'b1;
      else if (step == LAST_STEP)
        active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst)
      step <= 0;
    else if (advance) begin
      if (load)
        step <= 0;
      else if (active)
        step <= step + 1'b1;
    end
  end

  reg load_bank;

  always @(posedge clk) begin
    if (rst)
      load_bank <= 1'b0;
    else if (advance & load)
      load_bank <= ~load_bank;
  end

  assign bank = load_bank;

  // Slots of the pass
  wire [STEP_BITS:0]   sample_head_wide = sample_head;
  wire [STEP_BITS:0]   decision_head_wide = decision_head;
  wire [RING_BITS-1:0] read_slot = ring(sample_head_wide + 1'b1 + step);
  wire [RING_BITS-1:0] newer_slot = ring(sample_head_wide + 2'd2);
  wire [RING_BITS-1:0] older_slot = ring(sample_head_wide + 1'b1);
  wire [RING_BITS-1:0] decision_slot = ring(decision_head_wide + 1'b1);
  wire                 decision_shared = (decision_slot == newer_slot) | (decision_slot == older_slot);
  wire                 read_slot_new = (read_slot == newer_slot) | (read_slot == older_slot) | (read_slot == decision_slot);

  // Steps 0 to R-1 read the ring, oldest sample first. In pass 0 they write zero to
  // every slot that no new entry takes, and the write-back steps fill the rest.
  wire                 reading = active & (step < R);
  wire                 newer_step = active & (step == R + 2);
  wire                 older_step = active & (step == R + 3);
  wire                 decision_step = active & (step == R + 4) & ~decision_shared;
  wire                 writing_back = newer_step | older_step | decision_step;
  wire [RING_BITS-1:0] write_slot = newer_step ? newer_slot : older_step ? older_slot : decision_slot;

  // Buffers, indexed by delay
  wire [20*R-1:0] sample_buffer;
  wire [16*R-1:0] decision_buffer;
  wire [47:0]     forward;
  wire [19:0]     newer_sample = forward[47:28];
  wire [19:0]     older_sample = forward[27:8];
  wire [7:0]      decision = forward[7:0];

  // Write-back word
  wire [RING_BITS-1:0] kept_sample_delay = ring(sample_head + R - write_slot);
  wire [RING_BITS-1:0] kept_decision_delay = ring(decision_head + R - write_slot);
  wire [19:0]          kept_sample = start ? 20'd0 : sample_buffer[20*kept_sample_delay +: 20];
  wire [7:0]           kept_decision = start ? 8'd0 : decision_buffer[8*(R*load_bank + kept_decision_delay) +: 8];
  wire [19:0]          written_sample = (write_slot == newer_slot) ? newer_sample : (write_slot == older_slot) ? older_sample : kept_sample;
  wire [7:0]           written_decision = (write_slot == decision_slot) ? decision : kept_decision;

  // Macro port, registered in front of the pins
  reg                  access;
  reg                  access_write;
  reg  [RING_BITS+2:0] access_address;
  wire [27:0]          access_data;
  wire [27:0]          read_data;

  always @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
      access_write <= 1'b0;
    end else if (advance) begin
      access <= (reading & ~(start & read_slot_new)) | writing_back;
      access_write <= (reading & start) | writing_back;
    end
  end

  always @(posedge clk) begin
    if (advance)
      access_address <= {chan, reading ? read_slot : write_slot};
  end

  lane_register #(.WIDTH(28)) u_access_data (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (advance & active & (reading | writing_back)),
    .d       (reading ? 28'd0 : {written_sample, written_decision}),
    .q       (access_data)
  );

  lane_history_ram #(.LANES(LANES)) u_ram (
    .clk        (clk),
    .enable     (access & advance),
    .write      (access_write),
    .address    (access_address),
    .write_data (access_data),
    .read_data  (read_data)
  );

  // A read reaches the buffers two cycles after its step
  reg                 issued;
  reg                 arriving;
  reg [RING_BITS-1:0] issued_delay;
  reg [RING_BITS-1:0] issued_decision_delay;
  reg [RING_BITS-1:0] arriving_delay;
  reg [RING_BITS-1:0] arriving_decision_delay;

  always @(posedge clk) begin
    if (rst) begin
      issued <= 1'b0;
      arriving <= 1'b0;
    end else if (advance) begin
      issued <= reading & ~start;
      arriving <= issued;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      issued_delay <= R - 1 - step;
      issued_decision_delay <= ring(decision_head + R - read_slot);
      arriving_delay <= issued_delay;
      arriving_decision_delay <= issued_decision_delay;
    end
  end

  genvar m;

  generate
    for (m = 0; m < R; m = m + 1) begin : delay
      lane_register #(.WIDTH(20)) u_sample (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .enable  (advance & arriving & (arriving_delay == m)),
        .d       (read_data[27:8]),
        .q       (sample_buffer[20*m +: 20])
      );

      lane_register #(.WIDTH(8)) u_decision_bank0 (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .enable  (advance & arriving & ~load_bank & (arriving_decision_delay == m)),
        .d       (read_data[7:0]),
        .q       (decision_buffer[8*m +: 8])
      );

      lane_register #(.WIDTH(8)) u_decision_bank1 (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .enable  (advance & arriving & load_bank & (arriving_decision_delay == m)),
        .d       (read_data[7:0]),
        .q       (decision_buffer[8*(R+m) +: 8])
      );
    end
  endgenerate

  // Entries from the lane before, taken once its buffers are complete. In pass 0
  // that lane has no history, so only lane 0's new samples are kept.
  wire [47:0] incoming = (INDEX != 0 && start) ? 48'd0 : {newer_sample_in, older_sample_in, decision_in};

  lane_register #(.WIDTH(48)) u_forward (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (advance & active & (step == R + 1)),
    .d       (incoming),
    .q       (forward)
  );

  assign newer_sample_out = sample_buffer[20*(R-2) +: 20];
  assign older_sample_out = sample_buffer[20*(R-1) +: 20];
  assign decision_out = decision_buffer[8*(R*load_bank + R - 1) +: 8];

  // Operands of one tap. Taps run from the oldest local delay down, feedforward
  // first, so tap t has local delay R-1-t in its bank.
  wire                 feedback = (select_tap >= R);
  wire [RING_BITS-1:0] local_delay = feedback ? 2*R - 1 - select_tap : R - 1 - select_tap;
  wire [4:0]           global_delay = INDEX * R + local_delay;

  wire [19:0] shifted_sample = (local_delay >= 2) ? (select_start ? 20'd0 : sample_buffer[20*(local_delay-2) +: 20])
                             : (local_delay == 1) ? older_sample : newer_sample;
  wire [19:0] old_sample = select_start ? 20'd0 : sample_buffer[20*local_delay +: 20];

  wire [7:0] shifted_code = (local_delay >= 1) ? decision_buffer[8*(R*select_bank + local_delay - 1) +: 8] : decision;
  wire [7:0] old_code = decision_buffer[8*(R*select_bank + local_delay) +: 8];

  // A decision exists only for delays below the count, and one pass earlier for
  // the update
  wire        shifted_known = (select_count > global_delay);
  wire        old_known = (select_count > global_delay + 1);
  wire [19:0] shifted_decision = shifted_known ? {level(shifted_code[7:4], select_mode), level(shifted_code[3:0], select_mode)} : 20'd0;
  wire [19:0] old_decision = old_known ? {level(old_code[7:4], select_mode), level(old_code[3:0], select_mode)} : 20'd0;

  lane_register #(.WIDTH(40)) u_operand (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .enable  (advance & select_valid),
    .d       ({feedback ? shifted_decision : shifted_sample, feedback ? old_decision : old_sample}),
    .q       ({filter_operand, update_operand})
  );

endmodule
