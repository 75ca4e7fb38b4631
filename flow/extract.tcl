# Extraction with sign-off's cut resistance and capacitance

# Extract the wires in memory and write one SPEF for each corner
# The kit's extraction rules leave the cuts out, so the resistances per cut are set here as sign-off's
# extraction sets them. Sign-off's parasitics also carry 12% more capacitance at the slow corner and 12% less at the
# fast one (their SPEF capacitance unit), and so do these.
proc extract_routed {label} {
  global build corners
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  if {![info exists ::extract_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::extract_corner_defined 1
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $build/reports/eco_$label.spef
  set capacitance_scale [dict create slow 1.12 fast 0.88]
  foreach corner $corners {
    set scaled $build/reports/eco_${label}_$corner.spef
    set unit [dict get $capacitance_scale $corner]
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $unit PF/" $build/reports/eco_$label.spef > $scaled
    if {[catch {exec grep -c "^\\*C_UNIT $unit PF\$" $scaled}]} {
      error "extract: no capacitance unit set in $scaled"
    }
  }
}

# Extract a routed database alone
if {[info exists ::env(FSYNC_EXTRACT_DB)]} {
  source flow/load.tcl
  read_db $::env(FSYNC_EXTRACT_DB)
  extract_routed $::env(FSYNC_EXTRACT_LABEL)
  puts "extract: $::env(FSYNC_EXTRACT_DB) extracted"
}
