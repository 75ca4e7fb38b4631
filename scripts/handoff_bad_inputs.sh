#!/bin/sh
# Hand-off check on corrupted views

handoff=${1:-build/fsync/handoff}
design=${2:-fsync}
documents=${3:-doc}
python=${PYTHON_EXE:-python3}
work=$(mktemp -d "${TMPDIR:-/tmp}/handoff_bad.XXXXXX")
trap 'rm -rf "$work"' EXIT
trap 'exit 1' INT TERM
caught=0
missed=0
echo "handoff_bad_inputs: corrupting copies of the views of $design in $handoff"

# Link every view into a fresh copy, so that a case changes only the files it copies
fresh() {
  rm -rf "$work/views"
  mkdir -p "$work/views/reference"
  for file in "$handoff"/* "$handoff"/reference/*; do
    [ -f "$file" ] && ln -s "$(readlink -f "$file")" "$work/views/${file#$handoff/}"
  done
}

# Replace a linked view by a copy that can be changed
own() {
  cp --remove-destination "$(readlink -f "$work/views/$1")" "$work/views/$1"
}

# Run the check group of the corrupted view on the copy and require it to fail with the expected complaint
expect() {
  label=$1
  group=$2
  pattern=$3
  shift 3
  HANDOFF_CHECKS=$group "$@" sh scripts/check_handoff.sh "$work/views" "$design" "$case_documents" > "$work/check.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q -e "check_handoff: error .*$pattern" "$work/check.log"; then
    caught=$((caught + 1))
    echo "handoff_bad_inputs: caught  $label: $(grep -m1 -e "check_handoff: error .*$pattern" "$work/check.log" | cut -c22-180)"
  else
    missed=$((missed + 1))
    echo "handoff_bad_inputs: MISSED  $label (status $status, no line matching '$pattern')"
    grep 'check_handoff: error' "$work/check.log" | head -3
  fi
  case_documents=$documents
  fresh
}

# Apply a stream edit to one view of the copy
edit() {
  own "$1"
  sed -i -e "$2" "$work/views/$1"
}

# Apply a Python edit to one view of the copy, with the text as 'text'
rewrite() {
  own "$1"
  VIEW="$work/views/$1" "$python" -c "
import os, re
path = os.environ['VIEW']
text = open(path).read()
$2
open(path, 'w').write(text)"
}

# Apply a KLayout edit to the layout of the copy, with its top cell as 'top'
relayout() {
  own "$design.gds"
  VIEW="$work/views/$design.gds" "$python" -c "
import os
import klayout.db as db
layout = db.Layout()
layout.read(os.environ['VIEW'])
top = layout.top_cells()[0]
$1
layout.write(os.environ['VIEW'])"
}

fresh
case_documents=$documents
sh scripts/check_handoff.sh "$work/views" "$design" "$documents" > "$work/check.log" 2>&1 || {
  echo "handoff_bad_inputs: FAIL the views do not pass unchanged: $(grep -m1 'check_handoff: error' "$work/check.log")"
  exit 1
}
echo "handoff_bad_inputs: the unchanged views pass"
first_input=$(awk '$1 == "input" && $2 !~ /^\[/ { name = $2; sub(/;$/, "", name); print name; exit }' "$handoff/$design.v")
first_output=$(awk '$1 == "output" && $2 !~ /^\[/ { name = $2; sub(/;$/, "", name); print name; exit }' "$handoff/$design.v")

# Presence, tools and specification
rm "$work/views/${design}_typ.spef"
expect "missing view" netlists "${design}_typ.spef is missing"
expect "missing tool" netlists "sta is not installed" env PATH=/usr/bin:/bin
mkdir -p "$work/documents/plan"
cp "$documents/plan/floorplan.rst" "$work/documents/plan/"
cp "$documents/interface.rst" "$work/documents/"
case_documents=$work/documents
expect "missing specification" netlists "specification .*constraints.rst is missing"

# Netlists
edit "${design}_pg.v" "0,/^ output /s/^ output \([^;]*\);/ inout \1;/"
expect "netlist port direction" netlists "supply_netlist and netlist differ"
edit "${design}_pg.v" "/^ inout VSS;/d"
expect "netlist supply port" netlists "has no inout VDD and VSS ports"
rewrite "$design.v" "text = re.sub(r'\n [a-z]\S+ \S+ \([^;]*\);', '', text, count=1)"
expect "netlist instance" netlists "$design.v and the layout differ in their instances"
edit "${design}_pg.v" "0,/\.VSS(VSS)/s/\.VSS(VSS)/.VSS(VDD)/"
expect "netlist supply tie" netlists "are tied to both VDD and VSS"

# Abstract
edit "$design.lef" "s/^  SIZE \([0-9.]*\) BY/  SIZE 1\1 BY/"
expect "abstract size" abstract "abstract size"
edit "$design.lef" "0,/DIRECTION INPUT/s/DIRECTION INPUT/DIRECTION OUTPUT/"
expect "abstract direction" abstract "abstract signal pins differ from the netlist"
rewrite "$design.lef" "text = re.sub(r'(PIN $first_input\n(?:.*\n)*?\s*RECT )(\S+) (\S+) (\S+) (\S+)', r'\g<1>100 100 101 101', text, count=1)"
expect "abstract pin moved inward" abstract "signal pin shapes off their edge or layer"
rewrite "$design.lef" "text = re.sub(r'(PIN $first_input\n(?:.*\n)*?\s*LAYER )(\S+)', r'\g<1>Metal1', text, count=1)"
expect "abstract pin layer" abstract "abstract pins differ from the layout's shapes"
rewrite "$design.lef" "text = re.sub(r'(PIN $first_input\n(?:.*\n)*?\s*LAYER )(\S+)', r'\g<1>Metal1', text, count=1)"
expect "abstract pin off its edge's layers" abstract "signal pin shapes off their edge or layer"
rewrite "$design.lef" "text = re.sub(r'(PIN VDD\n(?:(?!    PORT\n).*\n)*)    PORT\n(?:(?!    END\n).*\n)*    END\n', r'\1', text, count=1)"
expect "abstract supply landing" abstract "VDD has 5 ports"
rewrite "$design.lef" "text = text.replace('  OBS\n', '  PIN VDDA\n    DIRECTION INOUT ;\n    USE POWER ;\n  END VDDA\n  OBS\n')"
expect "abstract extra supply" abstract "where VDD and VSS alone are expected"
rewrite "$design.lef" "text = re.sub(r'(PIN $first_output\n(?:.*\n)*?)    ANTENNADIFFAREA.*\n', r'\1', text, count=1)"
expect "abstract antenna" abstract "1 outputs no diffusion area"
rewrite "$design.lef" "text = re.sub(r'(PIN $first_input\n(?:.*\n)*?    ANTENNAGATEAREA )\S+', r'\g<1>0', text, count=1)"
expect "abstract gate area" abstract "1 connected inputs a gate area of 0"
rewrite "$design.lef" "text = re.sub(r'(PIN $first_input\n(?:.*\n)*?)    ANTENNAGATEAREA .*\n', r'\1', text, count=1)"
expect "abstract input without gate area" abstract "1 inputs carry no gate area"
rewrite "$design.lef" "text = re.sub(r'(    LAYER TopMetal1 ;\n)(      RECT.*\n)+(  END\n)', r'\3', text)"
expect "abstract blockage" abstract "TopMetal1 blocked over"
edit "$design.lef" "s/^  OBS$/  OBS\n    LAYER TopMetal2 ;\n      RECT 0 0 1 1 ;/"
expect "abstract chip layer" abstract "above TopMetal1"
edit "$design.lef" "s/^  OBS$/  OBS\n    LAYER Metal2 ;\n      RECT 0 0 100000 100000 ;\n    LAYER Metal3 ;\n      RECT 0 0 100000 100000 ;/"
expect "abstract buried pin" abstract "lie under an obstruction"
edit "$design.lef" "s/^  SIZE .*/  SIZE 12 ;/"
expect "abstract unreadable" abstract "abstract check stopped"
edit "$design.lef" "0,/^    DIRECTION INPUT ;/s//    DIRECTION INPUTS ;/"
expect "abstract unreadable in OpenROAD" abstract "OpenROAD does not read $design.lef cleanly"

# Parasitics
rewrite "${design}_slow.spef" "text = re.sub(r'(\*PORTS\n)\S+ \S+.*\n', r'\1', text, count=1)"
expect "parasitics port" parasitics "slow parasitics have .* ports that differ"
rewrite "${design}_typ.spef" "text = re.sub(r'\n\*D_NET (\S+)', r'\n*D_NET \1_renamed', text, count=1)"
expect "parasitics net" parasitics "typ parasitics lack 1 of"
rewrite "${design}_fast.spef" "text = re.sub(r'(\*CAP\n1 [^\n]* )(\S+)\n', lambda m: m.group(1) + '%g' % (float(m.group(2)) + 0.001) + '\n', text, count=1)"
expect "parasitics value" parasitics "differ in more than their capacitance unit"
edit "${design}_slow.spef" "s/^\*C_UNIT .*/*C_UNIT 1 PF/"
expect "parasitics corner capacitance" parasitics "where slow must be above"
edit "${design}_fast.spef" "s/^\*R_UNIT .*/*R_UNIT 1.1 OHM/"
expect "parasitics resistance" parasitics "where 1 OHM at every corner"

# Timing models
edit "${design}_typ.lib" "s/^  cell (/  cell (((/"
expect "model unreadable" models "OpenSTA can't read ${design}_typ.lib"
edit "${design}_slow.lib" "0,/pin(\"$first_input\")/s/pin(\"$first_input\")/pin(\"${first_input}_renamed\")/"
expect "model port" models "slow_lib and netlist differ"
edit "${design}_fast.lib" "s/pg_pin(\"VSS\")/pin(\"VSS\")/; /pg_type : primary_ground;/d; /voltage_name : VSS;/d"
expect "model supply pin" models "${design}_fast.lib has the supply pins"
edit "${design}_fast.lib" "s/^  nom_temperature .*/  nom_temperature : 25.0;/"
expect "model conditions" models "fast model is at"
rewrite "${design}_fast.lib" "text = re.sub(r'values\(\"([^\"]*)\"\)', lambda m: 'values(\"' + ','.join('%.5f' % (10 * float(v)) for v in m.group(1).split(',')) + '\")', text)"
expect "model delays" models "delays do not fall"
rewrite "${design}_typ_min.lib" "text = re.sub(r'(timing_type : rising_edge;\n(?:.*\n)*?\s*cell_rise\(\S*\) \{\n\s*index_1\([^)]*\);\n\s*values\(\")([^\"]*)', lambda m: m.group(1) + ','.join('%.5f' % (float(v) + 1) for v in m.group(2).split(',')), text, count=1)"
expect "hold model longer than setup model" models "typ hold model differs from its setup model"
rewrite "${design}_typ.lib" "text = re.sub(r'(timing_type : setup_rising;\n(?:.*\n)*?\s*values\(\")([^\"]*)', lambda m: m.group(1) + '%.5f' % (float(m.group(2)) + 0.1), text, count=1)"
expect "model setup arc" arcs "typ model against the block"
rewrite "${design}_slow_min.lib" "text = re.sub(r'(timing_type : rising_edge;\n(?:.*\n)*?\s*cell_(?:rise|fall)\(\S*\) \{\n\s*index_1\([^)]*\);\n\s*values\(\")([^\"]*)', lambda m: m.group(1) + ','.join('%.5f' % (float(v) - 0.1) for v in m.group(2).split(',')), text)"
expect "hold model 100 ps short" arcs "slow model against the block"
rewrite "${design}_fast.lib" "text = re.sub(r'\n      timing\(\) \{\n        related_pin : \"[^\"]*\";\n        timing_type : hold_rising;.*?\n      \}', '', text, count=1, flags=re.S)"
expect "model arc missing" arcs "fast model and block disagree"

# Mode constraints
edit "${design}_func.sdc" "\$a set_false_path -to [get_pins {nothing/D}]"
expect "constraints inside the block" constraints "func constraints name objects inside the block"
edit "${design}_bist.sdc" "\$a set_input_delay 1.0 -clock [get_clocks {nothing}] [get_ports {$first_input}]"
expect "constraints unreadable" constraints "${design}_bist.sdc does not read cleanly"
edit "${design}_func.sdc" "0,/^set_input_delay \([0-9.]*\) \(.*-max.*\)/s//set_input_delay 9.9 \2/"
expect "constraints budget" constraints "func budgets differ from the specification"
edit "${design}_shift.sdc" "/^set_case_analysis/s/^set_case_analysis \([01]\)/set_case_analysis X\1/; s/set_case_analysis X0/set_case_analysis 1/; s/set_case_analysis X1/set_case_analysis 0/"
expect "constraints case analysis" constraints "shift case analysis"
edit "${design}_shift.sdc" "/^create_clock/d"
expect "constraints without clocks" constraints "shift constraints create no clock"

# Layout
relayout "top.name = '${design}_renamed'"
expect "layout top cell" layout "where $design alone is expected"
relayout "top.shapes(layout.layer(8, 0)).insert(db.Box(-10000, -10000, -9000, -9000))"
expect "layout outline" layout "not the outline"
relayout "
for layer in layout.layer_indexes():
    if layout.get_info(layer).datatype == 2:
        shapes = [shape for shape in top.shapes(layer).each() if not shape.is_text()]
        if shapes:
            top.shapes(layer).erase(shapes[0])
            break"
expect "layout pin shape" layout "pin shapes lost in the stream"
relayout "
for layer in layout.layer_indexes():
    if layout.get_info(layer).datatype == 25:
        for shape in list(top.shapes(layer).each()):
            if shape.is_text() and shape.text_string == '$first_input':
                top.shapes(layer).erase(shape)"
expect "layout label" layout "have no label on a pin shape"
relayout "
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith('sg13g2_'):
        instance.delete()
        break"
expect "layout instance" layout "instances by cell differ"
relayout "
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith('VIA_'):
        instance.delete()
        break"
expect "layout cut" layout "routing cuts by layer differ"

echo "handoff_bad_inputs: $caught caught, $missed missed"
if [ $missed -ne 0 ]; then
  echo "handoff_bad_inputs: FAIL"
  exit 1
fi
echo "handoff_bad_inputs: PASS"
