# Floorplan and scan check

# Read the database that the flow started placement from, or the placed one
set stage $::env(FSYNC_CHECK)
set odb $::env(FSYNC_ODB)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
}
read_db $odb
puts "check_floorplan: $stage database $odb"

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0
set pending {}

# Count a failure and say what it is
proc fail {message} {
  global failures
  incr failures
  puts "check_floorplan: FAIL $message"
}

# Say what passed
proc pass {message} {
  puts "check_floorplan: ok   $message"
}

# Return a box in microns
proc microns {box} {
  global unit
  list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign [microns $core] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Outline, a 1.4:1 rectangle wider east to west
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - 1.4) > 0.01} {
  fail "core aspect [format %.3f $aspect], not 1.4"
} else {
  pass "core [format %.1f $core_width] x [format %.1f $core_height] um, aspect [format %.3f $aspect]"
}

# Utilization that placement starts from, 52% with macros and scan flops
if {$stage eq "start"} {
  set area 0.0
  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
    if {[string match sg13g2_dfrbp* [$master getName]]} {
      incr plain
    }
  }
  set utilization [expr {100 * $area / ($core_width * $core_height)}]
  if {abs($utilization - 52.0) > 1.0} {
    fail "starting utilization [format %.1f $utilization]%, not 52%"
  } else {
    pass "starting utilization [format %.1f $utilization]%"
  }
  if {$plain} {
    fail "$plain flops have no scan twin at the start of placement"
  } else {
    pass "every flop is a scan flop"
  }
}

# Macro groups by band, north to south, each with its pin edges facing its own band
set groups {{staging *staging_ram*} {ingress *ingress_ram*} {readahead *readahead_ram*}}
set group_bottoms {}
foreach group $groups {
  lassign $group name pattern
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst $macros {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]]
  if {[llength $insts] != 4} {
    fail "$name has [llength $insts] macros, not 4"
    continue
  }
  set before $failures
  set rows [lsort -real -unique [lmap inst $insts {lindex [microns [$inst getBBox]] 1}]]
  if {[llength $rows] != 2} {
    fail "$name macros stand in [llength $rows] rows, not 2"
    continue
  }
  foreach inst $insts index {0 1 2 3} {
    set box [microns [$inst getBBox]]
    set upper [expr {[lindex $box 1] == [lindex $rows 1]}]
    set wanted [expr {$upper ? "R0" : "MX"}]
    if {$index < 2 != $upper} {
      fail "[$inst getName] is in the wrong row of $name"
    }
    if {[$inst getOrient] ne $wanted} {
      fail "[$inst getName] has orientation [$inst getOrient], its pins must face its band ($wanted)"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "[$inst getName] is not fixed"
    }
  }
  foreach pair {{0 1} {2 3}} {
    set west [microns [[lindex $insts [lindex $pair 0]] getBBox]]
    set east [microns [[lindex $insts [lindex $pair 1]] getBBox]]
    set channel [expr {[lindex $east 0] - [lindex $west 2]}]
    if {$channel < 38.0 || $channel > 45.0} {
      fail "$name row channel is [format %.1f $channel] um, not about 40 um"
    }
  }
  lappend group_bottoms [lindex $rows 0]
  if {$failures == $before} {
    pass "$name macros in two rows, pins facing their band"
  }
}
if {[llength $group_bottoms] == 3 && !([lindex $group_bottoms 0] > [lindex $group_bottoms 1] && [lindex $group_bottoms 1] > [lindex $group_bottoms 2])} {
  fail "macro groups are not staging, ingress and read-ahead from north to south"
}
set staging_top [tcl::mathfunc::max {*}[lmap inst $macros {lindex [microns [$inst getBBox]] 3}]]
if {$core_y1 - $staging_top > 25.0} {
  fail "write staging is [format %.1f [expr {$core_y1 - $staging_top}]] um from the north edge"
}

# Keep-outs, 20 um around every macro, and soft blockages over the channels
set halo 20.0
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < 8} {
  fail "$soft soft blockages, fewer than the 8 channels between macros"
} else {
  pass "$soft soft blockages over the channels"
}
set keepouts [lmap inst $macros {
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]
}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [microns [$inst getBBox]] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies inside a macro halo"
      }
      break
    }
  }
}
if {$intruders == 0} {
  pass "no cell inside a 20 um macro halo"
} elseif {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells inside macro halos"
}

# Logic bands between each group's rows, and the west column
set west_edge [expr {[tcl::mathfunc::min {*}[lmap inst $macros {lindex [microns [$inst getBBox]] 0}]] - $halo}]
set column_width [expr {$west_edge - $core_x0}]
pass "west column [format %.1f $column_width] um wide"

# Pins by edge and layer
set edges {
  west {rx_axis_* cfg_axis_* net_clk net_rst_n}
  east {mem_*}
  south {vout_* vid_clk vid_rst_n}
  north {core_clk core_rst_n ptp_* ref_* test_mode scan_* bist_*}
}
set layers {west {Metal3 Metal5} east {Metal3 Metal5} south {Metal2 Metal4} north {Metal2 Metal4}}
lassign [microns $die] die_x0 die_y0 die_x1 die_y1
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set edge ""
  dict for {side patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [microns $box] x0 y0 x1 y1
      set layer [[$box getTechLayer] getName]
      set side [expr {$y1 >= $die_y1 ? "north" : $y0 <= $die_y0 ? "south" : $x1 >= $die_x1 ? "east" : $x0 <= $die_x0 ? "west" : "inside"}]
      set wrong ""
      if {$side ne $edge} {
        set wrong "on the $side edge, not $edge"
      } elseif {$layer ni [dict get $layers $edge]} {
        set wrong "on $layer"
      } elseif {$edge in {north south} && $x1 > $west_edge} {
        set wrong "east of the west column"
      }
      if {$wrong ne ""} {
        incr misplaced
        if {$misplaced <= 5} {
          fail "pin $name $wrong"
        }
      }
    }
  }
}
if {$misplaced == 0} {
  pass "$signal_pins signal pins on their edges and layers"
} elseif {$misplaced > 5} {
  fail "[expr {$misplaced - 5}] more pins misplaced"
}

# Supply taps, six per rail on TopMetal1 at one sixth, one half and five sixths, VDD 30 um west of VSS
set die_width [expr {$die_x1 - $die_x0}]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail "no $net pin"
    continue
  }
  set taps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [microns $box] x0 y0 x1 y1
      if {[[$box getTechLayer] getName] ne "TopMetal1" || abs($x1 - $x0 - 20.0) > 0.01 || abs($y1 - $y0 - 20.0) > 0.01} {
        fail "$net tap at [format %.1f $x0] um is not a 20 x 20 um TopMetal1 landing"
      }
      lappend taps [list [expr {($x0 + $x1) / 2}] [expr {$y1 >= $die_y1 ? "north" : "south"}]]
    }
  }
  if {[llength $taps] != 6} {
    fail "$net has [llength $taps] taps, not 6"
  }
  foreach tap $taps {
    lassign $tap x edge
    set shift [expr {$net eq "VDD" ? 15.0 : -15.0}]
    set fraction [expr {($x + $shift) / $die_width}]
    set nearest [expr {round($fraction * 6.0 - 1) / 2 * 2 + 1}]
    if {abs(($x + $shift) - $nearest * $die_width / 6.0) > 2.0} {
      fail "$net tap at [format %.1f $x] um on the $edge edge is off its sixth of the width"
    }
  }
}
pass "supply taps checked"

# Routing layers, with nothing on TopMetal2 and no route above TopMetal1 in the flow
set top2 [[ord::get_db_tech] findLayer TopMetal2]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $top2} {
        incr above
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top2} {
        incr above
      }
    }
  }
}
if {$above} {
  fail "$above shapes on TopMetal2, which belongs to the chip"
}
foreach script [glob flow/*.tcl] {
  set channel [open $script]
  foreach line [split [read $channel] \n] {
    if {[regexp {set_routing_layers.*-signal\s+(\S+)-(\S+)} $line -> bottom top] && $top ne "TopMetal1"} {
      fail "$script routes signals up to $top"
    }
  }
  close $channel
}
pass "no shape on TopMetal2, signals routed up to TopMetal1"

# Band density, no band above 65%, only once cells are placed
if {$stage eq "placed"} {
  set regions [dict create]
  foreach group $groups band {aligner ingress readahead} {
    lassign $group name pattern
    set insts [lmap inst $macros {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
    set boxes [lmap inst $insts {microns [$inst getBBox]}]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set lower_top [tcl::mathfunc::max {*}[lmap box $boxes {expr {[lindex $box 1] == $bottom ? [lindex $box 3] : [continue]}}]]
    set upper_bottom [tcl::mathfunc::min {*}[lmap box $boxes {expr {[lindex $box 1] > $bottom ? [lindex $box 1] : [continue]}}]]
    dict set regions $band [list $west_edge [expr {$lower_top + $halo}] $core_x1 [expr {$upper_bottom - $halo}]]
  }
  dict set regions west [list $core_x0 $core_y0 $west_edge $core_y1]
  dict for {name region} $regions {
    lassign $region x0 y0 x1 y1
    set rows 0.0
    foreach row [$block getRows] {
      lassign [microns [$row getBBox]] a0 b0 a1 b1
      set width [expr {min($a1, $x1) - max($a0, $x0)}]
      set height [expr {min($b1, $y1) - max($b0, $y0)}]
      if {$width > 0 && $height > 0} {
        set rows [expr {$rows + $width * $height}]
      }
    }
    set cells 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} {
        continue
      }
      lassign [microns [$inst getBBox]] a0 b0 a1 b1
      set x [expr {($a0 + $a1) / 2}]
      set y [expr {($b0 + $b1) / 2}]
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set cells [expr {$cells + [$master getWidth] * [$master getHeight] / $unit / $unit}]
      }
    }
    set density [expr {$rows > 0 ? 100 * $cells / $rows : 0.0}]
    if {$density > 65.0} {
      fail "$name band density [format %.1f $density]%, above 65%"
    } else {
      pass "$name band density [format %.1f $density]%"
    }
  }
}

# Return a net with every net that it reaches through buffers and delay cells
# Port buffers and hold repair put such cells between the chain's flops.
proc buffered_nets {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Eight scan chains, each from scan_in to scan_out through flops of one clock domain
set flops [lmap inst [$block getInsts] {expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]}}]
if {$stage eq "start"} {
  lappend pending "scan chains are stitched after global placement"
} else {
  set on_chain [dict create]
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    while {$net ne "NULL"} {
      set next NULL
      foreach reached [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            if {$next ne "NULL"} {
              fail "chain $chain forks after [$last getName]"
            }
            set next [$iterm getInst]
          }
        }
      }
      if {$next eq "NULL"} {
        break
      }
      if {[dict exists $on_chain [$next getName]]} {
        fail "chain $chain loops or joins another chain at [$next getName]"
        break
      }
      dict set on_chain [$next getName] $chain
      incr length
      set last $next
      set clock_net [[$next findITerm CLK] getNet]
      set net [[$next findITerm Q] getNet]
      # Follow the clock back through buffers and gates to its port
      while {$clock_net ne "NULL" && [llength [$clock_net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$clock_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq ""} {
          break
        }
        set input [expr {[string match *gcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set clock_net [[$driver findITerm $input] getNet]
      }
      if {$clock_net ne "NULL" && [llength [$clock_net getBTerms]]} {
        dict set clocks [[lindex [$clock_net getBTerms] 0] getName] 1
      }
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$length == 0} {
      fail "chain $chain is not stitched"
      continue
    }
    if {$last eq "" || [lsearch -exact [buffered_nets [[$last findITerm Q] getNet]] [$output getNet]] < 0} {
      fail "chain $chain does not end on scan_out\[$chain\]"
    }
    if {[string match *sync_stage1* [$last getName]]} {
      fail "chain $chain ends on the first stage of a synchronizer"
    }
    if {[dict size $clocks] != 1} {
      fail "chain $chain mixes clocks [dict keys $clocks]"
    } else {
      pass "chain $chain: $length flops on [dict keys $clocks]"
    }
  }
  set missing [expr {[llength $flops] - [dict size $on_chain]}]
  if {$missing} {
    fail "$missing scan flops are on no chain"
  } else {
    pass "all [llength $flops] scan flops on the eight chains"
  }
}

foreach item $pending {
  puts "check_floorplan: pending $item"
}
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
