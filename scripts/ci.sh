#!/bin/bash
set -uo pipefail

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.result

# step NAME COMMAND...: runs the command, logs it and records its result.
step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - started)) s)" | tee "$logs/$name.result"
  else
    echo "FAIL $name ($((SECONDS - started)) s), last lines of $logs/$name.log:" | tee "$logs/$name.result"
    tail -15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# SOURCES AND BENCH
step design-files python3 scripts/design_files.py --check
step tile-bench signoff run signoff/tile.toml -j 4 --only lock,design,bench,coverage --out build/ci/signoff-tile
step cluster-bench signoff run signoff/cluster.toml -j 4 --only lock,design,bench,coverage --out build/ci/signoff-cluster
step bench-checks make --no-print-directory bench-checks

# MUTANTS, BESIDE THE FLOW
# The mutant runs rebuild the bench for each mutant, so they run in the background while
# the flow takes its four threads.
(
  step tile-mutants signoff run signoff/tile.toml -j 4 --only mutants --out build/ci/mutants-tile
) &
tile_mutants=$!
(
  step cluster-mutants signoff run signoff/cluster.toml -j 4 --only mutants --out build/ci/mutants-cluster
) &
cluster_mutants=$!

# FLOW
step tile-flow make --no-print-directory tile
step tile-cells make --no-print-directory cells-tile
step cluster-flow make --no-print-directory cluster
step cluster-cells make --no-print-directory cells-cluster

# CONSTRAINTS, EQUIVALENCE AND FLOORPLAN
(step tile-early make --no-print-directory early-tile) &
tile_early=$!
(step cluster-early make --no-print-directory early-cluster) &
cluster_early=$!
step tile-equiv make --no-print-directory equiv-tile
step cluster-equiv make --no-print-directory equiv-cluster
step floorplan make --no-print-directory check-floorplan

wait $tile_early $cluster_early $tile_mutants $cluster_mutants

passed=$(grep -l '^PASS' "$logs"/*.result | wc -l)
failed=$(grep -l '^FAIL' "$logs"/*.result | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
