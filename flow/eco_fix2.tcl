# Routed ECO, second fix step: clock early capture leaves and clock gates later
#
# On the first fix step's extraction four endpoints missed setup, and repair of the data paths in that step and
# in a sizing trial on its route only moved the misses (-0.145 to -0.218 ns on the estimates). Each capture
# clock is early against a launch with seconds of slack to spare:
#   u_config.answer_data[14], -0.170 ns: its leaf (four answer registers) launches with +3.59 ns, hold +0.115 ns
#   the third clock gates of u_dpll flows 4, 5 and 2 (GATE), -0.138, -0.066 and -0.037 ns: each gate's CLK
#   arrives 1.4 ns before u_dpll.u_filter.control[0] launches, and its 25 registers launch with +2.77 ns or more
# This step clocks such leaves later by buffers ahead of their driver (delay_early_leaves), and clock gates
# that miss at GATE later by buffers ahead of their CLK pin, as far as the launch and hold slack of the
# registers below allow. Hold repair then mends the inputs that the later clocks leave short, and only the
# nets that change are routed again. Where the extraction already meets setup and hold, the database passes on
# unchanged.

source flow/load.tcl
source flow/extract.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl
source flow/eco_estimate.tcl
set start [clock seconds]
set input 12_eco_fix
set output 12_eco_fix2

proc eco_log {text} {
  puts [format "eco_fix2: %5d s  %s" [expr {[clock seconds] - $::start}] $text]
}

# Extract the first fix step's route in a session of its own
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
set unit [expr {double([$block getDbUnitsPerMicron])}]
foreach corner $corners {
  read_spef -corner $corner $build/reports/eco_${input}_$corner.spef
}

proc skew_report {label} {
  eco_log [format "%s: setup worst %.3f ns, total %.2f ns; hold worst %.3f ns" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}
lassign [skew_report "$input extracted"] setup hold
report_port_skew "$input extracted"
if {$setup >= 0.0 && $hold >= 0.0} {
  file copy -force $build/$input.odb $build/$output.odb
  eco_log "setup and hold met on the extraction, $input.odb passed on unchanged"
  exit
}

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

record_layout
eco_routing_layers
global_route -start_incremental
remove_fillers

# Clock later the register leaves that capture setup misses
set detoured [detoured_clock_nets]
set late_launch [registers_below $detoured]
set left_to_reroute 0
set skew_prefix gateskew
set skew_buffers_added 0
delay_early_leaves 0.03 -0.2 10

# Clock later each clock gate whose enable misses setup
# The gate's registers then launch and capture later by the same amount, so the allowance is their least launch
# slack less the margin, and their least hold slack, the gate's own hold check included, less the floor.
proc gate_state {gate registers} {
  lassign [leaf_state $registers] capture launch hold
  set enable [get_pins "[$gate getName]/GATE"]
  set gate_setup [get_property $enable slack_max]
  set gate_hold [get_property $enable slack_min]
  return [list $gate_setup $launch [expr {min($hold, $gate_hold)}]]
}
proc delay_early_gates {margin hold_floor max_buffers} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set gates [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
    set endpoint [get_property $path endpoint]
    set cell [get_cells -of_objects $endpoint]
    if {[get_property $endpoint lib_pin_name] eq "GATE" && [string match sg13g2_slgcp_* [get_property [get_lib_cells -of_objects $cell] name]]} {
      dict set gates [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  set delayed 0
  set added 0
  dict for {gate_name flag} $gates {
    set gate [$block findInst $gate_name]
    set clock_pin [$gate findITerm CLK]
    set gated_net [[$gate findITerm GCLK] getNet]
    set registers [lmap name [dict keys [registers_below [list [$gated_net getName]]]] {get_cells $name}]
    lassign [gate_state $gate $registers] setup launch hold
    set start_arrival [clock_arrival [get_pins "$gate_name/CLK"]]
    if {[expr {min($launch - $margin, $hold - $hold_floor)}] < 0.05} {
      eco_log [format "gate %s: enable %.3f ns, launch %.3f ns, hold %.3f ns, no room" $gate_name $setup $launch $hold]
      continue
    }
    lassign [$gate getLocation] x y
    set location [list [expr {$x / $unit}] [expr {$y / $unit}]]
    set count 0
    set head $clock_pin
    while {$count < $max_buffers} {
      set name ${::skew_prefix}_[incr ::skew_buffers_added]
      insert_buffer -net [[$head getNet] getName] -load_pins [get_pins "[[$head getInst] getName]/[[$head getMTerm] getName]"] \
        -buffer_cell sg13g2_buf_2 -location $location -buffer_name $name -net_name ${::skew_prefix}_net_$::skew_buffers_added
      set buffer [[[$head getNet] getFirstOutput] getInst]
      set head [$buffer findITerm A]
      incr count
      lassign [gate_state $gate $registers] now_setup now_launch now_hold
      if {$now_launch < $margin || $now_hold < $hold_floor} {
        take_out_buffer $buffer
        incr count -1
        break
      }
      if {$now_setup >= $margin} {
        break
      }
    }
    if {$count > 0} {
      incr delayed
      incr added $count
    }
    lassign [gate_state $gate $registers] now_setup now_launch now_hold
    eco_log [format "gate %s (%d registers): %d buffers, clock %.3f to %.3f ns; enable %.3f to %.3f ns, launch %.3f to %.3f ns, hold %.3f to %.3f ns" \
      $gate_name [llength $registers] $count $start_arrival [clock_arrival [get_pins "$gate_name/CLK"]] \
      $setup $now_setup $launch $now_launch $hold $now_hold]
  }
  eco_log "$delayed clock gates clocked later with $added buffers, of [dict size $gates] gates whose enable misses setup"
}
delay_early_gates 0.03 -0.2 10

# Time every delay again, since the clock edits leave some arrivals stale
sta::delays_invalid
set estimated [estimate_changed_nets]
skew_report "leaves and gates clocked later, $estimated new and changed nets estimated"

# Repair hold on the estimates, then resize cells where setup is still short
set ::nets_kept [dict create]
for {set pass 1} {$pass <= 2} {incr pass} {
  set diodes [detach_diodes]
  set stopped [repair_keeping_bad_routes -hold -hold_margin 0.08 -max_utilization 75]
  if {[sta::worst_slack -max] < 0.03} {
    if {[repair_keeping_bad_routes -setup -setup_margin 0.05 -skip_buffering -skip_buffer_removal -max_utilization 75]} {
      set stopped 1
    }
  }
  attach_diodes $diodes
  set estimated [estimate_changed_nets]
  lassign [skew_report "repair $pass on the estimates of $estimated new and changed nets"] setup hold
  if {$stopped || ($setup >= 0.03 && $hold >= 0.05)} {
    break
  }
}
eco_log "[hold_buffers_added] hold buffers added"
legalize_new_cells
set reroute [unwire_changed_nets $misread $misread $build/reports/eco_fix2_congestion.rpt]

# End a trial here when asked, since the detailed route takes most of the stage
if {[info exists ::env(FSYNC_ECO_TRIAL)]} {
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
  eco_log "trial ends before the detailed route"
  exit
}

# Route the changed nets and their diodes, fill the rows, write the database and time the finished wires
set antenna_nets [route_changed_nets eco_fix2]
write_and_extract $output eco_fix2
lassign [skew_report "$output extracted"] setup hold
report_port_skew "$output extracted"
report_sram_clock_lead
eco_log [format "result: setup %.3f ns, hold %.3f ns, %d antenna nets, %d nets routed again, %d detoured clock nets, %d s" \
  $setup $hold $antenna_nets [dict size $reroute] [llength [detoured_clock_nets]] [expr {[clock seconds] - $start}]]
