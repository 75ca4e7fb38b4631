# Port arcs for the model comparison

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
        puts $sink [format "%s %s %s %s %s" [get_full_name $port] [get_name $clock] $direction \
          [get_property $port slack_max] [get_property $port slack_min]]
      }
    }
    if {$each_clock ne ""} {
      {*}$each_clock $clock $outputs
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
    if {[llength $others] > 0} {
      reset_path -from $clock -to $others
      reset_path -from $others -to $clock
    }
  }
  close $sink
}
