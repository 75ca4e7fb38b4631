# Functional mode

# Hold the scan and BIST controls inactive, as the chip does in mission mode
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# BIST is off, so the SRAMs take their functional ports
set_case_analysis 0 [get_ports bist_mode]
