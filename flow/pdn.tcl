# Power grid

source flow/load.tcl
read_db $build/5_scan.odb
source flow/wire_rc.tcl
source flow/bands.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($unit)}]
set core_x0 [expr {[$core xMin] / double($unit)}]
set core_y0 [expr {[$core yMin] / double($unit)}]

# Connect every supply pin, the SRAM periphery and array supplies included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, Metal1 rails under TopMetal1 straps that run north to south over the whole block
# A strap pair every twelfth of the width puts pairs at one sixth, one half and five sixths,
# where the chip grid's taps land. VDD runs 30 um west of VSS.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set strap_pitch [expr {round($die_width / 12.0 * 100) / 100.0}]
set top_width 20.0
set top_offset [expr {$strap_pitch - 15.0 - $core_x0}]

# Join the rails to the Metal5 and TopMetal1 straps through Metal4 straps at a quarter of the TopMetal1 pitch
# With Metal4 only under the TopMetal1 straps, the rails west of the first pair ran 225 um from their only join.
# A grid analysis of the placed block at the slow corner put the worst drop there, more than three times the drop
# with Metal4 every 60 um and TopMetal1 straps 20 um wide in place of 8.
set m4_pitch [expr {$strap_pitch / 4.0}]
add_pdn_stripe -grid core -layer Metal4 -width 2.0 -spacing 28.0 -pitch $m4_pitch \
  -offset [expr {fmod($top_offset, $m4_pitch)}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing [expr {30.0 - $top_width}] \
  -pitch $strap_pitch -offset $top_offset -extend_to_boundary

# Metal5 straps east to west, doubled and widened over the aligner band
# Offsets place strap centres. Each strap is centred on a rail of its own net, VDD on the odd row edges and VSS on the even ones,
# so that it never covers a stack from a rail of the other net up to TopMetal1.
set row_height 3.78
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing [expr {3 * $row_height - 2.0}] \
  -pitch [expr {8 * $row_height}] -offset $row_height
lassign [lindex [dict get [logic_regions] aligner] 0] band_x0 band_y0 band_x1 band_y1
set first_row [expr {int(ceil(($band_y0 - $core_y0) / $row_height / 8.0)) * 8 + 5}]
set dense_count [expr {int(($band_y1 - $core_y0) / $row_height - $first_row) / 8}]
add_pdn_stripe -grid core -layer Metal5 -width 4.0 -spacing [expr {3 * $row_height - 4.0}] \
  -pitch [expr {8 * $row_height}] -offset [expr {$first_row * $row_height}] -number_of_straps $dense_count
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grids, Metal5 straps across the SRAMs' Metal4 supply stripes
# The grid takes instance names as regular expressions, so quote each name.
proc exact_names {insts} {
  lmap inst $insts {string cat ^ [regsub -all {[][\\.$^*+?(){}|]} [$inst getName] {\\&}] $}
}

# Write staging carries the virus load's peak current, so its straps are wider and closer.
define_pdn_grid -macro -name staging -instances [exact_names [find_macros *staging_ram*]] \
  -halo {2 2} -starts_with POWER
add_pdn_stripe -grid staging -layer Metal5 -width 3.0 -spacing 2.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid staging -layers {Metal4 Metal5}
add_pdn_connect -grid staging -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name memories \
  -instances [exact_names [concat [find_macros *ingress_ram*] [find_macros *readahead_ram*]]] \
  -halo {2 2} -starts_with POWER
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 3.0 -pitch 15.0 -offset 2.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Land the chip grid's six taps per rail on the TopMetal1 straps at the north and south edges
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set die_y0 [$die yMin]
set die_y1 [$die yMax]
set landing [expr {round(20.0 * $unit)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set centres {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $top_layer && [$sbox getDY] > [$sbox getDX]} {
        lappend centres [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      }
    }
  }
  set centres [lsort -integer -unique $centres]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach fraction {1 3 5} {
    set pair_centre [expr {$fraction * [$die dx] / 6.0}]
    set target [expr {$net_name eq "VDD" ? $pair_centre - 15.0 * $unit : $pair_centre + 15.0 * $unit}]
    set nearest [lindex [lsort -command [list apply {{target a b} {
      expr {abs($a - $target) < abs($b - $target) ? -1 : 1}}} $target] $centres] 0]
    if {abs($nearest - $target) > 1.0 * $unit} {
      error "pdn: no $net_name strap within 1 um of [format %.2f [expr {$target / double($unit)}]] um"
    }
    foreach {y0 y1} [list $die_y0 [expr {$die_y0 + $landing}] [expr {$die_y1 - $landing}] $die_y1] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top_layer [expr {$nearest - $landing / 2}] $y0 [expr {$nearest + $landing / 2}] $y1
      $bpin setPlacementStatus FIRM
    }
    puts "pdn: $net_name taps at x [format %.2f [expr {$nearest / double($unit)}]] um"
  }
}

# Check that every supply reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/6_pdn.odb
