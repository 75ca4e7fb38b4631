// Ingress port and FIFO control

module fsync_ingress (
  input  logic         net_clk,
  input  logic         net_rst_n,
  input  logic         net_core_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_enable,

  input  logic [127:0] rx_axis_tdata,
  input  logic [15:0]  rx_axis_tkeep,
  input  logic         rx_axis_tlast,
  input  logic         rx_axis_tuser,
  input  logic         rx_axis_tvalid,
  output logic         rx_axis_tready,

  output logic         ram_a_men,
  output logic         ram_a_wen,
  output logic [7:0]   ram_a_addr,
  output logic [127:0] ram_a_din,
  output logic         ram_b_men,
  output logic [7:0]   ram_b_addr,
  input  logic [127:0] ram_b_dout,

  output logic         fifo_valid,
  input  logic         fifo_ready,
  output logic [127:0] fifo_data,
  output logic         fifo_last,

  output logic [15:0]  overflow_drops,
  output logic [15:0]  error_drops
);

  // Net to core
  logic       net_request;
  logic       net_acknowledge;
  logic [7:0] frame_count_gray;
  logic [2:0] overflow_count_gray;
  logic [2:0] error_count_gray;
  logic       net_request_core;
  logic       net_acknowledge_core;
  logic [7:0] frame_count_gray_core;
  logic [2:0] overflow_count_gray_core;
  logic [2:0] error_count_gray_core;

  // Core to net
  logic       core_request;
  logic       core_acknowledge;
  logic [8:0] read_pointer_gray;
  logic       core_request_net;
  logic       core_acknowledge_net;
  logic [8:0] read_pointer_gray_net;

  fsync_ingress_writer u_writer (
    .clk                 (net_clk),
    .rst_n               (net_rst_n),
    .net_core_rst_n      (net_core_rst_n),
    .rx_axis_tdata       (rx_axis_tdata),
    .rx_axis_tkeep       (rx_axis_tkeep),
    .rx_axis_tlast       (rx_axis_tlast),
    .rx_axis_tuser       (rx_axis_tuser),
    .rx_axis_tvalid      (rx_axis_tvalid),
    .rx_axis_tready      (rx_axis_tready),
    .ram_men             (ram_a_men),
    .ram_wen             (ram_a_wen),
    .ram_addr            (ram_a_addr),
    .ram_din             (ram_a_din),
    .core_request        (core_request_net),
    .core_acknowledge    (core_acknowledge_net),
    .request             (net_request),
    .acknowledge         (net_acknowledge),
    .read_pointer_gray   (read_pointer_gray_net),
    .frame_count_gray    (frame_count_gray),
    .overflow_count_gray (overflow_count_gray),
    .error_count_gray    (error_count_gray)
  );

  fsync_ingress_reader u_reader (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .scan_enable         (scan_enable),
    .ram_men             (ram_b_men),
    .ram_addr            (ram_b_addr),
    .ram_dout            (ram_b_dout),
    .fifo_valid          (fifo_valid),
    .fifo_ready          (fifo_ready),
    .fifo_data           (fifo_data),
    .fifo_last           (fifo_last),
    .net_request         (net_request_core),
    .net_acknowledge     (net_acknowledge_core),
    .request             (core_request),
    .acknowledge         (core_acknowledge),
    .read_pointer_gray   (read_pointer_gray),
    .frame_count_gray    (frame_count_gray_core),
    .overflow_count_gray (overflow_count_gray_core),
    .error_count_gray    (error_count_gray_core),
    .overflow_drops      (overflow_drops),
    .error_drops         (error_drops)
  );

  // Net to core crossings
  fsync_sync #(.WIDTH(2)) u_net_flags_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({net_request, net_acknowledge}),
    .q     ({net_request_core, net_acknowledge_core})
  );

  fsync_sync #(.WIDTH(8)) u_frame_count_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (frame_count_gray),
    .q     (frame_count_gray_core)
  );

  fsync_sync #(.WIDTH(6)) u_drop_count_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     ({overflow_count_gray, error_count_gray}),
    .q     ({overflow_count_gray_core, error_count_gray_core})
  );

  // Core to net crossings
  fsync_sync #(.WIDTH(2)) u_core_flags_sync (
    .clk   (net_clk),
    .rst_n (net_rst_n),
    .d     ({core_request, core_acknowledge}),
    .q     ({core_request_net, core_acknowledge_net})
  );

  fsync_sync #(.WIDTH(9)) u_read_pointer_sync (
    .clk   (net_clk),
    .rst_n (net_rst_n),
    .d     (read_pointer_gray),
    .q     (read_pointer_gray_net)
  );

endmodule
