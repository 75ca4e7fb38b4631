# Routed ECO, last step: early capture leaves and SRAM pins close to their limits
#
# On the detailed route's extraction, the worst setup paths ran from registers of the shared branch (clocked at
# 5.76 ns) into leaves of the flow branches clocked more than 1.5 ns earlier: u_aligner.p_start[1] to
# u_aligner.g_partial[0].partial_q[10] missed by 0.434 ns with its capture clock at 4.14 ns, and
# u_video_out.u_flush.core_wait to u_video_out.g_flow[0].u_fifo.storage[28] had its capture clock 1.30 ns
# before its launch clock. The ECO rounds' setup repair sizes and buffers the data paths and left these misses.
# This step clocks such a leaf later by a chain of buffers ahead of its driver, as far as the setup slack of the
# paths that its registers launch and the hold slack of every input of its registers allow.
#
# Sign-off's extraction of the three-round result (make signoff of 83ae25e) also read two SRAM pins over their
# limits that the third round's own extraction read just under them: u_ingress_ram[0].u_ram.u_macro/B_ADDR[7]
# with a 0.5962 ns edge against 0.5952 ns, and u_readahead_ram[0].u_ram.u_macro/A_DOUT[1] driving 64.93 fF
# against 64 fF. The two extractions differ by about 1.5% on such nets, so this step buffers every SRAM pin
# whose edge is within 3% of the macros' 0.6 ns, or whose load is within 5% of their 64 fF.
#
# Both edits are made on the last round's own extraction, and only the nets that they change are routed again.
# Each net that the step adds or changes is timed with wire estimated from its placement, and the repair runs
# again on those estimates until it holds its margins.

source flow/load.tcl
source flow/extract.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl
set start [clock seconds]
set input 12_eco
set output 12_eco_last

proc eco_log {text} {
  puts [format "eco_last: %5d s  %s" [expr {[clock seconds] - $::start}] $text]
}

# Extract the routed database in a session of its own, as each ECO round does
exec env FSYNC_EXTRACT_DB=$build/$input.odb FSYNC_EXTRACT_LABEL=$input \
  openroad -no_init -threads [ord::thread_count] -exit flow/extract.tcl > $build/reports/eco_extract_$input.log 2>@1
eco_log "$input extracted"

read_db $build/$input.odb
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_sdc $build/sdc/tree.sdc
set_propagated_clock [all_clocks]
set_max_fanout 8 [current_design]
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $build/reports/eco_${input}_$corner.spef
}

# Time the nets that this step adds or edits with wire estimated from their placement
# Read over the extraction alone, such nets are timed with no wire: the last step of make signoff of 236586e
# read setup +0.037 ns after its repair, and -0.136 ns (total -16.14 ns) on the extraction of its own route,
# where the 15 port taps hung 1 to 1.1 mm of new clock wire on two upper nets of the shared branch. Every other
# net keeps its extracted wires. Estimating every net first and reading the extraction over the estimates does
# not serve: the estimator then tracks every edit, and the next buffer insertion stops with EST-0104.
set nets_not_estimated {}
proc estimate_nets {nets} {
  foreach net $nets {
    if {$net ne "NULL" && ![$net isSpecial]} {
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net eq "NULL" || $sta_net eq ""} {
        lappend ::nets_not_estimated [$net getName]
      } else {
        est::estimate_parasitic_net $sta_net
      }
    }
  }
  # The estimate leaves the timer's delays as they were, so all of them are timed again (about 12 s)
  sta::delays_invalid
}
proc estimate_inst_nets {inst} {
  estimate_nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]}}]
}

# Report slack and the SRAM pins over the limits that a report is given
# The diodes stay on their nets, because sign-off counts them in a pin's load, and each SRAM output carries
# one beside every gate that it drives.
proc pins_report {label slew_limit load_limit} {
  set_max_transition $slew_limit [current_design]
  set_max_capacitance $load_limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  # Limits this loose leave the cells' own limits in force
  set_max_transition 100 [current_design]
  set_max_capacitance 100 [current_design]
  set pins [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+u_macro)/(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)} $line -> inst_name pin_name limit value slack]} {
      dict set pins "$inst_name/$pin_name" [list $inst_name $pin_name $value]
    }
  }
  eco_log [format "%s: setup worst %.3f ns, total %.2f ns; hold worst %.3f ns; %d SRAM pins over %.3f ns or %.1f fF" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [dict size $pins] \
    $slew_limit [expr {$load_limit * 1000.0}]]
  dict for {full entry} $pins {
    eco_log "  $full [lindex $entry 2]"
  }
  return $pins
}

# The macros' limits, and the share of them that this stage keeps free
set sram_slew 0.6
set sram_load 0.064
set slew_limit [expr {0.97 * $sram_slew}]
set load_limit [expr {0.95 * $sram_load}]
pins_report "$input extracted, the macros' limits" $sram_slew $sram_load
set pins [pins_report "$input extracted, with the margins" $slew_limit $load_limit]

# Find the wires that the router would read back wrong (see flow/eco.tcl)
write_def $build/reports/eco_$input.def
set misread [dict create]
foreach line [split [exec python3 scripts/def_misread.py $build/reports/eco_$input.def 2>@stderr] "\n"] {
  if {$line ne ""} {
    dict set misread [lindex [split $line " "] 0] 1
  }
}
file delete $build/reports/eco_$input.def
eco_log "[dict size $misread] nets turn into an extended point"

# Record each cell's place and size and each net's pins
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [cell_state $inst]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}

# Route globally in increments with the ECO rounds' settings
eco_routing_layers
global_route -start_incremental
remove_fillers

# Hang the leaves of port registers that are still late on a tap from higher up their tree
# Round 3 leaves such a leaf late when every net above it that is early enough already drives eight loads: 13
# leaves of the shared branch kept port registers up to 1.08 ns after the mean of core_clk in the run of
# 0836536. The leaf buffer then takes its clock from a tap beside the driver of the first net above it that has
# room and lets its registers arrive before the mean. Four-drive buffers follow the tap, each at most 200 um
# further along the line to the leaf, until the registers arrive within 0.1 ns of the mean. A tap at the leaf
# instead would hang up to 1.2 mm of wire on the upper net, which times all of that net's other loads.
# The leaves that choose the same net share one sixteen-drive tap, up to eight of them, so that the net takes one
# load more. With a tap of its own for each leaf (make signoff of 236586e), clknet_2_1_1_clk_shared and
# clknet_2_1_2_clk_shared took seven taps each and came to drive 123 and 135 fF, which clocked every register
# below them later, and the setup misses launched there grew from -4.33 to -16.99 ns in total.
proc tap_late_port_leaves {window} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set means [clock_sink_means]
  set leaves [dict create]
  dict for {clock list} [port_register_arrivals] {
    set mean [lindex [dict get $means $clock] 0]
    foreach entry $list {
      lassign $entry arrival name iterm
      if {$arrival > $mean + $window} {
        dict set leaves [[$iterm getNet] getName] $mean
      }
    }
  }

  # Choose the net above each late leaf that its tap hangs on
  set groups [dict create]
  dict for {leaf_name mean} $leaves {
    set leaf [$block findNet $leaf_name]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      eco_log "port leaf $leaf_name: not driven by a buffer, left late"
      continue
    }
    set leaf_buffer [$driver getInst]
    set leaf_pin [get_pins "[$leaf_buffer getName]/A"]
    set loads [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set start [mean_arrival $loads]
    set leaf_delay [expr {$start - [clock_arrival $leaf_pin]}]

    # Climb below the branch's clock gate to the first net early enough that has room or a tap with room
    set above [[$leaf_buffer findITerm A] getNet]
    set chosen {}
    while {$chosen eq {}} {
      set up_driver [$above getFirstOutput]
      if {$up_driver eq "NULL" || ![string match sg13g2_buf_* [[[$up_driver getInst] getMaster] getName]]} {
        break
      }
      set parent [[[$up_driver getInst] findITerm A] getNet]
      if {$parent eq "NULL"} {
        break
      }
      set arrival [clock_arrival [get_pins "[[$up_driver getInst] getName]/A"]]
      set fanout [llength [lmap iterm [$parent getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
      # A net with a tap already takes no further load, and its tap drives up to eight leaves
      if {[dict exists $groups [$parent getName]]} {
        set room [expr {[llength [dict get $groups [$parent getName]]] < 8}]
      } else {
        set room [expr {$fanout < 8}]
      }
      if {$arrival ne {} && $room && $arrival + 0.15 + $leaf_delay <= $mean} {
        set chosen [$parent getName]
      }
      set above $parent
    }
    if {$chosen eq {}} {
      eco_log [format "port leaf %s at %.3f ns against a mean of %.3f ns: no net above with room, left late" $leaf_name $start $mean]
      continue
    }
    dict lappend groups $chosen [list $leaf_name $mean $start]
  }

  # Feed the leaf buffers of each group from one tap beside the chosen net's driver
  set tapped 0
  dict for {chosen_name members} $groups {
    set chosen [$block findNet $chosen_name]
    lassign [[[$chosen getFirstOutput] getInst] getLocation] tap_x tap_y
    set leaf_pins {}
    set old_inputs {}
    foreach member $members {
      set leaf_buffer [[[$block findNet [lindex $member 0]] getFirstOutput] getInst]
      lappend old_inputs [[[$leaf_buffer findITerm A] getNet] getName]
      [$leaf_buffer findITerm A] disconnect
      [$leaf_buffer findITerm A] connect $chosen
      lappend leaf_pins [get_pins "[$leaf_buffer getName]/A"]
    }
    insert_buffer -net $chosen_name -load_pins $leaf_pins -buffer_cell sg13g2_buf_16 \
      -location [list [expr {$tap_x / $unit}] [expr {$tap_y / $unit}]] \
      -buffer_name porttap_buf_[incr ::port_taps_added] -net_name porttap_net_$::port_taps_added
    # Leaves of one group can share the net that fed them, so each such net is found again by its name
    foreach old_name [lsort -unique $old_inputs] {
      set old_input [$block findNet $old_name]
      if {$old_input ne "NULL"} {
        remove_unloaded_clock_buffers $old_input
      }
    }
    set first_leaf_buffer [[[$block findNet [lindex $members 0 0]] getFirstOutput] getInst]
    estimate_inst_nets [[[[$first_leaf_buffer findITerm A] getNet] getFirstOutput] getInst]
    eco_log "tap on $chosen_name for [llength $members] port leaves"

    # Add delay after the tap for each leaf until its registers arrive within 0.1 ns of the mean
    foreach member $members {
      lassign $member leaf_name mean start
      set leaf [$block findNet $leaf_name]
      set leaf_buffer [[$leaf getFirstOutput] getInst]
      set leaf_pin [get_pins "[$leaf_buffer getName]/A"]
      set loads [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      lassign [$leaf_buffer getLocation] leaf_x leaf_y
      set distance [expr {(abs($leaf_x - $tap_x) + abs($leaf_y - $tap_y)) / $unit}]
      set step [expr {$distance > 0 ? min(1.0, 200.0 / $distance, 1.0 / 7) : 0.0}]
      set added 0
      while {$added < 6 && [mean_arrival $loads] < $mean - 0.1} {
        set share [expr {min(1.0, ($added + 1) * $step)}]
        set location [list [expr {($tap_x + $share * ($leaf_x - $tap_x)) / $unit}] [expr {($tap_y + $share * ($leaf_y - $tap_y)) / $unit}]]
        insert_buffer -net [[[$leaf_buffer findITerm A] getNet] getName] -load_pins $leaf_pin -buffer_cell sg13g2_buf_4 \
          -location $location -buffer_name porttap_buf_[incr ::port_taps_added] -net_name porttap_net_$::port_taps_added
        estimate_inst_nets [[[[$leaf_buffer findITerm A] getNet] getFirstOutput] getInst]
        incr added
        if {[mean_arrival $loads] > $mean + $window - 0.1} {
          take_out_buffer [[[[$leaf_buffer findITerm A] getNet] getFirstOutput] getInst]
          estimate_nets [list [[$leaf_buffer findITerm A] getNet]]
          incr added -1
          break
        }
      }
      incr tapped
      eco_log [format "port leaf %s (%d loads): tap on %s %.0f um away with %d delay buffers, clock %.3f to %.3f ns against a mean of %.3f ns" \
        $leaf_name [llength $loads] $chosen_name $distance $added $start [mean_arrival $loads] $mean]
    }
  }
  eco_log "[dict size $leaves] leaves clock late port registers, $tapped hung on [dict size $groups] taps"
}
set port_taps_added 0
report_port_skew "$input extracted"
tap_late_port_leaves 0.4
report_port_skew "late port leaves tapped"

# Route again the clock nets whose wires detour, and clock later the leaves that capture setup misses
set detoured [detoured_clock_nets]
set late_launch [registers_below $detoured]
set left_to_reroute 0
eco_log "[dict size $late_launch] registers clocked through the detoured nets"
set skew_prefix skewbuf
set skew_buffers_added 0
delay_early_leaves 0.03 -0.2 10
eco_log "$left_to_reroute setup misses launched below a detoured net left to its new route"
# The leaf step's edits leave some of the timer's arrivals stale (one run read -8.355 ns here, and -0.323 ns
# once every delay was timed again), so every delay is timed again before the report
sta::delays_invalid
pins_report "early leaves clocked later" $slew_limit $load_limit

# Buffer each pin just outside the macro's 20 um halo
# An output pin gets one buffer beside it for all its loads, diodes included, since each diode sits beside the
# gate that it protects. An input pin gets a buffer of its own beside it.
set added 0
dict for {full entry} $pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
    error "eco_last: SRAM pin $full not found"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set location [sram_pin_spot $iterm 22.0]
  incr added
  if {[$iterm isOutputSignal]} {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
  } else {
    set loads [get_pins "[$inst getName]/$pin_name"]
  }
  insert_buffer -net [$net getName] -load_pins $loads -buffer_cell sg13g2_buf_4 -location $location \
    -buffer_name srampin_$added -net_name srampin_net_$added
  eco_log [format "SRAM pin %s buffered at (%.1f, %.1f)" $full {*}$location]
}
eco_log "$added SRAM pins buffered"

# Estimate the wires of every net whose pins changed since the step began
proc estimate_changed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $::before_pins $name] || [dict get $::before_pins $name] ne [net_pins $net])} {
      estimate_nets [list $net]
      incr count
    }
  }
  return $count
}
set estimated [estimate_changed_nets]
pins_report "$estimated new and changed nets estimated, [llength $nets_not_estimated] not found by the timer" $slew_limit $load_limit

# Repair setup and hold with the margins of the ECO rounds from the second on
# The repair times the nets that it adds with no wire, so their wires are estimated after each repair and the
# repair runs again, up to three times, while setup or hold is short of its margin on the estimates. The diodes
# are back on their nets before the estimate, which would otherwise take every net with a diode for a changed one.
for {set pass 1} {$pass <= 3} {incr pass} {
  set diodes [detach_diodes]
  repair_timing -setup -setup_margin 0.05 -max_utilization 75
  repair_timing -hold -hold_margin 0.08 -max_utilization 75
  attach_diodes $diodes
  set estimated [estimate_changed_nets]
  eco_log [format "repair %d: setup worst %.3f ns, total %.2f ns; hold worst %.3f ns on the estimates of %d new and changed nets" \
    $pass [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $estimated]
  if {[sta::worst_slack -max] >= 0.03 && [sta::worst_slack -min] >= 0.05} {
    break
  }
}
set hold_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]] && [string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
pins_report "setup and hold repaired, $hold_buffers hold buffers" $slew_limit $load_limit

# Legalize only the new cells, with every other cell locked where it is
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name]
      && [dict get $before_cells $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved, and off the misread and detoured ones
set reroute $misread
foreach name $detoured {
  dict set reroute $name 1
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net])} {
    dict set reroute $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] ne [cell_state $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] 1
      }
    }
  }
}
set unwired 0
dict for {name flag} $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {[dict exists $misread $name]} {
      error "eco_last: net $name of the routed DEF not found"
    }
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
eco_log "[dict size $reroute] nets to route again, $unwired wires taken off"
mark_clock_nets
global_route -end_incremental -congestion_report_file $build/reports/eco_last_congestion.rpt
report_clock_guide_detours "changed nets routed globally"

# End a trial here when asked, since the detailed route takes most of the stage
if {[info exists ::env(FSYNC_ECO_TRIAL)]} {
  eco_log "trial ends before the detailed route"
  exit
}

# Route the changed nets, then protect and route again the nets over the antenna ratio, up to three times
# Routing violations are counted here and judged by sign-off's routing check.
proc route_changes {label} {
  detailed_route -output_drc $::build/reports/eco_last_drc.rpt -verbose 1
  set violations [regexp -all -line {^\s*violation type} [exec cat $::build/reports/eco_last_drc.rpt]]
  eco_log "$label: detailed route with $violations violations"
}
route_changes "changed nets"
for {set pass 1} {$pass <= 4} {incr pass} {
  set antenna_nets [check_antennas -report_file $build/reports/eco_last_antenna.rpt]
  eco_log "$antenna_nets nets over the antenna ratio, check $pass"
  if {$antenna_nets == 0 || $pass == 4} {
    break
  }
  repair_antennas sg13g2_antennanp -ratio_margin 40
  check_placement -verbose
  route_changes "diodes $pass"
}

# Fill the rows again, write the database, then time the finished wires
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $build/$output.odb
extract_routed eco_last
foreach corner $corners {
  read_spef -corner $corner $build/reports/eco_eco_last_$corner.spef
}
pins_report "$output extracted, the macros' limits" $sram_slew $sram_load
set left [pins_report "$output extracted, with the margins" $slew_limit $load_limit]
set detoured_left [detoured_clock_nets]
eco_log [format "result: %d leaf buffers, %d SRAM pins buffered, %d still within the margins, %d detoured clock nets routed again and %d left, %d antenna nets, %d nets routed again, %d s" \
  $::skew_buffers_added $added [dict size $left] [llength $detoured] [llength $detoured_left] $antenna_nets [dict size $reroute] \
  [expr {[clock seconds] - $start}]]
