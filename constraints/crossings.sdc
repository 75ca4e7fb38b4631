# Clock domain crossings and asynchronous inputs

# The three clocks are asynchronous. Every crossing goes through a synchronizer or a Gray-coded FIFO pointer,
# so its data path is bounded by the faster clock's period and its hold check, which has no meaning between
# unrelated clocks, is dropped.
set core_period [get_property [get_clocks core_clk] period]

# Ingress FIFO packet count and answer FIFO pointer, net to core
set_max_delay -ignore_clock_latency $core_period -from [get_clocks net_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks, net to core
set_false_path -hold -from [get_clocks net_clk] -to [get_clocks core_clk]

# Ingress FIFO read pointer, answer FIFO words and pointer, core to net
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks net_clk]
# Hold between unrelated clocks, core to net
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks net_clk]

# Output FIFO words and pointers, reference pulse toggle and raster settings, core to video
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks vid_clk]
# Hold between unrelated clocks, core to video
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks vid_clk]

# Output FIFO read pointers and reset status, video to core
set_max_delay -ignore_clock_latency $core_period -from [get_clocks vid_clk] -to [get_clocks core_clk]
# Hold between unrelated clocks, video to core
set_false_path -hold -from [get_clocks vid_clk] -to [get_clocks core_clk]

# Reset inputs
# Each reset is asserted asynchronously and released through its own synchronizer, so the port is bounded
# by one period of its own clock and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# Asynchronous assertion of the core reset
set_false_path -hold -from [get_ports core_rst_n]

# MAC reset, bounded by one net_clk period
set_max_delay -ignore_clock_latency [get_property [get_clocks net_clk] period] -from [get_ports net_rst_n]
# Asynchronous assertion of the MAC reset
set_false_path -hold -from [get_ports net_rst_n]

# Video reset, bounded by one vid_clk period
set_max_delay -ignore_clock_latency [get_property [get_clocks vid_clk] period] -from [get_ports vid_rst_n]
# Asynchronous assertion of the video reset
set_false_path -hold -from [get_ports vid_rst_n]
