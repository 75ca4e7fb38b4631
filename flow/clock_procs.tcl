# SRAM clock procedures

# Return the latest rising clock arrival at a pin in ns, or an empty string where no clock arrives
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return {}
  }
  return $arrival
}

# Return the mean clock arrival of the registers that drive one port of an SRAM, and their count
# A port is A, B, A_BIST or B_BIST, each timed against its own clock pin.
proc input_register_latency {inst port} {
  set inputs {}
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if {[regexp "^${port}_(ADDR|DIN|BM|MEN|WEN|REN)" [get_name $pin]]} {
      lappend inputs $pin
    }
  }
  set sum 0.0
  set count 0
  foreach flop [get_cells -quiet [get_fanin -to $inputs -flat -startpoints_only -only_cells]] {
    foreach flop_clock [get_pins -quiet -of_objects $flop -filter "name == CLK"] {
      set arrival [clock_arrival $flop_clock]
      if {$arrival ne {}} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum / $count}] $count]
}

# Report, for each SRAM clock pin, how far it leads the registers that drive the SRAM's inputs on that port
proc report_sram_clock_lead {} {
  sta::worst_slack_cmd max
  set leads {}
  foreach inst [get_cells *u_macro] {
    set name [get_full_name $inst]
    foreach port {A B A_BIST B_BIST} {
      set clock_pin [get_pins -quiet -of_objects $inst -filter "name == ${port}_CLK"]
      if {$clock_pin eq ""} {
        continue
      }
      set sram_arrival [clock_arrival $clock_pin]
      set registers [input_register_latency $inst $port]
      if {$sram_arrival eq {} || $registers eq {}} {
        continue
      }
      lassign $registers mean count
      set lead [expr {$mean - $sram_arrival}]
      lappend leads $lead
      puts [format "clock_tree: %s/%s_CLK at %.3f ns, its %d input registers at %.3f ns on average, lead %.3f ns" \
        $name $port $sram_arrival $count $mean $lead]
    }
  }
  if {[llength $leads] > 0} {
    puts [format "clock_tree: SRAM clock lead from %.3f to %.3f ns over %d ports" \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads]]
  }
}

# Take the SRAM clock pins off their clock nets, so that the tree is built for the registers alone
# The BIST pins are timed against the BIST clock pins, which sit on the same leaves as the wrapper registers
# that drive them unless they are taken off too, and the pins ask for up to 0.85 ns of hold at the slow corner.
proc detach_sram_clocks {} {
  set detached {}
  foreach inst [find_macros *_ram*] {
    foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend detached [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
  puts "clock_tree: [llength $detached] SRAM clock pins taken off the tree"
  return $detached
}

# Return the nets of the ungated tree below a root net, each with the pin that drives it
# Clock gates end the walk, since an SRAM clock must not stop with a flow.
proc ungated_tree {root_name} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [$block findNet $root_name]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    lappend found [list $net $driver]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

# Hang each SRAM clock pin on the ungated tree net nearest in time to its lead target, about 0.5 ns before its input registers
# Only nets with fewer than eight sinks within reach of the pin qualify, so the kit's fanout limit holds.
# Distance costs 0.5 ps a micron, about what the extra wire adds at the slow corner.
proc attach_sram_clocks {detached lead reach} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  foreach entry $detached {
    lassign $entry iterm root_name
    set inst [$iterm getInst]
    set port [string range [[$iterm getMTerm] getName] 0 end-4]
    set sta_inst [get_cells -quiet [$inst getName]]
    lassign [input_register_latency $sta_inst $port] mean count
    if {$mean eq {}} {
      error "clock_tree: no input registers found for [$inst getName] port $port"
    }
    set target [expr {$mean - $lead}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    set best_cost {}
    set best_arrival {}
    set best_distance {}
    foreach candidate [ungated_tree $root_name] {
      lassign $candidate net driver
      if {$driver eq "NULL" || [llength [$net getITerms]] > 8 || [string match clkdelay_net_* [$net getName]]} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($unit)}]
      if {$distance > $reach} {
        continue
      }
      set driver_pin [get_pins -quiet -of_objects [get_cells -quiet [[$driver getInst] getName]] \
        -filter "name == [[$driver getMTerm] getName]"]
      if {$driver_pin eq ""} {
        error "clock_tree: no timing pin for [[$driver getInst] getName]"
      }
      set arrival [clock_arrival $driver_pin]
      if {$arrival eq {}} {
        continue
      }
      set cost [expr {abs($arrival - $target) + 0.0005 * $distance}]
      if {$best_cost eq {} || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_arrival $arrival
        set best_distance $distance
      }
    }
    if {$best eq {}} {
      error "clock_tree: no tree net within $reach um of [$inst getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "clock_tree: %s/%s on %s (driver at %.3f ns, %.0f um away), target %.3f ns" [$inst getName] \
      [[$iterm getMTerm] getName] [$best getName] $best_arrival $best_distance $target]
  }
}

# Return every net of the clock trees, from the clock ports through buffers, inverters and clock gates
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set found {}
  set seen [dict create]
  set queue {}
  foreach port {core_clk net_clk vid_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend found $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp)_} [$master getName]]} {
        continue
      }
      if {[string match sg13g2_slgcp_* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Split a list of {iterm x y} into groups of at most size pins and span database units, halving along the longer side
proc split_by_place {pins size span} {
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] == 1 || ([llength $pins] <= $size && $width + $height <= $span)} {
    return [list $pins]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_by_place [lrange $sorted $half end] $size $span]]
}

# Return the location of a net's driver in database units, a cell pin or a block pin
proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    return [list $x $y]
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] == 0} {
    return {}
  }
  set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Insert a clock buffer at a location in database units, driving the given iterms
proc insert_clock_buffer {net iterms cell location} {
  global clock_buffers_added
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  incr clock_buffers_added
  set load_pins [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  lassign $location x y
  insert_buffer -net [$net getName] -load_pins $load_pins -buffer_cell $cell \
    -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
    -buffer_name clksink_buf_$clock_buffers_added -net_name clksink_net_$clock_buffers_added
  set inst [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
  return [list [$inst findITerm A] [[$inst findITerm X] getNet]]
}

# Buffer the sinks of clock nets that break the fanout limit or lie farther than reach from their driver
# Sinks are grouped by place in groups of at most eight, each group gets a four-drive buffer at its centre, and
# eight-drive repeaters every step microns lead back to the driver. A clock pin or a clock gate's output gets a
# sixteen-drive buffer first, since the gate and the port's driver are weak. The tree builder leaves small trees
# with no buffer between root and leaves, and the root gates beside the clock pins drive their tree's root buffer
# up to 1 mm away.
proc buffer_clock_sinks {max_fanout reach step} {
  global clock_buffers_added
  if {![info exists clock_buffers_added]} {
    set clock_buffers_added 0
  }
  set first $clock_buffers_added
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set nets 0
  foreach net [clock_tree_nets] {
    set origin [driver_location $net]
    if {$origin eq {}} {
      continue
    }
    lassign $origin origin_x origin_y
    set sinks {}
    set far 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {(abs($x - $origin_x) + abs($y - $origin_y)) / double($unit)}]
      if {$distance > $reach} {
        incr far
      }
      lappend sinks [list $iterm $x $y $distance]
    }
    if {[llength $sinks] <= $max_fanout && $far == 0} {
      continue
    }
    incr nets
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]} {
      lassign [insert_clock_buffer $net [lmap sink $sinks {lindex $sink 0}] sg13g2_buf_16 $origin] input net
    }
    set moved {}
    foreach sink $sinks {
      if {[llength $sinks] > $max_fanout || [lindex $sink 3] > $reach} {
        lappend moved $sink
      }
    }
    set groups [split_by_place $moved 8 [expr {round($reach * $unit / 2)}]]
    if {[llength $groups] + [llength $sinks] - [llength $moved] > $max_fanout} {
      set groups [split_by_place $moved 8 [expr {1 << 40}]]
    }
    foreach group $groups {
      set count [llength $group]
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double($count))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double($count))}]
      lassign [insert_clock_buffer $net [lmap sink $group {lindex $sink 0}] sg13g2_buf_4 [list $x $y]] input
      set length [expr {(abs($x - $origin_x) + abs($y - $origin_y)) / double($unit)}]
      set repeaters [expr {int(ceil($length / $step)) - 1}]
      for {set index $repeaters} {$index >= 1} {incr index -1} {
        set fraction [expr {double($index) / ($repeaters + 1)}]
        set location [list [expr {round($origin_x + $fraction * ($x - $origin_x))}] \
          [expr {round($origin_y + $fraction * ($y - $origin_y))}]]
        lassign [insert_clock_buffer $net [list $input] sg13g2_buf_8 $location] input
      }
    }
  }
  puts "clock_tree: [expr {$clock_buffers_added - $first}] buffers added on $nets clock nets"
  return [expr {$clock_buffers_added - $first}]
}

# Report the slowest clock edge and the largest clock fanout
proc report_clock_pins {label max_slew} {
  set worst 0.0
  set worst_pin {}
  set over 0
  set fanout 0
  set fanout_net {}
  foreach net [clock_tree_nets] {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr sinks
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $max_slew} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    if {$sinks > $fanout} {
      set fanout $sinks
      set fanout_net [$net getName]
    }
  }
  puts [format "%s: clock slew worst %.3f ns at %s, %d clock pins over %.3f ns; largest clock fanout %d on %s" \
    $label $worst $worst_pin $over $max_slew $fanout $fanout_net]
}

# Report the worst enable slack at the clock gates of each clock
proc report_gate_enables {} {
  set worst [dict create]
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set pin [get_pins -quiet -of_objects $gate -filter "name == GATE"]
    if {$pin eq ""} {
      continue
    }
    set path [find_timing_paths -to $pin -path_delay max]
    if {$path eq ""} {
      continue
    }
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $slack [get_full_name $gate]]
    }
  }
  dict for {clock entry} $worst {
    puts [format "gate enables: %s worst %.3f ns at %s" $clock {*}$entry]
  }
}

# Return the register clock pins below a clock net, the clock pins of the gates that start branches of their own,
# and the nets of that walk
# A gate whose clock arrives before split ns starts a branch (the gates placed beside the clock pins); the walk
# goes through the later ones (bank gates among the leaves), whose registers ride on their parent's tree.
proc branch_walk {net split} {
  set sinks {}
  set gates {}
  set nets {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        set output [$inst findITerm [expr {[string match sg13g2_inv_* [$master getName]] ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[string match sg13g2_slgcp_* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set arrival [clock_arrival [get_pins "[$inst getName]/CLK"]]
        if {$arrival ne {} && $arrival < $split} {
          lappend gates $iterm
        } elseif {[[$inst findITerm GCLK] getNet] ne "NULL"} {
          lappend queue [[$inst findITerm GCLK] getNet]
        }
      } elseif {![$master isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $gates $nets]
}

# Return the mean slow-corner clock arrival over a list of clock iterms, or an empty string
proc mean_arrival {iterms} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival ne {}} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count == 0 ? {} : $sum / $count}]
}

# Return the clock branches of a port, one for the registers reached without an early gate and one below each early gate
# Each branch is {name root_net sink_iterms}.
proc clock_branches {port split} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set branches {}
  set queue [list [list $port $net]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] name root
    set queue [lrange $queue 1 end]
    lassign [branch_walk $root $split] sinks gates
    lappend branches [list $name $root $sinks]
    foreach gate $gates {
      set output [[$gate getInst] findITerm GCLK]
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [[$gate getInst] getName] [$output getNet]]
      }
    }
  }
  return $branches
}

# Return the points at which a delay pads one branch alone, as {net load_iterms} pairs at the top of each part of
# the branch below which no early gate lies
proc pad_points {net split} {
  lassign [branch_walk $net $split] sinks gates
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $gates] == 0} {
    return [list [list $net $loads]]
  }
  set early [lmap gate $gates {$gate getInst}]
  set pure {}
  set points {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $early $inst] >= 0} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
      if {[$output getNet] ne "NULL" && [llength [lindex [branch_walk [$output getNet] $split] 1]] > 0} {
        set points [concat $points [pad_points [$output getNet] $split]]
        continue
      }
    }
    lappend pure $iterm
  }
  if {[llength $pure] > 0} {
    lappend points [list $net $pure]
  }
  return $points
}

# Delay a set of loads by a chain of small buffers beside their driver, nearest the loads a strong one
# The chain is laid out in rows of eight beside the driver, because legalization scattered a chain stacked on one
# point and made its delay per buffer uneven.
proc insert_clock_delay {net loads count} {
  global clock_delays_added
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [driver_location $net] x y
  set load_pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set first [lindex $loads 0]
  for {set index 0} {$index < $count} {incr index} {
    incr clock_delays_added
    set location [list [expr {$x / double($unit) + 2.4 * ($index % 8)}] [expr {$y / double($unit) + 3.78 * ($index / 8)}]]
    insert_buffer -net [$net getName] -load_pins $load_pins -buffer_cell [expr {$index == 0 ? "sg13g2_buf_8" : "sg13g2_buf_2"}] \
      -location $location -buffer_name clkdelay_buf_$clock_delays_added -net_name clkdelay_net_$clock_delays_added
    set buffer [[[$first getNet] getFirstOutput] getInst]
    set load_pins [get_pins "[$buffer getName]/A"]
    set first [$buffer findITerm A]
  }
}

# Bring the mean latency of every branch of a clock to within a tolerance of its latest branch
# The tree builder balances each tree alone, so the branches behind the root gates and the free branch end apart,
# and paths between branches take that skew. Gates whose clock arrives in the first half of the mean latency
# start branches. The target is the latest branch of at least eight registers before padding. One round pads 70%
# of each branch's gap at 0.09 ns a buffer, and a second only measures. Further rounds, at the delay per buffer
# that a branch showed, overshot once the chains were legalized and cost setup between branches.
proc balance_clock_branches {port tolerance limit} {
  global clock_delays_added
  if {![info exists clock_delays_added]} {
    set clock_delays_added 0
  }
  set first $clock_delays_added
  set split [expr {0.5 * [mean_arrival [lindex [branch_walk [[[ord::get_db_block] findBTerm $port] getNet] -1.0] 0]]}]
  set target {}
  set start [dict create]
  set added [dict create]
  for {set round 1} {$round <= 2} {incr round} {
    set means {}
    foreach branch [clock_branches $port $split] {
      lassign $branch name root sinks
      set mean [mean_arrival $sinks]
      if {$mean eq {}} {
        continue
      }
      lappend means [list $name $root $sinks $mean]
      if {$round == 1} {
        dict set start $name $mean
        dict set added $name 0
        if {[llength $sinks] >= 8 && ($target eq {} || $mean > $target)} {
          set target $mean
        }
      }
    }
    set values [lmap entry $means {lindex $entry 3}]
    puts [format "clock_tree: %s round %d, %d branches split at %.3f ns, mean latency from %.3f to %.3f ns, target %.3f ns" \
      $port $round [llength $means] $split [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
    set padded 0
    foreach entry $means {
      lassign $entry name root sinks mean
      if {![dict exists $start $name]} {
        continue
      }
      set pad [expr {$target - $mean}]
      set gained [expr {$mean - [dict get $start $name]}]
      if {$round > 1 || $pad <= $tolerance || $gained >= $limit} {
        continue
      }
      set count [dict get $added $name]
      set step [expr {$count > 0 && $gained > 0.01 * $count ? $gained / $count : 0.09}]
      set count [expr {max(1, min(16, int(0.7 * $pad / $step)))}]
      set points [pad_points $root $split]
      foreach point $points {
        lassign $point net loads
        insert_clock_delay $net $loads $count
      }
      dict incr added $name $count
      puts [format "clock_tree: %s branch %s, %d registers at %.3f ns, %d buffers at %d points" \
        $port $name [llength $sinks] $mean $count [llength $points]]
      incr padded
    }
    if {$padded == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts "clock_tree: $port branches balanced with [expr {$clock_delays_added - $first}] delay buffers"
}

# Pad each leaf of a clock whose registers are clocked more than window ahead of the mean of all its registers
# A round pads 80% of each gap at 0.09 ns a buffer, and a second round pads what is left.
proc pad_early_leaves {port window} {
  global clock_delays_added
  if {![info exists clock_delays_added]} {
    set clock_delays_added 0
  }
  set first $clock_delays_added
  set step 0.09
  for {set round 1} {$round <= 2} {incr round} {
    set sinks [lindex [branch_walk [[[ord::get_db_block] findBTerm $port] getNet] -1.0] 0]
    set mean [mean_arrival $sinks]
    set floor [expr {$mean - $window}]
    set leaves [dict create]
    foreach iterm $sinks {
      dict lappend leaves [[$iterm getNet] getName] $iterm
    }
    set plan {}
    dict for {net_name loads} $leaves {
      set leaf_mean [mean_arrival $loads]
      if {$leaf_mean eq {} || $leaf_mean >= $floor - 0.5 * $step} {
        continue
      }
      lappend plan [list $net_name $loads [expr {max(1, int(round(0.8 * ($floor - $leaf_mean) / $step)))}]]
    }

    # Insert after every leaf is measured, so that the timer updates once
    set padded 0
    set buffers 0
    foreach entry $plan {
      lassign $entry net_name loads count
      insert_clock_delay [[ord::get_db_block] findNet $net_name] $loads $count
      incr padded
      incr buffers $count
    }
    puts [format "clock_tree: %s round %d, register mean %.3f ns, %d of %d leaves under %.3f ns padded with %d buffers" \
      $port $round $mean $padded [dict size $leaves] $floor $buffers]
    if {$padded == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts "clock_tree: early $port leaves padded with [expr {$clock_delays_added - $first}] delay buffers"
}

# Return, for each clock, {arrival register clock_iterm} of the registers on port paths in the functional mode
proc port_register_arrivals {} {
  set controls [get_ports {test_mode scan_en bist_mode}]
  set_case_analysis 0 $controls
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {![regexp {^(test_mode|scan_en|bist_mode|scan_in|scan_out)} [get_name $port]]} {
      lappend ports $port
    }
  }
  set registers [dict create]
  foreach pin [concat [get_fanout -from $ports -endpoints_only -flat] [get_fanin -to $ports -startpoints_only -flat]] {
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash > 0} {
      dict set registers [string range $name 0 [expr {$slash - 1}]] 1
    }
  }
  set arrivals [dict create]
  foreach name [dict keys $registers] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} {
      continue
    }
    set arrival [clock_arrival $clock_pin]
    set clock [get_name [get_property $clock_pin clocks]]
    if {$arrival ne {} && [llength $clock] == 1} {
      dict lappend arrivals $clock [list $arrival $name [sta::sta_to_db_pin $clock_pin]]
    }
  }
  unset_case_analysis $controls
  return $arrivals
}

# Report the clock arrival spread of the registers on port paths of each clock, as sign-off's port skew counts them
proc report_port_registers {label} {
  dict for {clock list} [port_register_arrivals] {
    set values [lmap entry $list {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $list {list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]] 0]
    set over [llength [lmap value $values {expr {abs($value - $mean) > 0.5 ? 1 : [continue]}}]]
    puts [format "%s: %s port registers %d, mean %.3f ns, from %.3f to %.3f, worst %.3f ns at %s, %d over 0.5 ns" \
      $label $clock [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      {*}$worst $over]
  }
}

# Return the highest clock net above a leaf, below every root gate of its branch, whose registers lie early
# together, and their mean arrival, as {net mean}
proc early_region {net limit split} {
  set region [list $net [mean_arrival [lindex [branch_walk $net $split] 0]]]
  while {1} {
    set driver [[lindex $region 0] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      return $region
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent eq "NULL"} {
      return $region
    }
    lassign [branch_walk $parent $split] sinks gates
    set mean [mean_arrival $sinks]
    if {[llength $gates] > 0 || $mean eq {} || $mean >= $limit} {
      return $region
    }
    set region [list $parent $mean]
  }
}

# Delay the parts of each clock tree that clock port registers early, toward the mean of the port registers
# Sign-off holds every port register within 0.5 ns of that mean, and the free core_clk tree reaches the DPLL
# reference registers early. Each early port register's tree is padded at the highest net whose registers are
# all early together, so that the registers it talks to move with it. Padding the port register's leaf alone cost
# setup on the paths from its neighbours. The climb stops below the root gates, since a region taken up to the
# root padded the whole tree and left the DPLL registers as early as before.
proc pad_early_port_regions {window} {
  global clock_delays_added
  if {![info exists clock_delays_added]} {
    set clock_delays_added 0
  }
  set first $clock_delays_added
  set step 0.09
  set splits [dict create]
  foreach port {core_clk net_clk vid_clk} {
    dict set splits $port [expr {0.5 * [mean_arrival [lindex [branch_walk [[[ord::get_db_block] findBTerm $port] getNet] -1.0] 0]]}]
  }
  for {set round 1} {$round <= 3} {incr round} {
    set padded 0
    dict for {clock list} [port_register_arrivals] {
      set values [lmap entry $list {lindex $entry 0}]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set target $mean
      set limit [expr {$target - $window}]
      set regions [dict create]
      foreach entry $list {
        lassign $entry arrival name iterm
        if {$arrival < $limit && ![dict exists $regions [[$iterm getNet] getName]]} {
          lassign [early_region [$iterm getNet] $limit [dict get $splits $clock]] net region_mean
          dict set regions [$net getName] $region_mean
        }
      }
      set count_regions 0
      dict for {net_name region_mean} $regions {
        set net [[ord::get_db_block] findNet $net_name]
        set nested 0
        set above $net
        while {[set driver [$above getFirstOutput]] ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
          set above [[[$driver getInst] findITerm A] getNet]
          if {$above eq "NULL"} {
            break
          }
          if {[dict exists $regions [$above getName]]} {
            set nested 1
            break
          }
        }
        if {$nested || $region_mean eq {}} {
          continue
        }
        set count [expr {max(1, int(0.8 * ($target - $region_mean) / $step))}]
        insert_clock_delay $net [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] $count
        incr count_regions
        incr padded
      }
      puts [format "clock_tree: %s round %d, port register target %.3f ns, %d early regions padded" \
        $clock $round $target $count_regions]
    }
    if {$padded == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts "clock_tree: early port register regions padded with [expr {$clock_delays_added - $first}] delay buffers"
}
