#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}
work=${1:-build/gds_layers_selftest}
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# layouts
for kind in start metal poly macro; do
    "$python" tests/cases/gds_layers_gds.py "$work/$kind.gds" $([ $kind = start ] || echo --move $kind) || exit 1
done

# expect pass|fail ITEM NAME SECOND [OPTION...]: the start layout against SECOND
expect() {
    local want=$1 item=$2 name=$3 second=$4
    shift 4
    local output status
    output=$("$python" scripts/gds_layers.py "$work/start.gds" "$second" --macro mini_macro \
        -o "$work/$name.tsv" "$@" 2>&1)
    status=$?
    if [ "$want" = pass ] && [ $status -eq 0 ]; then
        echo "ok $name passes"
        passed=$((passed + 1))
    elif [ "$want" = fail ] && [ $status -ne 0 ] && grep -q "^FAIL gds layers $item" <<<"$output"; then
        echo "ok $name fails on $item"
        passed=$((passed + 1))
    else
        echo "not ok $name, expected to $want${item:+ on $item}, exit $status:"
        sed 's/^/    /' <<<"$output"
        failed=$((failed + 1))
    fi
}

# changed_layers NAME WANTED: the layers that the table marks changed, as layer/datatype
changed_layers() {
    local found
    found=$(awk -F '\t' 'NR > 1 && $9 == "yes" { printf "%s%s/%s", sep, $1, $2; sep = " " }' "$work/$1.tsv")
    if [ "$found" = "$2" ]; then
        echo "ok $1 lists ${2:-no layer} as changed"
        passed=$((passed + 1))
    else
        echo "not ok $1 lists '${found}' as changed, not '$2'"
        failed=$((failed + 1))
    fi
}

expect pass "" same "$work/start.gds"
changed_layers same ""
expect pass "" metal_moved "$work/metal.gds"
changed_layers metal_moved "20/0"
expect fail "base: 1 base layers differ: 7/0 Gate" poly_moved "$work/poly.gds"
changed_layers poly_moved "7/0"
expect pass "" poly_moved_allowed "$work/poly.gds" --allow-base
expect fail "macros: mini_macro differs on 20/0" macro_changed "$work/macro.gds"
expect fail "input: no layer map" no_layer_map "$work/metal.gds" --layer-map "$work/missing.lyp"
expect fail "input: $work/missing.gds: not found" missing_layout "$work/missing.gds"

echo "gds layers: $passed passed, $failed failed"
[ $failed -eq 0 ]
