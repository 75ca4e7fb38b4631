# Test controls in the flow

# Bound the test controls to the shift period
# Sign-off holds test_mode, scan_en and bist_mode constant in every mode, and the tester changes them only between
# patterns at the 25 MHz shift rate. Left at the functional periods, their trees across the block would be rebuilt by repair.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports {test_mode scan_en bist_mode}]
set_false_path -hold -from [get_ports {test_mode scan_en bist_mode}]
