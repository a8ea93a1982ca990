#!/bin/bash
set -u

if [ $# -ne 5 ]; then
  echo "usage: $0 LEVEL STAGE ROUTER_REPORT FUNC_SDC SHIFT_SDC"
  echo "Times build/LEVEL/STAGE.odb in each mode at both corners and reads the router's report."
  exit 2
fi
if [ -z "${STA:-}" ]; then
  echo "FAIL: STA is not set (the router's command, as tools/tools.mk gives it)"
  exit 1
fi
level=$1
stage=$2
export GATE_LEVEL=$level GATE_STAGE=$stage GATE_DRC=$3
export GATE_DB=${GATE_DB:-build/$level/$stage.odb}
export GATE_PENDING=${GATE_PENDING:-signoff/pending}
reports=${GATE_REPORTS:-build/$level/reports/$stage}
logs=${GATE_LOGS:-build/$level/logs}
mkdir -p "$reports" "$logs"

# ONE SESSION FOR EACH MODE
status=0
for mode in func shift; do
  sdc=$4
  [ $mode = shift ] && sdc=$5
  report=$reports/gate_$mode.txt
  log=$logs/${stage}_gate_$mode.log
  rm -f "$report"
  if [ ! -f "$sdc" ]; then
    echo "FAIL: missing $sdc"
    status=1
    continue
  fi
  GATE_MODE=$mode GATE_SDC=$sdc GATE_REPORT=$report $STA -log "$log" "$(dirname "$0")/stage_gate.tcl" > /dev/null 2>&1
  if [ ! -f "$report" ] || ! grep -q '^gate: \(pass\|fail\)' "$report"; then
    echo "FAIL: $level $stage $mode did not finish, see $log"
    grep -E '^(Error|\[ERROR)' "$log" | head -5
    status=1
    continue
  fi
  grep -v '^gate: pass$' "$report"
  grep -qx 'gate: pass' "$report" || status=1
done

if [ $status = 0 ]; then
  echo "PASS: $level $stage, no router violation or negative slack that $GATE_PENDING does not list"
else
  echo "FAIL: $level $stage, see $reports/gate_func.txt and gate_shift.txt"
fi
exit $status
