# Clock cells beside the SRAM clock pins

source flow/load.tcl
read_db $::env(FSYNC_ODB)
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_sdc $build/sdc/func.sdc
set_propagated_clock [all_clocks]
source flow/bands.tcl
source flow/clock_procs.tcl
if {[info exists ::env(FSYNC_SPEF)]} {
  read_spef $::env(FSYNC_SPEF)
  set parasitics "extracted wires ($::env(FSYNC_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set reach [expr {[info exists ::env(FSYNC_REACH)] ? $::env(FSYNC_REACH) : 100.0}]

# Collect the clock tree's buffers and gates with their places
set clock_cells {}
foreach net [clock_tree_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
    lassign [$driver getAvgXY] found x y
    lappend clock_cells [list $inst [expr {$x / $unit}] [expr {$y / $unit}]]
  }
}
if {[llength $clock_cells] == 0} {
  error "clock_near_macros: no clock tree cells found"
}

# Return the total power of a list of instances in mW at the slow corner
proc instance_power {insts} {
  set total 0.0
  foreach inst $insts {
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1} {
      error "clock_near_macros: no timing instance for [$inst getName]"
    }
    sta::redirect_string_begin
    report_power -instances $cell -corner [lindex $::corners 0] -digits 6
    set text [sta::redirect_string_end]
    if {![regexp -line {^\s*[-0-9.e+]+\s+[-0-9.e+]+\s+[-0-9.e+]+\s+([-0-9.e+]+)\s+\S+\s*$} $text -> power]} {
      error "clock_near_macros: no power row for [$inst getName]"
    }
    set total [expr {$total + $power}]
  }
  return [expr {$total * 1e3}]
}

# Count the clock cells within reach of each SRAM clock pin, by bank
set near [dict create]
foreach macro [find_macros *_ram*] {
  regsub {\\?\[.*} [$macro getName] "" bank
  foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    set iterm [$macro findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [expr {$pin_x / $unit}]
    set pin_y [expr {$pin_y / $unit}]
    foreach entry $clock_cells {
      lassign $entry inst x y
      if {hypot($x - $pin_x, $y - $pin_y) <= $reach} {
        dict set near $bank [$inst getName] $inst
      }
    }
  }
}
set all {}
foreach bank [lsort [dict keys $near]] {
  set insts [dict values [dict get $near $bank]]
  set all [concat $all $insts]
  puts [format "clock_near_macros: %s, %d clock cells within %.0f um of the SRAM clock pins, %.3f mW" \
    $bank [llength $insts] $reach [instance_power $insts]]
}
set all [lsort -unique $all]
puts [format "clock_near_macros: all SRAMs, %d clock cells within %.0f um, %.3f mW of %.3f mW in all %d clock cells, %s, clock activity only" \
  [llength $all] $reach [instance_power $all] [instance_power [lmap entry $clock_cells {lindex $entry 0}]] \
  [llength $clock_cells] $parasitics]
