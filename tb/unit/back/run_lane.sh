#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${OUT:-${BUILD:-build/back}/lane}
tile=${TILE_RTL:-rtl/tile}
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal --top-module tb_fc_lane -Mdir "$out" -o sim \
  rtl/lib/fc_pkg.sv "$tile"/fc_mul18.sv "$tile"/fc_update_fifo.sv "$tile"/fc_lane.sv \
  tb/unit/back/tb_fc_lane.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/sim" "+seed=${1:-1}" | tee "$out/run.log"
grep -q '^1 passed, 0 failed' "$out/run.log"
