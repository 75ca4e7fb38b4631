#!/bin/sh
# Hand-off view check

handoff=${1:-build/fsync/handoff}
design=${2:-fsync}
documents=${3:-doc}
spec=$documents/plan/constraints.rst
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
python=${PYTHON_EXE:-python3}
corners="slow typ fast"
modes="func shift bist"
work=$(mktemp -d "${TMPDIR:-/tmp}/check_handoff.XXXXXX")
trap 'rm -rf "$work"' EXIT
trap 'exit 1' INT TERM
only=" ${HANDOFF_CHECKS:-netlists abstract parasitics models arcs constraints layout} "
problems=0
first=""
echo "check_handoff: views of $design in $handoff"

# Largest difference between a model's port slack and the block's own, for each corner
# A model arc holds the block's path at its corner. What remains is the change in the port wire's own delay
# with the load beyond it, which the model leaves out.
tolerance_slow=0.010
tolerance_typ=0.010
tolerance_fast=0.010

# Run a group of checks only when asked for, so that a corrupted view can be checked alone
wanted() {
  case $only in *" $1 "*) return 0 ;; esac
  return 1
}

# Count a problem and go on, so that one run shows them all
problem() {
  echo "check_handoff: error $*"
  problems=$((problems + 1))
  [ -n "$first" ] || first="$*"
}

# Run one checker and take its verdicts, where a crash or silence is a problem too
verdicts() {
  name=$1
  shift
  "$@" > "$work/$name.out" 2> "$work/$name.err"
  status=$?
  while read -r verdict text; do
    case $verdict in
      ok) echo "check_handoff: ok    $text" ;;
      error) problem "$text" ;;
    esac
  done < "$work/$name.out"
  if [ $status -ne 0 ]; then
    problem "$name check stopped with status $status: $(tail -1 "$work/$name.err")"
  elif ! grep -q -e '^ok ' -e '^error ' "$work/$name.out"; then
    problem "$name check gave no verdict"
  fi
}

# Compare two sorted port lists of NAME DIRECTION lines
compare_ports() {
  if [ ! -s "$work/$1.ports" ]; then
    problem "no ports read from $1"
  elif cmp -s "$work/$1.ports" "$work/$2.ports"; then
    echo "check_handoff: ok    $2 agrees with $1 on $(wc -l < "$work/$1.ports") ports"
  else
    diff "$work/$1.ports" "$work/$2.ports" | grep '^[<>]' | sed "s/^</only in $1:/; s/^>/only in $2:/" > "$work/$2.diff"
    problem "$2 and $1 differ in $(wc -l < "$work/$2.diff") port lines ($(head -1 "$work/$2.diff"))"
    sed -n '2,10s/^/  /p' "$work/$2.diff"
  fi
}

# Find every view, each with something in it
for view in $design.gds $design.lef $design.v ${design}_pg.v \
            ${design}_slow.spef ${design}_typ.spef ${design}_fast.spef \
            ${design}_slow.lib ${design}_typ.lib ${design}_fast.lib \
            ${design}_slow_min.lib ${design}_typ_min.lib ${design}_fast_min.lib \
            ${design}_func.sdc ${design}_shift.sdc ${design}_bist.sdc \
            reference/layout.txt reference/arcs_slow.txt reference/arcs_typ.txt reference/arcs_fast.txt \
            reference/model_slow.sdc reference/model_typ.sdc reference/model_fast.sdc \
            reference/loads_slow.sdc reference/loads_typ.sdc reference/loads_fast.sdc; do
  if [ -s "$handoff/$view" ]; then
    echo "check_handoff: ok    $view, $(wc -c < "$handoff/$view") bytes"
  else
    problem "$view is missing or empty"
  fi
done
for tool in openroad sta klayout "$python"; do
  command -v "$tool" > /dev/null || problem "$tool is not installed"
done
for document in "$spec" "$documents/interface.rst" "$documents/plan/floorplan.rst"; do
  [ -f "$document" ] || problem "the specification $document is missing"
done
[ $problems -eq 0 ] || { echo "check_handoff: FAIL $first"; exit 1; }

# Read the netlists' top module ports, one bit a line, and their instances by cell
for netlist in $design ${design}_pg; do
  awk -v top="$design" -v ports="$work/$netlist.all" -v cells="$work/$netlist.cells" -v supplied="$work/$netlist.supplied" '
    $1 == "module" { inside = ($2 == top); next }
    !inside { next }
    $1 == "endmodule" { exit }
    $1 == "input" || $1 == "output" || $1 == "inout" {
      if ($2 ~ /^\[/) { range = $2; name = $3 } else { range = ""; name = $2 }
      sub(/;$/, "", name)
      if (range == "") { print name, $1 > ports; next }
      split(substr(range, 2, length(range) - 2), bounds, ":")
      high = bounds[1] + 0; low = bounds[2] + 0
      if (high < low) { swap = high; high = low; low = swap }
      for (bit = low; bit <= high; bit++) print name "[" bit "]", $1 > ports
      next
    }
    statement == "" && $1 !~ /^(wire|assign|supply0|supply1)$/ && $3 ~ /^\(/ { statement = $1 " "; cell = $1 }
    statement != "" {
      statement = statement $0
      if ($0 ~ /\);[ \t]*$/) {
        count[cell]++
        if (statement ~ /\(VDD\)/ && statement ~ /\(VSS\)/) tied++
        statement = ""
      }
    }
    END {
      for (name in count) { print "cell", name, count[name] > cells; total += count[name] }
      print total + 0, tied + 0 > supplied
    }' "$handoff/$netlist.v"
  LC_ALL=C sort -o "$work/$netlist.all" "$work/$netlist.all"
  LC_ALL=C sort -o "$work/$netlist.cells" "$work/$netlist.cells"
done
grep -v -e '^VDD ' -e '^VSS ' "$work/${design}_pg.all" > "$work/supply_netlist.ports"
cp "$work/$design.all" "$work/netlist.ports"

# Hold the netlists to each other and to the layout's instances
if wanted netlists; then
  if [ "$(grep -c -e '^VDD inout$' -e '^VSS inout$' "$work/${design}_pg.all")" -ne 2 ]; then
    problem "${design}_pg.v has no inout VDD and VSS ports"
  else
    echo "check_handoff: ok    ${design}_pg.v has the VDD and VSS ports"
  fi
  compare_ports netlist supply_netlist
  grep '^cell ' "$handoff/reference/layout.txt" | LC_ALL=C sort > "$work/layout.cells"
  for netlist in $design ${design}_pg; do
    if cmp -s "$work/layout.cells" "$work/$netlist.cells"; then
      echo "check_handoff: ok    $netlist.v has every instance of the layout, $(cut -d' ' -f1 "$work/$netlist.supplied") in all"
    else
      problem "$netlist.v and the layout differ in their instances by cell ($(diff "$work/layout.cells" "$work/$netlist.cells" | grep -m1 '^[<>]'))"
    fi
  done
  set -- $(cat "$work/${design}_pg.supplied")
  if [ "$1" -eq 0 ] || [ "$1" -ne "$2" ]; then
    problem "$2 of the $1 instances in ${design}_pg.v are tied to both VDD and VSS"
  else
    echo "check_handoff: ok    every instance in ${design}_pg.v is tied to VDD and VSS"
  fi
fi

# Hold the abstract to the layout and the netlist, and read it with OpenROAD's LEF reader
if wanted abstract; then
  cat > "$work/abstract.tcl" <<EOF
read_lef $platform/lef/sg13g2_tech.lef
read_lef $handoff/$design.lef
set master [[ord::get_db] findMaster $design]
puts "abstract [llength [\$master getMTerms]] pins [llength [\$master getObstructions]] obstructions"
EOF
  openroad -no_init -exit "$work/abstract.tcl" > "$work/abstract.log" 2>&1
  complaints=$(grep -c -e '^\[WARNING' -e '^\[ERROR' -e '^Error' "$work/abstract.log")
  if ! grep -q '^abstract [1-9]' "$work/abstract.log" || [ "$complaints" -ne 0 ]; then
    problem "OpenROAD does not read $design.lef cleanly: $(grep -m1 -e '^\[WARNING' -e '^\[ERROR' -e '^Error' "$work/abstract.log")"
  else
    echo "check_handoff: ok    OpenROAD reads $design.lef without a warning, $(grep '^abstract' "$work/abstract.log" | cut -d' ' -f2-)"
  fi
  verdicts abstract "$python" scripts/handoff_views.py lef "$handoff/$design.lef" "$handoff/reference/layout.txt" \
    "$work/netlist.ports" "$platform/lef/sg13g2_tech.lef" "$documents/interface.rst" "$documents/plan/floorplan.rst" \
    "$handoff/$design.v"
fi

# Hold the parasitics to each other, the netlist and the layout
if wanted parasitics; then
  verdicts parasitics "$python" scripts/handoff_views.py spef "$handoff/${design}_slow.spef" "$handoff/${design}_typ.spef" \
    "$handoff/${design}_fast.spef" "$handoff/reference/layout.txt" "$work/netlist.ports"
fi

# Read each timing model with OpenSTA, and its nominal conditions
if wanted models; then
  : > "$work/conditions"
  for corner in $corners $(for corner in $corners; do echo ${corner}_min; done); do
    cat > "$work/read_$corner.tcl" <<EOF
read_liberty $handoff/${design}_$corner.lib
set library [get_name [lindex [get_libs *] 0]]
foreach pin [get_lib_pins \$library/$design/*] {
  if {![\$pin is_bus]} {
    puts "port [get_name \$pin] [string map {bidirect inout} [get_property \$pin direction]]"
  }
}
set ports [[get_lib_cells \$library/$design] liberty_port_iterator]
while {[\$ports has_next]} {
  set port [\$ports next]
  if {[\$port is_pwr_gnd]} {
    puts "supply [get_name \$port]"
  }
}
\$ports finish
EOF
    if ! sta -no_init -exit "$work/read_$corner.tcl" > "$work/read_$corner.log" 2>&1; then
      problem "OpenSTA can't read ${design}_$corner.lib: $(grep -m1 -i error "$work/read_$corner.log")"
    fi
    awk '$1 == "port" { print $2, $3 }' "$work/read_$corner.log" | LC_ALL=C sort > "$work/${corner}_lib.ports"
    compare_ports netlist ${corner}_lib
    lib_supplies=$(awk '$1 == "supply" { print $2 }' "$work/read_$corner.log" | LC_ALL=C sort | tr '\n' ' ')
    if [ "$lib_supplies" != "VDD VSS " ]; then
      problem "${design}_$corner.lib has the supply pins ${lib_supplies:-none}, where VDD and VSS are expected"
    else
      echo "check_handoff: ok    ${design}_$corner.lib has the supply pins $lib_supplies"
    fi
    case $corner in *_min) continue ;; esac
    awk -v corner=$corner '
      $1 == "nom_voltage" { voltage = $3 + 0 }
      $1 == "nom_temperature" { temperature = $3 + 0 }
      /cell_rise|cell_fall/ { delay = 1; next }
      delay && $1 ~ /^values/ {
        gsub(/values\(|\)|"|;/, "")
        count = split($0, values, ",")
        for (v = 1; v <= count; v++) sum += values[v]
        delay = 0
      }
      END { printf "%s %s %s %.6f\n", corner, voltage, temperature, sum }' \
      "$handoff/${design}_$corner.lib" >> "$work/conditions"
  done
fi

# Hold each model to its own corner, so a view never carries another corner's delays
# The kit's corners are 1.08 V at 125 C, 1.20 V at 25 C and 1.32 V at -40 C.
if wanted models; then
  awk '
    { voltage[$1] = $2; temperature[$1] = $3; delay[$1] = $4 }
    END {
      expected["slow"] = "1.08 125"; expected["typ"] = "1.2 25"; expected["fast"] = "1.32 -40"
      for (corner in expected) {
        if (voltage[corner] " " temperature[corner] != expected[corner])
          print "problem", corner, "model is at", voltage[corner], "V and", temperature[corner], "C"
      }
      if (!(delay["slow"] > delay["typ"] && delay["typ"] > delay["fast"]))
        print "problem delays do not fall from slow (" delay["slow"] ") through typ (" delay["typ"] ") to fast (" delay["fast"] ")"
      else
        print "ok delays fall from slow through typ to fast, sums", delay["slow"], delay["typ"], delay["fast"], "ns"
    }' "$work/conditions" > "$work/conditions.report"
  while read -r verdict text; do
    if [ "$verdict" = ok ]; then
      echo "check_handoff: ok    $text"
    else
      problem "$text"
    fi
  done < "$work/conditions.report"
fi

# Wrap the model in a top of the same ports, as the chip sees the block
awk -v top="$design" '
  $1 == "module" { inside = ($2 == top); next }
  !inside { next }
  $1 == "input" || $1 == "output" || $1 == "inout" {
    declarations = declarations $0 "\n"
    name = ($2 ~ /^\[/) ? $3 : $2
    sub(/;$/, "", name)
    names[++count] = name
    next
  }
  $1 == "endmodule" || count > 0 { exit }
  END {
    printf "module handoff_top ("
    for (n = 1; n <= count; n++) printf "%s%s", names[n], (n < count ? ", " : ");\n")
    printf "%s %s block (", declarations, top
    for (n = 1; n <= count; n++) printf ".%s(%s)%s", names[n], names[n], (n < count ? ", " : ");\nendmodule\n")
  }' "$handoff/$design.v" > "$work/top.v"

# Hold each hold model to its setup model, which it follows but for shorter clock-to-output delays
if wanted models; then
  for corner in $corners; do
    verdicts min_$corner "$python" scripts/handoff_views.py min "$handoff/${design}_$corner.lib" "$handoff/${design}_${corner}_min.lib" $corner
  done
fi

# Time every port arc of each corner's models as the block's own arcs were timed, and compare
if wanted arcs; then
  for corner in $corners; do
    cat > "$work/arcs_$corner.tcl" <<EOF
read_liberty -max $handoff/${design}_$corner.lib
read_liberty -min $handoff/${design}_${corner}_min.lib
read_verilog $work/top.v
link_design handoff_top
read_sdc $handoff/reference/model_$corner.sdc
read_sdc $handoff/reference/loads_$corner.sdc
set_propagated_clock [all_clocks]
source flow/handoff_arcs.tcl
port_arcs $work/model_arcs_$corner.txt
EOF
    if ! sta -no_init -exit "$work/arcs_$corner.tcl" > "$work/arcs_$corner.log" 2>&1 || [ ! -s "$work/model_arcs_$corner.txt" ]; then
      problem "OpenSTA can't time the ${corner} model: $(grep -m1 -i error "$work/arcs_$corner.log")"
      continue
    fi
    eval tolerance=\$tolerance_$corner
    verdicts arcs_$corner "$python" scripts/handoff_views.py arcs $corner "$handoff/reference/arcs_$corner.txt" \
      "$work/model_arcs_$corner.txt" $tolerance
  done
fi

# Read each mode's constraints on the typical model, as the chip reads them
# The file's current_design names the block, which is an instance here, so that line is left out.
if wanted constraints; then
  for mode in $modes; do
    grep -v '^current_design ' "$handoff/${design}_$mode.sdc" > "$work/$mode.sdc"
    cat > "$work/sdc_$mode.tcl" <<EOF
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -max $handoff/${design}_typ.lib
read_liberty -min $handoff/${design}_typ_min.lib
read_verilog $work/top.v
link_design handoff_top
read_sdc $work/$mode.sdc
puts "clocks [llength [all_clocks]]"
EOF
    sta -no_init -exit "$work/sdc_$mode.tcl" > "$work/sdc_$mode.log" 2>&1
    complaints=$(grep -c -i -e '^warning' -e '^error' "$work/sdc_$mode.log")
    if ! grep -q '^clocks [1-9]' "$work/sdc_$mode.log" || [ "$complaints" -ne 0 ]; then
      problem "${design}_$mode.sdc does not read cleanly on the model: $(grep -m1 -i -e '^warning' -e '^error' "$work/sdc_$mode.log")"
    else
      echo "check_handoff: ok    ${design}_$mode.sdc reads on the model without a warning, $(grep '^clocks' "$work/sdc_$mode.log")"
    fi
  done
  verdicts constraints "$python" scripts/handoff_views.py sdc "$handoff/${design}_func.sdc" "$handoff/${design}_shift.sdc" \
    "$handoff/${design}_bist.sdc" "$spec" "$work/netlist.ports"
fi

# Read the layout back and hold its pins, labels, instances and cuts to the layout record
if wanted layout; then
  verdicts layout "$python" scripts/handoff_gds.py "$handoff/$design.gds" "$handoff/reference/layout.txt" "$platform/sg13g2.map"
fi

if [ $problems -eq 0 ]; then
  echo "check_handoff: PASS"
else
  echo "check_handoff: FAIL $problems of the checks failed, first: $first"
  exit 1
fi
