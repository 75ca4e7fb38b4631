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

# Drop the input driving cell from the functional constraints
# write_timing_model would count the clock port's driver into every arc, and the chip adds its own.
file mkdir $handoff/logs
set source [open $::env(FSYNC_SDC)]
set constraints [read $source]
close $source
set dropped [regsub -all -line {^[ \t]*set_driving_cell\M.*$} $constraints {} constraints]
set model_sdc $handoff/logs/model_$corner.sdc
set sink [open $model_sdc w]
puts -nonewline $sink $constraints
close $sink
puts "handoff_lib: $dropped set_driving_cell line(s) left out of $::env(FSYNC_SDC)"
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
set sink [open $model w]
puts -nonewline $sink $text
close $sink
file delete $model.new
puts [format "handoff_lib: wrote %s, %d bytes in %.1f s" $model [file size $model] \
  [expr {([clock milliseconds] - $start) / 1000.0}]]
puts "handoff_lib: PASS"
