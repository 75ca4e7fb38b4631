#!/bin/bash
# Frame pointer manager unit testbench
set -u
cd "$(dirname "$0")/../.."

BUILD=build/unit/frame_pointers
mkdir -p $BUILD

echo "== frame_pointers_tb: building"
if ! verilator --binary --timing -j ${JOBS:-4} -Wno-fatal -Wno-lint -Wno-style --assert \
     --timescale 1ns/1ps --x-initial-edge --top-module frame_pointers_tb \
     -Mdir $BUILD/obj -o frame_pointers_tb \
     rtl/fsync_pkg.sv rtl/fsync_frame_pointers_flow.sv rtl/fsync_frame_pointers.sv \
     tb/unit/frame_pointers_tb.sv > $BUILD/build.log 2>&1; then
  grep -E "%Error" $BUILD/build.log | head -20
  echo "== frame_pointers_tb: build failed"
  exit 1
fi

echo "== frame_pointers_tb: running"
$BUILD/obj/frame_pointers_tb | tee $BUILD/run.log | grep -v "^- [SV]"
grep -q "frame pointer bench: [0-9]* passed, 0 failed" $BUILD/run.log
