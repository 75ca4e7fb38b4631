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
# buffer's own delay, falls within the window of the mean; the climb stays below the branch's clock gate, since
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
# nets whose only excess loads are diodes: the first full-size ECO buffered three such nets and broke slew and load
# limits on the new buffers. Their pins, a fraction of a femtofarad each, stay out of the repair's view.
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
# start late (the worst setup path on the detailed route, 1.6 ns of skew) and its port registers break the port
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
# A net above a leaf that takes more leaves drives longer wires: on the first round's route, a four-drive pair
# buffer that took eight leaves gave edges of 351 ps and 0.39 ns of delay at the slow corner.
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
  replace_cell [$inst getName] $cell
  return 1
}

# Size up the clock buffers whose output edge is slower than the limit at the slow corner, one step a pass
proc upsize_slow_clock_drivers {limit} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set total 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    set count 0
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
        replace_cell [$inst getName] [lindex $sizes [expr {$now + 1}]]
        incr count
      }
    }
    eco_log "pass $pass: $count clock buffers with edges over [format %.3f $limit] ns sized up"
    incr total $count
    if {$count == 0} {
      break
    }
  }
  return $total
}
