# Mode constraints for integration

source flow/load.tcl
set mode $::env(FSYNC_MODE)
set handoff $::env(FSYNC_HANDOFF)
set start [clock milliseconds]
read_db $::env(FSYNC_FINAL)
set design [[ord::get_db_block] getName]
puts "handoff_sdc: $design in $mode mode from $::env(FSYNC_FINAL) and $::env(FSYNC_SDC)"

# Read the mode with ideal clocks, so that every budget is written against its clock alone
# Against the built tree the budgets would name a register clock pin inside the block, which the chip can't see.
read_sdc $::env(FSYNC_SDC)
set constraints $handoff/${design}_$mode.sdc
write_sdc -no_timestamp $constraints.new

# Head the file with what the budgets count from
set source [open $constraints.new]
set text [read $source]
close $source
set sink [open $constraints.new w]
puts $sink "# $design, $mode mode, written by flow/handoff_sdc.tcl from [join [lmap path [split $::env(FSYNC_SDC)] {file tail $path}]]"
puts $sink "# Port budgets count from the mean clock arrival at the block's registers."
puts -nonewline $sink $text
close $sink

# Refuse any object inside the block
set inside [regexp -all -inline {get_(?:pins|cells|nets)\M|-reference_pin} $text]
if {[llength $inside] > 0} {
  puts "handoff_sdc: FAIL $constraints.new names objects inside the block: [lsort -unique $inside]"
  exit 1
}
file rename -force $constraints.new $constraints
puts [format "handoff_sdc: wrote %s, %d bytes in %.1f s" $constraints [file size $constraints] \
  [expr {([clock milliseconds] - $start) / 1000.0}]]
puts "handoff_sdc: PASS"
