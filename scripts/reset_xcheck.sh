#!/bin/bash
# Four-state reset check of a gate-level netlist

set -u
cd "$(dirname "$0")/.."

netlist=${1:-}
work=${2:-build/gatesim/reset_xcheck}
if [ -z "$netlist" ]; then
  echo "usage: scripts/reset_xcheck.sh NETLIST [WORK_FOLDER]"
  echo "reset_xcheck: FAIL no netlist given"
  exit 1
fi

fail() {
  echo "reset_xcheck: FAIL $*"
  exit 1
}

CELLS=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT="$CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v
     $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
     $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

# Check the tools and inputs
for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -s "$netlist" ] || fail "netlist $netlist not found"
for model in $KIT; do
  [ -s "$model" ] || fail "kit model $model not found"
done
mkdir -p "$work" || fail "cannot create $work"

# Remove the results of an earlier run
rm -f "$work"/{netlist.v,compile.log,reset_xcheck.vvp,simulation.log}
start=$(date +%s)

# Give every flop a clock-to-Q delay through the wrappers in tb/gate/delayed_cells.v
echo "reset_xcheck: renaming the flops of $netlist"
flops='sg13g2_(sdfrbp|sdfrbpq|sdfbbp|dfrbp|dfrbpq)_[12]'
sed -E "s/^([[:space:]]*)($flops)([[:space:]])/\1delayed_\2\4/" "$netlist" > "$work/netlist.v" || fail "cannot copy the netlist"
renamed=$(grep -cE "^[[:space:]]*delayed_$flops[[:space:]]" "$work/netlist.v")
left=$(grep -cE "^[[:space:]]*sg13g2_(s?df|dl[hl])" "$work/netlist.v")
echo "reset_xcheck: $renamed flops renamed, $left sequential cells left as they are"
[ "$renamed" -gt 0 ] || fail "no flops found in $netlist"
[ "$left" -eq 0 ] || fail "$left sequential cells have no delayed wrapper"

# Compile with the kit's cell and SRAM models
echo "reset_xcheck: compiling with Icarus Verilog"
timeout 900 iverilog -g2012 -DFUNCTIONAL -I tb/gate -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" \
  tb/gate/delayed_cells.v tb/gate/reset_xcheck_tb.sv "$work/netlist.v" $KIT > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$work/reset_xcheck.vvp" ]; then
  grep -v "sorry: ifnone" "$work/compile.log" | head -20
  fail "compilation ended with status $status, see $work/compile.log"
fi
echo "reset_xcheck: compiled in $(( $(date +%s) - start )) s"

# Reset, release and watch the outputs
timeout 900 vvp -n "$work/reset_xcheck.vvp" | tee "$work/simulation.log" | grep --line-buffered "^reset_xcheck_tb:"
status=${PIPESTATUS[0]}
verdict=$(grep "^reset_xcheck_tb: \(PASS\|FAIL\)" "$work/simulation.log" | tail -1)
echo "reset_xcheck: $(( $(date +%s) - start )) s in all"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/simulation.log"
[ -n "$verdict" ] || fail "no verdict from the testbench, see $work/simulation.log"
[ "$verdict" = "reset_xcheck_tb: PASS" ] || fail "${verdict#reset_xcheck_tb: FAIL }"
echo "reset_xcheck: PASS"
