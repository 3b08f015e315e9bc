// Two-lane part: the equalizer core with two lanes and the product's ports
module orsay_eq_l2 (
  // Clocks and resets
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        hclk,
  input  wire        hresetn,

  // Channelizer samples
  input  wire        cin_valid,
  output wire        cin_ready,
  input  wire [2:0]  cin_chan,
  input  wire [9:0]  cin_i,
  input  wire [9:0]  cin_q,

  // Carrier phase error
  output wire        perr_valid,
  output wire [2:0]  perr_chan,
  output wire [9:0]  perr_phase,

  // Decisions to the framer
  output wire        dec_valid,
  input  wire        dec_ready,
  output wire [2:0]  dec_chan,
  output wire [3:0]  dec_i,
  output wire [3:0]  dec_q,
  output wire        dec_lock,

  // AHB-Lite slave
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

  // Scan
  input  wire        scan_en,
  input  wire [8:0]  scan_in,
  output wire [8:0]  scan_out
);

  orsay_eq #(
    .LANES (2)
  ) u_core (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),

    .cin_valid  (cin_valid),
    .cin_ready  (cin_ready),
    .cin_chan   (cin_chan),
    .cin_i      (cin_i),
    .cin_q      (cin_q),

    .perr_valid (perr_valid),
    .perr_chan  (perr_chan),
    .perr_phase (perr_phase),

    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_chan   (dec_chan),
    .dec_i      (dec_i),
    .dec_q      (dec_q),
    .dec_lock   (dec_lock),

    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),

    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
