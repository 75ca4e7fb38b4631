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
    foreach port {A B} {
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
proc detach_sram_clocks {} {
  set detached {}
  foreach inst [find_macros *_ram*] {
    foreach pin {A_CLK B_CLK} {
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
    set port [string index [[$iterm getMTerm] getName] 0]
    set sta_inst [get_cells -quiet [$inst getName]]
    lassign [input_register_latency $sta_inst $port] mean count
    if {$mean eq {}} {
      error "clock_tree: no input registers found for [$inst getName] port $port"
    }
    set target [expr {$mean - $lead}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best {}
    set best_cost {}
    foreach candidate [ungated_tree $root_name] {
      lassign $candidate net driver
      if {$driver eq "NULL" || [llength [$net getITerms]] > 8} {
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
      }
    }
    if {$best eq {}} {
      error "clock_tree: no tree net within $reach um of [$inst getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "clock_tree: %s/%s on %s, target %.3f ns" [$inst getName] [[$iterm getMTerm] getName] [$best getName] $target]
  }
}
