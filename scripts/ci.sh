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
# The 1.6 GHz grade runs the same RTL and bench, so only its configurations and design files are read here.
step tile_1600-design signoff run signoff/tile_1600.toml -j 4 --only lock,design --out build/ci/signoff-tile_1600
step cluster_1600-design signoff run signoff/cluster_1600.toml -j 4 --only lock,design --out build/ci/signoff-cluster_1600

# CREDIT OVERRUN ECO: the patched copy of the RTL and tests, its bench, coverage and unit bench
step eco-source make --no-print-directory eco-source
step cluster_eco1-bench signoff run signoff/cluster_eco1.toml -j 4 --only lock,design,bench,coverage \
  --out build/ci/signoff-cluster_eco1
step cluster_1600_eco1-design signoff run signoff/cluster_1600_eco1.toml -j 4 --only lock,design \
  --out build/ci/signoff-cluster_1600_eco1
step eco-unit make --no-print-directory eco-unit

# RESET ECO: the copy with both patches, its bench and coverage
step reset-source make --no-print-directory reset-source
step cluster_eco3-bench signoff run signoff/cluster_eco3.toml -j 4 --only lock,design,bench,coverage \
  --out build/ci/signoff-cluster_eco3
step cluster_1600_eco3-design signoff run signoff/cluster_1600_eco3.toml -j 4 --only lock,design \
  --out build/ci/signoff-cluster_1600_eco3
step reset-bench-checks make --no-print-directory reset-bench-checks
step reset-power-up make --no-print-directory reset-power-up

# MUTANTS, BESIDE THE FLOW
# The mutant runs rebuild the bench for each mutant, so they run in the background while
# the flow takes its four threads.
(
  step tile-mutants signoff run signoff/tile.toml -j 4 --only mutants --out build/ci/mutants-tile
) &
tile_mutants=$!
# The two cluster mutant runs go one after the other: each proof of a cluster mutant takes
# up to 14 GB, and three side by side with the flow ran the machine out of memory.
(
  step cluster-mutants signoff run signoff/cluster.toml -j 4 --only mutants --out build/ci/mutants-cluster
  step cluster_eco1-mutants signoff run signoff/cluster_eco1.toml -j 4 --only mutants --out build/ci/mutants-cluster_eco1
  step cluster_eco3-mutants signoff run signoff/cluster_eco3.toml -j 4 --only mutants --out build/ci/mutants-cluster_eco3
) &
cluster_mutants=$!

# FLOW, CONSTRAINTS, EQUIVALENCE AND FLOORPLAN OF EACH GRADE
early_jobs=()
for grade in 1400 1600; do
  suffix=$([ $grade = 1600 ] && echo _1600 || true)
  tile=tile$suffix
  cluster=cluster$suffix
  step $tile-flow make --no-print-directory $tile
  # The stage gate must fail on planted faults.
  step $tile-gate-probe make --no-print-directory gate-probe-$tile
  step $tile-cells make --no-print-directory cells-$tile
  step $cluster-flow make --no-print-directory $cluster
  step $cluster-cells make --no-print-directory cells-$cluster
  (step $tile-early make --no-print-directory early-$tile) &
  early_jobs+=($!)
  (step $cluster-early make --no-print-directory early-$cluster) &
  early_jobs+=($!)
  step $tile-equiv make --no-print-directory equiv-$tile
  step $cluster-equiv make --no-print-directory equiv-$cluster
  step $cluster-floorplan make --no-print-directory check-floorplan-$tile check-floorplan-$cluster
  step ${cluster}_eco1-flow make --no-print-directory ${cluster}_eco1
  step ${cluster}_eco1-equiv make --no-print-directory equiv-${cluster}_eco1
  step ${cluster}_eco1-floorplan make --no-print-directory check-floorplan-${cluster}_eco1
  # SPARE CELLS: the spare stage through detailed routing, the reach check and wiring
  # comparison, the tile's views against release 1.2's, equivalence and the floorplan.
  for level in ${tile}_eco2 ${cluster}_eco2; do
    step $level-flow make --no-print-directory $level
    step $level-spares make --no-print-directory spares-$level
    step $level-probes make --no-print-directory spares-probe-$level
    step $level-equiv make --no-print-directory equiv-$level
    step $level-floorplan make --no-print-directory check-floorplan-$level
  done
  step ${tile}_eco2-views make --no-print-directory spares-views-${tile}_eco2
  # RESET ECO: the stage through detailed routing on the spare level, equivalence and floorplan
  step ${cluster}_eco3-flow make --no-print-directory ${cluster}_eco3
  step ${cluster}_eco3-equiv make --no-print-directory equiv-${cluster}_eco3
  step ${cluster}_eco3-floorplan make --no-print-directory check-floorplan-${cluster}_eco3
done

wait "${early_jobs[@]}" $tile_mutants $cluster_mutants

passed=$(grep -l '^PASS' "$logs"/*.result | wc -l)
failed=$(grep -l '^FAIL' "$logs"/*.result | wc -l)
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
