#!/bin/bash
# Unit benches of the lanes, the scatter and the tile, then the mutants.
set -uo pipefail
cd "$(dirname "$0")"
passed=0
failed=0
for bench in run_lane.sh run_scatter.sh run_tile_smoke.sh run_mutants.sh; do
  if "./$bench" > /dev/null 2>&1; then
    echo "PASS $bench"
    passed=$((passed + 1))
  else
    echo "FAIL $bench"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
