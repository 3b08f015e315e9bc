// Unit testbench of the register side: ahb_slave, reg_file and core_reset on two clocks
`timescale 1ns/1ps

module bus_tb #(
  parameter LANES = 2
);

  // Run options
  string       test_name;
  int unsigned seed;
  int          phase_ps;
  int          core_period_ps;
  int          hclk_period_ps;

  // Clocks
  logic hclk = 1'b0;
  logic core_clk = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("phase_ps=%d", phase_ps))
      phase_ps = 200;
    if (!$value$plusargs("core_ps=%d", core_period_ps))
      core_period_ps = 1000;
    if (!$value$plusargs("hclk_ps=%d", hclk_period_ps))
      hclk_period_ps = 2500;
    fork
      forever begin
        hclk = 1'b1;
        #(hclk_period_ps / 2000.0);
        hclk = 1'b0;
        #(hclk_period_ps / 2000.0);
      end
      begin
        #(phase_ps / 1000.0);
        forever begin
          core_clk = 1'b1;
          #(core_period_ps / 2000.0);
          core_clk = 1'b0;
          #(core_period_ps / 2000.0);
        end
      end
    join_none
  end

  // Design under test
  logic        hresetn = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  wire         hready;
  wire         hreadyout;
  wire [31:0]  hrdata;
  wire         hresp;

  wire         hs_req;
  wire         hs_write;
  wire [11:0]  hs_addr;
  wire [31:0]  hs_wdata;
  wire         hs_ack;
  wire [31:0]  hs_rdata;
  wire         hs_error;
  wire         core_in_reset;
  wire         rst;

  wire [7:0]      chan_enable;
  wire [7:0]      start_request;
  wire [7:0]      cfg_mode;
  wire [8*22-1:0] cfg_step;
  wire [8*16-1:0] cfg_gain;
  wire [8*32-1:0] cfg_mse_thr;
  wire [8*8-1:0]  cfg_settle;
  logic [7:0]      chan_active = 8'd0;
  logic [7:0]      chan_locked = 8'd0;
  logic [7:0]      chan_start_pending = 8'd0;
  logic [8*16-1:0] chan_mse = '0;
  logic [7:0]      chan_inflight_next = 8'd0;
  wire  [7:0]      chan_freeze;
  wire  [7:0]      chan_frozen;
  wire         rb_req;
  wire [2:0]   rb_chan;
  wire         rb_bank;
  wire [4:0]   rb_tap;
  logic        rb_done = 1'b0;
  logic [31:0] rb_data = 32'd0;

  assign hready = hreadyout;

  core_reset u_core_reset (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .rst        (rst)
  );

  ahb_slave u_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .hs_req        (hs_req),
    .hs_write      (hs_write),
    .hs_addr       (hs_addr),
    .hs_wdata      (hs_wdata),
    .hs_ack        (hs_ack),
    .hs_rdata      (hs_rdata),
    .hs_error      (hs_error),
    .core_in_reset (core_in_reset)
  );

  reg_file #(.LANES(LANES)) u_regs (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .hs_req             (hs_req),
    .hs_write           (hs_write),
    .hs_addr            (hs_addr),
    .hs_wdata           (hs_wdata),
    .hs_ack             (hs_ack),
    .hs_rdata           (hs_rdata),
    .hs_error           (hs_error),
    .core_in_reset      (core_in_reset),
    .chan_enable        (chan_enable),
    .start_request      (start_request),
    .cfg_mode           (cfg_mode),
    .cfg_step           (cfg_step),
    .cfg_gain           (cfg_gain),
    .cfg_mse_thr        (cfg_mse_thr),
    .cfg_settle         (cfg_settle),
    .chan_active        (chan_active),
    .chan_locked        (chan_locked),
    .chan_start_pending (chan_start_pending),
    .chan_mse           (chan_mse),
    .chan_inflight_next (chan_inflight_next),
    .chan_freeze        (chan_freeze),
    .chan_frozen        (chan_frozen),
    .rb_req             (rb_req),
    .rb_chan            (rb_chan),
    .rb_bank            (rb_bank),
    .rb_tap             (rb_tap),
    .rb_done            (rb_done),
    .rb_data            (rb_data)
  );

  // Register map and reset values, from the interface document
  localparam logic [31:0] ID_VALUE      = 32'h4F455131;
  localparam logic [31:0] CONFIG_VALUE  = {15'd0, 1'b1, 8'd8, 8'(LANES)};
  localparam logic [31:0] MODE_RESET    = 32'h00000001;
  localparam logic [31:0] STEP_RESET    = 32'h00266666;
  localparam logic [31:0] GAIN_RESET    = 32'h0000A1BA;
  localparam logic [31:0] MSE_THR_RESET = 32'h04B000A0;
  localparam logic [31:0] SETTLE_RESET  = 32'h000000A0;

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CONFIG    = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_CHAN_EN   = 12'h00C;
  localparam logic [11:0] ADDR_RB_CMD    = 12'h010;
  localparam logic [11:0] ADDR_RB_STATUS = 12'h014;
  localparam logic [11:0] ADDR_RB_DATA   = 12'h018;
  localparam logic [11:0] ADDR_FREEZE    = 12'h01C;

  function automatic logic [11:0] channel_addr(input int channel, input int offset);
    return 12'h100 + 12'(32 * channel) + 12'(offset);
  endfunction

  // Failures and random numbers
  int errors = 0;
  int unsigned rng;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0t: %s", $time, message);
    if (errors >= 20) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endtask

  function automatic int unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int pick(input int range);
    return int'(next_random() % range);
  endfunction

  // Edge samples: what each clock edge saw, for the monitors that run just after it
  logic        edge_hresetn;
  logic        edge_core_rst_n;
  logic        edge_rst;
  logic        edge_ack;
  logic        edge_in_reset;
  logic [7:0]  edge_active;
  logic [7:0]  edge_locked;
  logic [7:0]  edge_pending;
  logic [127:0] edge_mse;
  logic [7:0]  edge_inflight_next;
  logic        edge_rb_done;
  logic [31:0] edge_rb_data;

  always @(posedge hclk) begin
    edge_hresetn = hresetn;
  end

  always @(posedge core_clk) begin
    edge_core_rst_n = core_rst_n;
    edge_rst = rst;
    edge_ack = hs_ack;
    edge_in_reset = core_in_reset;
    edge_active = chan_active;
    edge_locked = chan_locked;
    edge_pending = chan_start_pending;
    edge_mse = chan_mse;
    edge_inflight_next = chan_inflight_next;
    edge_rb_done = rb_done;
    edge_rb_data = rb_data;
  end

  // Transfers of the AHB master
  localparam int MAX_TRANSFERS = 16384;
  localparam int WATCHDOG_CYCLES = 64;

  localparam int EXPECT_OKAY = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  localparam int QUEUED = 0;
  localparam int ADDRESSED = 1;
  localparam int DATA = 2;
  localparam int COMPLETE = 3;
  localparam int FINISHED = 4;
  localparam int ABORTED = 5;

  logic [11:0] t_addr [0:MAX_TRANSFERS-1];
  logic        t_write [0:MAX_TRANSFERS-1];
  logic [2:0]  t_size [0:MAX_TRANSFERS-1];
  logic [31:0] t_wdata [0:MAX_TRANSFERS-1];
  int          t_gap [0:MAX_TRANSFERS-1];
  int          t_expect [0:MAX_TRANSFERS-1];
  int          t_state [0:MAX_TRANSFERS-1];
  logic        t_resp [0:MAX_TRANSFERS-1];
  logic [31:0] t_rdata [0:MAX_TRANSFERS-1];
  int          t_cycles [0:MAX_TRANSFERS-1];
  int          t_first_episode [0:MAX_TRANSFERS-1];
  int          t_episodes [0:MAX_TRANSFERS-1];
  int          queue_head = 0;
  int          queue_tail = 0;

  // Handshake episodes: one per rise of hs_req
  int          episode = 0;
  int          e_performs [0:MAX_TRANSFERS];
  logic        e_error [0:MAX_TRANSFERS];
  logic [31:0] e_rdata [0:MAX_TRANSFERS];
  int          e_generation [0:MAX_TRANSFERS];
  int          e_result [0:MAX_TRANSFERS];

  localparam int EPISODE_OPEN = 0;
  localparam int EPISODE_OKAY = 1;
  localparam int EPISODE_ERROR = 2;

  int          core_resets = 0;
  int          data_index = -1;
  int          hclk_count = 0;

  always @(posedge hclk) begin
    hclk_count = hclk_count + 1;
  end

  // Counters for the summary
  int count_okay = 0;
  int count_error = 0;
  int count_aborted = 0;
  int count_performed = 0;
  int count_readbacks = 0;
  int count_starts = 0;
  int count_replaced = 0;
  int count_collisions = 0;
  int longest_okay = 0;
  int longest_error = 0;

  task automatic post(input logic [11:0] addr, input logic write, input logic [2:0] size,
                      input logic [31:0] wdata, input int gap, input int expect_result, output int index);
    index = queue_tail;
    t_addr[index] = addr;
    t_write[index] = write;
    t_size[index] = size;
    t_wdata[index] = wdata;
    t_gap[index] = gap;
    t_expect[index] = expect_result;
    t_state[index] = QUEUED;
    t_cycles[index] = 0;
    t_episodes[index] = 0;
    queue_tail = queue_tail + 1;
  endtask

  task automatic wait_transfer(input int index);
    while (t_state[index] < FINISHED)
      @(posedge hclk);
  endtask

  task automatic access(input logic [11:0] addr, input logic write, input logic [2:0] size,
                        input logic [31:0] wdata, input int expect_result, output logic resp, output logic [31:0] rdata);
    int index;
    post(addr, write, size, wdata, 0, expect_result, index);
    wait_transfer(index);
    resp = t_resp[index];
    rdata = t_rdata[index];
    if (t_state[index] == ABORTED)
      fail($sformatf("access to 0x%03x aborted", addr));
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] value, input int expect_result);
    logic resp;
    logic [31:0] rdata;
    access(addr, 1'b1, 3'd2, value, expect_result, resp, rdata);
  endtask

  task automatic check_register(input logic [11:0] addr, input logic [31:0] expected);
    logic resp;
    logic [31:0] rdata;
    access(addr, 1'b0, 3'd2, 32'd0, EXPECT_OKAY, resp, rdata);
    if (rdata !== expected)
      fail($sformatf("read 0x%03x gave 0x%08x, expected 0x%08x", addr, rdata, expected));
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] value);
    logic resp;
    access(addr, 1'b0, 3'd2, 32'd0, EXPECT_OKAY, resp, value);
  endtask

  task automatic wait_idle();
    while (queue_head < queue_tail || (queue_tail > 0 && t_state[queue_tail-1] < FINISHED))
      @(posedge hclk);
  endtask

  function automatic logic local_error(input int index);
    return (t_size[index] != 3'd2) || (t_addr[index][1:0] != 2'b00);
  endfunction

  // A transfer's outcome is judged one edge after its last data cycle, since a fabric reset at
  // that edge drops it.
  task automatic judge(input int index);
    int first;
    int count;
    first = t_first_episode[index];
    count = t_episodes[index];
    if (t_resp[index]) begin
      count_error = count_error + 1;
      if (t_cycles[index] > longest_error)
        longest_error = t_cycles[index];
    end else begin
      count_okay = count_okay + 1;
      if (t_cycles[index] > longest_okay)
        longest_okay = t_cycles[index];
    end
    if (t_expect[index] == EXPECT_OKAY && t_resp[index])
      fail($sformatf("0x%03x %s: ERROR, expected OKAY", t_addr[index], t_write[index] ? "write" : "read"));
    if (t_expect[index] == EXPECT_ERROR && !t_resp[index])
      fail($sformatf("0x%03x %s: OKAY, expected ERROR", t_addr[index], t_write[index] ? "write" : "read"));
    if (local_error(index)) begin
      if (!t_resp[index] || count != 0)
        fail($sformatf("size %0d at 0x%03x reached the core or was not refused", t_size[index], t_addr[index]));
    end else if (!t_resp[index]) begin
      if (count != 1 || e_performs[first + 1] != 1 || e_error[first + 1])
        fail($sformatf("OKAY for 0x%03x without exactly one clean perform (requests %0d)", t_addr[index], count));
      else if (!t_write[index] && t_rdata[index] !== e_rdata[first + 1])
        fail($sformatf("read 0x%03x returned 0x%08x, the core answered 0x%08x", t_addr[index], t_rdata[index], e_rdata[first + 1]));
      if (count == 1)
        e_result[first + 1] = EPISODE_OKAY;
    end else begin
      if (count > 1)
        fail($sformatf("ERROR for 0x%03x after %0d requests", t_addr[index], count));
      if (count == 1) begin
        e_result[first + 1] = EPISODE_ERROR;
        if (e_performs[first + 1] != 0 && !e_error[first + 1] && e_generation[first + 1] == core_resets)
          fail($sformatf("ERROR for 0x%03x, which the core performed", t_addr[index]));
      end
    end
    t_state[index] = FINISHED;
  endtask

  // AHB master: holds the address phase until the bus is ready, as AHB-Lite requires
  int   address_index = -1;
  int   idle_left = 0;
  logic ready_before = 1'b1;
  logic error_before = 1'b0;

  task automatic drive_idle();
    hsel = (pick(4) == 0);
    htrans = (pick(3) == 0) ? 2'b10 : 2'b00;
    if (htrans == 2'b10)
      hsel = 1'b0;
    else if (pick(2) == 0)
      htrans = 2'b01;
    haddr = 12'(next_random());
    hwrite = pick(2) == 0;
    hsize = 3'(pick(8));
  endtask

  initial begin : master
    int index;
    forever begin
      @(posedge hclk);
      #0.1;

      if (!edge_hresetn) begin
        if (data_index >= 0) begin
          t_state[data_index] = ABORTED;
          count_aborted = count_aborted + 1;
        end
        if (address_index >= 0) begin
          t_state[address_index] = ABORTED;
          count_aborted = count_aborted + 1;
        end
        data_index = -1;
        address_index = -1;
        ready_before = 1'b1;
        error_before = 1'b0;
        if (hreadyout !== 1'b1 || hresp !== 1'b0 || hs_req !== 1'b0)
          fail("slave not idle in fabric reset");
      end else if (ready_before) begin
        if (data_index >= 0)
          judge(data_index);
        data_index = address_index;
        address_index = -1;
        if (data_index >= 0) begin
          t_state[data_index] = DATA;
          t_first_episode[data_index] = episode;
        end
      end

      // Data phase
      if (data_index >= 0) begin
        hwdata = t_wdata[data_index];
        t_cycles[data_index] = t_cycles[data_index] + 1;
        if (hreadyout) begin
          t_resp[data_index] = hresp;
          t_rdata[data_index] = hrdata;
          t_state[data_index] = COMPLETE;
          if (hresp && !error_before)
            fail("ERROR response without its first cycle");
          if (!hresp && error_before)
            fail("first ERROR cycle not followed by the second");
        end else if (error_before) begin
          fail("first ERROR cycle repeated");
        end else if (t_cycles[data_index] > WATCHDOG_CYCLES) begin
          fail($sformatf("access to 0x%03x hangs", t_addr[data_index]));
          t_state[data_index] = ABORTED;
          data_index = -1;
        end
      end else if (edge_hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("slave busy with no access");
      end
      error_before = ~hreadyout & hresp;

      // Address phase
      if (hreadyout) begin
        if (idle_left > 0) begin
          idle_left = idle_left - 1;
          drive_idle();
        end else if (queue_head == queue_tail || !hresetn) begin
          drive_idle();
        end else if (t_gap[queue_head] > 0) begin
          idle_left = t_gap[queue_head] - 1;
          t_gap[queue_head] = 0;
          drive_idle();
        end else begin
          index = queue_head;
          queue_head = queue_head + 1;
          address_index = index;
          t_state[index] = ADDRESSED;
          hsel = 1'b1;
          htrans = 2'b10;
          haddr = t_addr[index];
          hwrite = t_write[index];
          hsize = t_size[index];
        end
      end
      ready_before = hreadyout;
    end
  end

  // Slave-side monitor
  logic        request_before = 1'b0;
  logic [11:0] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;

  always @(posedge hs_req) begin
    episode = episode + 1;
    e_performs[episode] = 0;
    e_error[episode] = 1'b0;
    e_result[episode] = EPISODE_OPEN;
    if (data_index < 0)
      fail("request with no access in its data phase");
    else
      t_episodes[data_index] = t_episodes[data_index] + 1;
    if (hs_ack !== 1'b0)
      fail("request raised while the acknowledge is high");
  end

  initial begin : slave_monitor
    forever begin
      @(posedge hclk);
      #0.1;
      if (hs_req && request_before) begin
        if (hs_addr !== held_addr || hs_write !== held_write || (hs_write && hs_wdata !== held_wdata))
          fail("request fields changed while hs_req is high");
      end
      held_addr = hs_addr;
      held_write = hs_write;
      held_wdata = hs_wdata;
      request_before = hs_req;
    end
  end

  // Shadow of the registers, updated at the core edge that performs an access
  logic [7:0]  m_enable;
  logic [7:0]  m_start;
  logic [7:0]  m_mode;
  logic [21:0] m_step [0:7];
  logic [15:0] m_gain [0:7];
  logic [31:0] m_threshold [0:7];
  logic [7:0]  m_settle [0:7];
  logic [2:0]  m_command_channel;
  logic [4:0]  m_command_tap;
  logic        m_command_bank;
  logic        m_done;
  logic        m_want;
  logic [31:0] m_readback;
  logic [7:0]  m_freeze;
  logic [7:0]  m_applied;

  task automatic model_reset();
    m_enable = 8'd0;
    m_start = 8'd0;
    m_mode = 8'hFF;
    for (int c = 0; c < 8; c++) begin
      m_step[c] = STEP_RESET[21:0];
      m_gain[c] = GAIN_RESET[15:0];
      m_threshold[c] = MSE_THR_RESET;
      m_settle[c] = SETTLE_RESET[7:0];
    end
    m_command_channel = 3'd0;
    m_command_tap = 5'd0;
    m_command_bank = 1'b0;
    m_done = 1'b0;
    m_want = 1'b0;
    m_readback = 32'd0;
    m_freeze = 8'd0;
  endtask

  // Expected {error, read data} of an access, from the state before the edge
  function automatic logic [32:0] model_access(input logic [11:0] addr, input logic write, input logic [31:0] wdata);
    logic [7:0] active;
    int channel;
    int offset;
    active = edge_active | m_enable;
    if (addr < 12'h100) begin
      case (addr)
        ADDR_ID:        return {1'b0, ID_VALUE};
        ADDR_CONFIG:    return {1'b0, CONFIG_VALUE};
        ADDR_STATUS:    return {1'b0, 8'd0, edge_pending, edge_locked, active};
        ADDR_CHAN_EN:   return {1'b0, 24'd0, m_enable};
        ADDR_RB_CMD:    return {write && wdata[12:8] > 5'd23, 15'd0, m_command_bank, 3'd0, m_command_tap, 5'd0, m_command_channel};
        ADDR_RB_STATUS: return {1'b0, 31'd0, m_done};
        ADDR_RB_DATA:   return {1'b0, m_readback};
        ADDR_FREEZE:    return {1'b0, 16'd0, m_freeze & m_applied, m_freeze};
        default:        return {1'b1, 32'd0};
      endcase
    end
    if (addr >= 12'h200)
      return {1'b1, 32'd0};
    channel = (addr - 12'h100) / 32;
    offset = (addr - 12'h100) % 32;
    if (write && offset < 'h14 && active[channel])
      return {1'b1, 32'd0};
    case (offset)
      'h00: return {1'b0, 31'd0, m_mode[channel]};
      'h04: return {1'b0, 10'd0, m_step[channel]};
      'h08: return {1'b0, 16'd0, m_gain[channel]};
      'h0C: return {1'b0, m_threshold[channel]};
      'h10: return {1'b0, 24'd0, m_settle[channel]};
      'h14: return {1'b0, 16'd0, edge_mse[channel*16 +: 16]};
      default: return {1'b1, 32'd0};
    endcase
  endfunction

  task automatic model_write(input logic [11:0] addr, input logic [31:0] wdata);
    int channel;
    int offset;
    if (addr == ADDR_CHAN_EN) begin
      m_start = wdata[7:0] & ~m_enable;
      m_enable = wdata[7:0];
    end else if (addr == ADDR_RB_CMD) begin
      m_command_channel = wdata[2:0];
      m_command_tap = wdata[12:8];
      m_command_bank = wdata[16];
      m_done = 1'b0;
      m_want = 1'b1;
    end else if (addr == ADDR_FREEZE) begin
      m_freeze = wdata[7:0];
    end else if (addr >= 12'h100 && addr < 12'h200) begin
      channel = (addr - 12'h100) / 32;
      offset = (addr - 12'h100) % 32;
      case (offset)
        'h00: m_mode[channel] = wdata[0];
        'h04: m_step[channel] = (wdata[21:20] == 2'd0) ? 22'h100000 : wdata[21:0];
        'h08: m_gain[channel] = wdata[15:0];
        'h0C: m_threshold[channel] = wdata;
        'h10: m_settle[channel] = wdata[7:0];
        default: ;
      endcase
    end
  endtask

  // Equalizer stand-in: answers a readback after a random wait, with a word that names the request
  logic        auto_scheduler = 1'b0;
  int          readback_state = 0;
  int          readback_wait = 0;
  int          readback_long = 0;
  logic [8:0]  readback_fields;
  logic [8:0]  answered_fields;
  int unsigned readback_serial = 0;

  function automatic logic [31:0] coefficient_word(input logic [8:0] fields, input int unsigned serial);
    return {16'(serial), 7'd0, fields};
  endfunction

  // Scheduler stand-in
  logic [7:0] in_flight = 8'd0;
  int         pending_left [0:7];
  logic [7:0] directed_active = 8'd0;
  logic [7:0] directed_locked = 8'd0;
  logic [7:0] directed_pending = 8'd0;
  logic [7:0] directed_inflight = 8'd0;
  logic [127:0] directed_mse = '0;

  // Core-side monitor and models
  logic [3:0] low_samples = 4'd0;
  logic       performed_command;
  logic       core_started = 1'b0;

  initial begin : core_monitor
    logic [32:0] expected;
    logic        expected_rst;
    logic [7:0]  freeze_before;
    logic [7:0]  applied_before;
    int          known_edges;
    known_edges = 0;
    m_applied = 8'd0;
    for (int c = 0; c < 8; c++)
      pending_left[c] = 0;
    model_reset();
    forever begin
      @(posedge core_clk);
      #0.1;
      freeze_before = m_freeze;
      applied_before = m_applied;

      // Reset stretch
      low_samples = {low_samples[2:0], ~edge_core_rst_n};
      expected_rst = |low_samples;
      if (rst !== expected_rst)
        fail($sformatf("rst is %b, expected %b", rst, expected_rst));

      performed_command = 1'b0;
      if (!core_started) begin
        core_started = edge_rst === 1'b1;
        if (core_started)
          model_reset();
      end else if (edge_rst) begin
        model_reset();
        if (hs_ack !== 1'b0 || core_in_reset !== 1'b1)
          fail("core handshake not held in reset");
      end else begin
        m_start = 8'd0;
        if (!edge_in_reset && core_in_reset)
          fail("core_in_reset rose without a reset");

        // Access performed at this edge
        if (hs_ack && !edge_ack) begin
          count_performed = count_performed + 1;
          if (edge_in_reset)
            fail("access performed while in reset");
          expected = model_access(hs_addr, hs_write, hs_wdata);
          if (hs_error !== expected[32])
            fail($sformatf("core answered 0x%03x %s with error %b, expected %b", hs_addr, hs_write ? "write" : "read", hs_error, expected[32]));
          else if (!hs_write && !hs_error && hs_rdata !== expected[31:0])
            fail($sformatf("core read 0x%03x as 0x%08x, expected 0x%08x", hs_addr, hs_rdata, expected[31:0]));
          if (hs_write && !expected[32]) begin
            if (hs_addr == ADDR_RB_CMD && m_want)
              count_replaced = count_replaced + 1;
            if (hs_addr == ADDR_RB_CMD && edge_rb_done)
              count_collisions = count_collisions + 1;
            model_write(hs_addr, hs_wdata);
            performed_command = (hs_addr == ADDR_RB_CMD);
            if (m_start != 8'd0)
              count_starts = count_starts + 1;
          end
          e_performs[episode] = e_performs[episode] + 1;
          e_error[episode] = hs_error;
          e_rdata[episode] = hs_rdata;
          e_generation[episode] = core_resets;
          if (e_performs[episode] > 1)
            fail($sformatf("access to 0x%03x performed twice", hs_addr));
          if (e_result[episode] == EPISODE_ERROR)
            fail($sformatf("access to 0x%03x performed after its ERROR", hs_addr));
          if (e_result[episode] == EPISODE_OKAY)
            fail($sformatf("access to 0x%03x performed after it completed", hs_addr));
        end

        // Readback answered at this edge
        if (edge_rb_done && !performed_command && m_want
            && answered_fields == {m_command_bank, m_command_channel, m_command_tap}) begin
          m_done = 1'b1;
          m_want = 1'b0;
          m_readback = edge_rb_data;
          count_readbacks = count_readbacks + 1;
        end
      end

      // A reset that starts at the edge of a perform still clears what it wrote
      if (rst === 1'b1 && edge_rst !== 1'b1)
        core_resets = core_resets + 1;

      // The applied freeze bits follow the freeze bits while the channel has no symbol in
      // flight, from the state before this edge. They have no reset, so they are judged from the
      // second edge of the first reset on.
      m_applied = (edge_inflight_next & applied_before) | (~edge_inflight_next & freeze_before);
      if (core_started)
        known_edges = known_edges + 1;

      // Outputs against the shadow
      if (core_started && chan_freeze !== m_freeze)
        fail($sformatf("chan_freeze 0x%02x, expected 0x%02x", chan_freeze, m_freeze));
      if (known_edges > 1 && chan_frozen !== m_applied)
        fail($sformatf("chan_frozen 0x%02x, expected 0x%02x", chan_frozen, m_applied));
      if (core_started && chan_enable !== m_enable)
        fail($sformatf("chan_enable 0x%02x, expected 0x%02x", chan_enable, m_enable));
      if (core_started && start_request !== m_start)
        fail($sformatf("start_request 0x%02x, expected 0x%02x", start_request, m_start));
      for (int c = 0; c < 8; c++) begin
        if (core_started && (cfg_mode[c] !== m_mode[c] || cfg_step[c*22 +: 22] !== m_step[c] || cfg_gain[c*16 +: 16] !== m_gain[c]
            || cfg_mse_thr[c*32 +: 32] !== m_threshold[c] || cfg_settle[c*8 +: 8] !== m_settle[c]))
          fail($sformatf("configuration of channel %0d differs from its registers", c));
      end
      if (core_started && rb_req && !m_want)
        fail("readback requested with none wanted");

      // Equalizer stand-in
      rb_done = 1'b0;
      if (rst) begin
        readback_state = 0;
      end else if (readback_state == 0 && rb_req) begin
        readback_state = 1;
        if (readback_long > 0)
          readback_wait = readback_long;
        else if (auto_scheduler && pick(3) == 0)
          readback_wait = pick(80);
        else
          readback_wait = pick(6);
      end else if (readback_state == 1) begin
        if (readback_wait > 0) begin
          readback_wait = readback_wait - 1;
        end else begin
          readback_fields = {rb_bank, rb_chan, rb_tap};
          readback_wait = readback_long > 0 ? 0 : pick(3);
          readback_state = 2;
        end
      end else if (readback_state == 2) begin
        if (!rb_req || {rb_bank, rb_chan, rb_tap} !== readback_fields)
          fail("readback request changed before rb_done");
        if (readback_wait > 0) begin
          readback_wait = readback_wait - 1;
        end else begin
          readback_serial = readback_serial + 1;
          rb_done = 1'b1;
          rb_data = coefficient_word(readback_fields, readback_serial);
          answered_fields = readback_fields;
          readback_state = 0;
        end
      end

      // Scheduler stand-in
      if (auto_scheduler) begin
        for (int c = 0; c < 8; c++) begin
          if (rst)
            pending_left[c] = 0;
          else if (start_request[c])
            pending_left[c] = 1 + pick(20);
          else if (pending_left[c] > 0)
            pending_left[c] = pending_left[c] - 1;
          if (rst)
            in_flight[c] = 1'b0;
          else if (chan_enable[c])
            in_flight[c] = pick(4) != 0;
          else if (in_flight[c])
            in_flight[c] = pick(12) != 0;
        end
        for (int c = 0; c < 8; c++) begin
          chan_start_pending[c] = pending_left[c] > 0;
          chan_active[c] = chan_enable[c] | in_flight[c] | (pending_left[c] > 0);
        end
        chan_inflight_next = in_flight;
        if (pick(16) == 0)
          chan_locked[pick(8)] = pick(2) == 0;
        if (pick(8) == 0)
          chan_mse[pick(8)*16 +: 16] = 16'(next_random());
      end else begin
        chan_active = directed_active;
        chan_locked = directed_locked;
        chan_start_pending = directed_pending;
        chan_mse = directed_mse;
        chan_inflight_next = directed_inflight & {8{~rst}};
      end
    end
  end

  // Resets, driven just after an edge of their own clock
  task automatic pulse_hresetn(input int cycles);
    @(posedge hclk);
    #0.05;
    hresetn = 1'b0;
    repeat (cycles)
      @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
  endtask

  task automatic pulse_core_rst_n(input int cycles);
    @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b0;
    repeat (cycles)
      @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    int guard;
    guard = 0;
    repeat (3)
      @(posedge core_clk);
    while (core_in_reset !== 1'b0 && guard < 200) begin
      @(posedge hclk);
      guard = guard + 1;
    end
    if (core_in_reset !== 1'b0)
      fail("core_in_reset never fell");
    repeat (4)
      @(posedge hclk);
  endtask

  task automatic start_up();
    rng = seed * 32'h9E3779B9 + 32'h1234567;
    if (rng == 0)
      rng = 1;
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    repeat (6)
      @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b1;
    wait_core_ready();
  endtask

  // Unknown control outputs after reset (four-state simulators only). The XOR reduction
  // is used because one simulator misjudges $isunknown on a concatenation of nets.
  task automatic check_known();
    logic [38:0] controls;
    controls = {hreadyout, hresp, hs_req, hs_ack, core_in_reset, rst, rb_req, chan_enable, start_request, chan_freeze, chan_frozen};
    if ((^controls) === 1'bx)
      fail($sformatf("control output unknown after reset: %b", controls));
    if ((^{cfg_mode, cfg_step, cfg_gain, cfg_mse_thr, cfg_settle}) === 1'bx)
      fail("configuration unknown after reset");
  endtask

  task automatic wait_readback();
    logic [31:0] value;
    int polls;
    polls = 0;
    value = 32'd0;
    while (value[0] !== 1'b1 && polls < 100) begin
      read_register(ADDR_RB_STATUS, value);
      polls = polls + 1;
    end
    if (value[0] !== 1'b1)
      fail("readback never finished");
  endtask

  logic [11:0] unmapped [0:11] = '{12'h024, 12'h020, 12'h0FC, 12'h118, 12'h11C, 12'h138,
                                   12'h1F8, 12'h1FC, 12'h200, 12'h400, 12'h800, 12'hFFC};

  // Every register, its reset value, its fields and its access rules
  task automatic test_registers();
    logic [31:0] value;
    logic resp;
    int index;
    int read_cycles;
    int write_cycles;
    int first;
    int last;

    check_known();

    // Reset values
    check_register(ADDR_ID, ID_VALUE);
    check_register(ADDR_CONFIG, CONFIG_VALUE);
    check_register(ADDR_STATUS, 32'd0);
    check_register(ADDR_CHAN_EN, 32'd0);
    check_register(ADDR_RB_CMD, 32'd0);
    check_register(ADDR_RB_STATUS, 32'd0);
    check_register(ADDR_RB_DATA, 32'd0);
    check_register(ADDR_FREEZE, 32'd0);
    for (int c = 0; c < 8; c++) begin
      check_register(channel_addr(c, 'h00), MODE_RESET);
      check_register(channel_addr(c, 'h04), STEP_RESET);
      check_register(channel_addr(c, 'h08), GAIN_RESET);
      check_register(channel_addr(c, 'h0C), MSE_THR_RESET);
      check_register(channel_addr(c, 'h10), SETTLE_RESET);
      check_register(channel_addr(c, 'h14), 32'd0);
    end

    // Latency of a lone read and a lone write
    repeat (20)
      @(posedge hclk);
    post(ADDR_ID, 1'b0, 3'd2, 32'd0, 0, EXPECT_OKAY, index);
    wait_transfer(index);
    read_cycles = t_cycles[index];
    repeat (20)
      @(posedge hclk);
    post(channel_addr(0, 'h10), 1'b1, 3'd2, 32'h55, 0, EXPECT_OKAY, index);
    wait_transfer(index);
    write_cycles = t_cycles[index];
    $display("LATENCY read %0d write %0d hclk cycles from address phase to last data cycle (phase %0d ps)",
             read_cycles + 1, write_cycles + 1, phase_ps);
    repeat (20)
      @(posedge hclk);
    first = hclk_count;
    for (int k = 0; k < 10; k++)
      post(ADDR_CONFIG, 1'b0, 3'd2, 32'd0, 0, EXPECT_OKAY, last);
    wait_transfer(last);
    $display("THROUGHPUT 10 back-to-back reads in %0d hclk cycles", hclk_count - first - 1);
    write_register(channel_addr(0, 'h10), SETTLE_RESET, EXPECT_OKAY);

    // Per-channel fields, with every unused bit written as one
    for (int c = 0; c < 8; c++) begin
      write_register(channel_addr(c, 'h00), 32'hFFFF_FFFE, EXPECT_OKAY);
      write_register(channel_addr(c, 'h04), 32'hFFC0_0000 | (32'h0012_3457 + c), EXPECT_OKAY);
      write_register(channel_addr(c, 'h08), 32'hFFFF_0000 | (32'h0000_1234 * (c + 1)), EXPECT_OKAY);
      write_register(channel_addr(c, 'h0C), 32'h8765_4321 ^ (c << 4), EXPECT_OKAY);
      write_register(channel_addr(c, 'h10), 32'hFFFF_FF00 | (c * 17), EXPECT_OKAY);
      write_register(channel_addr(c, 'h14), 32'hFFFF_FFFF, EXPECT_OKAY);
    end
    for (int c = 0; c < 8; c++) begin
      check_register(channel_addr(c, 'h00), 32'd0);
      check_register(channel_addr(c, 'h04), 32'h0012_3457 + c);
      check_register(channel_addr(c, 'h08), (32'h0000_1234 * (c + 1)) & 32'hFFFF);
      check_register(channel_addr(c, 'h0C), 32'h8765_4321 ^ (c << 4));
      check_register(channel_addr(c, 'h10), c * 17);
      check_register(channel_addr(c, 'h14), 32'd0);
    end
    for (int c = 0; c < 8; c++) begin
      write_register(channel_addr(c, 'h00), 32'd1, EXPECT_OKAY);
      write_register(channel_addr(c, 'h04), 32'h003F_FFFF, EXPECT_OKAY);
      write_register(channel_addr(c, 'h08), 32'h0000_FFFF, EXPECT_OKAY);
      write_register(channel_addr(c, 'h0C), 32'hFFFF_FFFF, EXPECT_OKAY);
      write_register(channel_addr(c, 'h10), 32'h0000_00FF, EXPECT_OKAY);
      check_register(channel_addr(c, 'h00), 32'd1);
      check_register(channel_addr(c, 'h04), 32'h003F_FFFF);
      check_register(channel_addr(c, 'h08), 32'h0000_FFFF);
      check_register(channel_addr(c, 'h0C), 32'hFFFF_FFFF);
      check_register(channel_addr(c, 'h10), 32'h0000_00FF);
    end

    // Read-only registers ignore writes and answer OKAY
    write_register(ADDR_ID, 32'h0, EXPECT_OKAY);
    write_register(ADDR_CONFIG, 32'hFFFF_FFFF, EXPECT_OKAY);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF, EXPECT_OKAY);
    write_register(ADDR_RB_STATUS, 32'hFFFF_FFFF, EXPECT_OKAY);
    write_register(ADDR_RB_DATA, 32'hFFFF_FFFF, EXPECT_OKAY);
    check_register(ADDR_ID, ID_VALUE);
    check_register(ADDR_CONFIG, CONFIG_VALUE);
    check_register(ADDR_RB_STATUS, 32'd0);
    check_register(ADDR_RB_DATA, 32'd0);

    // FREEZE: bits 7:0 written, 15:8 read only, and with no symbol in flight every set bit
    // settles at once
    write_register(ADDR_FREEZE, 32'hFFFF_FFFF, EXPECT_OKAY);
    check_register(ADDR_FREEZE, 32'h0000_FFFF);
    write_register(ADDR_FREEZE, 32'h0000_FF00, EXPECT_OKAY);
    check_register(ADDR_FREEZE, 32'h0000_0000);
    write_register(ADDR_FREEZE, 32'h0000_00A5, EXPECT_OKAY);
    check_register(ADDR_FREEZE, 32'h0000_A5A5);
    write_register(ADDR_FREEZE, 32'h0000_0000, EXPECT_OKAY);
    check_register(ADDR_FREEZE, 32'h0000_0000);

    // A bit set while its channel has a symbol in flight settles only after that symbol,
    // and a bit cleared in flight leaves that symbol frozen. FREEZE is written while the
    // channels are active.
    directed_active = 8'hFF;
    directed_inflight = 8'h04;
    repeat (4)
      @(posedge hclk);
    write_register(ADDR_FREEZE, 32'h0000_0006, EXPECT_OKAY);
    check_register(ADDR_FREEZE, 32'h0000_0206);
    if (chan_frozen !== 8'h02)
      fail($sformatf("chan_frozen 0x%02x with channel 2 in flight, expected 0x02", chan_frozen));
    directed_inflight = 8'h00;
    repeat (4)
      @(posedge hclk);
    check_register(ADDR_FREEZE, 32'h0000_0606);
    directed_inflight = 8'h06;
    repeat (4)
      @(posedge hclk);
    write_register(ADDR_FREEZE, 32'h0000_0002, EXPECT_OKAY);
    check_register(ADDR_FREEZE, 32'h0000_0202);
    if (chan_frozen !== 8'h06)
      fail($sformatf("chan_frozen 0x%02x after channel 2 was cleared in flight, expected 0x06", chan_frozen));
    directed_inflight = 8'h00;
    repeat (4)
      @(posedge hclk);
    check_register(ADDR_FREEZE, 32'h0000_0202);
    if (chan_frozen !== 8'h02)
      fail($sformatf("chan_frozen 0x%02x after the symbols retired, expected 0x02", chan_frozen));
    write_register(ADDR_FREEZE, 32'h0000_0000, EXPECT_OKAY);
    directed_active = 8'h00;
    repeat (4)
      @(posedge hclk);

    // STATUS and MSE follow the scheduler's lines
    directed_active = 8'hA5;
    directed_locked = 8'h3C;
    directed_pending = 8'h81;
    for (int c = 0; c < 8; c++)
      directed_mse[c*16 +: 16] = 16'h1111 * (c + 1) ^ 16'h8000;
    repeat (4)
      @(posedge hclk);
    check_register(ADDR_STATUS, 32'h0081_3CA5);
    for (int c = 0; c < 8; c++)
      check_register(channel_addr(c, 'h14), 16'h1111 * (c + 1) ^ 16'h8000);
    directed_locked = 8'h00;
    directed_pending = 8'h00;

    // RW* registers refuse writes while their channel is active
    for (int c = 0; c < 8; c++) begin
      for (int offset = 0; offset < 'h14; offset += 4)
        write_register(channel_addr(c, offset), 32'h0, directed_active[c] ? EXPECT_ERROR : EXPECT_OKAY);
    end
    check_register(channel_addr(0, 'h04), 32'h003F_FFFF);
    check_register(channel_addr(1, 'h04), 32'h0010_0000);
    directed_active = 8'h00;
    repeat (4)
      @(posedge hclk);

    // Channel enable, start pulses, and RW* refused while enabled
    write_register(ADDR_CHAN_EN, 32'h0000_0001, EXPECT_OKAY);
    write_register(ADDR_CHAN_EN, 32'hFFFF_FF03, EXPECT_OKAY);
    write_register(ADDR_CHAN_EN, 32'h0000_0003, EXPECT_OKAY);
    check_register(ADDR_CHAN_EN, 32'h0000_0003);
    check_register(ADDR_STATUS, 32'h0000_0003);
    write_register(channel_addr(1, 'h00), 32'h0, EXPECT_ERROR);
    write_register(channel_addr(2, 'h00), 32'h0, EXPECT_OKAY);
    write_register(ADDR_CHAN_EN, 32'h0000_0000, EXPECT_OKAY);
    directed_active = 8'h02;
    repeat (4)
      @(posedge hclk);
    write_register(channel_addr(1, 'h10), 32'h7, EXPECT_ERROR);
    directed_active = 8'h00;
    repeat (4)
      @(posedge hclk);
    write_register(channel_addr(1, 'h10), 32'h7, EXPECT_OKAY);
    check_register(channel_addr(1, 'h10), 32'h7);
    write_register(ADDR_CHAN_EN, 32'h0000_00FF, EXPECT_OKAY);
    write_register(ADDR_CHAN_EN, 32'h0000_0000, EXPECT_OKAY);
    if (count_starts != 3)
      fail($sformatf("%0d enabling writes pulsed start_request, expected 3", count_starts));

    // Sizes, alignment and unmapped addresses
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        access(ADDR_CHAN_EN, 1'b1, 3'(size), 32'hFF, EXPECT_ERROR, resp, value);
        access(ADDR_ID, 1'b0, 3'(size), 32'h0, EXPECT_ERROR, resp, value);
      end
    end
    for (int low = 1; low < 4; low++) begin
      access(ADDR_CHAN_EN | 12'(low), 1'b1, 3'd2, 32'hFF, EXPECT_ERROR, resp, value);
      access(channel_addr(3, 'h04) | 12'(low), 1'b0, 3'd2, 32'h0, EXPECT_ERROR, resp, value);
    end
    foreach (unmapped[k]) begin
      access(unmapped[k], 1'b0, 3'd2, 32'h0, EXPECT_ERROR, resp, value);
      access(unmapped[k], 1'b1, 3'd2, 32'hFFFF_FFFF, EXPECT_ERROR, resp, value);
    end
    check_register(ADDR_CHAN_EN, 32'h0);

    // Readback: one request, a refused tap, and a request replaced before it is answered
    write_register(ADDR_RB_CMD, 32'hFFFF_E5FB, EXPECT_OKAY);
    check_register(ADDR_RB_CMD, 32'h0001_0503);
    wait_readback();
    check_register(ADDR_RB_DATA, {16'(readback_serial), 7'd0, 1'b1, 3'd3, 5'd5});
    write_register(ADDR_RB_CMD, 32'h0000_1801, EXPECT_ERROR);
    write_register(ADDR_RB_CMD, 32'h0000_1F01, EXPECT_ERROR);
    check_register(ADDR_RB_CMD, 32'h0001_0503);
    check_register(ADDR_RB_STATUS, 32'h1);
    readback_long = 200;
    write_register(ADDR_RB_CMD, 32'h0000_1707, EXPECT_OKAY);
    write_register(ADDR_RB_CMD, 32'h0001_0002, EXPECT_OKAY);
    check_register(ADDR_RB_STATUS, 32'h0);
    wait_readback();
    check_register(ADDR_RB_DATA, {16'(readback_serial), 7'd0, 1'b1, 3'd2, 5'd0});

    // A second command swept across the answer to the first, so that some land on the
    // edge of rb_done
    for (int wait_cycles = 4; wait_cycles < 40; wait_cycles++) begin
      readback_long = wait_cycles;
      post(ADDR_RB_CMD, 1'b1, 3'd2, {15'd0, 1'b0, 3'd0, 5'(wait_cycles % 24), 5'd0, 3'(wait_cycles % 8)}, 0, EXPECT_OKAY, index);
      post(ADDR_RB_CMD, 1'b1, 3'd2, {15'd0, 1'b1, 3'd0, 5'((wait_cycles + 5) % 24), 5'd0, 3'((wait_cycles + 3) % 8)}, 0, EXPECT_OKAY, index);
      wait_transfer(index);
      wait_readback();
      check_register(ADDR_RB_DATA, {16'(readback_serial), 7'd0, 1'b1, 3'((wait_cycles + 3) % 8), 5'((wait_cycles + 5) % 24)});
    end
    if (count_collisions == 0)
      fail("no command met the edge of rb_done");
    readback_long = 0;
  endtask


  // Resets of one domain in mid-access
  task automatic test_resets();
    int index;
    int probe;
    int okay_after;
    logic [31:0] value;
    logic [11:0] target;
    logic resp;

    // Core reset with a write open, swept over the handshake
    for (int length = 1; length <= 5; length += 2) begin
      for (int offset = 0; offset < 28; offset++) begin
        target = channel_addr(offset % 8, 'h04);
        post(target, 1'b1, 3'd2, 32'h0000_1000 + offset, 0, EXPECT_EITHER, index);
        while (t_state[index] < DATA)
          @(posedge hclk);
        repeat (offset)
          @(posedge core_clk);
        pulse_core_rst_n(length);

        // An access in the first hclk cycle after core_rst_n rises
        @(posedge hclk);
        #0.02;
        post(ADDR_CHAN_EN, 1'b1, 3'd2, 32'h1, 0, EXPECT_ERROR, probe);
        wait_transfer(index);
        wait_transfer(probe);
        okay_after = 0;
        resp = 1'b1;
        while (resp && okay_after < 40) begin
          access(ADDR_ID, 1'b0, 3'd2, 32'd0, EXPECT_EITHER, resp, value);
          okay_after = okay_after + 1;
        end
        if (resp)
          fail("core never left reset");
        check_register(target, STEP_RESET);
        check_register(ADDR_CHAN_EN, 32'd0);
      end
    end

    // The same with a read open
    for (int offset = 0; offset < 20; offset++) begin
      write_register(channel_addr(1, 'h0C), 32'hCAFE_0000 + offset, EXPECT_OKAY);
      post(channel_addr(1, 'h0C), 1'b0, 3'd2, 32'd0, 0, EXPECT_EITHER, index);
      while (t_state[index] < DATA)
        @(posedge hclk);
      repeat (offset)
        @(posedge core_clk);
      pulse_core_rst_n(1);
      wait_transfer(index);
      if (!t_resp[index] && t_rdata[index] !== 32'hCAFE_0000 + offset)
        fail("read across a core reset returned another value");
      wait_core_ready();
    end

    // Fabric reset with an access open, swept over the handshake from the rise of hs_req,
    // then an access in the first cycle after hresetn rises
    for (int length = 1; length <= 3; length += 2) begin
      for (int offset = 0; offset < 12; offset++) begin
        write_register(channel_addr(2, 'h0C), 32'h1111_0000 + offset, EXPECT_OKAY);
        write_register(channel_addr(3, 'h0C), 32'h2222_0000 + offset, EXPECT_OKAY);
        post(channel_addr(2, 'h0C), offset % 2 == 1, 3'd2, 32'h3333_0000 + offset, 0, EXPECT_EITHER, index);
        @(posedge hs_req);
        repeat (offset)
          @(posedge hclk);
        #0.05;
        hresetn = 1'b0;
        repeat (length)
          @(posedge hclk);
        #0.05;
        hresetn = 1'b1;
        post(channel_addr(3, 'h0C), 1'b0, 3'd2, 32'd0, 0, EXPECT_OKAY, probe);
        wait_transfer(probe);
        if (t_rdata[probe] !== 32'h2222_0000 + offset)
          fail($sformatf("first read after hresetn returned 0x%08x", t_rdata[probe]));
        read_register(channel_addr(2, 'h0C), value);
        if (value !== 32'h1111_0000 + offset && !(offset % 2 == 1 && value === 32'h3333_0000 + offset))
          fail($sformatf("register written across hresetn holds 0x%08x", value));
      end
    end

    // The stale acknowledge: hresetn for one cycle right after the core acknowledges a read,
    // and a read of another register in the first cycle after it
    for (int round = 0; round < 8; round++) begin
      write_register(channel_addr(4, 'h0C), 32'hAAAA_0000 + round, EXPECT_OKAY);
      write_register(channel_addr(5, 'h0C), 32'h5555_0000 + round, EXPECT_OKAY);
      post(channel_addr(4, 'h0C), 1'b0, 3'd2, 32'd0, 0, EXPECT_EITHER, index);
      @(posedge hs_ack);
      #0.01;
      hresetn = 1'b0;
      post(channel_addr(5, 'h0C), round % 2 == 1, 3'd2, 32'h7777_0000 + round, 0, EXPECT_OKAY, probe);
      @(posedge hclk);
      #0.05;
      hresetn = 1'b1;
      wait_transfer(probe);
      if (round % 2 == 0 && t_rdata[probe] !== 32'h5555_0000 + round)
        fail($sformatf("read after the stale acknowledge returned 0x%08x", t_rdata[probe]));
      if (round % 2 == 1)
        check_register(channel_addr(5, 'h0C), 32'h7777_0000 + round);
    end

    // An access in the first hclk cycle after core_rst_n rises, with the bus idle before it,
    // and the time until the core answers again
    for (int length = 1; length <= 4; length++) begin
      repeat (10)
        @(posedge hclk);
      pulse_core_rst_n(length);
      okay_after = hclk_count;
      @(posedge hclk);
      #0.02;
      post(ADDR_CHAN_EN, 1'b1, 3'd2, 32'hFF, 0, EXPECT_ERROR, probe);
      wait_transfer(probe);
      resp = 1'b1;
      while (resp) begin
        post(ADDR_ID, 1'b0, 3'd2, 32'd0, 0, EXPECT_EITHER, index);
        wait_transfer(index);
        resp = t_resp[index];
        if (hclk_count - okay_after > 100) begin
          fail("core never left reset");
          resp = 1'b0;
        end
      end
      $display("RECOVERY core reset of %0d cycles: first OKAY ends %0d hclk cycles after core_rst_n rises",
               length, hclk_count - okay_after);
      check_register(ADDR_CHAN_EN, 32'd0);
    end

    // FREEZE across resets: a core reset clears it, with an access to it in the first hclk
    // cycle after core_rst_n rises, and a fabric reset keeps it, with a read of it in the
    // first cycle after hresetn rises
    write_register(ADDR_FREEZE, 32'h0000_005A, EXPECT_OKAY);
    check_register(ADDR_FREEZE, 32'h0000_5A5A);
    pulse_core_rst_n(2);
    @(posedge hclk);
    #0.02;
    post(ADDR_FREEZE, 1'b1, 3'd2, 32'h0000_00FF, 0, EXPECT_ERROR, probe);
    wait_transfer(probe);
    wait_core_ready();
    check_register(ADDR_FREEZE, 32'h0000_0000);
    write_register(ADDR_FREEZE, 32'h0000_0033, EXPECT_OKAY);
    @(posedge hclk);
    #0.05;
    hresetn = 1'b0;
    repeat (2)
      @(posedge hclk);
    #0.05;
    hresetn = 1'b1;
    post(ADDR_FREEZE, 1'b0, 3'd2, 32'd0, 0, EXPECT_OKAY, probe);
    wait_transfer(probe);
    if (t_rdata[probe] !== 32'h0000_3333)
      fail($sformatf("first FREEZE read after hresetn returned 0x%08x, expected 0x00003333", t_rdata[probe]));
    write_register(ADDR_FREEZE, 32'h0000_0000, EXPECT_OKAY);

    // An access in the first cycle after a long fabric reset
    pulse_hresetn(6);
    post(ADDR_ID, 1'b0, 3'd2, 32'd0, 0, EXPECT_OKAY, probe);
    wait_transfer(probe);
    if (t_rdata[probe] !== ID_VALUE)
      fail("first read after a long fabric reset is wrong");
  endtask

  // Random traffic with resets of either domain
  task automatic test_random(input int transfers);
    int index;
    int kind;
    int command = 0;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    logic write;
    auto_scheduler = 1'b1;
    for (int n = 0; n < transfers; n++) begin
      kind = pick(100);
      write = pick(2) == 0;
      size = 3'd2;
      wdata = next_random();
      if (kind < 30) begin
        addr = channel_addr(pick(8), 4 * pick(8));
      end else if (kind < 45) begin
        addr = 4 * pick(8);
      end else if (kind < 55) begin
        addr = ADDR_CHAN_EN;
        wdata = {24'd0, 8'(next_random() & next_random())};
        write = 1'b1;
      end else if (kind < 65) begin
        addr = ADDR_RB_CMD;
        write = 1'b1;
        command = command + 1;
        wdata = {15'd0, 1'(command / 192 % 2), 3'd0, 5'(command % 24), 5'd0, 3'(command / 24 % 8)};
        if (pick(8) == 0)
          wdata[12:8] = 5'(24 + pick(8));
      end else if (kind < 75) begin
        addr = pick(2) == 0 ? ADDR_RB_STATUS : ADDR_RB_DATA;
        write = 1'b0;
      end else if (kind < 80) begin
        addr = 12'(next_random());
        size = pick(4) == 0 ? 3'(pick(8)) : 3'd2;
      end else begin
        addr = pick(2) == 0 ? ADDR_STATUS : channel_addr(pick(8), 'h14);
      end
      post(addr, write, size, wdata, pick(4) == 0 ? pick(12) : 0, EXPECT_EITHER, index);
      while (queue_tail - queue_head > 3)
        @(posedge hclk);
      if (pick(60) == 0) begin
        fork
          pulse_core_rst_n(pick(4) == 0 ? 1 : 1 + pick(6));
        join_none
      end
      if (pick(80) == 0) begin
        fork
          pulse_hresetn(pick(3) == 0 ? 1 : 1 + pick(4));
        join_none
      end
      if (pick(200) == 0)
        repeat (pick(40))
          @(posedge hclk);
    end
    wait_idle();
    repeat (50)
      @(posedge hclk);
    auto_scheduler = 1'b0;
  endtask

  // Whole-run watchdog
  initial begin
    #2_000_000;
    fail("run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : run
    $timeformat(-9, 1, " ns", 0);
    #0.01;
    start_up();
    if (test_name == "registers")
      test_registers();
    else if (test_name == "resets")
      test_resets();
    else if (test_name == "random")
      test_random(3000);
    else
      fail($sformatf("unknown test %s", test_name));
    wait_idle();
    repeat (20)
      @(posedge hclk);
    $display("SUMMARY test=%s seed=%0d phase=%0d ps: %0d OKAY, %0d ERROR, %0d dropped by hresetn, %0d performed, %0d readbacks, %0d core resets",
             test_name, seed, phase_ps, count_okay, count_error, count_aborted, count_performed, count_readbacks, core_resets);
    $display("SUMMARY longest data phase %0d hclk cycles (OKAY), %0d (ERROR); %0d readbacks replaced, %0d commands at the edge of rb_done",
             longest_okay, longest_error, count_replaced, count_collisions);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
