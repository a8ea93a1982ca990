#!/bin/bash
set -u

if [ $# -ne 6 ]; then
  echo "usage: $0 OUT CLUSTER_NETLIST TILE_NETLIST CLUSTER_SPEF TILE_SPEF BUDGETS"
  echo "Each SPEF path holds the word CORNER, which stands for slow and fast, or SS and FF with FLAT_SPEF_NAMES=kit."
  exit 2
fi
if [ -z "${STA:-}" ]; then
  echo "FAIL: STA is not set (the timer's command, as tools/tools.mk gives it)"
  exit 1
fi
out=$1
export FLAT_CLUSTER_NETLIST=$2 FLAT_TILE_NETLIST=$3 FLAT_CLUSTER_SPEF=$4 FLAT_TILE_SPEF=$5 FLAT_BUDGETS=$6
export FLAT_OUT=$out FLAT_SDC=${FLAT_SDC:-constraints/cluster_MODE.sdc}
export FC_PLATFORM=${FC_PLATFORM:-$FLOW_HOME/platforms/asap7}
script=$(dirname "$0")/flat_timing.tcl

# INPUTS
missing=0
for file in "$2" "$3" "$6"; do
  [ -f "$file" ] || { echo "FAIL: missing $file"; missing=1; }
done
for corner in slow fast; do
  spef_corner=$corner
  if [ "${FLAT_SPEF_NAMES:-}" = kit ]; then spef_corner=$([ $corner = slow ] && echo SS || echo FF); fi
  for file in "${4//CORNER/$spef_corner}" "${5//CORNER/$spef_corner}"; do
    [ -f "$file" ] || { echo "FAIL: missing $file"; missing=1; }
  done
done
[ $missing = 0 ] || exit 1
mkdir -p "$out"

# ONE SESSION FOR EACH MODE AND CORNER
status=0
for mode in func shift; do
  [ -f "${FLAT_SDC//MODE/$mode}" ] || { echo "FAIL: missing ${FLAT_SDC//MODE/$mode}"; status=1; continue; }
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
  echo "PASS: flat timing, clock tree and tile port budgets"
else
  echo "FAIL: flat timing, see $out"
fi
exit $status
