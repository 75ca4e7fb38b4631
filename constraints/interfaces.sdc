# Port drivers, loads and budgets

# Drive every input from the chip's buffer
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Load every output with 10 fF
set_load 0.010 [all_outputs]

# Load the memory and video outputs with 20 fF because they cross a routing channel
set memory_outputs [get_ports {mem_awid* mem_awaddr* mem_awlen* mem_awsize* mem_awburst* mem_awvalid mem_wdata* mem_wstrb* mem_wlast mem_wvalid mem_bready mem_arid* mem_araddr* mem_arlen* mem_arsize* mem_arburst* mem_arvalid mem_rready}]
set video_outputs [get_ports vout_*]
set_load 0.020 $memory_outputs
set_load 0.020 $video_outputs

# Count budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set net_outside [at_mean_arrival net_clk]
set vid_outside [at_mean_arrival vid_clk]

# West edge, MAC side on net_clk
set mac_inputs [get_ports {rx_axis_tdata* rx_axis_tkeep* rx_axis_tlast rx_axis_tuser rx_axis_tvalid cfg_axis_tready}]
set mac_outputs [get_ports {rx_axis_tready cfg_axis_tdata* cfg_axis_tkeep* cfg_axis_tlast cfg_axis_tvalid}]
set_input_delay {*}$net_outside -max 5.1 $mac_inputs
set_input_delay {*}$net_outside -min 0.0 $mac_inputs
set_output_delay {*}$net_outside -max 5.1 $mac_outputs
set_output_delay {*}$net_outside -min 0.0 $mac_outputs

# East edge, AXI4 memory port on core_clk
set memory_inputs [get_ports {mem_awready mem_wready mem_bid* mem_bresp* mem_bvalid mem_arready mem_rid* mem_rdata* mem_rresp* mem_rlast mem_rvalid}]
set_input_delay {*}$core_outside -max 3.75 $memory_inputs
set_input_delay {*}$core_outside -min 0.0 $memory_inputs
set_output_delay {*}$core_outside -max 3.75 $memory_outputs
set_output_delay {*}$core_outside -min 0.0 $memory_outputs

# South edge, video outputs on vid_clk
set_output_delay {*}$vid_outside -max 6.0 $video_outputs
set_output_delay {*}$vid_outside -min 0.0 $video_outputs

# North edge, station time and reference pulse on core_clk
set station_inputs [get_ports {ptp_seconds* ptp_nanoseconds* ref_frame_pulse}]
set_input_delay {*}$core_outside -max 3.0 $station_inputs
set_input_delay {*}$core_outside -min 0.0 $station_inputs

# North edge, BIST handshake on core_clk, budgeted like station time
set_input_delay {*}$core_outside -max 3.0 [get_ports bist_start]
set_input_delay {*}$core_outside -min 0.0 [get_ports bist_start]
set_output_delay {*}$core_outside -max 3.0 [get_ports {bist_done bist_fail*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {bist_done bist_fail*}]

# North edge, test controls on core_clk, 30% of the period outside
set test_budget [expr {0.3 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$core_outside -max $test_budget [get_ports {test_mode scan_en bist_mode}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en bist_mode}]

# Scan chains, each on its own domain's clock, 30% of the period outside
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_outside -max $test_budget $core_chains
set_input_delay {*}$core_outside -min 0.0 $core_chains
set_output_delay {*}$core_outside -max $test_budget $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs

set net_budget [expr {0.3 * [get_property [get_clocks net_clk] period]}]
set_input_delay {*}$net_outside -max $net_budget [get_ports {scan_in[6]}]
set_input_delay {*}$net_outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$net_outside -max $net_budget [get_ports {scan_out[6]}]
set_output_delay {*}$net_outside -min 0.0 [get_ports {scan_out[6]}]

set vid_budget [expr {0.3 * [get_property [get_clocks vid_clk] period]}]
set_input_delay {*}$vid_outside -max $vid_budget [get_ports {scan_in[7]}]
set_input_delay {*}$vid_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$vid_outside -max $vid_budget [get_ports {scan_out[7]}]
set_output_delay {*}$vid_outside -min 0.0 [get_ports {scan_out[7]}]
