# Scan shift mode

# Bypass the reset synchronizers so that the tester owns every reset
set_case_analysis 1 [get_ports test_mode]
# Shift, so every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Keep the SRAMs on their functional ports, which shift does not use
set_case_analysis 0 [get_ports bist_mode]
