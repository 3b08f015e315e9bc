// Register file on core_clk. A request from the AHB slave is seen through a two-flop
// synchronizer, its held address and data are captured, and the access is performed in the
// next cycle before hs_ack rises. hs_ack then stays high, with hs_rdata and hs_error held, until
// the request is seen low. After a core reset, core_in_reset stays high until a guard time has
// passed and the request is seen low, so a request left open across the reset is never performed.
module reg_file #(
  parameter LANES = 3
) (
  input  wire              clk,
  input  wire              rst,
  input  wire              scan_en,
  input  wire              hs_req,
  input  wire              hs_write,
  input  wire [11:0]       hs_addr,
  input  wire [31:0]       hs_wdata,
  output wire              hs_ack,
  output wire [31:0]       hs_rdata,
  output wire              hs_error,
  output wire              core_in_reset,
  output wire [7:0]        chan_enable,
  output wire [7:0]        start_request,
  output wire [7:0]        cfg_mode,
  output wire [8*22-1:0]   cfg_step,
  output wire [8*16-1:0]   cfg_gain,
  output wire [8*32-1:0]   cfg_mse_thr,
  output wire [8*8-1:0]    cfg_settle,
  input  wire [7:0]        chan_active,
  input  wire [7:0]        chan_locked,
  input  wire [7:0]        chan_start_pending,
  input  wire [8*16-1:0]   chan_mse,
  input  wire [7:0]        chan_inflight_next,
  output wire [7:0]        chan_freeze,
  output wire [7:0]        chan_frozen,
  output wire              rb_req,
  output wire [2:0]        rb_chan,
  output wire              rb_bank,
  output wire [4:0]        rb_tap,
  input  wire              rb_done,
  input  wire [31:0]       rb_data
);

  // Reset values
  localparam        RESET_MODE        = 1'b1;
  localparam [21:0] RESET_STEP        = 22'h266666;
  localparam [3:0]  RESET_MU_FF       = 4'd10;
  localparam [3:0]  RESET_MU_FB       = 4'd11;
  localparam [3:0]  RESET_KP          = 4'd1;
  localparam [3:0]  RESET_KI          = 4'd10;
  localparam [15:0] RESET_LOCK_THR    = 16'd160;
  localparam [15:0] RESET_RESTART_THR = 16'd1200;
  localparam [7:0]  RESET_SETTLE      = 8'd160;

  localparam [31:0] BLOCK_ID = 32'h4F455131;
  localparam [7:0]  CHANNELS = 8'd8;
  localparam [7:0]  LANE_COUNT = LANES;

  // A request that the slave raised just before it saw core_in_reset is dropped at most four
  // hclk cycles after core_in_reset rises, and we see it low four core cycles later (14 ns in
  // all). core_in_reset is held for 15 cycles after rst, 19 ns from its rise, before the request
  // is looked at, so a request that the slave ends with ERROR is never performed here. This
  // holds for any hclk period up to 3.75 core periods.
  localparam [3:0] GUARD_CYCLES = 4'd15;

  // Request crossing
  wire request_seen;

  sync_2ff u_sync_request (
    .clk (clk),
    .rst (1'b0),
    .d   (hs_req),
    .q   (request_seen)
  );

  reg       in_reset;
  reg [3:0] guard;

  always @(posedge clk) begin
    if (rst) begin
      in_reset <= 1'b1;
      guard <= GUARD_CYCLES;
    end else begin
      if (guard != 4'd0)
        guard <= guard - 4'd1;
      if ((guard == 4'd0) & ~request_seen)
        in_reset <= 1'b0;
    end
  end

  // Handshake
  reg pending;
  reg ack;

  wire take = request_seen & ~in_reset & ~pending & ~ack;

  always @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      ack <= 1'b0;
    end else begin
      pending <= take;
      if (pending)
        ack <= 1'b1;
      else if (~request_seen)
        ack <= 1'b0;
    end
  end

  // Captured request
  wire capture_clock;
  reg        request_write;
  reg [9:0]  request_word;
  reg [31:0] request_wdata;

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always @(posedge capture_clock) begin
    request_write <= hs_write;
    request_word <= hs_addr[11:2];
    request_wdata <= hs_wdata;
  end

  // Decode
  wire [2:0] offset = request_word[2:0];
  wire [2:0] channel = request_word[5:3];
  wire global_select = (request_word[9:3] == 7'd0);
  wire channel_select = (request_word[9:6] == 4'd1);
  wire config_select = channel_select & (offset < 3'd5);
  wire mapped = global_select | (channel_select & (offset < 3'd6));

  wire [7:0] active = chan_active | chan_enable;
  wire tap_invalid = global_select & (offset == 3'd4) & (request_wdata[12:8] > 5'd23);
  wire config_locked = config_select & active[channel];
  wire request_error = ~mapped | (request_write & (config_locked | tap_invalid));

  wire perform_write = pending & request_write & ~request_error;
  wire global_write = perform_write & global_select;
  wire channel_write = perform_write & channel_select;

  // Channel enable and start pulses
  reg [7:0] enable;
  reg [7:0] start;

  always @(posedge clk) begin
    if (rst) begin
      enable <= 8'd0;
      start <= 8'd0;
    end else begin
      if (global_write & (offset == 3'd3)) begin
        enable <= request_wdata[7:0];
        start <= request_wdata[7:0] & ~enable;
      end else begin
        start <= 8'd0;
      end
    end
  end

  // Adaptation freeze. The applied bits hold the freeze state that each channel's symbols in
  // flight issued with: they follow the freeze bits while the channel has no symbol in flight and
  // hold through a pass, so a write never changes the error of a pass that has issued. The
  // scheduler gates the broadcast error with them, and the settled bits read freeze & applied.
  // They take the in-flight flags' next state, since channel 7's flag net reaches M6 in the release
  // layout, which the change in metal keeps.
  reg  [7:0] freeze;
  reg  [7:0] applied;
  wire [7:0] freeze_next = rst ? 8'd0 : (global_write & (offset == 3'd7)) ? request_wdata[7:0] : freeze;

  always @(posedge clk) begin
    freeze <= freeze_next;
  end

  always @(posedge clk) begin
    applied <= (chan_inflight_next & applied) | (~chan_inflight_next & freeze);
  end

  // Coefficient readback
  reg [2:0] command_channel;
  reg [4:0] command_tap;
  reg       command_bank;
  reg [2:0] read_channel;
  reg [4:0] read_tap;
  reg       read_bank;
  reg       read_open;
  reg       replace;
  reg       done;

  wire command_write = global_write & (offset == 3'd4);
  wire finish_readback = rb_done & ~replace;

  // A command written while a readback is open waits until the open one is answered, so the
  // request fields never change between the equalizer's read and its rb_done.
  always @(posedge clk) begin
    if (rst) begin
      command_channel <= 3'd0;
      command_tap <= 5'd0;
      command_bank <= 1'b0;
      read_channel <= 3'd0;
      read_tap <= 5'd0;
      read_bank <= 1'b0;
      read_open <= 1'b0;
      replace <= 1'b0;
      done <= 1'b0;
    end else if (command_write) begin
      command_channel <= request_wdata[2:0];
      command_tap <= request_wdata[12:8];
      command_bank <= request_wdata[16];
      done <= 1'b0;
      read_open <= 1'b1;
      replace <= read_open & ~rb_done;
      if (~read_open | rb_done) begin
        read_channel <= request_wdata[2:0];
        read_tap <= request_wdata[12:8];
        read_bank <= request_wdata[16];
      end
    end else if (rb_done) begin
      replace <= 1'b0;
      if (replace) begin
        read_channel <= command_channel;
        read_tap <= command_tap;
        read_bank <= command_bank;
      end else begin
        read_open <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  wire readback_clock;
  reg [31:0] readback_data;

  clock_gate u_gate_readback (
    .clk         (clk),
    .enable      ((finish_readback & ~command_write) | rst),
    .test_enable (scan_en),
    .gated_clk   (readback_clock)
  );

  always @(posedge readback_clock) begin
    if (rst)
      readback_data <= 32'd0;
    else
      readback_data <= rb_data;
  end

  // Channel configuration, two clock-gated groups per channel
  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : channel_config
      wire selected = channel_write & (channel == c);
      wire write_mode = selected & (offset == 3'd0);
      wire write_step = selected & (offset == 3'd1);
      wire write_gain = selected & (offset == 3'd2);
      wire write_threshold = selected & (offset == 3'd3);
      wire write_settle = selected & (offset == 3'd4);

      // Mode, step and gains
      wire loop_clock;
      reg        mode;
      reg [21:0] step;
      reg [15:0] gain;

      clock_gate u_gate_loop (
        .clk         (clk),
        .enable      (write_mode | write_step | write_gain | rst),
        .test_enable (scan_en),
        .gated_clk   (loop_clock)
      );

      always @(posedge loop_clock) begin
        if (rst) begin
          mode <= RESET_MODE;
          step <= RESET_STEP;
          gain <= {RESET_KI, RESET_KP, RESET_MU_FB, RESET_MU_FF};
        end else begin
          if (write_mode)
            mode <= request_wdata[0];
          // A step below one sample would let the NCO run backwards through the ring
          if (write_step)
            step <= (request_wdata[21:20] == 2'd0) ? 22'h100000 : request_wdata[21:0];
          if (write_gain)
            gain <= request_wdata[15:0];
        end
      end

      // Lock and restart thresholds, settle count
      wire monitor_clock;
      reg [31:0] threshold;
      reg [7:0]  settle;

      clock_gate u_gate_monitor (
        .clk         (clk),
        .enable      (write_threshold | write_settle | rst),
        .test_enable (scan_en),
        .gated_clk   (monitor_clock)
      );

      always @(posedge monitor_clock) begin
        if (rst) begin
          threshold <= {RESET_RESTART_THR, RESET_LOCK_THR};
          settle <= RESET_SETTLE;
        end else begin
          if (write_threshold)
            threshold <= request_wdata;
          if (write_settle)
            settle <= request_wdata[7:0];
        end
      end

      assign cfg_mode[c] = mode;
      assign cfg_step[c*22 +: 22] = step;
      assign cfg_gain[c*16 +: 16] = gain;
      assign cfg_mse_thr[c*32 +: 32] = threshold;
      assign cfg_settle[c*8 +: 8] = settle;
    end
  endgenerate

  // Read data
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (global_select) begin
      case (offset)
        3'd0: read_value = BLOCK_ID;
        3'd1: read_value = {15'd0, 1'b1, CHANNELS, LANE_COUNT};
        3'd2: read_value = {8'd0, chan_start_pending, chan_locked, active};
        3'd3: read_value = {24'd0, enable};
        3'd4: read_value = {15'd0, command_bank, 3'd0, command_tap, 5'd0, command_channel};
        3'd5: read_value = {31'd0, done};
        3'd6: read_value = readback_data;
        default: read_value = {16'd0, freeze & applied, freeze};
      endcase
    end else if (channel_select) begin
      case (offset)
        3'd0: read_value = {31'd0, cfg_mode[channel]};
        3'd1: read_value = {10'd0, cfg_step[channel*22 +: 22]};
        3'd2: read_value = {16'd0, cfg_gain[channel*16 +: 16]};
        3'd3: read_value = cfg_mse_thr[channel*32 +: 32];
        3'd4: read_value = {24'd0, cfg_settle[channel*8 +: 8]};
        3'd5: read_value = {16'd0, chan_mse[channel*16 +: 16]};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Response, held while hs_ack is high. It has no reset: a core reset must not change data
  // that the slave may be sampling on an acknowledge that rose just before the reset.
  wire response_clock;
  reg [31:0] response_data;
  reg        response_error;

  clock_gate u_gate_response (
    .clk         (clk),
    .enable      (pending),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always @(posedge response_clock) begin
    response_data <= read_value;
    response_error <= request_error;
  end

  assign hs_ack = ack;
  assign hs_rdata = response_data;
  assign hs_error = response_error;
  assign core_in_reset = in_reset;
  assign chan_enable = enable;
  assign chan_freeze = freeze;
  assign chan_frozen = applied;
  assign start_request = start;
  assign rb_req = read_open;
  assign rb_chan = read_channel;
  assign rb_bank = read_bank;
  assign rb_tap = read_tap;

endmodule
