# Clock trees

source flow/load.tcl
read_db $build/8_dpl.odb
source flow/wire_rc.tcl
read_sdc $build/sdc/tree.sdc
source flow/bands.tcl

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $unit)}]

# Return the placed root gates of a clock port, with the flip-flop that drives each gate's enable
# A bank gate on the root net takes its enable from logic, in the cycle of its write, and is placed
# with its bank instead.
proc root_gates {port} {
  set clock_net [[[ord::get_db_block] findBTerm $port] getNet]
  set gates {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set enable_flop NULL
    foreach driver [[[$inst findITerm GATE] getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        set enable_flop [$driver getInst]
      }
    }
    if {$enable_flop eq "NULL"} {
      error "clock_tree: gate [$inst getName] has no enable driver"
    }
    if {![string match sg13g2_sdf* [[$enable_flop getMaster] getName]]} {
      continue
    }
    lappend gates [list $inst $enable_flop]
  }
  return $gates
}

# Place the root gates in rows just inside the clock port, each enable flip-flop abutting its gate
# The gates then see the clock ahead of every leaf, and the enables reach them over a few microns.
proc place_root_gates {port} {
  global unit core row_height
  set bpin [lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0]
  set pin_box [$bpin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gates [root_gates $port]
  set pairs_per_row 6
  set pitch [expr {round(36.0 * $unit)}]
  set row_x0 [expr {$pin_x - $pitch * ($pairs_per_row / 2)}]
  set index 0
  foreach pair $gates {
    lassign $pair gate flop
    set column [expr {$index % $pairs_per_row}]
    set row [expr {$index / $pairs_per_row}]
    set x [expr {$row_x0 + $column * $pitch}]
    if {$pin_y > [$core yMax] - $row_height} {
      set y [expr {[$core yMax] - (3 + 2 * $row) * $row_height}]
    } else {
      set y [expr {[$core yMin] + (2 + 2 * $row) * $row_height}]
    }
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $flop setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    $flop setPlacementStatus PLACED
    incr index
  }
  puts "clock_tree: $index root gates of $port placed beside its pin"
}

place_root_gates core_clk
place_root_gates vid_clk
detailed_placement

# Take the SRAM clocks off before the tree, so that they can join it ahead of their registers
source flow/clock_procs.tcl
set detached [detach_sram_clocks]

# Build the trees
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters hold at most eight sinks. With 800 um
# between buffers the small trees kept no buffer between root and leaves, and branch buffers drove flip-flops
# hundreds of microns away with slow edges, so buffers stand at most 200 um apart.
# The shared storage clock spans the die with sparse sinks, and a single level of leaf clusters hung them up to
# 800 um from the tree's last branch points, so the leaves are clustered in three levels.
clock_tree_synthesis -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 -sink_clustering_levels 3 \
  -distance_between_buffers 200 -dont_use_dummy_load -repair_clock_nets
set_propagated_clock [all_clocks]

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement

# Buffer far and crowded clock sinks
# Sinks farther than 300 um from their driver lie beyond the tree's 200 um buffer spacing, so only the nets that the
# tree builder left long or crowded are touched. Edges are reported against 0.18 ns at the slow corner on placement
# estimates, which leaves margin under the 150 ps that sign-off allows at the typical corner on extracted wires.
report_clock_pins "clock_tree: built" 0.18
buffer_clock_sinks 8 300.0 250.0
detailed_placement
estimate_parasitics -placement
report_clock_pins "clock_tree: sinks buffered" 0.18

# Balance the branches of each clock
report_port_registers "clock_tree: before balancing"
foreach port {core_clk net_clk vid_clk} {
  balance_clock_branches $port 0.1 2.5
}
pad_early_port_regions 0.3
detailed_placement
estimate_parasitics -placement
report_port_registers "clock_tree: balanced"

# Pad the early leaves of core_clk
# Branch means hide the spread inside each gated tree. Registers of the flow trees were clocked from 4.8 ns and
# those of the shared storage tree up to 7.3 ns, and paths between them missed setup by the difference.
pad_early_leaves core_clk 0.3

# Hang the SRAM clocks on the tree about 0.5 ns ahead of their input registers
# The SRAM inputs need up to 1.05 ns of hold at the slow corner (Design review, finding R11), and the lead takes
# half of it.
# Joining existing tree nets adds no buffers beside the macros' clock pins, except where a pin lies far from its net.
attach_sram_clocks $detached 0.5 800.0
estimate_parasitics -placement
repair_clock_nets
buffer_clock_sinks 8 300.0 250.0
detailed_placement
estimate_parasitics -placement
report_clock_pins "clock_tree: SRAM clocks attached" 0.18

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $build/sdc/tree.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the SRAM clock arrival against the registers that feed each SRAM
report_sram_clock_lead

# Repair setup
set_max_fanout 8 [current_design]
repair_design
repair_timing -setup -setup_margin 0.05 -max_utilization 75

# Take out chains of rebuffer cells, then repair setup again without new buffers
# Setup repair strings dozens of single-fanout rebuffer cells along some paths, such as the DPLL phase update,
# which then cost more than they gained.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
    lappend chained [$inst getName]
  }
}
puts "clock_tree: [llength $chained] chained rebuffer cells removed"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_utilization 75 -skip_buffering

# Legalize, then repair hold at both corners on the legal placement
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.05 -max_utilization 75
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report the trees and the slack
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
puts "clock_tree: setup worst slack [format %.3f [sta::worst_slack -max]] ns"
puts "clock_tree: hold worst slack [format %.3f [sta::worst_slack -min]] ns"
report_sram_clock_lead

write_db $build/9_cts.odb
