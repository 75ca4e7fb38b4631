# Floorplan outline

source flow/load.tcl
read_verilog $build/1_synth.v
link_design fsync
read_sdc $build/sdc/flow.sdc
source flow/wire_rc.tcl

# Remove the mapper's buffers, since repair after placement buffers the real wires
remove_buffers

# Count cells by unit, without buffers
set unit_prefixes {
  u_ingress fsync_ingress
  u_parser fsync_parser
  u_config fsync_config
  u_aligner fsync_aligner
  u_scheduler fsync_scheduler
  u_frame_pointers fsync_frame_pointers
  u_dpll fsync_dpll
  u_unpacker fsync_unpacker
  u_video_out fsync_video_out
  u_mbist fsync_mbist
}
set block [ord::get_db_block]
set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set unit "fsync top and wrappers"
  if {[regexp {^u_(ingress|staging|readahead)_ram\\?\[\d\\?\]\.u_collar\.} $name]} {
    set unit fsync_mbist
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> prefix] && [dict exists $unit_prefixes $prefix]} {
    set unit [dict get $unit_prefixes $prefix]
  }
  if {![dict exists $counts $unit]} {
    dict set counts $unit 0
    dict set areas $unit 0.0
  }
  dict incr counts $unit
  dict set areas $unit [expr {[dict get $areas $unit] + [$master getWidth] * [$master getHeight] / 1e6}]
}
set report [open $build/reports/cells_by_unit.txt w]
set total_cells 0
set total_area 0.0
puts $report [format "%-24s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-24s %8d %12.0f" $unit [dict get $counts $unit] [dict get $areas $unit]]
  incr total_cells [dict get $counts $unit]
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-24s %8d %12.0f" total $total_cells $total_area]
close $report
puts "floorplan: $total_cells cells without buffers, [format %.0f $total_area] um2"

# Count each flop at its scan twin's area, because scan replacement follows the pin placement
set scan_extra 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
    continue
  }
  if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> flop]} {
    set twin [$db findMaster sg13g2_s$flop]
    set scan_extra [expr {$scan_extra + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / 1e6}]
  }
}

# Count the tie cells that the repair below gives every tied pin
set tie_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni {sg13g2_tielo sg13g2_tiehi}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1}]
      set tie_extra [expr {$tie_extra + ($loads - 1) * [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
}
set cell_area [expr {$total_area + $scan_extra + $tie_extra}]
puts "floorplan: [format %.0f $cell_area] um2 of cells after scan and tie repair, [format %.0f $macro_area] um2 of macros"

# Keep the outline frozen at RTL freeze
# The core was sized then for 52% utilization with the macros counted, 1.4 times wider than high (5,962 sites by
# 541 rows). Later RTL changes move the cell area, and with it the starting utilization, but not the outline.
set core_width [expr {5962 * 0.48}]
set core_height [expr {541 * 3.78}]

# Leave a margin of two rows and twenty sites between core and die for pins
set site_width 0.48
set row_height 3.78
set margin_x [expr {20 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, core [format %.2f $core_width] x [format %.2f $core_height] um"

# Lay tracks on the cells' grid, since the kit's tracks miss it
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Give every tied pin its own tie cell
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Report the utilization that placement starts from
set start [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "floorplan: starting utilization [format %.1f $start]% with macros"

write_db $build/2_floorplan.odb
