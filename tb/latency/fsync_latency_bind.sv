// Latency monitor binding

bind fsync fsync_latency_monitor u_latency_monitor (
  .clk              (u_scheduler.clk),
  .rst_n            (u_scheduler.rst_n),
  .write_grant      (u_scheduler.grant_valid && u_scheduler.grant_write),
  .credit_available (u_scheduler.credit_available),
  .mem_wvalid       (mem_wvalid),
  .mem_wready       (mem_wready),
  .mem_wlast        (mem_wlast)
);
