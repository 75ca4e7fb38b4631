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
