# Functional clocks

# Core clock, 133 MHz
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MAC clock, 78.125 MHz
create_clock -name net_clk -period 12.8 [get_ports net_clk]
set_clock_uncertainty -setup 0.384 [get_clocks net_clk]
set_clock_uncertainty -hold 0.05 [get_clocks net_clk]

# Video clock, 74.25 MHz
create_clock -name vid_clk -period 13.468 [get_ports vid_clk]
set_clock_uncertainty -setup 0.404 [get_clocks vid_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vid_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
