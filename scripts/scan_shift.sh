#!/bin/bash
# Scan shift simulation of a gate-level netlist

set -u
cd "$(dirname "$0")/.."

netlist=${1:-}
work=${2:-build/gatesim/scan_shift}
if [ -z "$netlist" ]; then
  echo "usage: scripts/scan_shift.sh NETLIST [WORK_FOLDER]"
  echo "scan_shift: FAIL no netlist given"
  exit 1
fi

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

CELLS=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT="$CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v
     $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
     $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# Check the tools and inputs
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -s "$netlist" ] || fail "netlist $netlist not found"
for model in $KIT; do
  [ -s "$model" ] || fail "kit model $model not found"
done
mkdir -p "$work" || fail "cannot create $work"

# Remove the results of an earlier run
rm -f "$work"/{chains.args,chains.txt,trace.log,netlist.v,compile.log,scan_shift.vvp,simulation.log}
start=$(date +%s)

# Trace the chains from the netlist alone
# A structural fault fails the check, but the simulation still runs on the traced lengths to show its effect.
python3 scripts/scan_chains.py "$netlist" --plusargs "$work/chains.args" --report "$work/chains.txt" \
  | tee "$work/trace.log"
trace=${PIPESTATUS[0]}
[ $trace -le 1 ] && [ -s "$work/chains.args" ] || fail "the chains could not be traced, see $work/trace.log"

# Give every flop a clock-to-Q delay through the wrappers in tb/gate/delayed_cells.v
echo "scan_shift: renaming the flops of $netlist"
flops='sg13g2_(sdfrbp|sdfrbpq|sdfbbp|dfrbp|dfrbpq)_[12]'
sed -E "s/^([[:space:]]*)($flops)([[:space:]])/\1delayed_\2\4/" "$netlist" > "$work/netlist.v" || fail "cannot copy the netlist"
renamed=$(grep -cE "^[[:space:]]*delayed_$flops[[:space:]]" "$work/netlist.v")
left=$(grep -cE "^[[:space:]]*sg13g2_(s?df|dl[hl])" "$work/netlist.v")
echo "scan_shift: $renamed flops renamed, $left sequential cells left as they are"
[ "$renamed" -gt 0 ] || fail "no flops found in $netlist"
[ "$left" -eq 0 ] || fail "$left sequential cells have no delayed wrapper"

# Compile with the kit's cell and SRAM models
echo "scan_shift: compiling with Icarus Verilog"
timeout 900 iverilog -g2012 -DFUNCTIONAL -I tb/gate -s scan_shift_tb -o "$work/scan_shift.vvp" \
  tb/gate/delayed_cells.v tb/gate/scan_shift_tb.sv "$work/netlist.v" $KIT > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$work/scan_shift.vvp" ]; then
  grep -v "sorry: ifnone" "$work/compile.log" | head -20
  fail "compilation ended with status $status, see $work/compile.log"
fi
echo "scan_shift: compiled in $(( $(date +%s) - start )) s"

# Shift through every chain
timeout 1800 vvp -n "$work/scan_shift.vvp" $(cat "$work/chains.args") | tee "$work/simulation.log" \
  | grep --line-buffered "^scan_shift_tb:"
status=${PIPESTATUS[0]}
verdict=$(grep "^scan_shift_tb: \(PASS\|FAIL\)" "$work/simulation.log" | tail -1)
echo "scan_shift: $(( $(date +%s) - start )) s in all"

# Fail on the trace and on the simulation alike
reasons=""
if [ $trace -ne 0 ]; then
  reasons="trace: $(tail -1 "$work/trace.log" | sed 's/^scan_chains: FAIL //')"
fi
if [ $status -ne 0 ]; then
  reasons="$reasons${reasons:+, }simulation ended with status $status, see $work/simulation.log"
elif [ -z "$verdict" ]; then
  reasons="$reasons${reasons:+, }no verdict from the testbench, see $work/simulation.log"
elif [ "$verdict" != "scan_shift_tb: PASS" ]; then
  reasons="$reasons${reasons:+, }simulation: ${verdict#scan_shift_tb: FAIL }"
fi
[ -z "$reasons" ] || fail "$reasons"
echo "scan_shift: PASS"
