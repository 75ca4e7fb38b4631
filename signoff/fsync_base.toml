# CLADDING-FSYNC sign-off configuration shared by signoff/fsync.toml and signoff/fsync_drc_extra.toml

include = "signoff/fsync.limits.toml"
design = "design.json"

# The extra rules of the DRC deck take over three hours on the 5.85 mm2 core, past the time-out of three
patience = 4

# The layout to judge; -D stage=8_dpl reads an earlier stage while the flow grows
[vars]
stage = "final"

[files]
synth = "build/fsync/1_synth.v"
odb = "build/fsync/$stage.odb"
gds = "build/fsync/$stage.gds"

# Modes, main mode first

[[mode]]
name = "func"
sdc = ["constraints/clocks.sdc", "constraints/mode_func.sdc", "constraints/interfaces.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clocks_shift.sdc", "constraints/mode_shift.sdc", "constraints/interfaces.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/clocks.sdc", "constraints/mode_bist.sdc", "constraints/interfaces.sdc", "constraints/crossings.sdc"]

# SRAMs from the kit

# The single-port model is the kit's core with coupling faults that only the BIST test arms
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan added by the flow

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops before the power grid and are stitched by location after global placement"

# Resets

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "net_rst_n", "vid_rst_n"]
modes = ["func", "bist"]
reason = "each reset port is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "net_rst_n", "vid_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset directly during shift"

# Port budgets that the specification leaves to the design (Constraints, port budgets)

[[timing.port]]
name = ["bist_start"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["bist_done", "bist_fail*"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["test_mode", "scan_en", "bist_mode"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 30.0]

# Scan shift keeps the functional budgets at 40 ns

[[timing.port]]
name = ["rx_axis_*", "cfg_axis_*"]
modes = ["shift"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["mem_*"]
modes = ["shift"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["vout_*"]
modes = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["ptp_*", "ref_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

# Clock domain crossings

[[crossing]]
scheme = "synchroniser"
from = [
  "u_ingress.u_writer.frame_count_gray", "u_ingress.u_writer.overflow_count_gray", "u_ingress.u_writer.error_count_gray",
  "u_ingress.u_reader.read_pointer_gray", "u_ingress.u_reader.read_address*",
  "u_ingress.u_writer.request", "u_ingress.u_writer.acknowledge", "u_ingress.u_reader.request", "u_ingress.u_reader.acknowledge",
  "u_config.u_answer_write.answer_count_gray", "u_config.u_answer_read.read_pointer_gray", "u_config.u_answer_read.read_pointer*",
  "u_config.u_answer_write.request", "u_config.u_answer_write.acknowledge", "u_config.u_answer_read.request", "u_config.u_answer_read.acknowledge",
  "u_video_out.g_flow[*].u_fifo.write_gray", "u_video_out.g_flow[*].u_fifo.read_gray", "u_video_out.g_flow[*].u_fifo.write_pointer*",
  "u_video_out.g_flow[*].u_fifo.underrun_toggle", "u_video_out.pulse_level", "u_frame_pointers.flow_blank",
  "u_video_out.u_flush.core_notice", "u_video_out.u_flush.core_ack", "u_video_out.u_flush.vid_notice", "u_video_out.u_flush.vid_ack",
]
reason = "Gray-coded FIFO pointers and counts, toggles, per-flow blanking and reset-flush handshake flags, each a register of its own domain into an fsync_sync; synthesis merges a binary pointer's top bit with its Gray bit, so the binary pointers are named too"

[[crossing]]
scheme = "qualified"
from = ["u_video_out.g_flow[*].u_fifo.storage", "u_config.u_answer_write.g_entry[*].entry_data"]
reason = "FIFO words are read only below the synchronized write pointer or answer count, so they are stable when the other domain samples them. The words have no reset, and a core reset changes the pointer or count that the reader uses only once the reader has closed."

[[crossing]]
scheme = "static"
from = ["u_video_out.*_held"]
reason = "the hold registers have no reset and load only in the core cycle that raises the stretched reference pulse level, and the raster takes them at the restart that this level raises through fsync_sync at least two video cycles later, so they never change while the raster samples them"

# Outputs and inputs that the interface fixes or leaves unread

[[allow]]
what = "constant_output"
names = ["cfg_axis_tkeep", "mem_awlen", "mem_awsize", "mem_awburst", "mem_arlen", "mem_arsize", "mem_arburst",
  "mem_awaddr[0]", "mem_awaddr[1]", "mem_awaddr[2]", "mem_awaddr[3]", "mem_awaddr[4]", "mem_awaddr[5]", "mem_awaddr[6]", "mem_awaddr[7]",
  "mem_araddr[0]", "mem_araddr[1]", "mem_araddr[2]", "mem_araddr[3]", "mem_araddr[4]", "mem_araddr[5]", "mem_araddr[6]", "mem_araddr[7]"]
reason = "every answer word carries four bytes, and every burst is eight beats of 32 bytes (len 7, size 5, INCR) aligned to 256 bytes, as the interface specification states"

[[allow]]
what = "unread_input"
names = [
  "ptp_seconds[1]", "ptp_seconds[2]", "ptp_seconds[3]", "ptp_seconds[4]", "ptp_seconds[5]", "ptp_seconds[6]", "ptp_seconds[7]", "ptp_seconds[8]",
  "ptp_seconds[9]", "ptp_seconds[10]", "ptp_seconds[11]", "ptp_seconds[12]", "ptp_seconds[13]", "ptp_seconds[14]", "ptp_seconds[15]", "ptp_seconds[16]",
  "ptp_seconds[17]", "ptp_seconds[18]", "ptp_seconds[19]", "ptp_seconds[20]", "ptp_seconds[21]", "ptp_seconds[22]", "ptp_seconds[23]", "ptp_seconds[24]",
  "ptp_seconds[25]", "ptp_seconds[26]", "ptp_seconds[27]", "ptp_seconds[28]", "ptp_seconds[29]", "ptp_seconds[30]", "ptp_seconds[31]", "ptp_seconds[32]",
  "ptp_seconds[33]", "ptp_seconds[34]", "ptp_seconds[35]", "ptp_seconds[36]", "ptp_seconds[37]", "ptp_seconds[38]", "ptp_seconds[39]", "ptp_seconds[40]",
  "ptp_seconds[41]", "ptp_seconds[42]", "ptp_seconds[43]", "ptp_seconds[44]", "ptp_seconds[45]", "ptp_seconds[46]", "ptp_seconds[47]"]
reason = "the DPLL keeps station time as a nanosecond count that runs on across second boundaries, so it needs only the seconds LSB"

# March order against the coupling faults of the single-port SRAM model

[[extra_bench]]
top = "fsync_bist_fault_tb"
files = ["tb/fsync_bist_fault_tb.sv"]
inc = ["tb/gate"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_fault"]
