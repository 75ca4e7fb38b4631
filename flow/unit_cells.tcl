# Cell boxes by unit, for the unit picture

source flow/load.tcl
read_db $::env(FSYNC_ODB)

# Write the unit and box in microns of each placed cell, one line per cell
set units [dict create u_ingress 1 u_parser 1 u_config 1 u_aligner 1 u_scheduler 1 u_frame_pointers 1 u_dpll 1 \
  u_unpacker 1 u_video_out 1 u_mbist 1]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set out [open $::env(FSYNC_CELLS) w]
set die [$block getDieArea]
puts $out "die 0 0 [expr {[$die xMax] / double($unit)}] [expr {[$die yMax] / double($unit)}]"
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match "sg13g2_fill*" [$master getName]] || [string match "sg13g2_decap*" [$master getName]]} {
    continue
  } elseif {[regexp {^(clkbuf|clkload|cts)} $name]} {
    set group clock
  } elseif {[regexp {^(place|fanout|hold|wire|input|output|rebuffer|split|ANTENNA|eco_)} $name]} {
    set group repair
  } elseif {[regexp {_ram\\?\[\d\\?\]\.u_collar\.} $name]} {
    set group u_mbist
  } elseif {![regexp {^(u_[a-z_]+)\.} $name -> group] || ![dict exists $::units $group]} {
    set group top
  }
  set box [$inst getBBox]
  puts $out [format "%s %.2f %.2f %.2f %.2f" $group [expr {[$box xMin] / double($unit)}] \
    [expr {[$box yMin] / double($unit)}] [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}
close $out
