# Hand-off layout views

source flow/load.tcl
set final $::env(FSYNC_FINAL)
set handoff $::env(FSYNC_HANDOFF)
file mkdir $handoff $handoff/reference
read_db $final
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set unit [$block getDbUnitsPerMicron]
puts "handoff: layout views of $design from $final into $handoff"

# Report a written view with its size and time
proc written {path start} {
  puts [format "handoff: wrote %s, %d bytes in %.1f s" $path [file size $path] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc microns {value} {
  format %.10g [expr {$value / double($::unit)}]
}

# Rectangles that cover a box less some keep-out boxes, built in vertical slabs
# Neighbouring slabs with the same free intervals merge into one rectangle.
proc subtract_boxes {box keepouts} {
  lassign $box x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach keepout $keepouts {
    lappend edges [lindex $keepout 0] [lindex $keepout 2]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set open_x $x0
  set open_free [list [list $y0 $y1]]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set blocked {}
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$kx0 <= $left && $kx1 >= $right} {
        lappend blocked [list $ky0 $ky1]
      }
    }
    set free {}
    set y $y0
    foreach interval [lsort -integer -index 0 $blocked] {
      lassign $interval low high
      if {$low > $y} {
        lappend free [list $y $low]
      }
      set y [expr {max($y, $high)}]
    }
    if {$y < $y1} {
      lappend free [list $y $y1]
    }
    if {$free ne $open_free} {
      foreach interval $open_free {
        lappend rects [list $open_x [lindex $interval 0] $left [lindex $interval 1]]
      }
      set open_x $left
      set open_free $free
    }
  }
  foreach interval $open_free {
    lappend rects [list $open_x [lindex $interval 0] $x1 [lindex $interval 1]]
  }
  return $rects
}

# Count the signal nets that need wires and have none
set connected_nets {}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend connected_nets [$net getName]
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "handoff: $unrouted of [llength $connected_nets] connected signal nets have no routed wire"
if {$unrouted > 0} {
  puts "handoff: FAIL $final is not fully routed, so its parasitics can't be extracted"
  exit 1
}

# Read the gate and diffusion areas of every cell pin from the kit's LEF
set antenna [dict create]
foreach lef [concat [list $platform_dir/lef/sg13g2_stdcell.lef] [lmap macro $sram_macros {string cat $sram_dir/lef/$macro.lef}]] {
  set source [open $lef]
  set master ""
  set pin ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind area]} {
      dict set antenna $master $pin $kind [expr {[dict exists $antenna $master $pin $kind] ? [dict get $antenna $master $pin $kind] + $area : $area}]
    }
  }
  close $source
}

# Open the blockage around each pin by the layer's spacing, so that a router at the chip can land on it
set bbox [$block getDieArea]
set keepouts [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set margin [$layer getSpacing]
      dict lappend keepouts [$layer getName] [list \
        [expr {max([$box xMin] - $margin, [$bbox xMin])}] [expr {max([$box yMin] - $margin, [$bbox yMin])}] \
        [expr {min([$box xMax] + $margin, [$bbox xMax])}] [expr {min([$box yMax] + $margin, [$bbox yMax])}]]
    }
  }
}

# Write the abstract with pin directions, antenna areas, supply landings and every routing layer up to TopMetal1
# blocked
# write_abstract_lef of this OpenROAD leaves the signal pins without shapes or direction, so the abstract is
# written here from the database.
set start [clock milliseconds]
set abstract $handoff/$design.lef
set sink [open $abstract.new w]
puts $sink "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $unit ;\nEND UNITS\n"
puts $sink "MACRO $design\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $design 0 0 ;"
puts $sink "  SIZE [microns [$bbox dx]] BY [microns [$bbox dy]] ;\n  SYMMETRY X Y ;"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set kind [$bterm getSigType]
  set use [expr {$kind in {POWER GROUND} ? $kind : "SIGNAL"}]
  set direction [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT} [$bterm getIoType]]
  puts $sink "  PIN [$bterm getName]\n    DIRECTION $direction ;\n    USE $use ;"
  set pin_layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {$use eq "SIGNAL"} {
    set gate 0.0
    set diff 0.0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set key [list [$master getName] [[$iterm getMTerm] getName]]
        if {[dict exists $antenna {*}$key GATE]} {
          set gate [expr {$gate + [dict get $antenna {*}$key GATE]}]
        }
        if {[dict exists $antenna {*}$key DIFF]} {
          set diff [expr {$diff + [dict get $antenna {*}$key DIFF]}]
        }
      }
    }
    # An input that reaches no gate states a gate area of 0, so that no pin goes without antenna data.
    if {$direction ne "OUTPUT"} {
      puts $sink "    ANTENNAMODEL OXIDE1 ;\n    ANTENNAGATEAREA [format %.4f $gate] LAYER [$pin_layer getName] ;"
    }
    if {$direction ne "INPUT" || $diff > 0} {
      puts $sink "    ANTENNADIFFAREA [format %.4f $diff] LAYER [$pin_layer getName] ;"
    }
    if {$gate == 0 && $diff == 0} {
      puts "handoff: [$bterm getName] reaches no gate and no diffusion"
    }
  }
  foreach bpin [$bterm getBPins] {
    puts $sink "    PORT"
    foreach box [$bpin getBoxes] {
      puts $sink "      LAYER [[$box getTechLayer] getName] ;"
      puts $sink "        RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
    }
    puts $sink "    END"
  }
  puts $sink "  END [$bterm getName]"
}
puts $sink "  OBS"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set layer_keepouts [expr {[dict exists $keepouts [$layer getName]] ? [dict get $keepouts [$layer getName]] : {}}]
  set rects [subtract_boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $layer_keepouts]
  puts $sink "    LAYER [$layer getName] ;"
  foreach rect $rects {
    puts $sink "      RECT [join [lmap value $rect {microns $value}]] ;"
  }
  puts "handoff: [$layer getName] blocked in [llength $rects] rectangles around [llength $layer_keepouts] pin shapes"
  if {[$layer getName] eq "TopMetal1"} {
    break
  }
}
puts $sink "  END\nEND $design\n\nEND LIBRARY"
close $sink
file rename -force $abstract.new $abstract
written $abstract $start

# Netlists, plain and with supply ports for chip LVS
set start [clock milliseconds]
write_verilog $handoff/$design.v
written $handoff/$design.v $start
set start [clock milliseconds]
write_verilog -include_pwr_gnd $handoff/${design}_pg.v
written $handoff/${design}_pg.v $start

# Record the outline, pin shapes, instances by cell, connected signal nets and cuts by layer for the checks of
# the streamed and written views
set start [clock milliseconds]
set sink [open $handoff/reference/layout.txt w]
puts $sink "design $design"
puts $sink "outline [microns [$bbox xMin]] [microns [$bbox yMin]] [microns [$bbox xMax]] [microns [$bbox yMax]]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $sink "pin [$bterm getName] [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
  puts $sink "cell $master $count"
}
foreach name $connected_nets {
  puts $sink "net $name"
}

# Count the cuts of every via on the signal and supply wires
proc via_cuts {via} {
  set cuts [dict create]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      dict incr cuts [$layer getName]
    }
  }
  return $cuts
}
set via_cache [dict create]
set cuts [dict create]
proc add_via {via} {
  global via_cache cuts
  if {![dict exists $via_cache $via]} {
    dict set via_cache $via [via_cuts $via]
  }
  dict for {layer count} [dict get $via_cache $via] {
    dict incr cuts $layer $count
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        add_via [$decoder getTechVia]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        add_via [$decoder getVia]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      add_via [expr {$via ne "NULL" ? $via : [$sbox getBlockVia]}]
    }
  }
}
dict for {layer count} $cuts {
  puts $sink "cuts $layer $count"
}
close $sink
written $handoff/reference/layout.txt $start

# Extract with the kit's resistance per cut, which set_layer_rc of the flow overwrote in the database
set start [clock milliseconds]
set source [open $platform_dir/lef/sg13g2_tech.lef]
set layer_name ""
while {[gets $source line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer_name]} {
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set layer [$tech findLayer $layer_name]
    if {[$layer getType] eq "CUT"} {
      $layer setResistance $ohms
      puts "handoff: $layer_name $ohms ohm per cut"
    }
  }
}
close $source
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $handoff/${design}_typ.spef.new

# Scale the capacitance as sign-off does at each corner
# Sign-off reads the typical corner with the kit's rules, the slow one with 12% more capacitance and the fast
# one with 12% less, as capacitance units of its parasitics. The ECO stage's extraction does the same.
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $handoff/${design}_typ.spef.new > $handoff/${design}_$corner.spef.new
  if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $handoff/${design}_$corner.spef.new}]} {
    puts "handoff: FAIL no capacitance unit in $handoff/${design}_typ.spef.new"
    exit 1
  }
}
foreach corner {slow typ fast} {
  file rename -force $handoff/${design}_$corner.spef.new $handoff/${design}_$corner.spef
  written $handoff/${design}_$corner.spef $start
}
puts "handoff: PASS"
