# Scan chain stitching by location

# Chains per clock domain, with the scan ports they use
# The split follows the flop counts, so that no chain is much longer than the core chains.
set chain_domains {core_clk {0 1 2 3 4 5} net_clk {6} vid_clk {7}}

# Return the clock port that reaches a clock pin through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sort flops into a serpentine through 40 um strips from north to south
proc serpentine {flops} {
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set strip [expr {-int($y / (40.0 * $unit))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set block [ord::get_db_block]

# Group the scan flops by clock domain
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $chain_domains $port]} {
    error "scan: [$inst getName] is clocked from '$port', which owns no chain"
  }
  dict lappend domain_flops $port $inst
}

# Cut each domain's serpentine into its chains and stitch them between the scan ports
dict for {clock chains} $chain_domains {
  set flops [serpentine [dict get $domain_flops $clock]]
  set count [llength $chains]
  set length [expr {([llength $flops] + $count - 1) / $count}]
  foreach chain $chains {
    set members [lrange $flops 0 [expr {$length - 1}]]
    set flops [lrange $flops $length end]

    # End no chain on a synchronizer's first stage, which would make the crossing check fail
    # The last flop that is no first stage moves to the end, since first stages can sit side by side.
    if {[string match *sync_stage1* [[lindex $members end] getName]]} {
      set index [llength $members]
      while {[incr index -1] >= 0 && [string match *sync_stage1* [[lindex $members $index] getName]]} {}
      if {$index < 0} {
        error "scan: chain $chain holds only synchronizer first stages"
      }
      set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }

    # Connect the scan input port to the first flop and each flop to the next
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $members {
      set scan_input [$flop findITerm SCD]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm Q] getNet]
    }

    # Drive the scan output port from the last flop in place of its tie cell
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    foreach pin [$tied getITerms] {
      odb::dbInst_destroy [$pin getInst]
    }
    $output disconnect
    odb::dbNet_destroy $tied
    $output connect $previous
    puts "global_place: scan chain $chain on $clock, [llength $members] flops"
  }
}
