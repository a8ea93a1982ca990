#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/spine/mutants

mutants=(
  "fc_merge.sv@s/(left_in_kind > 11'd16) ? 5'd16/(left_in_kind > 11'd15) ? 5'd15/@packets of 15 records"
  "fc_inbound.sv@s/initial_due \& ~pop/initial_due/@an initial credit lost under a pop"
  "fc_inbound.sv@s/assign pop = buffer_ready \& ~hold;/assign pop = buffer_ready;/@no hold"
  "fc_gate_ctrl.sv@s/IDLE_CYCLES = 4'd8/IDLE_CYCLES = 4'd5/@gate closes after five idle cycles"
  "fc_gate_ctrl.sv@s/ | load_request\[t\]//@gate opened by the bus alone"
  "fc_merge.sv@s/ \& ~to_halo \& bus_idle;/ \& ~to_halo;/@home readout before the adds land"
  "fc_sequencer.sv@s/start_in \& hold \& bus_idle/start_in \& hold/@compute before the broadcast is empty"
  "fc_regfile.sv@s/acknowledge    <= request_sync;/acknowledge    <= 1'b0;/@acknowledge cleared in reset"
)

caught=0
missed=0
for entry in "${mutants[@]}"; do
  IFS='@' read -r file edit name <<< "$entry"
  dir=$work/$(echo "$name" | tr ' ' '_')
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/spine/*.sv "$dir/rtl/"
  sed -i "$edit" "$dir/rtl/$file"
  if cmp -s "$root/rtl/spine/$file" "$dir/rtl/$file"; then
    echo "NOT APPLIED: $name"
    missed=$((missed + 1))
    continue
  fi
  if RTL_DIR=$dir/rtl BUILD_DIR=$dir/build "$root/tb/unit/spine/run.sh" > "$dir/log.txt" 2>&1; then
    echo "MISSED: $name"
    missed=$((missed + 1))
  else
    echo "caught: $name ($(grep -m1 FAIL "$dir/log.txt"))"
    caught=$((caught + 1))
  fi
done

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
