# Mode constraints for integration

source flow/load.tcl
set mode $::env(FSYNC_MODE)
set handoff $::env(FSYNC_HANDOFF)
set start [clock milliseconds]
read_db $::env(FSYNC_FINAL)
set design [[ord::get_db_block] getName]
puts "handoff_sdc: $design in $mode mode from $::env(FSYNC_FINAL) and $::env(FSYNC_SDC)"

# Read the parasitics first, so that the port budgets count from the extracted clock arrival
foreach corner $corners {
  read_spef -corner $corner $::env(FSYNC_SPEF)
}

# Resolve the port budgets against the built tree, then write every value out
# The written file needs neither this database's scripts nor the sign-off machine's helpers.
set ::clock_tree_built 1
read_sdc $::env(FSYNC_SDC)
write_sdc -no_timestamp $handoff/${design}_$mode.sdc.new
file rename -force $handoff/${design}_$mode.sdc.new $handoff/${design}_$mode.sdc
puts [format "handoff_sdc: wrote %s, %d bytes in %.1f s" $handoff/${design}_$mode.sdc \
  [file size $handoff/${design}_$mode.sdc] [expr {([clock milliseconds] - $start) / 1000.0}]]
puts "handoff_sdc: PASS"
