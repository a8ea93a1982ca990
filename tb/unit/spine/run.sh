#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/spine/unit}
rtl=${RTL_DIR:-$root/rtl/spine}
mkdir -p "$build"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_spine -Mdir "$build/obj" -I"$root/tb/unit/spine" \
  "$root/rtl/lib/fc_pkg.sv" \
  "$root/rtl/lib/fc_clkgate.sv" "$root/rtl/lib/fc_sync.sv" "$root/rtl/lib/fc_reset_sync.sv" \
  "$root/tb/macros/ICGx2_ASAP7_75t_R.v" \
  "$rtl"/fc_*.sv \
  "$root/tb/unit/spine/tile_model.sv" "$root/tb/unit/spine/tb_spine.sv" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/Vtb_spine" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
