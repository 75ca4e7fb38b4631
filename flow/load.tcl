# Technology, cells and macros

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set build $::env(FSYNC_BUILD)

# Read the layout views
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $sram_dir/lef/$macro.lef
}

# Read the timing views, slow corner first
set corners [expr {[info exists ::env(FSYNC_CORNERS)] ? $::env(FSYNC_CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  switch $corner {
    slow { set cells sg13g2_stdcell_slow_1p08V_125C; set macro_corner slow_1p08V_125C }
    fast { set cells sg13g2_stdcell_fast_1p32V_m40C; set macro_corner fast_1p32V_m55C }
  }
  read_liberty -corner $corner $platform_dir/lib/$cells.lib
  foreach macro $sram_macros {
    read_liberty -corner $corner $sram_dir/lib/${macro}_$macro_corner.lib
  }
}
