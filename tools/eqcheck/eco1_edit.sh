#!/usr/bin/env bash
# equivalence of ECO 1's edit stage with the synthesis of the patched RTL, driven by tools/eco.mk
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
fail() {
  echo "eco1-edit-equivalence: $*"
  exit 1
}

for file in "$EQ_DATABASE" "$EQ_SYNTHESIS" "$EQ_SLICE_LIB" "$EQ_KIT/fakeram_256x64.lib"; do
  [[ -f $file ]] || fail "$file is missing"
done
[[ -z ${EQ_CHANGE:-} || -f $EQ_CHANGE ]] || fail "$EQ_CHANGE is missing"

# eqcheck refuses paths through links, so every input is taken by its real path
work=$(realpath -m "$EQ_WORK")
database=$(realpath "$EQ_DATABASE")
kit=$(realpath "$EQ_KIT")
slice=$(realpath "$EQ_SLICE_LIB")
pinned="taskset -c $EQ_CPUS"
rm -rf "$work"
mkdir -p "$work/in"

# the edit stage's netlist
EDIT_DATABASE=$database EDIT_NETLIST=$work/in/edit.v \
  $pinned "${LAYPNR:-laypnr}" -threads "$EQ_THREADS" -no_splash -exit flow/dsk_top/eco1_netlist.tcl \
  > "$work/netlist.log" 2>&1 || { tail -5 "$work/netlist.log"; fail "no netlist from $EQ_DATABASE"; }
[[ -s $work/in/edit.v ]] || fail "no netlist from $EQ_DATABASE"
cp "$EQ_SYNTHESIS" "$work/in/synthesis.v"

# the self-test's bad case, applied to the netlist as written
if [[ -n ${EQ_CHANGE:-} ]]; then
  cp "$work/in/edit.v" "$work/edit_as_written.v"
  sed -i -f "$EQ_CHANGE" "$work/in/edit.v"
  if cmp -s "$work/edit_as_written.v" "$work/in/edit.v"; then
    fail "$EQ_CHANGE changes nothing in the netlist"
  fi
  echo "eco1-edit-equivalence: changed by $EQ_CHANGE:"
  diff "$work/edit_as_written.v" "$work/in/edit.v" | grep '^[<>]' || true
fi

# The scan outputs become plain nets on both sides: the layout gates every chain end with
# test_mode, while synthesis ties the top's and takes the slices' straight to the ports.
for netlist in "$work/in/synthesis.v" "$work/in/edit.v"; do
  sed -z -i -e 's/,\s*scan_out\s*);/);/' -e 's/output \[39:0\] scan_out;/wire [39:0] scan_out;/' "$netlist"
  grep -q '^ *wire \[39:0\] scan_out;' "$netlist" || fail "no scan_out port to take off in $netlist"
done

libs=
for flavour in $EQ_FLAVOURS; do
  vt=$(case $flavour in L) echo LVT ;; R) echo RVT ;; SL) echo SLVT ;; esac)
  for group in AO INVBUF OA SEQ SIMPLE; do
    for lib in "$kit"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      [[ -f $lib ]] || fail "no $group library of flavour $vt in $kit"
      libs="$libs'$lib', "
    done
  done
done
libs="$libs'$kit/fakeram_256x64.lib', '$slice'"
scan_in=$(for bit in $(seq 0 39); do printf "'scan_in[%d]': 0, " "$bit"; done)
sed -e "s|@LIBERTY@|$libs|" -e "s|@THREADS@|$EQ_THREADS|" -e "s|@SCAN_IN@|${scan_in%, }|" \
  tools/eqcheck/dsk_top_eco1_edit.yaml > "$work/job.yaml"

# only exit 0 with its verdict line passes; 1 is a difference, anything else no answer
status=0
(cd "$work" && $pinned "${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1) || status=$?
verdict=$(grep -o 'Verdict: [A-Z_ -]* (exit [0-9]*)' "$work/run.log" | tail -1 || true)
[[ -n $verdict ]] || { tail -3 "$work/run.log"; fail "no verdict from the checker (exit $status)"; }
echo "eco1-edit-equivalence: $verdict"
case $status in
  0)
    [[ $verdict == "Verdict: EQUIVALENT (exit 0)" ]] || fail "exit 0 with an unexpected verdict"
    echo "eco1-edit-equivalence: the edit stage equals the synthesis of the patched RTL"
    ;;
  1)
    grep -h 'Found difference\|diagnosis' "$work/run.log" | sed 's/^.*\[eqcheck\] /  /' | cut -c1-300 | head -10
    fail "the edit stage differs from the synthesis of the patched RTL"
    ;;
  *)
    tail -3 "$work/run.log"
    fail "the check gave no answer (exit $status)"
    ;;
esac
