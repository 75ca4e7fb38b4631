# Routed ECO: SRAM pins close to their limits
#
# Sign-off's extraction of the three-round result (make signoff of 83ae25e) read two SRAM pins over their
# limits that the third round's own extraction read just under them: u_ingress_ram[0].u_ram.u_macro/B_ADDR[7]
# with a 0.5962 ns edge against 0.5952 ns, and u_readahead_ram[0].u_ram.u_macro/A_DOUT[1] driving 64.93 fF
# against 64 fF. The two extractions differ by about 1.5% on such nets, so this stage buffers every SRAM pin
# whose edge is within 3% of the macros' 0.6 ns, or whose load is within 5% of their 64 fF, in its own
# extraction of the last round's route, and routes only the nets that it changed.

source flow/load.tcl
source flow/extract.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl
set start [clock seconds]
set input 12_eco
set output 12_eco_pins

proc eco_log {text} {
  puts [format "eco_pins: %5d s  %s" [expr {[clock seconds] - $::start}] $text]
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

# Report slack and the SRAM pins over the limits that a report is given
proc pins_report {label slew_limit load_limit} {
  set diodes [detach_diodes]
  set_max_transition $slew_limit [current_design]
  set_max_capacitance $load_limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  # Limits this loose leave the cells' own limits in force
  set_max_transition 100 [current_design]
  set_max_capacitance 100 [current_design]
  attach_diodes $diodes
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

# Route globally in increments with the global route stage's settings
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
global_route -start_incremental
remove_fillers

# Buffer each pin just outside the macro's 20 um halo
# An output pin gets one buffer beside it for all its loads, and an input pin a buffer of its own beside it.
set added 0
dict for {full entry} $pins {
  lassign $entry inst_name pin_name
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
    error "eco_pins: SRAM pin $full not found"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set location [sram_pin_spot $iterm 22.0]
  incr added
  if {[$iterm isOutputSignal]} {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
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

# Take the wires off every net whose pins changed or moved, and off the misread ones
set reroute $misread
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
      error "eco_pins: net $name of the routed DEF not found"
    }
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
eco_log "[dict size $reroute] nets to route again, $unwired wires taken off"
global_route -end_incremental -congestion_report_file $build/reports/eco_pins_congestion.rpt

# End a trial here when asked, since the detailed route takes most of the stage
if {[info exists ::env(FSYNC_ECO_TRIAL)]} {
  eco_log "trial ends before the detailed route"
  exit
}

# Route the changed nets, then protect and route again the nets over the antenna ratio, up to three times
# Routing violations are counted here and judged by sign-off's routing check.
proc route_changes {label} {
  detailed_route -output_drc $::build/reports/eco_pins_drc.rpt -verbose 1
  set violations [regexp -all -line {^\s*violation type} [exec cat $::build/reports/eco_pins_drc.rpt]]
  eco_log "$label: detailed route with $violations violations"
}
route_changes "changed nets"
for {set pass 1} {$pass <= 4} {incr pass} {
  set antenna_nets [check_antennas -report_file $build/reports/eco_pins_antenna.rpt]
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
extract_routed eco_pins
foreach corner $corners {
  read_spef -corner $corner $build/reports/eco_eco_pins_$corner.spef
}
pins_report "$output extracted, the macros' limits" $sram_slew $sram_load
set left [pins_report "$output extracted, with the margins" $slew_limit $load_limit]
eco_log [format "result: %d SRAM pins buffered, %d still within the margins, %d antenna nets, %d nets routed again, %d s" \
  $added [dict size $left] $antenna_nets [dict size $reroute] [expr {[clock seconds] - $start}]]
