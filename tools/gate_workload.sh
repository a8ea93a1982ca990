#!/bin/bash
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 WORK CLUSTER_NETLIST TILE_NETLIST (from the project root)"
  exit 1
fi
for netlist in "$2" "$3"; do
  [ -f "$netlist" ] || { echo "FAIL: missing $netlist"; exit 1; }
done
work=$1
cluster=$(realpath "$2")
tile=$(realpath "$3")
root=$(pwd)
mkdir -p "$work"
rm -f "$work"/workload.log "$work"/*.saif "$work"/*.saif.part

# CELL MODELS AND SOURCES
python3 -c 'import sys; sys.path.insert(0, "scripts"); import gate_sim; gate_sim.cell_models(sys.argv[2:], sys.argv[1])' \
  "$work/cells.v" "$cluster" "$tile"
cat > "$work/files.f" <<LIST
$root/rtl/lib/fc_pkg.sv
$cluster
$tile
$(realpath "$work/cells.v")
$root/tb/macros/fakeram_256x128.v
$root/tb/macros/fakeram_256x64.v
$root/tb/macros/fakeregfile_128x64.v
$root/tb/tb_cluster.sv
LIST

# WHOLE RUN
# The kit's cell models carry zero delays, so their timing checks are left out.
simulate() {
  poppy sim -f "$work/files.f" --top tb_cluster -nospecify --threads 1 +test=workload "$@"
}
if ! simulate > "$work/workload.log" 2>&1; then
  grep -v warning "$work/workload.log" | tail -20
  echo "FAIL: the gate-level workload run failed, see $work/workload.log"
  exit 1
fi
grep -E '^(step|FIGURE|BENCH)' "$work/workload.log"
if ! grep -q '^BENCH PASS' "$work/workload.log"; then
  echo "FAIL: no BENCH PASS in $work/workload.log"
  exit 1
fi

# WINDOWS
# Each window is run again up to its end, with activity counted from its start, in ps.
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { printf "%d\n", $3 * 1000 + 0.5 }' "$work/workload.log"
}
pids=()
for window in idle full; do
  from=$(figure ${window}_from_ns)
  to=$(figure ${window}_to_ns)
  if [ -z "$from" ] || [ -z "$to" ]; then
    echo "FAIL: no $window window in $work/workload.log"
    exit 1
  fi
  # The run stops at the window's end without a verdict, so its exit status is not read.
  simulate --activity "$work/$window.saif.part" --activity-scope tb_cluster.dut --activity-from "$from" -timeout "$to" \
    > "$work/$window.log" 2>&1 &
  pids+=($!)
done
wait "${pids[@]}" || true
for window in idle full; do
  if ! grep -q '^(DURATION' "$work/$window.saif.part" 2>/dev/null; then
    echo "FAIL: no activity of the $window window, see $work/$window.log"
    exit 1
  fi
done
for window in idle full; do
  mv "$work/$window.saif.part" "$work/$window.saif"
  grep '^(DURATION' "$work/$window.saif" | sed "s/^/$window /"
done
