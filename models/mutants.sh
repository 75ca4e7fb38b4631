#!/bin/sh
# Weakened models, each of which must fail with the property named
set -u
cd "$(dirname "$0")/.."

BUILD=build/models/mutants
mkdir -p $BUILD
status=0

check() {
  model=$1
  from=$2
  to=$3
  expect=$4
  name=$model-$(echo "$to" | tr -c 'A-Za-z0-9\n' '_' | tr 'A-Z' 'a-z')
  sed "s/$from/$to/" models/$model.m > $BUILD/$name.m
  if cmp -s models/$model.m $BUILD/$name.m; then
    echo "== $name: '$from' not found in the model"
    status=1
    return
  fi
  echo "== $name: checking"
  rumur --threads 4 --pack-state off --deadlock-detection stuck --output $BUILD/$name.c $BUILD/$name.m || exit 1
  cc -O2 -mcx16 -o $BUILD/$name $BUILD/$name.c -lpthread || exit 1
  if timeout 600 $BUILD/$name > $BUILD/$name.log 2>&1; then
    echo "== $name: passed, but must fail"
    status=1
  elif grep -Eq "$expect" $BUILD/$name.log; then
    echo "== $name: fails as it must ($expect)"
  else
    echo "== $name: fails, but not with '$expect'"
    grep -A2 "error trace" $BUILD/$name.log
    status=1
  fi
}

# Frame buffer protocol
check frame_buffers "EARLY_RELEASE: true" "EARLY_RELEASE: false" "waiting frame overwritten"
check frame_buffers "LATE_CORRECTION: true" "LATE_CORRECTION: false" "waiting frame overwritten"
check frame_buffers "READ_LEAD: 7;" "READ_LEAD: 6;" "waiting frame overwritten"
check frame_buffers "WINDOW: 2;" "WINDOW: 1;" "steady sender drops or repeats twice"

# Pointer pipeline
check pointer_pipeline "STALL: true" "STALL: false" "the decision mixes the orders"
# The threads decide which of the two properties fails first
check pointer_pipeline "START_GUARD: true" "START_GUARD: false" "the scheduler reads only the shown frame|writer takes the buffer being read"
check pointer_pipeline "PUSH_BUSY: true" "PUSH_BUSY: false" "stale write work at enable"
check pointer_pipeline "OVERWRITE_COUNT: true" "OVERWRITE_COUNT: false" "the decision finds no frame of its rank"
# An overwrite count that stops at 1 shows only with two overwrites between Fetch and Apply
check pointer_pipeline "old_pointers\[g\].overwrites < 3" "old_pointers[g].overwrites < 1" "the decision finds no frame of its rank"

exit $status
