// Gate-level fsync and its port signals

  // North
  logic           core_clk = 1'b0;
  logic           core_rst_n = 1'b1;
  logic [47:0]    ptp_seconds = '0;
  logic [29:0]    ptp_nanoseconds = '0;
  logic           ref_frame_pulse = 1'b0;
  logic           test_mode = 1'b0;
  logic           scan_en = 1'b0;
  logic [7:0]     scan_in = '0;
  wire  [7:0]     scan_out;
  logic           bist_mode = 1'b0;
  logic           bist_start = 1'b0;
  wire            bist_done;
  wire  [11:0]    bist_fail;

  // West
  logic           net_clk = 1'b0;
  logic           net_rst_n = 1'b1;
  logic [127:0]   rx_axis_tdata = '0;
  logic [15:0]    rx_axis_tkeep = '0;
  logic           rx_axis_tlast = 1'b0;
  logic           rx_axis_tuser = 1'b0;
  logic           rx_axis_tvalid = 1'b0;
  wire            rx_axis_tready;
  wire  [31:0]    cfg_axis_tdata;
  wire  [3:0]     cfg_axis_tkeep;
  wire            cfg_axis_tlast;
  wire            cfg_axis_tvalid;
  logic           cfg_axis_tready = 1'b0;

  // East
  wire  [2:0]     mem_awid;
  wire  [31:0]    mem_awaddr;
  wire  [7:0]     mem_awlen;
  wire  [2:0]     mem_awsize;
  wire  [1:0]     mem_awburst;
  wire            mem_awvalid;
  logic           mem_awready = 1'b0;
  wire  [255:0]   mem_wdata;
  wire  [31:0]    mem_wstrb;
  wire            mem_wlast;
  wire            mem_wvalid;
  logic           mem_wready = 1'b0;
  logic [2:0]     mem_bid = '0;
  logic [1:0]     mem_bresp = '0;
  logic           mem_bvalid = 1'b0;
  wire            mem_bready;
  wire  [2:0]     mem_arid;
  wire  [31:0]    mem_araddr;
  wire  [7:0]     mem_arlen;
  wire  [2:0]     mem_arsize;
  wire  [1:0]     mem_arburst;
  wire            mem_arvalid;
  logic           mem_arready = 1'b0;
  logic [2:0]     mem_rid = '0;
  logic [255:0]   mem_rdata = '0;
  logic [1:0]     mem_rresp = '0;
  logic           mem_rlast = 1'b0;
  logic           mem_rvalid = 1'b0;
  wire            mem_rready;

  // South
  logic           vid_clk = 1'b0;
  logic           vid_rst_n = 1'b1;
  wire  [159:0]   vout_data;
  wire  [7:0]     vout_de;
  wire  [7:0]     vout_hsync;
  wire  [7:0]     vout_vsync;

  fsync dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ptp_seconds     (ptp_seconds),
    .ptp_nanoseconds (ptp_nanoseconds),
    .ref_frame_pulse (ref_frame_pulse),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .net_clk         (net_clk),
    .net_rst_n       (net_rst_n),
    .rx_axis_tdata   (rx_axis_tdata),
    .rx_axis_tkeep   (rx_axis_tkeep),
    .rx_axis_tlast   (rx_axis_tlast),
    .rx_axis_tuser   (rx_axis_tuser),
    .rx_axis_tvalid  (rx_axis_tvalid),
    .rx_axis_tready  (rx_axis_tready),
    .cfg_axis_tdata  (cfg_axis_tdata),
    .cfg_axis_tkeep  (cfg_axis_tkeep),
    .cfg_axis_tlast  (cfg_axis_tlast),
    .cfg_axis_tvalid (cfg_axis_tvalid),
    .cfg_axis_tready (cfg_axis_tready),
    .mem_awid        (mem_awid),
    .mem_awaddr      (mem_awaddr),
    .mem_awlen       (mem_awlen),
    .mem_awsize      (mem_awsize),
    .mem_awburst     (mem_awburst),
    .mem_awvalid     (mem_awvalid),
    .mem_awready     (mem_awready),
    .mem_wdata       (mem_wdata),
    .mem_wstrb       (mem_wstrb),
    .mem_wlast       (mem_wlast),
    .mem_wvalid      (mem_wvalid),
    .mem_wready      (mem_wready),
    .mem_bid         (mem_bid),
    .mem_bresp       (mem_bresp),
    .mem_bvalid      (mem_bvalid),
    .mem_bready      (mem_bready),
    .mem_arid        (mem_arid),
    .mem_araddr      (mem_araddr),
    .mem_arlen       (mem_arlen),
    .mem_arsize      (mem_arsize),
    .mem_arburst     (mem_arburst),
    .mem_arvalid     (mem_arvalid),
    .mem_arready     (mem_arready),
    .mem_rid         (mem_rid),
    .mem_rdata       (mem_rdata),
    .mem_rresp       (mem_rresp),
    .mem_rlast       (mem_rlast),
    .mem_rvalid      (mem_rvalid),
    .mem_rready      (mem_rready),
    .vid_clk         (vid_clk),
    .vid_rst_n       (vid_rst_n),
    .vout_data       (vout_data),
    .vout_de         (vout_de),
    .vout_hsync      (vout_hsync),
    .vout_vsync      (vout_vsync)
  );
