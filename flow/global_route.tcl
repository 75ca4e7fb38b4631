# Global routing, antenna repair and filler

source flow/load.tcl
read_db $build/9_cts.odb
source flow/wire_rc.tcl
set ::clock_tree_built 1
read_sdc $build/sdc/tree.sdc
set_propagated_clock [all_clocks]
source flow/bands.tcl
source flow/clock_procs.tcl

# Take the tree builder's non-default rules off the clock nets
# With the rules kept, the incremental route after repair stopped with GRT-0183 (heap underflow during 3D maze
# routing) on the vid_clk port net, whose pin lies 7 um below its root buffer.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "global_route: non-default rules taken off $ndr_nets clock nets"

# Route Metal2 to TopMetal1, holding back capacity where the cells' pins crowd the lower layers
# Metal2 carries the cells' pin access, so it keeps the most margin, and Metal3 the next.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
global_route -congestion_iterations 100 -congestion_report_file $build/reports/congestion.rpt -verbose

# Report timing on the routed estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
puts "global_route: setup worst slack [format %.3f [sta::worst_slack -max]] ns"
puts "global_route: hold worst slack [format %.3f [sta::worst_slack -min]] ns"

# Repair slew and load on the global routes
# Moved and new cells are legalized and their nets routed again incrementally. Setup repair on these parasitics
# ran for 100 minutes at this size without finishing a pass, so setup and hold are repaired by the ECO stage on
# the detailed route's extraction.
set_max_fanout 8 [current_design]
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 75
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "global_route: repaired setup worst slack [format %.3f [sta::worst_slack -max]] ns,\
  total [format %.2f [sta::total_negative_slack -max]] ns"
puts "global_route: repaired hold worst slack [format %.3f [sta::worst_slack -min]] ns"
report_clock_pins "global_route" 0.18
report_port_registers "global_route"
report_gate_enables

# Put a diode beside each SRAM input and beside each gate that an SRAM output drives
# The SRAM's view has no metal of its own, so repair_antennas cannot see the macro's wires, which take up to 41%
# of the ratio, and the router can join an SRAM's pin or its driver only on a high layer. A diode joined on the
# lowest layers protects the gate whatever the route. An input's diode goes just outside the 20 um halo, where
# legalization finds it a site.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_spots {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set step [expr {int(20.5 * $unit)}]
      set y [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - $step : [$box yMax] + $step}]
      lappend diode_spots [list $net $pin_x $y]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock] && [[$load_inst getMaster] getName] ne "sg13g2_antennanp"} {
          lappend diode_spots [list $net {*}[$load_inst getLocation]]
        }
      }
    }
  }
}
global_route -start_incremental
set diodes_added 0
foreach spot $diode_spots {
  lassign $spot net x y
  set diode [odb::dbInst_create $block $diode_master sram_diode_[incr diodes_added]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
global_connect
detailed_placement
global_route -end_incremental
puts "global_route: $diodes_added diodes beside SRAM inputs and the gates that SRAM outputs drive"
check_placement -verbose

# Protect long nets with diodes
# A ratio margin of 20 left 67 nets over the ratio after detailed routing, so the margin is 40.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 40
check_placement -verbose

# Fill the rows, with no decap cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $build/10_grt.odb
