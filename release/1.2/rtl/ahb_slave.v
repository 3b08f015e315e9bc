// AHB-Lite slave on hclk. Every 32-bit aligned access is carried to the core as a four-phase
// handshake, with hs_req held until the synchronized hs_ack rises, and the data phase waits
// meanwhile. Address, direction and write data go to the core from registers loaded when the
// request rises. Other sizes and misaligned addresses get a two-cycle ERROR at once, and so does
// any access, open or new, while the core reports itself in reset.
module ahb_slave (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        scan_en,
  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [31:0] hwdata,
  input  wire        hready,
  output wire        hreadyout,
  output wire [31:0] hrdata,
  output wire        hresp,
  output wire        hs_req,
  output wire        hs_write,
  output wire [11:0] hs_addr,
  output wire [31:0] hs_wdata,
  input  wire        hs_ack,
  input  wire [31:0] hs_rdata,
  input  wire        hs_error,
  input  wire        core_in_reset
);

  // After hresetn the core can still acknowledge a request that it saw before the reset, and
  // it drops that acknowledge within five core cycles. No request is raised for 7 cycles, which
  // covers those five cycles, one metastable sample and both synchronizer stages for any core
  // clock at least as fast as hclk, so a stale acknowledge never completes a new access.
  localparam [2:0] GUARD_CYCLES = 3'd7;

  // Crossings from the core
  wire ack_seen;
  wire core_reset_seen;

  sync_2ff u_sync_ack (
    .clk (hclk),
    .rst (1'b0),
    .d   (hs_ack),
    .q   (ack_seen)
  );

  sync_2ff u_sync_core_reset (
    .clk (hclk),
    .rst (1'b0),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  // Response state
  reg       ready;
  reg       error_response;
  reg       request;
  reg [2:0] guard;

  wire waiting = ~ready & ~error_response;

  // Address phase
  wire start = hsel & hready & htrans[1];
  wire legal = (hsize == 3'd2) & (haddr[1:0] == 2'b00);

  reg [9:0] address;
  reg       write;

  always @(posedge hclk) begin
    if (ready & start) begin
      address <= haddr[11:2];
      write <= hwrite;
    end
  end

  // Data phase
  wire raise = waiting & ~request & (guard == 3'd0) & ~ack_seen & ~core_reset_seen;
  wire finish = waiting & request & ack_seen & ~core_reset_seen;
  wire abort = waiting & core_reset_seen;

  always @(posedge hclk) begin
    if (!hresetn) begin
      ready <= 1'b1;
      error_response <= 1'b0;
      request <= 1'b0;
      guard <= GUARD_CYCLES;
    end else begin
      if (guard != 3'd0)
        guard <= guard - 3'd1;

      if (ready) begin
        ready <= ~start;
        error_response <= start & ~legal;
      end else if (error_response) begin
        ready <= 1'b1;
      end else if (abort | (finish & hs_error)) begin
        error_response <= 1'b1;
        request <= 1'b0;
      end else if (finish) begin
        ready <= 1'b1;
        request <= 1'b0;
      end else if (raise) begin
        request <= 1'b1;
      end
    end
  end

  // Address and direction as the core sees them, loaded when the request is raised and held
  // until the next one. A request that hresetn drops can still be in the core's synchronizer
  // while the next address phase is accepted, and the core then captures what these hold, so
  // they change only when a new request rises, which the guard keeps 7 cycles past any reset.
  wire held_clock;
  reg [9:0] held_address;
  reg       held_write;

  clock_gate u_gate_held (
    .clk         (hclk),
    .enable      (raise),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always @(posedge held_clock) begin
    held_address <= address;
    held_write <= write;
  end

  // Write data, held with the request
  wire wdata_clock;
  reg [31:0] wdata;

  clock_gate u_gate_wdata (
    .clk         (hclk),
    .enable      (raise & write),
    .test_enable (scan_en),
    .gated_clk   (wdata_clock)
  );

  always @(posedge wdata_clock) begin
    wdata <= hwdata;
  end

  // Read data, taken with the acknowledge
  wire rdata_clock;
  reg [31:0] rdata;

  clock_gate u_gate_rdata (
    .clk         (hclk),
    .enable      (finish & ~write),
    .test_enable (scan_en),
    .gated_clk   (rdata_clock)
  );

  always @(posedge rdata_clock) begin
    rdata <= hs_rdata;
  end

  assign hreadyout = ready;
  assign hresp = error_response;
  assign hrdata = rdata;
  assign hs_req = request;
  assign hs_write = held_write;
  assign hs_addr = {held_address, 2'b00};
  assign hs_wdata = wdata;

endmodule
