# Flow checks for CI

source flow/load.tcl
read_db $::env(FSYNC_ODB)
source flow/wire_rc.tcl
set mode $::env(FSYNC_MODE)
set failures 0

# Count a failure and say what it is
proc fail {message} {
  global failures mode
  incr failures
  puts "ci-flow: $mode: FAIL $message"
}

# Check every object pattern of the SDC on its own, so that one unmatched name in a list is caught
# The wrappers also record each exception's endpoints, to see that it matches a path. They call the
# original through uplevel because the timer parses the calling frames' commands as lists.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ::ci_$command
  proc $command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-of_objects -filter}} {
        return [uplevel 1 [linsert $args 0 ::ci_COMMAND]]
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {[llength [uplevel 1 [concat [list ::ci_COMMAND -quiet] $flags [list $pattern]]]] == 0} {
        fail "COMMAND $pattern matches nothing"
      }
    }
    return [uplevel 1 [linsert $args 0 ::ci_COMMAND]]
  }]
}
set exceptions {}
foreach command {set_max_delay set_false_path set_multicycle_path} {
  rename $command ::ci_$command
  proc $command {args} [string map [list COMMAND $command] {
    global exceptions
    set points {}
    foreach {flag} {-from -to -through} {
      set index [lsearch -exact $args $flag]
      if {$index >= 0} {
        lappend points $flag [lindex $args [expr {$index + 1}]]
      }
    }
    lappend exceptions [list COMMAND $points]
    return [uplevel 1 [linsert $args 0 ::ci_COMMAND]]
  }]
}

# Read the mode's constraints
read_sdc $build/sdc/$mode.sdc
estimate_parasitics -placement

# Fail on an unconstrained endpoint or any other setup problem
set setup_file $build/reports/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_file
set setup_channel [open $setup_file]
set setup_text [string trim [read $setup_channel]]
close $setup_channel
if {$setup_text ne ""} {
  fail "check_setup reports:\n$setup_text"
}

# Fail on an exception that matches no path
foreach exception $exceptions {
  lassign $exception command points
  if {[llength [find_timing_paths -unconstrained -path_delay min_max {*}$points]] == 0} {
    fail "$command $points matches no path"
  }
}
puts "ci-flow: $mode: [llength $exceptions] exceptions checked"

# Macros and supplies, once
if {$mode eq "func"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      fail "macro $name has orientation [$inst getOrient]"
    }
    foreach other $macros {
      set next [$other getBBox]
      if {[string compare $name [$other getName]] < 0 && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
          && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
  }
  puts "ci-flow: $mode: [llength $macros] macros checked"

  # Every supply pin on its net
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$open > 10} {
    fail "[expr {$open - 10}] more supply pins are unconnected"
  }
  # Check the grid with the fixed macros, because the cells are not yet on their rows at global placement.
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $build/reports/power_grid_$net.txt} message]} {
      fail "check_power_grid $net: $message"
    }
  }
}

if {$failures} {
  puts "ci-flow: $mode: $failures failures"
  exit 1
}
puts "ci-flow: $mode: pass"
