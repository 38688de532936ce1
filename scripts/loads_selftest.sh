#!/usr/bin/env bash
# Each case cuts one outside load of the slice's constraints, and the load report on the final
# top must then fail on pins of the cut group and of no other, beyond what it fails on with the
# committed constraints. Constraints it can't read, and parasitics without one of the slices'
# nets, must stop it.
set -u
export LC_ALL=C
cd "$(dirname "$0")/.."
work=build/loads_selftest
rm -rf "$work"
mkdir -p "$work"
caught=0
missed=0

group_of() {
  case $1 in
    cfg_read_data*) echo cfg_read_data ;;
    probe_*) echo "probe_*" ;;
    event_*) echo "event_*" ;;
    egress_*) echo "egress_*" ;;
    scan_out*) echo scan_out ;;
    *) echo others ;;
  esac
}

# run_report NAME SDC_DIR SPEF_DIR: the report's lines in NAME/make.log, its exit status in NAME/status
run_report() {
  local name=$1 sdc_dir=$2 spef_dir=$3
  mkdir -p "$work/$name"
  make --no-print-directory slice-loads LOAD_SDC_DIR="$sdc_dir" LOAD_SPEF_DIR="$spef_dir" \
    LOAD_LOG_DIR="$work/$name" > "$work/$name/make.log" 2>&1
  echo $? > "$work/$name/status"
}

# the failing pins of a run, one "copy/pin" a line
failing_pins() {
  grep "^load: FAIL " "$1/make.log" | sed -e 's/^load: FAIL //' -e 's/[: ].*//' | sort -u
}

# committed constraints and parasitics
run_report committed constraints "$PWD/build/dsk_top/final"
committed=$work/committed
if ! grep -q "^load: .* pins measured" "$committed/make.log" || grep -q "^load: FAIL .*: " "$committed/make.log"; then
  tail -5 "$committed/make.log"
  echo "loads-selftest: the report does not measure every pin with the committed constraints"
  exit 1
fi
over=$(failing_pins "$committed" | wc -l)
if [ "$(cat "$committed/status")" -eq 0 ] && [ "$over" -eq 0 ]; then
  echo "committed: passes, $(grep "pins measured" "$committed/make.log" | sed 's/^load: //')"
elif [ "$(cat "$committed/status")" -ne 0 ] && [ "$over" -gt 0 ]; then
  echo "committed: $over pins of the layout over their limit, which the cases below keep:"
  grep "^load: FAIL " "$committed/make.log" | sed 's/^/  /'
else
  echo "loads-selftest: exit $(cat "$committed/status") with $over pins over their limit on the committed constraints"
  exit 1
fi

# case name, the groups whose pins must fail, and the edit of the constraints
cases=(
  "cfg_read_data|cfg_read_data|s/set_load 35 \[get_ports {cfg_read_data\[\*\] probe_\* event_\*}\]/set_load 35 [get_ports {probe_* event_*}]\nset_load 30 [get_ports {cfg_read_data[*]}]/"
  "probe|probe_*|s/set_load 35 \[get_ports {cfg_read_data\[\*\] probe_\* event_\*}\]/set_load 35 [get_ports {cfg_read_data[*] event_*}]\nset_load 20 [get_ports {probe_*}]/"
  "event|event_*|s/set_load 35 \[get_ports {cfg_read_data\[\*\] probe_\* event_\*}\]/set_load 35 [get_ports {cfg_read_data[*] probe_*}]\nset_load 12 [get_ports {event_*}]/"
  "all_outputs|egress_* scan_out|s/set_load 25 \[all_outputs\]/set_load 10 [all_outputs]/"
  "all_outputs_last|cfg_read_data probe_*|\$a set_load 25 [all_outputs]"
  "scan_out_no_load|scan_out|s/set_load 25 \[all_outputs\]/set_load 25 [get_ports {egress_*}]/"
)

for entry in "${cases[@]}"; do
  IFS='|' read -r name groups edit <<< "$entry"
  mkdir -p "$work/$name"
  sed -e "$edit" constraints/dsk_slice.sdc > "$work/$name/dsk_slice.sdc"
  if cmp -s constraints/dsk_slice.sdc "$work/$name/dsk_slice.sdc"; then
    echo "$name: the edit changed nothing"
    missed=$((missed + 1))
    continue
  fi
  run_report "$name" "$work/$name" "$PWD/build/dsk_top/final"
  new=$(comm -13 <(failing_pins "$committed") <(failing_pins "$work/$name"))
  found=$(while read -r pin; do [ -n "$pin" ] && group_of "${pin#*/}"; done <<< "$new" | sort -u | tr '\n' ' ' | sed 's/ $//')
  expected=$(tr ' ' '\n' <<< "$groups" | sort -u | tr '\n' ' ' | sed 's/ $//')
  if [ "$(cat "$work/$name/status")" -ne 0 ] && [ -n "$new" ] && [ "$found" = "$expected" ] && \
    grep -q "^load: .* pins measured" "$work/$name/make.log"; then
    first=$(head -1 <<< "$new")
    echo "$name: caught, $(grep -c . <<< "$new") more pins failing, in $found; $(grep -m1 -F -e "load: FAIL $first " -e "load: FAIL $first:" "$work/$name/make.log")"
    caught=$((caught + 1))
  else
    echo "$name: not caught (exit $(cat "$work/$name/status")): more pins failing in '${found}', expected '${expected}'"
    missed=$((missed + 1))
  fi
done

# constraints the report can't read: the case name, the edit and the report's message
unread=(
  "rise_load|s/set_load 25 \[all_outputs\]/set_load -rise 25 [all_outputs]/|set_load -rise is not read"
  "no_load|/^set_load /d|no set_load read"
)
for entry in "${unread[@]}"; do
  IFS='|' read -r name edit message <<< "$entry"
  mkdir -p "$work/$name"
  sed -e "$edit" constraints/dsk_slice.sdc > "$work/$name/dsk_slice.sdc"
  run_report "$name" "$work/$name" "$PWD/build/dsk_top/final"
  if [ "$(cat "$work/$name/status")" -ne 0 ] && grep -q "$message" "$work/$name/make.log"; then
    echo "$name: caught, $(grep -m1 -o "load: $message.*" "$work/$name/make.log")"
    caught=$((caught + 1))
  else
    echo "$name: not caught (exit $(cat "$work/$name/status"))"
    missed=$((missed + 1))
  fi
done

# the fast corner's parasitics without the net of one egress pin
name=spef_net
pin="u_slice1/egress_data[0]"
mkdir -p "$work/$name/spef"
net=$(awk -F'\t' -v copy="${pin%%/*}" -v port="${pin#*/}" '$1 == copy && $2 == port { print $3 }' "$committed/slice_loads.tsv")
spef=build/dsk_top/final/dsk_top_fast.spef
id=$(grep -m1 " ${net}\$" "$spef" | cut -d' ' -f1)
awk -v id="${id:-$net}" '$1 == "*D_NET" && $2 == id { skip = 1 } !skip { print } skip && $1 == "*END" { skip = 0 }' \
  "$spef" > "$work/$name/spef/dsk_top_fast.spef"
ln -s "$PWD/build/dsk_top/final/dsk_top_slow.spef" "$PWD/build/dsk_top/final/dsk_top_typical.spef" "$work/$name/spef/"
if [ -z "$net" ] || cmp -s "$spef" "$work/$name/spef/dsk_top_fast.spef"; then
  echo "$name: no D_NET of $pin removed"
  missed=$((missed + 1))
else
  run_report "$name" constraints "$PWD/$work/$name/spef"
  new=$(comm -13 <(failing_pins "$committed") <(failing_pins "$work/$name"))
  if [ "$(cat "$work/$name/status")" -ne 0 ] && [ "$new" = "$pin" ] && \
    grep -q -F "load: FAIL $pin: net $net is not in" "$work/$name/make.log"; then
    echo "$name: caught, $(grep -m1 -F "load: FAIL $pin:" "$work/$name/make.log")"
    caught=$((caught + 1))
  else
    echo "$name: not caught (exit $(cat "$work/$name/status")): '$new'"
    missed=$((missed + 1))
  fi
fi

echo "loads-selftest: $caught caught, $missed not caught"
[ $missed -eq 0 ]
