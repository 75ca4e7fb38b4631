# Memory BIST mode

# Select the SRAM BIST ports and their BIST clock pins
set_case_analysis 1 [get_ports bist_mode]
# Keep the reset synchronizers in the path, as in mission mode
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
