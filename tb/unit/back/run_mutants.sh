#!/bin/bash
# Each mutant must make its unit testbench fail.
set -uo pipefail
cd "$(dirname "$0")/../../.."
root=${BUILD:-build/back}/mutants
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

mutant forward_e run_scatter.sh fc_scatter_bank.sv 's/b_take_e     <= d_write .*/b_take_e     <= 1'"'"'b0;/'
mutant forward_order run_scatter.sh fc_scatter_bank.sv 's/ \& ~(c_valid \& (c_addr == a_addr));/;/'
mutant forward_d run_scatter.sh fc_scatter_bank.sv 's/assign c_old = c_from_d ? d_record : c_stored;/assign c_old = c_stored;/'
mutant readout_adds run_scatter.sh fc_scatter.sv "0,/request_operand\[b\] = '0;/s//request_operand[b] = wr_data[95:0];/"
mutant s_floor run_lane.sh fc_lane.sv 's/s_next = S_FLOOR;/s_next = -18'"'"'sd131072;/'
mutant g_rounding run_lane.sh fc_lane.sv '0,/tj_val, 16'"'"'hffff}/s//tj_val, 16'"'"'h0000}/'
mutant f_rounding run_lane.sh fc_lane.sv 's/FORCE_ROUNDING = 36'"'"'d1023;/FORCE_ROUNDING = 36'"'"'d0;/'
mutant booth_sign run_lane.sh fc_mul18.sv 's/row\[0\]\[20\] = ~digit_row\[0\]\[18\];/row[0][20] = digit_row[0][18];/'
mutant interval run_lane.sh fc_lane.sv 's/~accept \& ~live\[0\] \& ~live\[1\]/~accept \& ~live[0]/'
mutant credits run_lane.sh fc_lane.sv 's/(credits_issued >= CREDIT_BITS'"'"'(2))/(credits_issued >= CREDIT_BITS'"'"'(1))/'

echo "$failures mutants not caught"
[ "$failures" -eq 0 ]
