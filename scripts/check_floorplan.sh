#!/bin/sh
# Floorplan and scan check of a placed database

set -e
placed=${1:?usage: check_floorplan.sh PLACED_ODB [START_ODB]}

# Take the start of placement from the power grid database beside the placed one
start=${2:-$(dirname "$placed")/6_pdn.odb}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
status=0
for check in start placed; do
  if [ $check = start ]; then odb=$start; else odb=$placed; fi
  echo "check_floorplan: checking $odb"
  FSYNC_CHECK=$check FSYNC_ODB=$odb openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl \
    > "$odb.check_$check.log" 2>&1 || status=1
  grep -h "^check_floorplan\|^Error" "$odb.check_$check.log" || true
done
exit $status
