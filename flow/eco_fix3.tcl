# Routed ECO, sizing step: resize cells on the paths that the fix steps' route left short, with no new buffers
#
# The second fix step's repair read setup +0.042 ns and hold +0.080 ns on its estimates; its 29 hold buffers and
# the nets that it rerouted came out at setup -0.045 ns on one endpoint (u_aligner.p_start[0] to
# u_aligner.stage_write_data[78], through o21ai_1 and a22oi_1 cells that drive 57 to 65 fF with 0.7 to 0.9 ns
# edges) and hold +0.076 ns, on its own extraction. New buffers are what moved the route's wires each time, so
# this step only resizes cells in place (repair_timing -skip_buffering -skip_buffer_removal, since buffer removal
# also crashed OpenROAD in a fix step, flow/eco_estimate.tcl) and repairs no hold; each resized cell
# is legalized with every other cell locked, and only the nets on its pins are routed again.
#
# The step also sizes up each driver whose load is over its capacitance limit: on the first and second fix steps'
# routes, u_frame_pointers.flow_clock_enable[7] (sdfrbpq_1, limit 300 fF) drove 314 fF with its antenna diodes,
# which sign-off counts. An SRAM output over its limit cannot be sized: the step logs it and goes on, and sign-off
# judges it. Where the extraction already meets setup, hold and every capacitance limit, the database passes on
# unchanged.

source flow/load.tcl
source flow/extract.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl
source flow/eco_estimate.tcl
set start [clock seconds]
set input 12_eco_fix2
set output 12_eco_fix3

proc eco_log {text} {
  puts [format "eco_fix3: %5d s  %s" [expr {[clock seconds] - $::start}] $text]
}

exec env FSYNC_EXTRACT_DB=$build/$input.odb FSYNC_EXTRACT_LABEL=$input \
  openroad -no_init -threads [ord::thread_count] -exit flow/extract.tcl > $build/reports/eco_extract_$input.log 2>@1
eco_log "$input extracted"

# Read the extraction ahead of the constraints, as sign-off does
# The port budgets reference the register whose clock arrival is nearest the mean when the constraints are read.
# Read before the extraction, that register is chosen on timing without wires: on the second fix step's route,
# that order read setup -0.209 ns (mem_wready into u_scheduler.u_write_buffer, 102 endpoints) where this order
# reads +0.003 ns, as that step read in its own session.
read_db $build/$input.odb
source flow/wire_rc.tcl
foreach corner $corners {
  read_spef -corner $corner $build/reports/eco_${input}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $build/sdc/tree.sdc
set_propagated_clock [all_clocks]
set_max_fanout 8 [current_design]

proc sizing_report {label} {
  eco_log [format "%s: setup worst %.3f ns, total %.2f ns; hold worst %.3f ns" \
    $label [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}
# List the output pins over their capacitance limit, diodes included as sign-off counts them
proc overloaded_pins {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)} $line -> name limit load slack]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pin] != 1} {
        set pin [get_pins -quiet $name]
      }
      if {[llength $pin] != 1} {
        error "eco_fix3: capacitance miss at $name not found"
      }
      lappend pins $pin
      eco_log [format "%s drives %.1f fF against %.1f fF" $name [expr {$load * 1000.0}] [expr {$limit * 1000.0}]]
    }
  }
  return $pins
}

lassign [sizing_report "$input extracted"] setup hold
set overloaded [overloaded_pins]
if {$setup >= 0.0 && $hold >= 0.0 && [llength $overloaded] == 0} {
  file copy -force $build/$input.odb $build/$output.odb
  eco_log "setup, hold and capacitance met on the extraction, $input.odb passed on unchanged"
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

# Resize on the extraction, with the diodes off their nets as sign-off counts them, then estimate the nets
# whose pins changed and resize once more if setup is still short on those estimates
record_layout
eco_routing_layers
global_route -start_incremental
remove_fillers

# Size up each driver over its capacitance limit to the next drive of its kind
# An SRAM has no other drive: such a pin is left as it is, logged, and sign-off judges its load
set unsized {}
foreach pin $overloaded {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend unsized [get_full_name $pin]
    eco_log "[get_full_name $pin] left over its limit: $master has no other drive"
    continue
  }
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
    error "eco_fix3: no drive strength in $master"
  }
  set bigger {}
  foreach size {2 4 8 16} {
    if {$size > $drive && [[ord::get_db] findMaster ${family}_$size] ne "NULL"} {
      set bigger ${family}_$size
      break
    }
  }
  if {$bigger eq {}} {
    error "eco_fix3: no larger drive than $master for [$inst getName]"
  }
  replace_cell [$inst getName] $bigger
  eco_log "[$inst getName] sized from $master to $bigger"
}
if {[llength $overloaded] > 0} {
  set still [lmap pin [overloaded_pins] {expr {[get_full_name $pin] in $unsized ? [continue] : $pin}}]
  if {[llength $still] > 0} {
    error "eco_fix3: [llength $still] pins still over their capacitance limit"
  }
  lassign [sizing_report "drivers sized up"] setup hold
}

set ::nets_kept [dict create]
for {set pass 1} {$pass <= 2 && $setup < 0.0} {incr pass} {
  set diodes [detach_diodes]
  set stopped [repair_keeping_bad_routes -setup -setup_margin 0.05 -skip_buffering -skip_buffer_removal -max_utilization 75]
  attach_diodes $diodes
  set estimated [estimate_changed_nets]
  lassign [sizing_report "resize $pass on the estimates of $estimated changed nets"] setup hold
  if {$stopped || $setup >= 0.03} {
    break
  }
}
legalize_new_cells
set reroute [unwire_changed_nets $misread $misread $build/reports/eco_fix3_congestion.rpt]

# Route the changed nets and their diodes, fill the rows, write the database and time the finished wires
set antenna_nets [route_changed_nets eco_fix3]
write_and_extract $output eco_fix3
lassign [sizing_report "$output extracted"] setup hold
report_port_skew "$output extracted"
report_sram_clock_lead
eco_log [format "result: setup %.3f ns, hold %.3f ns, %d antenna nets, %d nets routed again, %d SRAM pins left over their load limit, %d s" \
  $setup $hold $antenna_nets [dict size $reroute] [llength $unsized] [expr {[clock seconds] - $start}]]
