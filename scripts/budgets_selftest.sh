#!/usr/bin/env bash
# Each case cuts one allowance of the slice's constraints, and the budget report on the saved
# top must then fail on that group and no other.
set -u
cd "$(dirname "$0")/.."
stage=${BUDGET_STAGE:-final}
work=build/budgets_selftest
rm -rf "$work"
mkdir -p "$work"
caught=0
missed=0

# case name, mode, the group's FAIL text, and the edit of the constraints
cases=(
  "link_max|func|func link max|s/set link_budget {-25 486}/set link_budget {-25 410}/"
  "link_min|func|func link min|s/set link_budget {-25 486}/set link_budget {30 486}/"
  "input_max|func|func to slice max|s/set input_budget {10 420}/set input_budget {10 300}/"
  "input_min|func|func to slice min|s/set input_budget {10 420}/set input_budget {60 420}/"
  "output_max|func|func from slice max|s/set output_budget {-20 375}/set output_budget {-20 250}/"
  "output_min|func|func from slice min|s/set output_budget {-20 375}/set output_budget {40 375}/"
  "egress_max|func|func egress max|s/set egress_budget {-5 550}/set egress_budget {-5 480}/"
  "egress_min|func|func egress min|s/set egress_budget {-5 550}/set egress_budget {40 550}/"
  "scan_in_max|shift|shift scan in max|s/set scan_in_budget \[list 20 \$half_period\]/set scan_in_budget {20 4100}/"
  "scan_in_min|shift|shift scan in min|s/set scan_in_budget \[list 20 \$half_period\]/set scan_in_budget [list 500 \$half_period]/"
  "scan_out_max|shift|shift scan out max|s/set scan_out_budget \[list 35 \$half_period\]/set scan_out_budget {35 4100}/"
  "scan_out_min|shift|shift scan out min|s/set scan_out_budget \[list 35 \$half_period\]/set scan_out_budget [list 500 \$half_period]/"
)

run_case() {
  local name=$1 mode=$2 group=$3 edit=$4
  mkdir -p "$work/$name"
  sed -e "$edit" constraints/dsk_slice.sdc > "$work/$name/dsk_slice.sdc"
  if cmp -s constraints/dsk_slice.sdc "$work/$name/dsk_slice.sdc"; then
    echo "$name: the edit changed nothing" > "$work/$name/result"
    return
  fi
  make --no-print-directory budgets-top BUDGET_STAGE="$stage" BUDGET_MODES="$mode" \
    BUDGET_SDC_DIR="$work/$name" BUDGET_LOG_DIR="$work/$name" > "$work/$name/make.log" 2>&1
  local status=$?
  local fails
  fails=$(grep "^budget: FAIL" "$work/$name/make.log" | sed 's/: [-0-9.]* ps over.*//' | sort -u)
  if [ $status -ne 0 ] && [ "$fails" = "budget: FAIL $group" ]; then
    echo "$name: caught, $(grep "^budget: FAIL" "$work/$name/make.log" | head -1)" > "$work/$name/result"
  else
    echo "$name: not caught (exit $status): ${fails:-no FAIL line}" > "$work/$name/result"
  fi
}

# four cases at a time, each report on one thread
for entry in "${cases[@]}"; do
  IFS='|' read -r name mode group edit <<< "$entry"
  TOP_THREADS=1 run_case "$name" "$mode" "$group" "$edit" &
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do wait -n; done
done
wait

for entry in "${cases[@]}"; do
  IFS='|' read -r name _ <<< "$entry"
  cat "$work/$name/result"
  if grep -q ": caught" "$work/$name/result"; then caught=$((caught + 1)); else missed=$((missed + 1)); fi
done
echo "budgets-selftest: $caught caught, $missed not caught"
[ $missed -eq 0 ]
