#!/bin/sh
# Hand-off view check

handoff=${1:-build/fsync/handoff}
design=${2:-fsync}
supply_layer=TopMetal1
chip_layer=TopMetal2
landings=6
work=$(mktemp -d "${TMPDIR:-/tmp}/check_handoff.XXXXXX")
trap 'rm -rf "$work"' EXIT
problems=0
first=""
echo "check_handoff: views of $design in $handoff"

# Count a problem and go on, so that one run shows them all
problem() {
  echo "check_handoff: error $*"
  problems=$((problems + 1))
  [ -n "$first" ] || first="$*"
}

# Compare two sorted port lists of NAME DIRECTION lines
compare_ports() {
  if cmp -s "$work/$1.ports" "$work/$2.ports"; then
    echo "check_handoff: ok    $2 agrees with $1 on $(wc -l < "$work/$1.ports") ports"
  else
    diff "$work/$1.ports" "$work/$2.ports" | grep '^[<>]' | sed "s/^</only in $1:/; s/^>/only in $2:/" > "$work/$2.diff"
    problem "$2 and $1 differ in $(wc -l < "$work/$2.diff") port lines ($(head -1 "$work/$2.diff"))"
    sed -n '2,10s/^/  /p' "$work/$2.diff"
  fi
}

# Find every view, each with something in it
for view in $design.gds $design.lef $design.v ${design}_pg.v $design.spef \
            ${design}_slow.lib ${design}_typ.lib ${design}_fast.lib \
            ${design}_func.sdc ${design}_shift.sdc ${design}_bist.sdc; do
  if [ -s "$handoff/$view" ]; then
    echo "check_handoff: ok    $view, $(wc -c < "$handoff/$view") bytes"
  else
    problem "$view is missing or empty"
  fi
done
[ $problems -eq 0 ] || { echo "check_handoff: FAIL $first"; exit 1; }

# Read the netlists' top module ports, one bit a line
for netlist in $design ${design}_pg; do
  awk -v top="$design" '
    $1 == "module" { inside = ($2 == top); next }
    inside && $1 == "endmodule" { exit }
    inside && ($1 == "input" || $1 == "output" || $1 == "inout") {
      if ($2 ~ /^\[/) { range = $2; name = $3 } else { range = ""; name = $2 }
      sub(/;$/, "", name)
      if (range == "") { print name, $1; next }
      split(substr(range, 2, length(range) - 2), bounds, ":")
      high = bounds[1] + 0; low = bounds[2] + 0
      if (high < low) { swap = high; high = low; low = swap }
      for (bit = low; bit <= high; bit++) print name "[" bit "]", $1
    }' "$handoff/$netlist.v" | LC_ALL=C sort > "$work/$netlist.all"
done
grep -v -e '^VDD ' -e '^VSS ' "$work/${design}_pg.all" > "$work/${design}_pg.ports"
cp "$work/$design.all" "$work/netlist.ports"
if [ ! -s "$work/netlist.ports" ]; then
  problem "no ports of module $design in $design.v"
fi
if [ "$(grep -c -e '^VDD inout$' -e '^VSS inout$' "$work/${design}_pg.all")" -ne 2 ]; then
  problem "${design}_pg.v has no inout VDD and VSS ports"
else
  echo "check_handoff: ok    ${design}_pg.v has the VDD and VSS ports"
fi
mv "$work/${design}_pg.ports" "$work/supply_netlist.ports"
compare_ports netlist supply_netlist

# Read the abstract: outline, pins with their shapes, and obstructions
awk '
  $1 == "SIZE" { print "size", $2, $4 }
  $1 == "PIN" { pin = $2; direction = ""; use = ""; next }
  $1 == "OBS" { obstruction = 1; next }
  $1 == "LAYER" { layer = $2 }
  pin != "" && $1 == "DIRECTION" { direction = tolower($2) }
  pin != "" && $1 == "USE" { use = $2 }
  pin != "" && $1 == "PORT" { print "port", pin }
  pin != "" && $1 == "RECT" { print "shape", pin, layer, $2, $3, $4, $5 }
  pin != "" && $1 == "END" && $2 == pin { print "pin", pin, direction, use; pin = "" }
  obstruction && $1 == "RECT" { print "obs", layer, $2, $3, $4, $5 }
  obstruction && $1 == "END" && NF == 1 { obstruction = 0 }
' "$handoff/$design.lef" > "$work/lef.records"
awk '$1 == "pin" && $4 != "POWER" && $4 != "GROUND" { print $2, $3 }' "$work/lef.records" | LC_ALL=C sort > "$work/lef.ports"
compare_ports netlist lef
lef_supplies=$(awk '$1 == "pin" && ($4 == "POWER" || $4 == "GROUND") { print $2 }' "$work/lef.records" | LC_ALL=C sort | tr '\n' ' ')

# Find each supply pin on its landings
for supply in VDD:POWER VSS:GROUND; do
  net=${supply%%:*}
  use=${supply##*:}
  summary=$(awk -v net="$net" -v use="$use" -v layer="$supply_layer" '
    $1 == "pin" && $2 == net { found = 1; kind = $4 }
    $1 == "port" && $2 == net { ports++ }
    $1 == "shape" && $2 == net { shapes++; if ($3 != layer) stray++ }
    END { printf "%d %s %d %d %d", found, kind, ports, shapes, stray }' "$work/lef.records")
  set -- $summary
  if [ "$1" -ne 1 ] || [ "$2" != "$use" ]; then
    problem "$design.lef has no $net pin of use $use"
  elif [ "$3" -ne $landings ] || [ "$5" -ne 0 ]; then
    problem "$net has $3 landings with $5 shapes off $supply_layer in $design.lef, where $landings on $supply_layer are expected"
  else
    echo "check_handoff: ok    $net is a $use pin on $landings landings on $supply_layer"
  fi
done

# Keep the chip layer free, every pin clear of obstructions, and each blocked layer covered
if grep -q "LAYER $chip_layer " "$handoff/$design.lef"; then
  problem "$design.lef uses $chip_layer, which belongs to the chip"
fi
awk '
  $1 == "size" { area = $2 * $3 }
  $1 == "obs" { count[$2]++; covered[$2] += ($5 - $3) * ($6 - $4); rects[$2, count[$2]] = $3 " " $4 " " $5 " " $6 }
  $1 == "shape" { shapes[++total] = $3 " " $4 " " $5 " " $6 " " $7 " " $2 }
  END {
    if (!area) { print "nosize"; exit }
    for (layer in count) printf "coverage %s %d %.4f\n", layer, count[layer], covered[layer] / area
    for (s = 1; s <= total; s++) {
      split(shapes[s], shape, " ")
      for (r = 1; r <= count[shape[1]]; r++) {
        split(rects[shape[1], r], rect, " ")
        if ((shape[4] < rect[3] ? shape[4] : rect[3]) > (shape[2] > rect[1] ? shape[2] : rect[1]) &&
            (shape[5] < rect[4] ? shape[5] : rect[4]) > (shape[3] > rect[2] ? shape[3] : rect[2]))
          print "buried", shape[6], shape[1]
      }
    }
  }' "$work/lef.records" > "$work/obs.report"
if grep -q '^nosize' "$work/obs.report"; then
  problem "$design.lef has no outline"
elif ! grep -q '^coverage' "$work/obs.report"; then
  problem "$design.lef has no obstructions"
fi
while read -r kind layer count fraction; do
  [ "$kind" = coverage ] || continue
  if awk -v f="$fraction" 'BEGIN { exit !(f >= 0.99) }'; then
    echo "check_handoff: ok    $layer blocked over $(awk -v f="$fraction" 'BEGIN { printf "%.2f", 100 * f }')% of the block in $count rectangles"
  else
    problem "$layer is blocked over only $fraction of the block"
  fi
done < "$work/obs.report"
buried=$(grep -c '^buried' "$work/obs.report")
if [ "$buried" -gt 0 ]; then
  problem "$buried pin shapes lie under an obstruction of their layer, for example $(grep -m1 '^buried' "$work/obs.report" | cut -d' ' -f2-)"
else
  echo "check_handoff: ok    no pin shape lies under an obstruction"
fi

# Read the ports of the parasitics
awk '
  $1 == "*NAME_MAP" { section = "map"; next }
  $1 == "*PORTS" { section = "ports"; next }
  /^\*[A-Z_]+/ { section = "" }
  section == "map" && NF == 2 { name[$1] = $2 }
  section == "ports" && NF >= 2 {
    port = ($1 in name) ? name[$1] : $1
    gsub(/\\/, "", port)
    direction = $2 == "I" ? "input" : $2 == "O" ? "output" : "inout"
    print port, direction
  }' "$handoff/$design.spef" | LC_ALL=C sort > "$work/spef.ports"
compare_ports netlist spef

# Read each timing model with OpenSTA, and its nominal conditions
for corner in slow typ fast; do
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
  if [ "$lib_supplies" != "$lef_supplies" ]; then
    problem "${design}_$corner.lib has the supply pins ${lib_supplies:-none}, where the abstract has $lef_supplies"
  else
    echo "check_handoff: ok    ${design}_$corner.lib has the supply pins $lib_supplies"
  fi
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

# Hold each model to its own corner, so a view never carries another corner's delays
# The kit's corners are 1.08 V at 125 C, 1.20 V at 25 C and 1.32 V at -40 C.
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

# Name only real ports in the mode constraints, and create the clocks there
for mode in func shift bist; do
  sdc="$handoff/${design}_$mode.sdc"
  grep -o 'get_ports {[^}]*}' "$sdc" | sed 's/get_ports {//; s/}$//' | tr ' ' '\n' | grep . | LC_ALL=C sort -u > "$work/$mode.named"
  cut -d' ' -f1 "$work/netlist.ports" > "$work/netlist.names"
  unknown=$(LC_ALL=C comm -23 "$work/$mode.named" "$work/netlist.names" | head -5 | tr '\n' ' ')
  clocks=$(grep -c '^create_clock' "$sdc")
  if [ -n "$unknown" ]; then
    problem "${design}_$mode.sdc names ports that the netlist lacks: $unknown"
  elif [ "$clocks" -eq 0 ]; then
    problem "${design}_$mode.sdc creates no clock"
  else
    echo "check_handoff: ok    ${design}_$mode.sdc creates $clocks clocks and names $(wc -l < "$work/$mode.named") ports, all in the netlist"
  fi
done

# Find the design as the one top cell of the layout, on the abstract's outline
cat > "$work/gds.py" <<EOF
import pya
layout = pya.Layout()
layout.read("$handoff/$design.gds")
for cell in layout.top_cells():
    box = cell.dbbox()
    print("top", cell.name, round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
EOF
if ! klayout -b -r "$work/gds.py" > "$work/gds.log" 2>&1; then
  problem "KLayout can't read $design.gds: $(tail -1 "$work/gds.log")"
fi
outline=$(awk '$1 == "size" { print $2, $3 }' "$work/lef.records")
tops=$(grep -c '^top ' "$work/gds.log")
set -- $(grep '^top ' "$work/gds.log" | head -1)
if [ "$tops" -ne 1 ] || [ "$2" != "$design" ]; then
  problem "$design.gds has $tops top cells ($(grep '^top ' "$work/gds.log" | cut -d' ' -f2 | tr '\n' ' ')), where one named $design is expected"
elif ! awk -v box="$3 $4 $5 $6" -v outline="$outline" 'BEGIN {
       split(box, b, " "); split(outline, o, " ")
       exit !(b[1] >= -0.001 && b[2] >= -0.001 && b[3] <= o[1] + 0.001 && b[4] <= o[2] + 0.001 && b[3] - b[1] >= o[1] - 1 && b[4] - b[2] >= o[2] - 1)
     }'; then
  problem "$design.gds spans $3 $4 $5 $6, not the abstract outline of $outline um"
else
  echo "check_handoff: ok    $design.gds has the one top cell $design, $5 x $6 um like the abstract"
fi

if [ $problems -eq 0 ]; then
  echo "check_handoff: PASS"
else
  echo "check_handoff: FAIL $problems of the checks failed, first: $first"
  exit 1
fi
