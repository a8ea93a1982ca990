#!/bin/bash
set -uo pipefail

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - started)) s), last lines of $logs/$name.log:"
    tail -15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# SOURCES AND BENCH
step design-files python3 scripts/design_files.py --check
step tile-bench signoff run signoff/tile.toml -j 4 --only lock,design,bench --out build/ci/signoff-tile
step cluster-bench signoff run signoff/cluster.toml -j 4 --only lock,design,bench --out build/ci/signoff-cluster

# FLOW
step tile-flow make --no-print-directory tile
step tile-cells make --no-print-directory cells-tile
step cluster-flow make --no-print-directory cluster
step cluster-cells make --no-print-directory cells-cluster

# CONSTRAINTS, EQUIVALENCE AND FLOORPLAN
step tile-early make --no-print-directory early-tile
step cluster-early make --no-print-directory early-cluster
step tile-equiv make --no-print-directory equiv-tile
step cluster-equiv make --no-print-directory equiv-cluster
step floorplan make --no-print-directory check-floorplan

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
