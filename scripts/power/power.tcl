# Idle and workload standard-cell power

proc fail {reason} {
  puts "power: FAIL $reason"
  exit 1
}

# Check the inputs
foreach name {POWER_DB POWER_IDLE_VCD POWER_WORKLOAD_VCD POWER_SCOPE POWER_SPEF} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(POWER_DB) $::env(POWER_IDLE_VCD) $::env(POWER_WORKLOAD_VCD)] {
  if {![file readable $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# Read the typical corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)

# Read the functional mode constraints
foreach sdc {clocks mode_func interfaces crossings} {
  read_sdc constraints/$sdc.sdc
}

# Take parasitics from a SPEF when one is given, else extract them from the routes or estimate them from
# the placement
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "power: parasitics read from $::env(POWER_SPEF)"
} else {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    puts "power: parasitics extracted from the routes"
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "power: parasitics estimated from the placement"
  }
}

# Find the twelve SRAMs, whose power is left out
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] != 12} {
  fail "[llength $macros] SRAM instances found instead of 12"
}
set scene [sta::cmd_scene]
set min_annotated_pct 90.0

# Annotate each run, then sum every instance but the SRAMs
foreach run {idle workload} {
  set vcd $::env(POWER_[string toupper $run]_VCD)
  puts "power: reading $vcd"
  read_vcd -scope $::env(POWER_SCOPE) $vcd

  # Count the pins that the dump annotates
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp -line {^\s*vcd\s+(\d+)\s*$} $annotation -> annotated]} {
    fail "no vcd count in the $run annotation report"
  }
  if {![regexp -line {^\s*unannotated\s+(\d+)\s*$} $annotation -> unannotated]} {
    fail "no unannotated count in the $run annotation report"
  }
  set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  puts [format "power: %s pins annotated %d of %d (%.1f%%)" $run $annotated [expr {$annotated + $unannotated}] \
    $annotated_pct]

  # Take the SRAMs from the design total
  set design [sta::design_power $scene]
  if {[llength $design] != 24} {
    fail "design power of the $run run has [llength $design] figures instead of 24"
  }
  set cells [lrange $design 0 3]
  foreach macro $macros {
    set macro_power [sta::instance_power $macro $scene]
    if {[llength $macro_power] != 4} {
      fail "power of [get_full_name $macro] has [llength $macro_power] figures instead of 4"
    }
    set cells [lmap cell_figure $cells macro_figure $macro_power {expr {$cell_figure - $macro_figure}}]
  }
  foreach figure $cells {
    if {![string is double -strict $figure] || $figure < 0.0} {
      fail "standard-cell power of the $run run has the figure '$figure'"
    }
  }
  report_power
  set power($run) $cells
  set annotation_pct($run) $annotated_pct
  lassign $cells internal switching leakage total
  puts [format "power: %s standard cells internal %.3f mW, switching %.3f mW, leakage %.4f mW, total %.3f mW" $run \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
}

# Compare idle with the workload against the specification's limit
set idle_total [lindex $power(idle) 3]
set workload_total [lindex $power(workload) 3]
if {$workload_total <= 0.0} {
  fail "workload standard-cell power is zero"
}
set ratio_pct [expr {100.0 * $idle_total / $workload_total}]
set limit_pct 15.0
puts [format "power: idle is %.1f%% of the workload, limit %.0f%%" $ratio_pct $limit_pct]

foreach run {idle workload} {
  if {$annotation_pct($run) < $min_annotated_pct} {
    fail [format "only %.1f%% of the pins are annotated in the %s run, at least %.0f%% needed" \
      $annotation_pct($run) $run $min_annotated_pct]
  }
}
if {$ratio_pct > $limit_pct} {
  fail [format "idle is %.1f%% of the workload, above %.0f%%" $ratio_pct $limit_pct]
}
puts "power: PASS"
