# Hand-off layout views

source flow/load.tcl
set final $::env(FSYNC_FINAL)
set handoff $::env(FSYNC_HANDOFF)
file mkdir $handoff
read_db $final
set block [ord::get_db_block]
set design [$block getName]
puts "handoff: layout views of $design from $final into $handoff"

# Report a written view with its size and time
proc written {path start} {
  puts [format "handoff: wrote %s, %d bytes in %.1f s" $path [file size $path] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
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

# Abstract, with every layer that carries a wire blocked over the whole block
set start [clock milliseconds]
set abstract $handoff/$design.lef
write_abstract_lef -bloat_occupied_layers $abstract.new

# Open the blockage around each pin by the layer's spacing
# write_abstract_lef covers the pins too, so a router at the chip could not land on them.
set unit [$block getDbUnitsPerMicron]
set keepouts [dict create]
set bbox [$block getBBox]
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
set source [open $abstract.new]
set text [read $source]
close $source
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> blocked_layers]} {
  puts "handoff: FAIL no obstruction section in $abstract.new"
  exit 1
}
set obstruction "\n  OBS\n"
foreach {- layer_name} [regexp -all -inline {LAYER (\S+) ;} $blocked_layers] {
  set layer_keepouts [expr {[dict exists $keepouts $layer_name] ? [dict get $keepouts $layer_name] : {}}]
  set rects [subtract_boxes [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $layer_keepouts]
  append obstruction "    LAYER $layer_name ;\n"
  foreach rect $rects {
    append obstruction [format "      RECT %.10g %.10g %.10g %.10g ;\n" {*}[lmap value $rect {expr {$value / double($unit)}}]]
  }
  puts "handoff: $layer_name blocked in [llength $rects] rectangles around [llength $layer_keepouts] pin shapes"
}
append obstruction "  END\n"
regsub {\n  OBS\n.*?\n  END\n} $text [string map {\\ \\\\ & \\&} $obstruction] text
set sink [open $abstract w]
puts -nonewline $sink $text
close $sink
file delete $abstract.new
written $abstract $start

# Netlists, plain and with supply ports for chip LVS
set start [clock milliseconds]
write_verilog $handoff/$design.v
written $handoff/$design.v $start
set start [clock milliseconds]
write_verilog -include_pwr_gnd $handoff/${design}_pg.v
written $handoff/${design}_pg.v $start

# Count the signal nets that need wires and have none
set signal_nets 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "handoff: $unrouted of $signal_nets connected signal nets have no routed wire"
if {$unrouted > 0} {
  puts "handoff: FAIL $final is not fully routed, so its parasitics can't be extracted"
  exit 1
}

# Parasitics from the platform's rules
# The rules hold one process corner, so the one SPEF serves the slow, typical and fast views alike.
set start [clock milliseconds]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $handoff/$design.spef.new
file rename -force $handoff/$design.spef.new $handoff/$design.spef
written $handoff/$design.spef $start
puts "handoff: PASS"
