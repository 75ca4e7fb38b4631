// Block ports in recording order

// Clocks, which the replay applies ahead of the other inputs of a time step
`define POWER_CLOCKS(scope) {scope``core_clk, scope``net_clk, scope``vid_clk}

`define POWER_INPUTS(scope) {scope``core_rst_n, scope``ptp_seconds, scope``ptp_nanoseconds, scope``ref_frame_pulse, \
  scope``test_mode, scope``scan_en, scope``scan_in, scope``bist_mode, scope``bist_start, scope``net_rst_n, \
  scope``rx_axis_tdata, scope``rx_axis_tkeep, scope``rx_axis_tlast, scope``rx_axis_tuser, scope``rx_axis_tvalid, \
  scope``cfg_axis_tready, scope``mem_awready, scope``mem_wready, scope``mem_bid, scope``mem_bresp, scope``mem_bvalid, \
  scope``mem_arready, scope``mem_rid, scope``mem_rdata, scope``mem_rresp, scope``mem_rlast, scope``mem_rvalid, \
  scope``vid_rst_n}

`define POWER_OUTPUTS(scope) {scope``scan_out, scope``bist_done, scope``bist_fail, scope``rx_axis_tready, \
  scope``cfg_axis_tdata, scope``cfg_axis_tkeep, scope``cfg_axis_tlast, scope``cfg_axis_tvalid, scope``mem_awid, \
  scope``mem_awaddr, scope``mem_awlen, scope``mem_awsize, scope``mem_awburst, scope``mem_awvalid, scope``mem_wdata, \
  scope``mem_wstrb, scope``mem_wlast, scope``mem_wvalid, scope``mem_bready, scope``mem_arid, scope``mem_araddr, \
  scope``mem_arlen, scope``mem_arsize, scope``mem_arburst, scope``mem_arvalid, scope``mem_rready, scope``vout_data, \
  scope``vout_de, scope``vout_hsync, scope``vout_vsync}
