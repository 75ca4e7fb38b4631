# Routed ECO round

source flow/load.tcl
source flow/extract.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl
set start [clock seconds]

# Pick the round's databases
# The first round (12_eco1) repairs on the detailed route's extraction. New nets have no extracted wires in the
# repair's view, so the second round (12_eco2) extracts the first round's route, repairs what is left, adds
# antenna diodes and routes once more. Its own new nets (SRAM clock taps, their repeaters, hold buffers) have
# no extracted wires either: on the release run's first-round database, the second round's repair view read
# setup +0.001 ns and hold +0.08 ns, and the extraction of its route -0.083 ns and -0.002 ns. The third round
# (12_eco) therefore extracts the second round's route, repairs what is left on it, routes the changed nets and
# fills the rows. Each round is a stage of its own, so that a round can start again from the one before.
set last_round 3
set input [dict get {1 11_drt 2 12_eco1 3 12_eco2} $round_number]
set output [dict get {1 12_eco1 2 12_eco2 3 12_eco} $round_number]

proc eco_log {text} {
  puts [format "%s: %5d s  %s" [dict get {1 eco_first 2 eco_second 3 eco_third} $::round_number] [expr {[clock seconds] - $::start}] $text]
}

# Extract the routed database in a session of its own
# Extraction rewrites every wire of the database in memory and drops the router's patch wires, so it must not
# run ahead of routing in this session.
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

# Count the pins that break one electrical limit, with the antenna diodes set aside as sign-off sets them
proc count_misses {limit} {
  set diodes [detach_diodes]
  sta::redirect_string_begin
  report_check_types -$limit -violators
  set count [regexp -all {VIOLATED} [sta::redirect_string_end]]
  attach_diodes $diodes
  return $count
}

# Report slack, its total and the electrical misses
proc eco_report {label} {
  set ::last_report [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
    [sta::total_negative_slack -min] [count_misses max_slew] [count_misses max_capacitance] [count_misses max_fanout]]
  eco_log [format "%s: setup worst %.3f ns, total %.2f ns; hold worst %.3f ns, total %.2f ns" $label \
    {*}[lrange $::last_report 0 3]]
  eco_log [format "%s: %d slew, %d capacitance and %d fanout misses" $label {*}[lrange $::last_report 4 6]]
}

# List the worst electrical misses
proc eco_misses {} {
  set diodes [detach_diodes]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set lines [split [sta::redirect_string_end] "\n"]
  attach_diodes $diodes
  puts [join [lrange [lsearch -all -inline -regexp $lines {VIOLATED}] 0 29] "\n"]
}

eco_report extracted
report_port_skew extracted
report_sram_clock_lead

# Find the wires that the router would read back wrong
# The router's reader starts a new segment at a turn only where the next point has no extension, and reads a
# path that turns into a truncated end (an SRAM or port pin) as one diagonal segment, which stops
# detailed_route with DRT-1010. Extraction writes such paths when it reorders the wires, so a database saved
# after an extraction has them. These nets are routed again with the repaired ones.
write_def $build/reports/eco_$input.def
set misread [dict create]
foreach line [split [exec python3 scripts/def_misread.py $build/reports/eco_$input.def 2>@stderr] "\n"] {
  if {$line ne ""} {
    dict set misread [lindex [split $line " "] 0] 1
  }
}
file delete $build/reports/eco_$input.def
eco_log "[dict size $misread] nets turn into an extended point"

# Route globally in increments with the global route stage's settings, clock nets between buffers from Metal4 up
eco_routing_layers

# Route the changed nets, keeping every other wire
proc route_changes {label} {
  detailed_route -output_drc $::build/reports/eco_drc.rpt -verbose 1
  set violations [regexp -all -line {^\s*violation type} [exec cat $::build/reports/eco_drc.rpt]]
  eco_log "$label: detailed route with $violations violations"
}

# Repair on the wires in the timer's view, legalize only the new and resized cells, and route again every net
# whose pins changed or moved, with the nets listed in extra
proc eco_round {round extra antennas} {
  global block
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
  global_route -start_incremental

  # Fill comes out first, to give new and larger cells room, and goes back at the end
  remove_fillers

  # Clock late gated branches earlier, hang the port registers that are still late higher up their trees, and
  # read the constraints again, since the port budgets count from the mean clock arrival
  upsize_slow_clock_drivers 0.12
  advance_late_gated_branches -0.25
  advance_late_port_registers 0.4
  advance_late_sram_clocks 0.3 0.5 400.0
  read_sdc $::build/sdc/tree.sdc
  set_propagated_clock [all_clocks]

  # Clock later the leaves whose registers capture setup misses, as far as launch and hold slack allow
  # On the detailed route's extraction of the run of 6449169, this took the repair view from -0.434 ns
  # (TNS -80.17 ns) to -0.049 ns (TNS -0.11 ns) with 778 buffers on 368 leaves.
  set ::late_launch [registers_below $::detoured]
  set ::left_to_reroute 0
  set ::skew_prefix skewbuf$round
  set ::skew_buffers_added 0
  delay_early_leaves 0.03 -0.2 10
  eco_log "round $round: $::left_to_reroute setup misses launched below a detoured net left to its new route"

  # Every cell that the repair adds or resizes serves a slew, load, setup or hold miss that it names
  buffer_sram_pins 22.0
  set diodes [detach_diodes]
  # The last round repairs load with a margin of 20%, since sign-off's extraction read 303.9 fF on
  # u_parser.u_sequence.seen[1] in the release run, against a limit of 300 fF, where this stage's own extraction
  # and a margin of 10% found no miss.
  repair_design -slew_margin 10 -cap_margin [expr {$round == $::last_round ? 20 : 10}] -max_utilization 75
  eco_log "round $round: slew and load repaired"
  repair_timing -setup -setup_margin 0.05 -max_utilization 75
  eco_log "round $round: setup repaired"

  # Repair hold with a wider margin from the second round on, since a later round may leave fewer chances
  # The first layout of the second round read -0.008 ns at the fast corner after a repair to +0.050 ns.
  repair_timing -hold -hold_margin [expr {$round >= 2 ? 0.08 : 0.05}] -max_utilization 75
  eco_log "round $round: hold repaired"
  attach_diodes $diodes
  eco_report "round $round repaired"
  eco_misses
  report_port_skew "round $round repaired"
  report_sram_clock_lead

  # Count the added and resized cells
  set added 0
  set hold_buffers 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
      incr added
      if {[string match hold* $name]} {
        incr hold_buffers
      }
    } elseif {[lindex [dict get $before_cells $name] 3] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  eco_log "round $round: $added cells added ($hold_buffers hold buffers), $resized resized"
  set ::hold_buffers_added [expr {$::hold_buffers_added + $hold_buffers}]

  # Legalize only the new and resized cells, with every other cell locked where it is
  # Clock buffers sized up in place keep their spot too, so that their routes stay.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells $name]
        && ([dict get $before_cells $name] eq [cell_state $inst] || [dict exists $::resized_in_place $name])} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set moved 0
  dict for {name flag} $::resized_in_place {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lrange [dict get $before_cells $name] 0 2] ne [lrange [cell_state $inst] 0 2]} {
      incr moved
    }
  }
  eco_log "round $round: [dict size $::resized_in_place] cells sized up in place, $moved of them moved"

  # Take the wires off every net whose pins changed or moved, and off the extra ones
  set reroute $extra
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
      if {[dict exists $::misread $name]} {
        error "eco: net $name of the routed DEF not found"
      }
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  set ::nets_rerouted [expr {$::nets_rerouted + [dict size $reroute]}]
  eco_log "round $round: [dict size $reroute] nets to route again, $unwired wires taken off"
  mark_clock_nets
  global_route -end_incremental -congestion_report_file $::build/reports/eco_congestion_$round.rpt
  eco_log "round $round: changed nets routed globally"
  report_clock_guide_detours "round $round"

  # Protect long nets with diodes, on the global routes of the changed nets and the wires of the rest
  # Diodes chosen on the wires before the round left 20 nets over the ratio on the new wires, and their own
  # detailed route took 3,502 s. Chosen here, they are laid in the one detailed route with the changed nets.
  # The repair checks a net without wires on wires that it makes from the net's global route, and leaves
  # those in the database, so they come off again before the router runs.
  if {$antennas} {
    set unrouted [lmap net [$block getNets] {expr {[$net isSpecial] || [$net getWire] ne "NULL" ? [continue] : $net}}]
    set inserted [repair_antennas sg13g2_antennanp -ratio_margin 40]
    set made 0
    foreach net $unrouted {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr made
      }
    }
    check_placement -verbose
    eco_log "round $round: $inserted diodes on the global routes of [llength $unrouted] nets and the wires of the rest, $made wires made by the repair taken off"
  }

  # End a trial here when asked, since the detailed route takes hours
  if {[info exists ::env(FSYNC_ECO_TRIAL)]} {
    eco_log "round $round: trial ends before the detailed route"
    exit
  }
  route_changes "round $round"

  # Protect the nets still over the ratio on the new wires, and route their diodes
  # A global route can read a tenth of the ratio that the detailed wires of the same net reach
  # (u_scheduler.mem_wdata[91] read 23 on its global route and 344 after a detailed route), so no margin
  # on the global routes finds every such net before the route.
  # A diode's own route moves wires of its neighbours, so the check repeats after each diode route, up to three
  # times: on the release run's first-round database, one diode route took the second round from 14 nets over
  # the ratio to 5.
  if {$antennas} {
    for {set pass 1} {$pass <= 3} {incr pass} {
      set nets [check_antennas -report_file $::build/reports/eco_antenna_routed.rpt]
      eco_log "round $round: $nets nets over the antenna ratio on the new wires, check $pass"
      if {$nets == 0} {
        break
      }
      repair_antennas sg13g2_antennanp -ratio_margin 40
      check_placement -verbose
      route_changes "round $round diodes $pass"
    }
  }
}

# Route again the clock nets whose wires detour, with the misread ones
set detoured [detoured_clock_nets]
set extra $misread
foreach name $detoured {
  dict set extra $name 1
}
set hold_buffers_added 0
set nets_rerouted 0
eco_round $round_number $extra [expr {$round_number >= 2}]
if {$round_number < $last_round} {
  write_db $build/$output.odb
  eco_log [format "round %d: %d hold buffers, %d nets routed again, %d s" $round_number $hold_buffers_added \
    $nets_rerouted [expr {[clock seconds] - $start}]]
  exit
}
set antenna_nets [check_antennas -report_file $build/reports/eco_antenna.rpt]
eco_log "$antenna_nets nets over the antenna ratio after the last round"

# Fill the rows again, with no decap cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Write the database, then time the finished wires
# Extraction drops the router's patch wires from the database in memory, which leaves minimum-area
# violations behind, so the database is written first. A layout written after it failed sign-off's routing
# check with thousands of minimum-area misses on Metal2 to Metal4.
write_db $build/$output.odb
extract_routed eco
foreach corner $corners {
  read_spef -corner $corner $build/reports/eco_eco_$corner.spef
}
eco_report final
eco_misses
report_sram_clock_lead
set skew_over [report_port_skew final]
lassign $last_report setup setup_total hold hold_total slews loads fanouts
eco_log [format "result: setup %.3f ns (total %.2f), hold %.3f ns (total %.2f), %d hold buffers, %d slew, %d capacitance and %d fanout misses, %d port registers over, %d antenna nets, %d nets routed again, %d s" \
  $setup $setup_total $hold $hold_total $hold_buffers_added $slews $loads $fanouts $skew_over $antenna_nets $nets_rerouted \
  [expr {[clock seconds] - $start}]]
