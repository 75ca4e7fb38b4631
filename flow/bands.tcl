# Macro groups and logic bands

# Keep-out around every macro, in microns
set macro_halo 20.0

# Return the placed macros whose instance name matches a pattern, sorted by name
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Return the bounding box of a list of instances in microns
proc macro_box {insts} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set box {}
  foreach inst $insts {
    set bbox [$inst getBBox]
    set corners [list [expr {[$bbox xMin] / double($unit)}] [expr {[$bbox yMin] / double($unit)}] \
      [expr {[$bbox xMax] / double($unit)}] [expr {[$bbox yMax] / double($unit)}]]
    if {$box eq {}} {
      set box $corners
    } else {
      lassign $box x0 y0 x1 y1
      lassign $corners a0 b0 a1 b1
      set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
    }
  }
  return $box
}

# Return each logic region, the west column and the band between each group's two rows, as a list of boxes
proc logic_regions {} {
  global macro_halo
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set core_x0 [expr {[$core xMin] / double($unit)}]
  set core_y0 [expr {[$core yMin] / double($unit)}]
  set core_x1 [expr {[$core xMax] / double($unit)}]
  set core_y1 [expr {[$core yMax] / double($unit)}]
  set all [macro_box [find_macros *_ram*]]
  set column_x1 [expr {[lindex $all 0] - $macro_halo}]
  set regions [dict create west [list [list $core_x0 $core_y0 $column_x1 $core_y1]]]
  foreach {name pattern} {aligner *staging_ram* ingress *ingress_ram* readahead *readahead_ram*} {
    set insts [find_macros $pattern]
    set bottoms [lsort -real -unique [lmap inst $insts {lindex [macro_box [list $inst]] 1}]]
    set lower {}
    set upper {}
    foreach inst $insts {
      if {[lindex [macro_box [list $inst]] 1] == [lindex $bottoms 0]} {
        lappend lower $inst
      } else {
        lappend upper $inst
      }
    }
    set band_y0 [expr {[lindex [macro_box $lower] 3] + $macro_halo}]
    set band_y1 [expr {[lindex [macro_box $upper] 1] - $macro_halo}]
    set boxes [list [list $column_x1 $band_y0 $core_x1 $band_y1]]
    # Add the column east of a group that leaves room beside its rows
    set group [macro_box $insts]
    set east_x0 [expr {[lindex $group 2] + $macro_halo}]
    if {$core_x1 - $east_x0 > 2 * $macro_halo} {
      lappend boxes [list $east_x0 [expr {[lindex $group 1] - $macro_halo}] $core_x1 $band_y0]
      lappend boxes [list $east_x0 $band_y1 $core_x1 [expr {[lindex $group 3] + $macro_halo}]]
    }
    dict set regions $name $boxes
  }
  return $regions
}

# Return the overlap area of two boxes in square microns
proc box_overlap {a b} {
  lassign $a a0 b0 a1 b1
  lassign $b c0 d0 c1 d1
  set width [expr {min($a1, $c1) - max($a0, $c0)}]
  set height [expr {min($b1, $d1) - max($b0, $d0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# Return a dict of region to {cell area, row area, density} for the placed standard cells
proc region_density {} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set regions [logic_regions]
  set result [dict create]
  dict for {name boxes} $regions {
    set rows 0.0
    foreach row [$block getRows] {
      set bbox [$row getBBox]
      set box [list [expr {[$bbox xMin] / double($unit)}] [expr {[$bbox yMin] / double($unit)}] \
        [expr {[$bbox xMax] / double($unit)}] [expr {[$bbox yMax] / double($unit)}]]
      foreach region $boxes {
        set rows [expr {$rows + [box_overlap $box $region]}]
      }
    }
    dict set result $name [list 0.0 $rows]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $unit}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $unit}]
    set area [expr {[$master getWidth] * [$master getHeight] / double($unit) / $unit}]
    dict for {name boxes} $regions {
      foreach region $boxes {
        lassign $region x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          lassign [dict get $result $name] cells rows
          dict set result $name [list [expr {$cells + $area}] $rows]
          break
        }
      }
    }
  }
  dict for {name values} $result {
    lassign $values cells rows
    dict set result $name [list $cells $rows [expr {$rows > 0 ? $cells / $rows : 0.0}]]
  }
  return $result
}
