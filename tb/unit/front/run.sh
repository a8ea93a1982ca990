#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/front/sim}
mkdir -p "$build"
cd "$root"

sources=(
  rtl/lib/fc_pkg.sv
  rtl/lib/fc_sram_256x128.sv
  rtl/lib/fc_sram_256x64.sv
  tb/macros/fakeram_256x128.v
  tb/macros/fakeram_256x64.v
  rtl/tile/fc_prefix_count.sv
  rtl/tile/fc_distance.sv
  rtl/tile/fc_fetch.sv
  rtl/tile/fc_nbr_fifo.sv
  rtl/tile/fc_interp.sv
  rtl/tile/fc_pair.sv
  rtl/tile/fc_staging.sv
  rtl/tile/fc_issue.sv
  rtl/tile/fc_center_ring.sv
  rtl/tile/fc_front.sv
  tb/unit/front/tb_front.sv
)
if [[ -n "${RING_FILE:-}" ]]; then
  sources=("${sources[@]/rtl\/tile\/fc_center_ring.sv/$RING_FILE}")
fi

verilator --binary --timing -j 4 --top-module tb_front -GLANES="${LANES:-2}" -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  -Wno-DECLFILENAME -Mdir "$build/obj" -o tb_front "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

passed=0
failed=0
for test in ${TESTS:-random stall reset crystal}; do
  if "$build/obj/tb_front" +test="$test" +verilator+seed+"${SEED:-1}" ${PLUSARGS:-} | tee "$build/$test.log" | grep -q "^PASS"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "^(STEP|PASS|FAIL|ERROR|FIGURE|  [0-9]|accepted)" "$build/$test.log" | head -30
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
