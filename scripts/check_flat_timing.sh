#!/bin/bash
set -u

if [ $# -ne 4 ]; then
  echo "usage: $0 OUT CLUSTER_RUN TILE_RUN BUDGETS"
  echo "Each run is a sign-off run folder of the level (build/signoff/LEVEL)."
  echo "FLAT_EXTRA_SDC names a file of constraints read after the cluster's own."
  exit 2
fi
if [ -z "${STA:-}" ]; then
  echo "FAIL: STA is not set (the timer's command, as tools/tools.mk gives it)"
  exit 1
fi
out=$1
export FLAT_OUT=$out FLAT_CLUSTER_RUN=$2 FLAT_TILE_RUN=$3 FLAT_BUDGETS=$4
export FLAT_EXTRA_SDC=${FLAT_EXTRA_SDC:-}
script=$(dirname "$0")/flat_timing.tcl

# INPUTS
# The timer session checks the Liberty files and constraints that the session scripts name.
missing=0
for file in "$4" ${FLAT_EXTRA_SDC:+"$FLAT_EXTRA_SDC"}; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; missing=1; }
done
for run in "$2" "$3"; do
  for file in layout/final.v parasitics/SS.spef parasitics/FF.spef \
      timing/func/SS/sta.tcl timing/func/FF/sta.tcl timing/shift/SS/sta.tcl timing/shift/FF/sta.tcl; do
    [ -f "$run/$file" ] || { echo "FAIL: missing $run/$file"; missing=1; }
  done
done
[ $missing = 0 ] || exit 1
mkdir -p "$out"

# ONE SESSION FOR EACH MODE AND CORNER
status=0
for mode in func shift; do
  for corner in slow fast; do
    rm -f "$out/${mode}_$corner.txt"
    FLAT_MODE=$mode FLAT_CORNER=$corner $STA "$script" > "$out/${mode}_$corner.log" 2>&1
    if ! grep -q "^RESULT $mode $corner" "$out/${mode}_$corner.txt" 2>/dev/null; then
      echo "FAIL: $mode $corner did not finish, see $out/${mode}_$corner.log"
      grep -E "^Error|^\[ERROR|error" "$out/${mode}_$corner.log" | head -5
      status=1
      continue
    fi
    grep -v "^RESULT" "$out/${mode}_$corner.txt"
    grep -q "^RESULT $mode $corner PASS" "$out/${mode}_$corner.txt" || status=1
  done
done

if [ $status = 0 ]; then
  echo "PASS: flat timing, clock tree, tile crossings and tile port budgets"
else
  echo "FAIL: flat timing, see $out"
fi
exit $status
