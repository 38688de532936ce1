#!/usr/bin/env bash
# equivalence of ECO 1 with release 1.3, driven by tools/eco.mk through the environment
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
cd "$root"
label=${EQ_LABEL:-equivalence-eco1}
export EQ_LABEL=$label

# eqcheck refuses paths through links, so every input is taken by its real path
work=$(realpath -m "$EQ_WORK")
release=$(realpath "$EQ_RELEASE")
patched=$(realpath "$EQ_PATCHED")
kit=$(realpath "$EQ_KIT")
slice=$(realpath "$EQ_SLICE_LIB")
pinned="taskset -c $EQ_CPUS"
for file in "$release/dsk_top.v" "$release/top.f" "$patched/dsk_top.v" "$patched/top.f" "$EQ_EXPECTED"; do
  [[ -f $file ]] || { echo "$label: $file is missing"; exit 1; }
done

rm -rf "$work"
mkdir -p "$work"

libs=
for flavour in $EQ_FLAVOURS; do
  vt=$(case $flavour in L) echo LVT ;; R) echo RVT ;; SL) echo SLVT ;; esac)
  for group in AO INVBUF OA SEQ SIMPLE; do
    for lib in "$kit"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      libs="$libs'$lib', "
    done
  done
done
libs="$libs'$kit/fakeram_256x64.lib', '$slice'"

job() {
  sed -e "s|@LIBERTY@|$libs|" -e "s|@THREADS@|$EQ_THREADS|" "tools/eqcheck/$1"
}

# each netlist against its own RTL
for side in release patched; do
  synth=${!side}
  side_work=$work/$side
  mkdir -p "$side_work/in"
  sources=$(sed -e 's|//.*||' -e 's|#.*||' "$synth/top.f")
  $pinned "${GATESYN:-gatesyn}" ref --top dsk_top --lib "$kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
    --lib "$kit/fakeram_256x64.lib" --lib "$slice" --findings "$side_work/in/findings.txt" \
    -o "$side_work/in/reference.v" $sources > "$side_work/reference.log" 2>&1 ||
    { tail -5 "$side_work/reference.log"; echo "$label: no reference of the $side RTL"; exit 1; }
  cp "$synth/dsk_top.v" "$side_work/in/netlist.v"
  cp -r "$synth/stages" "$side_work/in/stages"
  job dsk_top.yaml > "$side_work/job.yaml"
  (cd "$side_work" && $pinned "${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1) ||
    { tail -3 "$side_work/run.log"; echo "$label: the $side netlist is not proved equal to its RTL"; exit 1; }
  echo "$label: $side: $(grep -o 'Verdict: [A-Z]* (exit [0-9]*)' "$side_work/run.log")"
done

# the two netlists, register by register, then under the relation of equal names
pair=$work/pair
mkdir -p "$pair/in"
cp "$release/dsk_top.v" "$pair/in/release.v"
cp "$patched/dsk_top.v" "$pair/in/patched.v"

# An output port that a change reaches within a few cycles of reset ends the relation run at
# its first difference, before any point is counted. EQ_DROP_PORTS turns such ports into wires
# in both copies; the registers that feed them are still compared, so only ports driven by
# registers through plain gates belong there.
for port in ${EQ_DROP_PORTS:-}; do
  for side in release patched; do
    sed -i -E -e "s/^(\s*)output (\[[0-9]+:[0-9]+\] )?${port};/\1wire \2${port};/" "$pair/in/$side.v"
    "${PYTHON:-python3}" - "$pair/in/$side.v" "$port" <<'PORTS'
import re, sys
path, port = sys.argv[1:]
text = open(path).read()
head, sep, rest = text.partition(");")
new = re.sub(r"(,\s*)" + re.escape(port) + r"\b|\b" + re.escape(port) + r"(\s*,)", "", head, count=1)
if new == head:
    sys.exit(f"no port {port} in {path}")
open(path, "w").write(new + sep + rest)
PORTS
  done
  echo "$label: port $port taken off both netlists for the register comparison"
done
job dsk_top_eco1.yaml > "$pair/job.yaml"
job dsk_top_eco1_open.yaml > "$pair/open.yaml"

# exit 2 is expected here, since the new registers have no partner; the report is judged below
status=0
(cd "$pair" && $pinned "${EQCHECK:-eqcheck}" --config job.yaml > run.log 2>&1) || status=$?
if [[ $status -gt 2 ]]; then
  tail -3 "$pair/run.log"
  echo "$label: the register comparison did not run (exit $status)"
  exit 1
fi
(cd "$pair" && $pinned "${EQCHECK:-eqcheck}" open --config open.yaml open.txt > open.log 2>&1) ||
  { tail -3 "$pair/open.log"; echo "$label: the relation of equal names did not run"; exit 1; }

"${PYTHON:-python3}" tools/eqcheck/open_points.py "$pair/report.json" "$pair/open.log" "$EQ_EXPECTED" "$work/open_points.txt"
