# Procedures of the routed ECO stage

# Return the mean clock arrival over every register and macro clock pin of each clock, in the functional mode
# Sign-off's port budgets and its port register skew count from this mean, over all of a clock's sinks, not over
# the port registers alone.
proc clock_sink_means {} {
  set controls [get_ports {test_mode scan_en bist_mode}]
  set_case_analysis 0 $controls
  set means [dict create]
  foreach clock {core_clk net_clk vid_clk} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [clock_arrival $pin]
      if {$arrival ne {}} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    if {$count > 0} {
      dict set means $clock [list [expr {$sum / $count}] $count]
    }
  }
  unset_case_analysis $controls
  return $means
}

# Report each clock's port registers against the mean over all of its sinks
# The arrivals carry the late derate of the constraints, so a limit of 0.5 ns reads as 0.525 ns here.
proc report_port_skew {label} {
  set means [clock_sink_means]
  set over_total 0
  dict for {clock list} [port_register_arrivals] {
    lassign [dict get $means $clock] mean sinks
    set worst 0.0
    set worst_name {}
    set over 0
    foreach entry $list {
      lassign $entry arrival name
      set offset [expr {$arrival - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
      if {abs($offset) > 0.525} {
        incr over
      }
    }
    incr over_total $over
    eco_log [format "%s: %s mean %.3f ns over %d sinks, port registers %d, worst %+.3f ns at %s, %d over 0.525 ns" \
      $label $clock $mean $sinks [llength $list] $worst $worst_name $over]
  }
  return $over_total
}

# Hang port registers that are clocked later than the window after their clock's mean higher up their tree
# Each late port register's leaf buffer takes its clock from the nearest net above it whose arrival, plus the leaf
# buffer's own delay, falls within the window of the mean. The climb stays below the branch's clock gate, since
# the gate's enable is timed against its clock. Where every such net already drives eight loads, the leaf hangs on
# a tap buffer fed from a net further up, which takes up to eight leaves. Where the leaf also clocks registers
# that are not late, those stay on a copy of the leaf buffer at the old place. Buffers left without load are
# removed.
proc advance_late_port_registers {window} {
  if {![info exists ::clock_taps]} {
    set ::clock_taps [dict create]
  }
  set block [ord::get_db_block]
  set means [clock_sink_means]
  set leaves [dict create]
  dict for {clock list} [port_register_arrivals] {
    set mean [lindex [dict get $means $clock] 0]
    foreach entry $list {
      lassign $entry arrival name iterm
      if {$arrival > $mean + $window} {
        dict set leaves [[$iterm getNet] getName] [list $clock $mean]
      }
    }
  }
  set moved 0
  set unmoved {}
  foreach clock [dict keys $means] {
    if {![dict exists $::clock_taps $clock]} {
      dict set ::clock_taps $clock {}
    }
  }
  dict for {leaf_name entry} $leaves {
    lassign $entry clock mean
    set leaf [$block findNet $leaf_name]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      lappend unmoved $leaf_name
      continue
    }
    set leaf_buffer [$driver getInst]
    set leaf_input [$leaf_buffer findITerm A]
    set leaf_pin [get_pins "[$leaf_buffer getName]/A"]
    set leaf_delay [expr {[mean_arrival [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] - [clock_arrival $leaf_pin]}]
    # Climb until the arrival, plus the leaf buffer's delay, lies within the window
    set above [$leaf_input getNet]
    set chosen {}
    set climb {}
    set candidates {}
    while {1} {
      set up_driver [$above getFirstOutput]
      if {$up_driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$up_driver getInst] getMaster] getName]]} {
        break
      }
      set up_input [[$up_driver getInst] findITerm A]
      set parent [$up_input getNet]
      if {$parent eq "NULL"} {
        break
      }
      set arrival [clock_arrival [get_pins "[[$up_driver getInst] getName]/A"]]
      set fanout [llength [lmap iterm [$parent getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
      lappend climb [format "%s %.3f/%d" [$parent getName] [expr {$arrival eq {} ? -1.0 : $arrival}] $fanout]
      if {$arrival ne {}} {
        lappend candidates [list $parent $arrival $fanout]
      }
      if {$arrival ne {} && $fanout < 8 && $arrival + $leaf_delay <= $mean + $window - 0.15} {
        if {$arrival + $leaf_delay >= $mean - $window} {
          set chosen $parent
        }
        break
      }
      set above $parent
    }

    # Share a tap buffer of this clock that has room, or start one on a net further up
    set tap_parent {}
    if {$chosen eq {}} {
      lassign [$leaf_buffer getLocation] leaf_x leaf_y
      foreach tap_name [dict get $::clock_taps $clock] {
        set tap_net [$block findNet $tap_name]
        if {$tap_net eq "NULL" || [$tap_net getFirstOutput] eq "NULL"} {
          continue
        }
        set loads [lmap iterm [$tap_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        lassign [[[$tap_net getFirstOutput] getInst] getLocation] tap_x tap_y
        set arrival [mean_arrival $loads]
        if {[llength $loads] < 8 && $arrival ne {} && abs($tap_x - $leaf_x) + abs($tap_y - $leaf_y) < 400 * [$block getDbUnitsPerMicron]
            && $arrival + $leaf_delay <= $mean + $window - 0.15 && $arrival + $leaf_delay >= $mean - $window} {
          set chosen $tap_net
          break
        }
      }
    }
    if {$chosen eq {}} {
      foreach candidate $candidates {
        lassign $candidate net arrival fanout
        set tapped [expr {$arrival + 0.15 + $leaf_delay}]
        if {$fanout < 8 && $tapped <= $mean + $window - 0.15 && $tapped >= $mean - $window} {
          set chosen $net
          set tap_parent $net
          break
        }
      }
    }
    if {$chosen eq {}} {
      lappend unmoved $leaf_name
      eco_log [format "leaf %s (leaf buffer %.3f ns, mean %.3f): no net above fits: %s" $leaf_name $leaf_delay $mean [join $climb {, }]]
      continue
    }
    # Keep the registers that are not late on a copy of the leaf buffer
    set stay {}
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set arrival [expr {$pin eq "" ? {} : [clock_arrival $pin]}]
      if {$arrival eq {} || $arrival <= $mean + $window} {
        lappend stay $iterm
      }
    }
    set old_input [$leaf_input getNet]
    if {[llength $stay] > 0} {
      set unit [$block getDbUnitsPerMicron]
      lassign [$leaf_buffer getLocation] x y
      set stay_pins [lmap iterm $stay {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      insert_buffer -net $leaf_name -load_pins $stay_pins -buffer_cell [[$leaf_buffer getMaster] getName] \
        -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
        -buffer_name clkstay_buf_[incr ::clock_stay_added] -net_name clkstay_net_$::clock_stay_added
      # The copy takes its clock where the leaf buffer took it
      # insert_buffer appends a number to the name that it is given, so the copy is found as the stayers' driver.
      set copy [[[[lindex $stay 0] getNet] getFirstOutput] getInst]
      [$copy findITerm A] disconnect
      [$copy findITerm A] connect $old_input
    }
    $leaf_input disconnect
    $leaf_input connect $chosen
    strengthen_clock_driver $chosen sg13g2_buf_8
    if {$tap_parent ne {}} {
      set unit [$block getDbUnitsPerMicron]
      lassign [$leaf_buffer getLocation] x y
      insert_buffer -net [$tap_parent getName] -load_pins [get_pins "[$leaf_buffer getName]/A"] -buffer_cell sg13g2_buf_8 \
        -location [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]] \
        -buffer_name clktap_buf_[incr ::clock_taps_added] -net_name clktap_net_$::clock_taps_added
      set tap_net [[$leaf_buffer findITerm A] getNet]
      dict lappend ::clock_taps $clock [$tap_net getName]
      eco_log "tap [[[$tap_net getFirstOutput] getInst] getName] on [$tap_parent getName] for leaf $leaf_name"
    }
    incr moved
    remove_unloaded_clock_buffers $old_input
  }
  eco_log "[dict size $leaves] leaves clock late port registers: $moved hung higher, [llength $unmoved] left ([join [lrange $unmoved 0 9] { }])"
  return $moved
}

# Remove the chain of buffers above a clock net that no longer drives anything
proc remove_unloaded_clock_buffers {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set parent [[$inst findITerm A] getNet]
    eco_log "clock buffer [$inst getName] left without load, removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $parent
  }
}

# Take the antenna diodes off their nets, and give them back
# Sign-off sets antenna diodes aside when it counts fanout, but the timer counts them, so the repair would buffer
# nets whose only excess loads are diodes, and buffering such nets broke slew and load limits on the new buffers.
# Their pins, a fraction of a femtofarad each, stay out of the repair's view.
proc detach_diodes {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set iterm [$inst findITerm A]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend detached [list $iterm $net]
      $iterm disconnect
    }
  }
  return $detached
}
proc attach_diodes {detached} {
  foreach entry $detached {
    lassign $entry iterm net
    $iterm connect $net
  }
}

# Return the mean clock arrival at the registers below a clock gate
proc gate_sink_mean {gate} {
  set pins [get_fanout -from [get_pins "[$gate getName]/GCLK"] -flat -endpoints_only]
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne {}} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count == 0 ? {} : $sum / $count}]
}

proc setup_state {} {
  list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]
}

# Clock late gated branches earlier by taking out the tree builder's delay buffers ahead of their gate
# The tree builder pads a gated branch with a chain of delay buffers ahead of its clock gate to meet the latest
# branch. The shared storage branch ends about 0.5 ns after the mean of all core_clk sinks, so paths out of it
# start late (the worst setup path on the detailed route was one) and its port registers break the port
# register skew. For each gate whose registers lie later than the mean, the gate takes its clock from one buffer
# higher at a time, and the step with the least total negative setup slack stands, as long as worst setup slack
# does not fall and worst hold slack stays above hold_floor, which hold repair then mends.
proc advance_late_gated_branches {hold_floor} {
  set block [ord::get_db_block]
  set means [clock_sink_means]
  set mean [lindex [dict get $means core_clk] 0]
  foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
      continue
    }
    set clocks [get_property [get_pins "[$gate getName]/CLK"] clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "core_clk"} {
      continue
    }
    set branch_mean [gate_sink_mean $gate]
    if {$branch_mean eq {} || $branch_mean <= $mean + 0.1} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set chain [list [$clock_pin getNet]]
    while {1} {
      set net [lindex $chain end]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
        break
      }
      set parent [[[$driver getInst] findITerm A] getNet]
      if {[llength [$parent getITerms]] != 2} {
        break
      }
      lappend chain $parent
    }
    if {[llength $chain] < 2} {
      continue
    }
    lassign [setup_state] best_wns best_tns hold
    set best 0
    set base_wns $best_wns
    for {set step 1} {$step < [llength $chain]} {incr step} {
      $clock_pin disconnect
      $clock_pin connect [lindex $chain $step]
      lassign [setup_state] wns tns hold
      eco_log [format "gate %s, branch %.3f ns against mean %.3f: %d delay buffers out, setup %.3f ns (total %.2f), hold %.3f ns" \
        [$gate getName] $branch_mean $mean $step $wns $tns $hold]
      if {$tns > $best_tns && $wns >= $base_wns - 0.001 && $hold >= $hold_floor} {
        set best $step
        set best_tns $tns
      }
    }
    $clock_pin disconnect
    $clock_pin connect [lindex $chain $best]
    if {$best > 0} {
      remove_unloaded_clock_buffers [lindex $chain 0]
    }
    eco_log "gate [$gate getName]: $best of [expr {[llength $chain] - 1}] delay buffers taken out"
  }
}

# Give a clock net's driving buffer at least the given drive
# A net above a leaf that takes more leaves drives longer wires, and a four-drive pair buffer that took eight
# leaves gave slow edges and long delays at the slow corner.
proc strengthen_clock_driver {net cell} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set now [lsearch $sizes [[$inst getMaster] getName]]
  if {$now < 0 || $now >= [lsearch $sizes $cell]} {
    return 0
  }
  return [resize_in_place $inst $cell]
}

# Give a placed cell a wider master only where the wider cell fits on its own spot
# On a routed block, a clock buffer that legalization moves after a resize has its nets routed again among the
# finished wires, and the global router's new routes for such nets detoured: on the first round's route of the
# run of 6449169 and again in a trial with clock nets held to Metal4 and up, every one of the 27 clock nets that
# came back detoured (up to 2,380 um of wire over a 428 um span) was driven by a buffer that had been sized up
# and then moved, while a single moved buffer routed alone kept a short route. The wider cell grows to the right
# from its origin, into room that the removed filler cells left, so its pins stay where the routes expect them;
# a cell without that room keeps its size.
set resized_in_place [dict create]
proc resize_in_place {inst cell} {
  global row_index macro_boxes
  set block [ord::get_db_block]
  if {![info exists row_index]} {
    set row_index [dict create]
    set macro_boxes {}
    foreach other [$block getInsts] {
      if {![$other isPlaced]} {
        continue
      }
      set box [$other getBBox]
      if {[[$other getMaster] isBlock]} {
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        dict set row_index [$box yMin] [$other getName] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set master [[ord::get_db] findMaster $cell]
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [expr {$x1 + [$master getWidth]}]
  set y2 [expr {$y1 + [$master getHeight]}]
  if {$x2 > [[$block getCoreArea] xMax]} {
    return 0
  }
  set halo [expr {20 * [$block getDbUnitsPerMicron]}]
  foreach macro $macro_boxes {
    lassign $macro mx1 my1 mx2 my2
    if {$x1 < $mx2 + $halo && $x2 > $mx1 - $halo && $y1 < $my2 + $halo && $y2 > $my1 - $halo} {
      return 0
    }
  }
  if {[dict exists $row_index $y1]} {
    dict for {name span} [dict get $row_index $y1] {
      if {$name ne [$inst getName] && [lindex $span 0] < $x2 && [lindex $span 1] > $x1} {
        return 0
      }
    }
  }
  replace_cell [$inst getName] $cell
  if {[lindex [$inst getLocation] 0] != $x1} {
    error "eco: [$inst getName] moved when it was given $cell"
  }
  dict set row_index $y1 [$inst getName] [list $x1 $x2]
  dict set ::resized_in_place [$inst getName] 1
  return 1
}

# Size up the clock buffers whose output edge is slower than the limit at the slow corner, one step a pass
proc upsize_slow_clock_drivers {limit} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set total 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    set count 0
    set kept 0
    set worst_kept 0.0
    foreach net [clock_tree_nets] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set now [lsearch $sizes [[$inst getMaster] getName]]
      if {$now < 0 || $now == [llength $sizes] - 1} {
        continue
      }
      set slew [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] slew_max_rise]
      if {[string is double -strict $slew] && $slew > $limit} {
        if {[resize_in_place $inst [lindex $sizes [expr {$now + 1}]]]} {
          incr count
        } else {
          incr kept
          set worst_kept [expr {max($worst_kept, $slew)}]
        }
      }
    }
    eco_log [format "pass %d: %d clock buffers with edges over %.3f ns sized up, %d without room kept (worst edge %.3f ns)" \
      $pass $count $limit $kept $worst_kept]
    incr total $count
    if {$count == 0} {
      break
    }
  }
  return $total
}

# Hang each SRAM clock pin that no longer leads its input registers on an earlier net of its ungated tree
# Moving a gated branch earlier moves the registers that drive an SRAM but leaves the SRAM's clock pin where the
# tree stage hung it: after the second round, u_ingress_ram[1] B_CLK lagged its input registers by 0.36 ns, and the
# read capture from it missed setup by 0.52 ns. The pin is hung again as the tree stage hangs it, lead ns ahead.
proc advance_late_sram_clocks {lead_min lead reach} {
  set block [ord::get_db_block]
  set moved {}
  set emptied {}
  set tapped 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach port {A B A_BIST B_BIST} {
      set iterm [$inst findITerm ${port}_CLK]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set arrival [clock_arrival [get_pins "[$inst getName]/${port}_CLK"]]
      lassign [input_register_latency [get_cells [$inst getName]] $port] mean count
      if {$arrival eq {} || $mean eq {} || $mean - $arrival >= $lead_min} {
        continue
      }

      # Climb the buffers to the top of the pin's ungated tree
      set net [$iterm getNet]
      set root $net
      while {1} {
        set driver [$root getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set root [[[$driver getInst] findITerm A] getNet]
      }
      eco_log [format "SRAM clock %s/%s_CLK at %.3f ns, input registers at %.3f ns, lead %.3f ns: hung again from %s" \
        [$inst getName] $port $arrival $mean [expr {$mean - $arrival}] [$root getName]]

      # Give the pin a tap buffer of its own where no net of its tree within reach leads enough
      $iterm disconnect
      if {[catch {attach_sram_clocks [list [list $iterm [$root getName]]] $lead $reach} message]} {
        $iterm connect $net
        eco_log "SRAM clock [$inst getName]/${port}_CLK: $message"
      }
      set arrival [clock_arrival [get_pins "[$inst getName]/${port}_CLK"]]
      if {$mean - $arrival < $lead_min} {
        tap_sram_clock $iterm [$root getName] [expr {$mean - $lead}]
        incr tapped
      } else {
        strengthen_clock_driver [$iterm getNet] sg13g2_buf_8
      }
      lappend moved $iterm
      lappend emptied $net
    }
  }
  foreach net $emptied {
    remove_unloaded_clock_buffers $net
  }
  eco_log "[llength $moved] SRAM clock pins hung again, $tapped of them on taps"
  return [llength $moved]
}

# Return an SRAM clock pin's arrival through its tap, with the nets of the given buffers estimated as placed
# The timer keeps its delays when a net is estimated, and the resizer drops the estimate of every net on a
# cell that it resizes, so the nets are estimated and every delay is computed again for each reading.
proc tap_arrival {buffers pin} {
  foreach buffer $buffers {
    foreach terminal {A X} {
      est::estimate_parasitic_net [get_nets [[[$buffer findITerm $terminal] getNet] getName]]
    }
  }
  sta::delays_invalid
  return [clock_arrival $pin]
}

# Hang an SRAM clock pin on a tap buffer beside it, fed from an earlier net of its ungated tree
# A repeater beside the driver of the chosen net drives the feed wire, since a feed wire of 931 um hung on
# the net itself delayed another SRAM's clock on that net by 0.13 ns, and feeds from the core_clk delay
# chains delayed the whole tree below them by 0.05 to 0.07 ns. The nets of the tree are ranked by their
# driver arrival plus a rough cost of the repeater, the wire and the tap, the five nearest the target are
# timed, and the one whose miss of the target and delay at its other loads add up least is kept. The tap
# then takes the size that brings the pin nearest the target.
proc tap_sram_clock {iterm root_name target} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin_name [get_full_name $pin]
  set location [sram_pin_spot $iterm 22.0]

  # Insert the tap and its repeater before the first estimate, since estimating a net crashed a session in
  # which no buffer had been inserted yet
  insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_8 -location $location \
    -buffer_name clktap_buf_[incr ::clock_taps_added] -net_name clktap_net_$::clock_taps_added
  set tap [[[$iterm getNet] getFirstOutput] getInst]
  insert_buffer -load_pins [get_pins "[$tap getName]/A"] -buffer_cell sg13g2_buf_16 -location $location \
    -buffer_name clkfeed_buf_$::clock_taps_added -net_name clkfeed_net_$::clock_taps_added
  set repeater [[[[$tap findITerm A] getNet] getFirstOutput] getInst]
  set repeater_input [$repeater findITerm A]
  set own [list [[[$tap findITerm X] getNet] getName] [[[$repeater findITerm X] getNet] getName]]

  # Rank the nets that could feed the repeater
  set tap_x [expr {[lindex $location 0] * $unit}]
  set tap_y [expr {[lindex $location 1] * $unit}]
  set ranked {}
  foreach candidate [ungated_tree $root_name] {
    lassign $candidate net driver
    if {$driver eq "NULL" || [$net getName] in $own || [llength [$net getITerms]] > 8
        || [string match clkdelay_net_* [$net getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $tap_x) + abs($y - $tap_y)) / double($unit)}]
    set arrival [clock_arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
    if {$arrival ne {}} {
      set estimate [expr {$arrival + 0.25 + 0.5e-4 * $distance + 1.1e-7 * $distance * $distance}]
      lappend ranked [list [expr {abs($estimate - $target)}] $net $arrival $distance $x $y]
    }
  }
  if {[llength $ranked] == 0} {
    error "eco: no net of $root_name can feed a tap for $pin_name"
  }

  # Time the tap on the five best, with the repeater beside each net's driver
  set feed {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 4] {
    lassign $entry gap net arrival distance x y
    set others [lmap load [$net getITerms] {expr {[$load isInputSignal] && [$load getInst] ne $repeater ? $load : [continue]}}]
    set before [mean_arrival $others]
    $repeater setLocation $x $y
    $repeater_input disconnect
    $repeater_input connect $net
    set reached [tap_arrival [list $repeater $tap] $pin]
    set later [expr {$before eq {} ? 0.0 : [mean_arrival $others] - $before}]
    eco_log [format "SRAM clock %s through %s (driver at %.3f ns, %.0f um away): pin at %.3f ns, other loads %.3f ns later" \
      $pin_name [$net getName] $arrival $distance $reached $later]
    set score [expr {abs($reached - $target) + abs($later)}]
    if {$feed eq {} || $score < $feed_score} {
      lassign $entry gap feed feed_arrival feed_distance feed_x feed_y
      set feed_score $score
    }
    $repeater_input disconnect
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
  $repeater setLocation $feed_x $feed_y
  $repeater_input connect $feed

  # Size the tap
  set best {}
  foreach cell {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    replace_cell [$tap getName] $cell
    set gap [expr {abs([tap_arrival [list $repeater $tap] $pin] - $target)}]
    if {$best eq {} || $gap < $best_gap} {
      set best $cell
      set best_gap $gap
    }
  }
  replace_cell [$tap getName] $best
  eco_log [format "SRAM clock %s on tap %s (%s) at (%.1f, %.1f), fed by %s from %s (driver at %.3f ns, %.0f um away): pin at %.3f ns, target %.3f ns" \
    $pin_name [$tap getName] $best {*}$location [$repeater getName] [$feed getName] $feed_arrival $feed_distance \
    [tap_arrival [list $repeater $tap] $pin] $target]
}

# Return the place in um offset um beyond the macro edge nearest an SRAM pin
proc sram_pin_spot {iterm offset} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [[$iterm getInst] getBBox]
  set gaps [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] \
    [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
  set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
  set step [expr {int($offset * $unit)}]
  set x [lindex [list [expr {[$box xMin] - $step}] [expr {[$box xMax] + $step}] $pin_x $pin_x] $side]
  set y [lindex [list $pin_y $pin_y [expr {[$box yMin] - $step}] [expr {[$box yMax] + $step}]] $side]
  return [list [expr {$x / double($unit)}] [expr {$y / double($unit)}]]
}

# Buffer the SRAM pins that break the slew or load limit
# Repair left four SRAM outputs over the macro's 64 fF on the second round's extraction (up to 75 fF on the
# long wires to their capture registers) and one SRAM data input with a 0.65 ns edge. An output pin gets a
# buffer beside it for every load, and an input pin with a slow edge gets its own buffer beside it. Each buffer
# is placed just outside the macro's 20 um halo.
proc buffer_sram_pins {offset} {
  set block [ord::get_db_block]
  set diodes [detach_diodes]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  attach_diodes $diodes
  set pins [dict create]
  foreach line [split $text "\n"] {
    # Escape the report's instance name as the database spells it
    if {[regexp {^\s*(\S+u_macro)/(\S+)\s.*VIOLATED} $line -> inst_name pin_name]} {
      set inst_name [string map {[ \\[ ] \\]} $inst_name]
      dict set pins "$inst_name/$pin_name" [list $inst_name $pin_name]
    }
  }
  set added 0
  dict for {full entry} $pins {
    lassign $entry inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
      error "eco: SRAM pin $full not found"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set location [sram_pin_spot $iterm $offset]
    if {[$iterm isOutputSignal]} {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
      }
      insert_buffer -net [$net getName] -load_pins $loads -buffer_cell sg13g2_buf_4 -location $location \
        -buffer_name srambuf_[incr ::sram_buffers_added] -net_name srambuf_net_$::sram_buffers_added
    } else {
      insert_buffer -net [$net getName] -load_pins [get_pins "[$inst getName]/$pin_name"] -buffer_cell sg13g2_buf_4 -location $location \
        -buffer_name srambuf_[incr ::sram_buffers_added] -net_name srambuf_net_$::sram_buffers_added
    }
    incr added
    eco_log [format "SRAM pin %s buffered at (%.1f, %.1f)" $full {*}$location]
  }
  eco_log "$added SRAM pins over their slew or load limit buffered"
  return $added
}

# Record each cell's place and size and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc cell_state {inst} {
  list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]
}

# Set the routing layers and the global router's adjustments of the global route stage
# A clock net between clock buffers may use only Metal4 and up in an ECO route, where the detailed route laid
# most of their wires. The global router applies the clock range only to clock nets that drive no register clock
# pin. This alone did not stop the clock detours of the first round (a trial of round 1 on the detailed route of
# the run of 6449169 still left 27 detoured clock nets); keeping resized clock buffers in place did (see
# resize_in_place).
proc eco_routing_layers {} {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-TopMetal1
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  set_global_routing_layer_adjustment TopMetal1 0.15
}

# Give every net of the clock trees the clock signal type, which the global router reads for the clock layers
# Nets that an ECO adds to a tree (sink taps, leaf delay chains) are made as signal nets.
proc mark_clock_nets {} {
  set marked 0
  foreach net [clock_tree_nets] {
    if {[$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr marked
    }
  }
  eco_log "$marked nets of the clock trees given the clock signal type"
  return $marked
}

# Clock later the leaves whose registers capture setup misses
# A leaf is a clock net that drives only register clock pins. Its registers may be clocked later by as much as
# the least setup slack of the paths that they launch (at their Q pins) less margin, as long as the least hold
# slack of any of their inputs stays above hold_floor; hold repair then mends those inputs, mostly scan inputs
# from the neighbouring register of the chain. One two-drive buffer at a time goes ahead of the leaf's driver,
# and the chain stops once the misses are met or an allowance would be used up; a buffer that overshoots comes
# out again. A miss launched by a register clocked through a detoured clock net is left to that net's new
# route, since the timer still sees the detour.
proc leaf_state {sinks} {
  set capture 1e9
  set launch 1e9
  set hold 1e9
  foreach inst $sinks {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if {$name eq "CLK"} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $hold} {
        set hold $slack
      }
      if {$name eq "D"} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $capture} {
          set capture $slack
        }
      }
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $launch} {
        set launch $slack
      }
    }
  }
  return [list $capture $launch $hold]
}
proc take_out_buffer {buffer} {
  set feed [[$buffer findITerm A] getNet]
  set output [$buffer findITerm X]
  set between [$output getNet]
  foreach iterm [$between getITerms] {
    if {$iterm ne $output} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $between
}
# Return the registers clocked through the given clock nets
proc registers_below {net_names} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue {}
  foreach name $net_names {
    lappend queue [$block findNet $name]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master] || ([string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        dict set found [$inst getName] 1
      }
    }
  }
  return $found
}
proc delay_early_leaves {margin hold_floor max_buffers} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set leaves [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint lib_pin_name] ne "D"} {
      continue
    }
    # A miss launched below a detoured clock net is left to the new route of that net
    set start_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {[llength $start_cell] == 1 && [dict exists $::late_launch [[sta::sta_to_db_inst $start_cell] getName]]} {
      incr ::left_to_reroute
      continue
    }
    set clock_pin [[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      dict set leaves [[$clock_pin getNet] getName] 1
    }
  }
  set delayed 0
  set added 0
  # Leave alone the leaves of port registers, whose clock must stay within 0.5 ns of its mean
  # In a trial, a leaf of the write buffer took three buffers, and after the route its port register
  # u_scheduler.u_write_buffer.entry_count[0] was clocked 1.47 ns after the mean of core_clk.
  set port_registers [dict create]
  dict for {clock list} [port_register_arrivals] {
    foreach entry $list {
      dict set port_registers [[[lindex $entry 2] getInst] getName] 1
    }
  }
  set skipped 0
  dict for {leaf_name flag} $leaves {
    set net [$block findNet $leaf_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set on_port 0
    foreach iterm [$net getITerms] {
      if {[dict exists $port_registers [[$iterm getInst] getName]]} {
        set on_port 1
      }
    }
    if {$on_port} {
      incr skipped
      continue
    }

    # The registers on the leaf; a leaf that also feeds other cells gets a buffer of its own for its registers
    set sinks {}
    set register_pins {}
    set pure 1
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} {
        set pure 0
        continue
      }
      lappend sinks [get_cells [[$iterm getInst] getName]]
      lappend register_pins [get_pins "[[$iterm getInst] getName]/CLK"]
      set first_register [$iterm getInst]
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set first_pin [lindex $register_pins 0]
    lassign [leaf_state $sinks] capture launch hold
    set start_arrival [clock_arrival $first_pin]
    set allow [expr {min($launch - $margin, $hold - $hold_floor)}]
    if {$capture >= 0.0 || $allow < 0.05} {
      eco_log [format "leaf %s: capture %.3f ns, launch %.3f ns, hold %.3f ns, no room" $leaf_name $capture $launch $hold]
      continue
    }
    set head {}
    if {$pure} {
      set head [[$driver getInst] findITerm A]
    }
    set count 0
    while {$count < $max_buffers} {
      set name ${::skew_prefix}_[incr ::skew_buffers_added]
      if {$head eq {}} {
        lassign [[$driver getInst] getLocation] x y
        insert_buffer -net [$net getName] -load_pins $register_pins -buffer_cell sg13g2_buf_4 \
          -location [list [expr {$x / $unit}] [expr {$y / $unit}]] -buffer_name $name -net_name ${::skew_prefix}_net_$::skew_buffers_added
        set head [[[[$first_register findITerm CLK] getNet] getFirstOutput] getInst]
        set head [$head findITerm A]
      } else {
        set ahead [$head getInst]
        lassign [$ahead getLocation] x y
        insert_buffer -net [[$head getNet] getName] -load_pins [get_pins "[$ahead getName]/A"] -buffer_cell sg13g2_buf_2 \
          -location [list [expr {$x / $unit}] [expr {$y / $unit}]] -buffer_name $name -net_name ${::skew_prefix}_net_$::skew_buffers_added
      }
      incr count
      lassign [leaf_state $sinks] now_capture now_launch now_hold
      if {$now_launch < $margin || $now_hold < $hold_floor} {
        # Take the last buffer out again
        set last [[[$head getNet] getFirstOutput] getInst]
        if {$count == 1 && !$pure} {
          set last [$head getInst]
        }
        if {![string match sg13g2_buf_* [[$last getMaster] getName]]} {
          error "eco: [$last getName] ahead of leaf $leaf_name is not a buffer"
        }
        take_out_buffer $last
        incr count -1
        break
      }
      if {$now_capture >= $margin} {
        break
      }
    }
    if {$count > 0} {
      incr delayed
      incr added $count
    }
    lassign [leaf_state $sinks] now_capture now_launch now_hold
    eco_log [format "leaf %s (%d registers%s): %d buffers, clock %.3f to %.3f ns; capture %.3f to %.3f ns, launch %.3f to %.3f ns, hold %.3f to %.3f ns" \
      $leaf_name [llength $sinks] [expr {$pure ? "" : " among other loads"}] $count $start_arrival [clock_arrival $first_pin] \
      $capture $now_capture $launch $now_launch $hold $now_hold]
  }
  eco_log "$delayed leaves clocked later with $added buffers, of [dict size $leaves] leaves that capture setup misses ($skipped with port registers left alone)"
}
# Find the clock nets whose wires take far longer than their pins' spread needs
# On the first round's route, clksink_net_146556636 between two sink buffers 420 um apart carried 0.487 pF,
# and the buffer that it drives switched 1.0 ns after its driver, which clocked u_aligner.state[35] 1.2 ns late
# and set the worst setup path of that route (-0.973 ns). A net whose wire delay to some load exceeds
# 0.1 ns plus 0.1 ns per millimetre of the net's bounding box has its wires taken off with the changed nets,
# so that the router lays it again.
proc detoured_clock_nets {} {
  set found {}
  foreach net [clock_tree_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set start [clock_arrival $driver_pin]
    if {$start eq {}} {
      continue
    }
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} {
        continue
      }
      set arrival [clock_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      if {$arrival ne {} && $arrival - $start > $worst} {
        set worst [expr {$arrival - $start}]
      }
    }
    if {$worst > 0.1 + 0.1 * $span / 1000.0} {
      eco_log [format "clock net %s: %.3f ns from its driver to a load over a %.0f um spread" [$net getName] $worst $span]
      lappend found [$net getName]
    }
  }
  eco_log "[llength $found] clock nets with detoured wires"
  return $found
}

# Count the clock nets whose global route reaches far beyond their pins
# A detour shows first in the guides: a net whose guides span more than twice its pins' box plus 50 um is logged.
proc report_clock_guide_detours {label} {
  set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set count 0
  foreach net [clock_tree_nets] {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set reach [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $unit}]
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / $unit}]
    if {$reach > 2.0 * $span + 50.0} {
      eco_log [format "%s: clock net %s routed globally over %.0f um for a %.0f um span" $label [$net getName] $reach $span]
      incr count
    }
  }
  eco_log "$label: $count clock nets whose global route reaches beyond twice their span"
  return $count
}
