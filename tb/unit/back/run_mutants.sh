#!/bin/bash
# Each mutant must make its unit testbench fail.
set -uo pipefail
cd "$(dirname "$0")/../../.."
root=build/back/mutants
failures=0

mutant() {
  local name=$1 bench=$2 file=$3 pattern=$4
  local dir=$root/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp rtl/tile/*.sv "$dir/"
  sed -i "$pattern" "$dir/$file"
  if cmp -s "rtl/tile/$file" "$dir/$file"; then
    echo "MUTANT $name: pattern matched nothing"
    failures=$((failures + 1))
    return
  fi
  if TILE_RTL=$dir OUT=$dir/build "tb/unit/back/$bench" > "$dir/run.log" 2>&1; then
    echo "MUTANT $name: survived"
    failures=$((failures + 1))
  else
    echo "MUTANT $name: caught ($(grep -m1 -i error "$dir/run.log"))"
  fi
}

mutant forward_f run_scatter.sh fc_scatter_bank.sv 's/c_from_f <= e_write & (e_addr == b_addr);/c_from_f <= 1'"'"'b0;/'
mutant forward_order run_scatter.sh fc_scatter_bank.sv 's/if (c_from_d) begin/if (c_from_d \&\& !c_from_e) begin/'
mutant readout_adds run_scatter.sh fc_scatter.sv "0,/request_operand\[b\] = '0;/s//request_operand[b] = wr_data[95:0];/"
mutant s_floor run_lane.sh fc_lane.sv 's/(dot_scaled < -22'"'"'sd131072) ? S_FLOOR : //'
mutant interval run_lane.sh fc_lane.sv 's/~accept \& ~live\[0\] \& ~live\[1\]/~accept \& ~live[0]/'
mutant credits run_lane.sh fc_lane.sv 's/(credits_next >= CREDIT_BITS'"'"'(2))/(credits_next >= CREDIT_BITS'"'"'(1))/'

echo "$failures mutants not caught"
[ "$failures" -eq 0 ]
