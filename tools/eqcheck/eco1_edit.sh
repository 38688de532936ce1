#!/usr/bin/env bash
# equivalence of ECO 1's edit stage with the synthesis of the patched RTL, driven by tools/eco.mk
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
label=${EQ_LABEL:-eco1-edit-equivalence}
job_template=${EQ_JOB:-tools/eqcheck/dsk_top_eco1_edit.yaml}
fail() {
  echo "$label: $*"
  exit 1
}

for file in "$EQ_DATABASE" "$EQ_SYNTHESIS" "$EQ_SLICE_LIB" "$EQ_KIT/fakeram_256x64.lib" "$job_template"; do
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

# spares that a change takes as registers get the names that synthesis gives those registers,
# so that registers pair one to one
if [[ -n ${EQ_RENAME:-} ]]; then
  "${PYTHON:-python3}" - "$EQ_RENAME" "$work/in/synthesis.v" "$work/in/edit.v" "$label" <<'RENAME' || fail "the renaming failed"
import re, sys
pairs, synthesis, edit, label = sys.argv[1:]
golden = open(synthesis).read()
text = open(edit).read()
for line in open(pairs):
    spare, register = line.split()
    found = re.search(r"\\" + re.escape(register) + r"(\$\w+)?(?= )", golden)
    if not found:
        sys.exit(f"{label}: no register {register} in the synthesis")
    text, count = re.subn(r"^(\s*\w+ )" + re.escape(spare) + r" \(", lambda m: m.group(1) + found.group(0) + " (", text, flags=re.M)
    if count != 1:
        sys.exit(f"{label}: {count} cells named {spare} in the edit stage's netlist")
    print(f"{label}: {spare} compared as {found.group(0)[1:]}")

# flip-flops and clock gates still in spare state (output unconnected) hold no state that
# anything reads, and would stand unpaired
cell = re.compile(r"^\s*(SDFH\w+|ICG\w+) (spare_\w+) \((.*?)\);\n", re.M | re.S)
left = [m for m in cell.finditer(text) if not re.search(r"\.(QN|GCLK)\(\s*\S", m.group(3))]
text = cell.sub(lambda m: "" if m in left or (not re.search(r"\.(QN|GCLK)\(\s*\S", m.group(3))) else m.group(0), text)
print(f"{label}: {len(left)} flip-flops and clock gates in spare state left out")
open(edit, "w").write(text)
RENAME
fi

# the self-test's bad case, applied to the netlist as written
if [[ -n ${EQ_CHANGE:-} ]]; then
  cp "$work/in/edit.v" "$work/edit_as_written.v"
  sed -i -f "$EQ_CHANGE" "$work/in/edit.v"
  if cmp -s "$work/edit_as_written.v" "$work/in/edit.v"; then
    fail "$EQ_CHANGE changes nothing in the netlist"
  fi
  echo "$label: changed by $EQ_CHANGE:"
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
  "$job_template" > "$work/job.yaml"

# only exit 0 with its verdict line passes; 1 is a difference, anything else no answer
status=0
(cd "$work" && $pinned "${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1) || status=$?
verdict=$(grep -o 'Verdict: [A-Z_ -]* (exit [0-9]*)' "$work/run.log" | tail -1 || true)
[[ -n $verdict ]] || { tail -3 "$work/run.log"; fail "no verdict from the checker (exit $status)"; }
echo "$label: $verdict"
case $status in
  0)
    [[ $verdict == "Verdict: EQUIVALENT (exit 0)" ]] || fail "exit 0 with an unexpected verdict"
    echo "$label: the edit stage equals the synthesis of the patched RTL"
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
