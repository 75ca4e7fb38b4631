# Port arcs for the model comparison

# Find an edge into the block from an input port or out of it to an output port
# The timer gives a port that connects to nothing a slack of 0 where its model pin has none.
proc port_connected {port direction} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set edges [expr {$direction eq "input" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
  set found [$edges has_next]
  $edges finish
  return $found
}

# Write the worst setup and hold slack of every port against each clock in turn
# Every other port starts or ends at the same clock, and paths to or from other clocks are cut, so that each
# figure belongs to one arc of the timing model. The block and its model are timed alike and compared.
proc port_arcs {path {each_clock ""}} {
  set clocks [all_clocks]
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set sink [open $path w]
  foreach clock $clocks {
    set others [lsearch -all -inline -not -exact $clocks $clock]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    if {[llength $others] > 0} {
      set_false_path -from $clock -to $others
      set_false_path -from $others -to $clock
    }
    foreach direction {input output} ports [list $inputs $outputs] {
      foreach port $ports {
        set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
        if {![port_connected $port $direction]} {
          set slacks {INF INF}
        }
        puts $sink [format "%s %s %s %s %s" [get_full_name $port] [get_name $clock] $direction {*}$slacks]
      }
    }
    if {$each_clock ne ""} {
      {*}$each_clock $clock $outputs
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
    if {[llength $others] > 0} {
      unset_path_exceptions -from $clock -to $others
      unset_path_exceptions -from $others -to $clock
    }
  }
  close $sink
}
