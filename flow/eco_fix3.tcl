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
# which sign-off counts. SRAM pins near the macros' limits are seen to as described below; an SRAM output still
# over its limit is logged and left for sign-off to judge. Where the extraction already meets setup, hold, every
# capacitance limit and the SRAM pins' margins, the database passes on unchanged.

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

# List the SRAM pins whose edge or load is within the last step's margins of the macros' limits (Liberty:
# 0.5952 ns on the inputs, 64 fF on the outputs), diodes included as sign-off counts them
set sram_slew 0.5952
set sram_load 0.064
proc sram_pins_near_limit {label} {
  set_max_transition [expr {0.97 * $::sram_slew}] [current_design]
  set_max_capacitance [expr {0.95 * $::sram_load}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4
  set text [sta::redirect_string_end]
  # Limits this loose leave the cells' own limits in force
  set_max_transition 100 [current_design]
  set_max_capacitance 100 [current_design]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+u_macro/\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)} $line -> name limit value slack]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $pin] != 1} {
        set pin [get_pins -quiet $name]
      }
      if {[llength $pin] != 1} {
        error "eco_fix3: SRAM pin $name not found"
      }
      set iterm [sta::sta_to_db_pin [lindex $pin 0]]
      if {$iterm ni $pins} {
        lappend pins $iterm
      }
      eco_log "$label: $name $value"
    }
  }
  eco_log "$label: [llength $pins] SRAM pins over [expr {0.97 * $::sram_slew}] ns or [expr {0.95 * $::sram_load * 1000.0}] fF"
  return $pins
}

lassign [sizing_report "$input extracted"] setup hold
set overloaded [overloaded_pins]
set sram_pins [sram_pins_near_limit "$input extracted"]
if {$setup >= 0.0 && $hold >= 0.0 && [llength $overloaded] == 0 && [llength $sram_pins] == 0} {
  file copy -force $build/$input.odb $build/$output.odb
  eco_log "setup, hold, capacitance and the SRAM pins' margins met on the extraction, $input.odb passed on unchanged"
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

# Size a cell up to the next drive of its kind
proc size_up {inst reason} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
    error "eco_fix3: no drive strength in $master"
  }
  foreach size {2 4 8 16} {
    if {$size > $drive && [[ord::get_db] findMaster ${family}_$size] ne "NULL"} {
      replace_cell [$inst getName] ${family}_$size
      eco_log "[$inst getName] sized from $master to ${family}_$size: $reason"
      return
    }
  }
  error "eco_fix3: no larger drive than $master for [$inst getName]"
}

# Size up each driver over its capacitance limit to the next drive of its kind
# An SRAM has no other drive: its outputs are seen to below
foreach pin $overloaded {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![[$inst getMaster] isBlock]} {
    size_up $inst "load over its limit"
  }
}

# SRAM pins near the macros' limits
# On the fix steps' routes, SRAM pins that the last step left within its margins came out over them: on the
# first fix step's route of the run of e8f270a, A_BIST_DIN inputs of u_staging_ram[2] and u_readahead_ram[3]
# read edges up to 0.619 ns from one sg13g2_buf_1 that drives eight SRAM pins and their eight diodes, and three
# A_DOUT outputs read 67 to 76 fF, each on a net whose diodes stood 100 to 165 um beyond its one load, a buffer
# that the ECO rounds put in after the diodes were placed beside the gates that it now drives. The driver of an
# input near its limit is sized up; a diode on an output's net that stands more than 20 um from every other
# load on the net is moved beside the nearest one, whose gate it then protects. The timer keeps such a net's
# extracted wire until the step's own extraction, since the estimator can only run once the repair has started.
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set sized [dict create]
foreach iterm $sram_pins {
  set net [$iterm getNet]
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[$iterm isInputSignal]} {
    set drivers [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}]
    if {[llength $drivers] != 1 || [[[[lindex $drivers 0] getInst] getMaster] isBlock]} {
      eco_log "$pin_name left as it is: its net has no standard cell driver"
      continue
    }
    set driver [[lindex $drivers 0] getInst]
    if {![dict exists $sized [$driver getName]]} {
      dict set sized [$driver getName] 1
      size_up $driver "drives $pin_name"
    }
  } else {
    set loads {}
    set diodes {}
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} {
        continue
      }
      if {[[[$it getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        lappend diodes [$it getInst]
      } else {
        lappend loads [$it getInst]
      }
    }
    set moved 0
    foreach diode $diodes {
      lassign [$diode getLocation] dx dy
      set nearest {}
      set best {}
      foreach load $loads {
        lassign [$load getLocation] lx ly
        set gap [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($unit)}]
        if {$best eq {} || $gap < $best} {
          set best $gap
          set nearest $load
        }
      }
      if {$nearest ne {} && $best > 20.0} {
        $diode setLocation {*}[$nearest getLocation]
        incr moved
        eco_log [format "diode %s of %s moved %.1f um to %s" [$diode getName] $pin_name $best [$nearest getName]]
      }
    }
    if {$moved == 0} {
      eco_log "$pin_name left as it is: no diode on its net stands apart from the loads"
    }
  }
}

if {[llength $overloaded] > 0 || [llength $sram_pins] > 0} {
  set still [overloaded_pins]
  set unsized {}
  foreach pin $still {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      error "eco_fix3: [get_full_name $pin] still over its capacitance limit"
    }
    lappend unsized [get_full_name $pin]
  }
  lassign [sizing_report "drivers sized up and diodes moved"] setup hold
} else {
  set unsized {}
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
eco_log [format "result: setup %.3f ns, hold %.3f ns, %d antenna nets, %d nets routed again, %d SRAM outputs over their load limit before it, %d s" \
  $setup $hold $antenna_nets [dict size $reroute] [llength $unsized] [expr {[clock seconds] - $start}]]
sram_pins_near_limit "$output extracted"
