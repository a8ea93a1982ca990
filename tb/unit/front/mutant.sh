#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/front/mutant
mkdir -p "$work"

# A center that retires without waiting for its outstanding triplets must fail the stall test.
sed "/& (outstanding\[retire_pointer\] == '0)/d" "$root/rtl/tile/fc_center_ring.sv" > "$work/fc_center_ring.sv"
if cmp -s "$root/rtl/tile/fc_center_ring.sv" "$work/fc_center_ring.sv"; then
  echo "mutation not applied"
  exit 1
fi

if BUILD_DIR=$work/sim RING_FILE=$work/fc_center_ring.sv TESTS=stall "$root/tb/unit/front/run.sh" > "$work/run.log" 2>&1; then
  echo "mutant survived"
  exit 1
fi
grep -m3 "^ERROR" "$work/sim/stall.log"
echo "mutant caught"
