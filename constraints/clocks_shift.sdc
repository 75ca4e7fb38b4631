# Scan shift clocks

# Every clock shifts at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name net_clk -period 40.0 [get_ports net_clk]
create_clock -name vid_clk -period 40.0 [get_ports vid_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
