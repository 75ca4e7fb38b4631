# Timing model of one corner

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(FSYNC_CORNER)
set handoff $::env(FSYNC_HANDOFF)
set spef $::env(FSYNC_SPEF)
set start [clock milliseconds]

# Load this corner alone
# With a second corner in the session, the model takes the slow corner's clock-to-output at the fast corner too.
switch $corner {
  slow { set cells sg13g2_stdcell_slow_1p08V_125C; set macro_corner slow_1p08V_125C }
  typ { set cells sg13g2_stdcell_typ_1p20V_25C; set macro_corner typ_1p20V_25C }
  fast { set cells sg13g2_stdcell_fast_1p32V_m40C; set macro_corner fast_1p32V_m55C }
  default { puts "handoff_lib: FAIL unknown corner $corner"; exit 1 }
}
define_corners $corner
read_liberty -corner $corner $platform_dir/lib/$cells.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -corner $corner $sram_dir/lib/${macro}_$macro_corner.lib
}
read_db $::env(FSYNC_FINAL)
set block [ord::get_db_block]
set design [$block getName]
puts "handoff_lib: $design at the $corner corner from $::env(FSYNC_FINAL)"

# Keep the clocks and case analysis of the functional constraints for the model, and their loads for the check
# The model holds the block's own delays, because the chip brings its own drivers, loads, budgets, derates and
# exceptions. A driving cell left in would count the clock port's driver into every arc, and a load would be
# counted twice in each clock-to-output arc.
file mkdir $handoff/reference
set source [open $::env(FSYNC_SDC)]
set constraints [string map {"\\\n" " "} [read $source]]
close $source
set kept {}
set load_lines {}
set dropped [dict create]
foreach line [split $constraints \n] {
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if {$command in {create_clock create_generated_clock set_case_analysis}} {
    lappend kept $line
  } elseif {$command eq "set_load"} {
    lappend load_lines $line
  } elseif {$command ne "" && ![string match #* $command]} {
    dict incr dropped $command
  }
}
set model_sdc $handoff/reference/model_$corner.sdc
set sink [open $model_sdc w]
puts $sink [join $kept \n]
close $sink
set load_sdc $handoff/reference/loads_$corner.sdc
set sink [open $load_sdc w]
puts $sink [join $load_lines \n]
close $sink
puts "handoff_lib: [llength $kept] lines kept for the model and [llength $load_lines] loads for the check from $::env(FSYNC_SDC), left out: $dropped"
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Read the extracted parasitics after the constraints, because a load set later is timed wrongly until they are read again
read_spef -corner $corner $spef

# Require parasitics on every driver that has a load
# The report also lists drivers with no load (the tree's dummy loads, unread SRAM outputs, unused input bits), which need none.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  puts $annotation
  puts "handoff_lib: FAIL no annotation counts in the report on $spef"
  exit 1
}
set listed 0
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> pin_name]} {
    continue
  }
  incr listed
  set term [$block findITerm $pin_name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $pin_name]
  }
  if {$term eq "NULL"} {
    lappend missing $pin_name
    continue
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
    }
  }
  if {$loads > 0} {
    lappend missing $pin_name
  }
}
puts "handoff_lib: [llength $missing] loaded drivers without full parasitics, [expr {$listed - [llength $missing]}] unloaded ones left out"
if {[llength $missing] > 0} {
  puts "handoff_lib: FAIL [llength $missing] loaded drivers lack parasitics in $spef, for example [lrange $missing 0 4]"
  exit 1
}

# Write the model
set model $handoff/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $model.new
puts [format "handoff_lib: model written in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Load the outputs, then read the parasitics again, since a load set after them is timed wrongly
read_sdc $load_sdc
read_spef -corner $corner $spef

# Time every port arc of the block for the check against its model, and find each output's shortest path
# write_timing_model gives each output one clock-to-output arc, from the longest path. The shortest path's
# arrival is taken here, clock by clock, for the model that the chip times hold with.
source flow/handoff_arcs.tcl
set spread [dict create]
proc output_spread {clock outputs} {
  global spread
  set clock_pins [lmap source [get_property $clock sources] {get_full_name $source}]
  foreach port $outputs {
    if {[get_property $port slack_max] eq "INF"} {
      continue
    }
    foreach edge {rise fall} {
      set arrivals {}
      foreach side {max min} {
        set path_end [lindex [find_timing_paths -path_delay $side -${edge}_to $port] 0]
        if {$path_end eq ""} {
          break
        }
        lappend arrivals [get_property [lindex [get_property $path_end points] end] arrival]
      }
      # The shortest path can arrive a little after the longest where the two see different edge rates: on
      # the layout of 6449169, mem_wdata[213] fell 0.08 ps later on its shortest path at the slow corner, and
      # seven arcs rose so at the typical corner. A hold model never gets a later arc than its setup model.
      if {[llength $arrivals] == 2} {
        foreach clock_pin $clock_pins {
          dict set spread [get_full_name $port] $clock_pin $edge [expr {min(0.0, [lindex $arrivals 1] - [lindex $arrivals 0])}]
        }
      }
    }
  }
}
port_arcs $handoff/reference/arcs_$corner.txt output_spread
puts [format "handoff_lib: block arcs timed in %.1f s, %d outputs with a shortest path" \
  [expr {([clock milliseconds] - $start) / 1000.0}] [dict size $spread]]

# Turn the supply ports into supply pins, as the abstract has them
# write_timing_model gives each supply port of the database a plain input pin.
set source [open $model.new]
set text [read $source]
close $source
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  puts "handoff_lib: FAIL no nominal voltage in $model"
  exit 1
}
set voltage_maps ""
foreach bterm [$block getBTerms] {
  set kind [$bterm getSigType]
  if {$kind ni {POWER GROUND}} {
    continue
  }
  set supply [$bterm getName]
  set pin_type [expr {$kind eq "POWER" ? "primary_power" : "primary_ground"}]
  set level [expr {$kind eq "POWER" ? $voltage : 0.0}]
  set replaced [regsub "pin\\(\"$supply\"\\) \\{\[^{}\]*\\}" $text \
    "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $pin_type;\n    }" text]
  if {$replaced != 1} {
    puts "handoff_lib: FAIL $replaced pins named $supply in $model, where one is expected"
    exit 1
  }
  append voltage_maps "  voltage_map ($supply, $level);\n"
  puts "handoff_lib: $supply made a $pin_type pin at $level V"
}
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$voltage_maps" text

# End the cell area with a semicolon, which write_timing_model leaves out
regsub {(\n *area : [0-9.]+) *\n} $text "\\1;\n" text
# Write a second model for hold, with each clock-to-output arc taken from the shortest path
# The timer uses one arc between two pins, so the chip reads this one with -min beside the first with -max.
proc group_end {text open} {
  set depth 0
  set at $open
  while {1} {
    set next_open [string first "\{" $text $at]
    set next_close [string first "\}" $text $at]
    if {$next_open >= 0 && $next_open < $next_close} {
      incr depth
      set at [expr {$next_open + 1}]
    } else {
      incr depth -1
      set at [expr {$next_close + 1}]
      if {$depth == 0} {
        return $next_close
      }
    }
  }
}
proc shift_values {group table delta} {
  if {![regexp -indices "${table}\\(\[^)\]*\\) \[\{\]" $group found]} {
    return $group
  }
  set close [group_end $group [lindex $found 1]]
  set body [string range $group [lindex $found 1] $close]
  regexp -indices {values\(([^)]*)\)} $body -> values
  set numbers [string range $body {*}$values]
  set shifted [regsub -all {[-0-9.eE+]+} $numbers "\[format %.5f \[expr {&+$delta}\]\]"]
  set body [string replace $body {*}$values [subst -novariables -nobackslashes $shifted]]
  return [string replace $group [lindex $found 1] $close $body]
}
set pins [regexp -all -inline -indices {pin\("([^"]+)"\) \{} $text]
set early ""
set at 0
set pin_index -2
set shifted 0
while {[regexp -indices -start $at {timing\(\) \{} $text found]} {
  set open [lindex $found 1]
  set close [group_end $text $open]
  while {$pin_index + 2 < [llength $pins] && [lindex $pins [expr {$pin_index + 2}] 0] < $open} {
    incr pin_index 2
  }
  set pin_name [string range $text {*}[lindex $pins [expr {$pin_index + 1}]]]
  set group [string range $text [lindex $found 0] $close]
  append early [string range $text $at [expr {[lindex $found 0] - 1}]]
  set at [expr {$close + 1}]
  if {[regexp {timing_type : (?:rising|falling)_edge;} $group] && [regexp {related_pin : "([^"]+)";} $group -> clock_pin]} {
    if {![dict exists $spread $pin_name $clock_pin rise] || ![dict exists $spread $pin_name $clock_pin fall]} {
      puts "handoff_lib: FAIL no shortest path timed for the arc from $clock_pin to $pin_name"
      exit 1
    }
    set group [shift_values $group cell_rise [dict get $spread $pin_name $clock_pin rise]]
    set group [shift_values $group cell_fall [dict get $spread $pin_name $clock_pin fall]]
    incr shifted
  }
  append early $group
}
append early [string range $text $at end]
regsub {^library \(([^)]*)\)} $early {library (\1_min)} early
set sink [open ${model}_min.new w]
puts -nonewline $sink $early
close $sink
file rename -force ${model}_min.new [file rootname $model]_min.lib
puts "handoff_lib: [file rootname $model]_min.lib written with $shifted clock-to-output arcs of the shortest path"

set sink [open $model w]
puts -nonewline $sink $text
close $sink
file delete $model.new
puts [format "handoff_lib: wrote %s, %d bytes in %.1f s" $model [file size $model] \
  [expr {([clock milliseconds] - $start) / 1000.0}]]
puts "handoff_lib: PASS"
