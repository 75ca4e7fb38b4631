#!/bin/bash
# Top-level testbench runner

set -u
cd "$(dirname "$0")/.."

BUILD=build/tb
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
ALL_TESTS="workload virus idle config sync,guard_older,start_at_decision,completion_at_pulse damage disable,drain_black,disable_underrun axi reset_net,reset_ingress
           reset_core,reset_core_ready,reset_core_grant reset_vid,reset_core_pixels,reset_core_syncs bist"
TESTS=${*:-$ALL_TESTS}
mkdir -p $BUILD

# Package first, top last, every unit and submodule between
RTL="rtl/fsync_pkg.sv $(ls rtl/*.sv | grep -v -e '^rtl/fsync_pkg.sv$' -e '^rtl/fsync.sv$') rtl/fsync.sv"
BENCH="tb/fsync_tb_pkg.sv tb/fsync_model.sv tb/fsync_tb_mac.sv tb/fsync_tb_memory.sv tb/fsync_tb_video.sv
       tb/fsync_tb_ports.sv tb/fsync_tb.sv"
MODELS="tb/models/sram_fault_pkg.sv tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v"

# Build with the SRAM and clock gate models, the single-port SRAM with its armable faults
echo "building the testbench in $BUILD/obj"
start=$(date +%s)
verilator --binary --timing -j ${JOBS:-4} --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  -I. -Itb --top-module fsync_tb -Mdir $BUILD/obj -o bench -CFLAGS -O1 --output-split-cfuncs 1000 \
  tb/models/kit_models.vlt $RTL $MODELS $BENCH > $BUILD/build.log 2>&1
if [ $? -ne 0 ] || [ ! -x $BUILD/obj/bench ]; then
  grep -E "^%Error" $BUILD/build.log | head -20
  echo "build failed, see $BUILD/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run each list of tests in one simulation, one log per run in build/tb
width=0
for run in $TESTS; do
  [ ${#run} -gt $width ] && width=${#run}
done
failed=0
total=0
for run in $TESTS; do
  begin=$(date +%s.%N)
  $BUILD/obj/bench +verilator+seed+1 +test=$run +period_ns=7.5 > $BUILD/$run.log 2>&1
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" $BUILD/$run.log | tail -1)
  last=$(grep -v -E "^(- |FIGURE )" $BUILD/$run.log | grep -v "^\s*$" | tail -1)
  figures=$(grep "^FIGURE" $BUILD/$run.log | tr '\n' ' ')
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E "^%(Error|Fatal)" $BUILD/$run.log; then
    printf "%-${width}s  pass  %5.1f s  %s\n" "$run" "$seconds" "$figures"
  else
    printf "%-${width}s  FAIL  %5.1f s  %s\n" "$run" "$seconds" "${verdict:-$last}"
    failed=$((failed + 1))
  fi

  # Show each test of a list with its own outcome, also when the run stopped in a test
  if [[ $run == *,* ]]; then
    for test in ${run//,/ }; do
      result=$(grep -E "^\[[0-9.]+ ns\] test $test: (pass|FAIL)" $BUILD/$run.log | sed -E "s/^.*\] test $test: //")
      if [ -z "$result" ]; then
        result=$(grep -E "^\[[0-9.]+ ns\] test $test ends with" $BUILD/$run.log | sed -E "s/^.* ends with/ended with/")
      fi
      if [ -z "$result" ] && grep -q -E "^\[[0-9.]+ ns\] test $test, " $BUILD/$run.log; then
        result="stopped the run: $(grep -m 1 -E "%Error|%Fatal|^BENCH FAIL" $BUILD/$run.log | sed -E "s/^\\[[0-9]+\\] //")"
      fi
      printf "  %s: %s\n" "$test" "${result:-not run}" | cut -c1-160
    done
  fi
done
printf "%d runs, %d failed, %.1f s in all\n" "$(echo $TESTS | wc -w)" "$failed" "$total"
[ $failed -eq 0 ]
