#!/bin/bash
# Unit benches of the ingress port, the header parser and the configuration unit

set -u
cd "$(dirname "$0")/../.."

BUILD=build/a
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
COMMON="rtl/fsync_pkg.sv rtl/fsync_sync.sv rtl/fsync_reset_sync.sv rtl/fsync_clock_gate.sv"
KIT="$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v"

declare -A UNITS
UNITS[ingress]="rtl/fsync_sram_2p.sv rtl/fsync_ingress_writer.sv rtl/fsync_ingress_reader.sv rtl/fsync_ingress.sv"
UNITS[parser]="rtl/fsync_parser_shifter.sv rtl/fsync_parser_match.sv rtl/fsync_parser_segments.sv rtl/fsync_parser_sequence.sv rtl/fsync_parser.sv"
UNITS[config]="rtl/fsync_config_registers.sv rtl/fsync_config_answer_write.sv rtl/fsync_config_answer_read.sv rtl/fsync_config.sv"

# Run the benches named as arguments (ingress, parser, config), or all three
BENCHES=("$@")
if [ ${#BENCHES[@]} -eq 0 ]; then
  BENCHES=(ingress parser config)
fi

mkdir -p $BUILD
passed=0
failed=0
for unit in "${BENCHES[@]}"; do
  bench=${unit}_tb
  echo "== $bench: building"
  # Start from X so that flops on gated clocks see their reset edge
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
       --timescale 1ns/1ps --x-initial-edge -DFUNCTIONAL \
       --top-module $bench -Mdir $BUILD/${bench}_obj -o $bench \
       tb/models/kit_models.vlt $COMMON ${UNITS[$unit]} tb/unit/$bench.sv $KIT \
       > $BUILD/${bench}_build.log 2>&1; then
    grep -E "%Error" $BUILD/${bench}_build.log | head -20
    echo "== $bench: build failed"
    failed=$((failed + 1))
    continue
  fi
  echo "== $bench: running"
  if $BUILD/${bench}_obj/$bench | tee $BUILD/${bench}.log | grep -v "^- "; then
    if grep -q " 0 failed" $BUILD/${bench}.log; then
      passed=$((passed + 1))
      continue
    fi
  fi
  failed=$((failed + 1))
done

echo "front end benches: $passed passed, $failed failed"
[ $failed -eq 0 ]
