#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=${OUT:-${BUILD:-build/back}/scatter}
tile=${TILE_RTL:-rtl/tile}
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal --top-module tb_fc_scatter -Mdir "$out" -o sim \
  rtl/lib/fc_pkg.sv tb/macros/fakeregfile_128x64.v rtl/lib/fc_rf_128x64.sv \
  "$tile"/fc_scatter_bank.sv "$tile"/fc_scatter.sv \
  tb/unit/back/tb_fc_scatter.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/sim" "+seed=${1:-1}" | tee "$out/run.log"
grep -q '^1 passed, 0 failed' "$out/run.log"
