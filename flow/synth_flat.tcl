# Flat netlist and unit report

yosys -import
set build $::env(FSYNC_BUILD)

# Read the slow cells as black boxes and the netlist with its unit modules
set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  lappend libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib $libs {
  read_liberty -lib $lib
}
read_verilog $::env(ORFS_RESULTS)/1_2_yosys.v
hierarchy -check -top fsync

# Report each unit module before flattening
set stat_args {}
foreach lib $libs {
  lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_args

# Write the flat netlist that the floorplan and sign-off read
setattr -mod -unset keep_hierarchy
flatten
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
