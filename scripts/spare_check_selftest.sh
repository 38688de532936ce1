#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}
lef=${1:-build/kit/asap7/lef}
cases=tests/cases
work=build/spare_checks
mkdir -p "$work"
passed=0
failed=0

if [ ! -d "$lef" ]; then
    echo "not ok: no kit LEF folder $lef, run the kit set-up first"
    exit 1
fi

# expect pass|RULE|input NAME ARGUMENTS...
# a bad case must fail on its own rule, and an unreadable input must stop with exit 2
expect() {
    local want=$1 name=$2
    shift 2
    local output status
    output=$("$python" scripts/spare_check.py --lef "$lef" --level dsk_slice "$@" 2>&1)
    status=$?
    if [ "$want" = pass ] && [ $status -eq 0 ] && ! grep -q ": FAIL" <<<"$output"; then
        echo "ok $name passes"
        passed=$((passed + 1))
    elif [ "$want" = input ] && [ $status -eq 2 ] && grep -q "^spare-check dsk_slice input: FAIL" <<<"$output"; then
        echo "ok $name stops on its input"
        passed=$((passed + 1))
    elif [ "$want" != pass ] && [ "$want" != input ] && [ $status -eq 1 ] \
        && grep -q "^spare-check dsk_slice $want: FAIL" <<<"$output"; then
        echo "ok $name fails on $want"
        passed=$((passed + 1))
    else
        echo "not ok $name, expected $want, exit $status:"
        sed 's/^/    /' <<<"$output"
        failed=$((failed + 1))
    fi
}

# the table of cases
while IFS=$'\t' read -r case rule spec; do
    case $case in ''|'#'*) continue ;; esac
    expect "$rule" "$case ($spec)" --def "$cases/$case.def" --start "$cases/spares_start.def" --spec "$spec"
done < $cases/spares_cases.tsv

# the list of the good case
expect pass "spares_good with a list" --def $cases/spares_good.def --start $cases/spares_start.def \
    --spec $cases/spares_spec.json --list "$work/spares_good.tsv"
if [ "$(grep -c '^spare_' "$work/spares_good.tsv")" -ne 64 ]; then
    echo "not ok spares_good list, expected 64 spare cells in $work/spares_good.tsv"
    failed=$((failed + 1))
fi

# a metal-only change on the good case
while IFS=$'\t' read -r case rule; do
    case $case in ''|'#'*) continue ;; esac
    expect "$rule" "$case (after a change)" --after-change --def "$cases/$case.def" --start $cases/spares_good.def \
        --spec $cases/spares_spec.json
done < $cases/spares_eco_cases.tsv

# the list after the change holds the spares left and none in use
expect pass "spares_eco_good with a list" --after-change --def $cases/spares_eco_good.def \
    --start $cases/spares_good.def --spec $cases/spares_spec.json --list "$work/spares_eco_good.tsv"
if [ "$(grep -c '^spare_' "$work/spares_eco_good.tsv")" -ne 60 ] \
    || grep -qE '^spare_r00_(flop0|and0|and1|high0)\s' "$work/spares_eco_good.tsv"; then
    echo "not ok spares_eco_good list, expected the 60 spare cells left in $work/spares_eco_good.tsv"
    failed=$((failed + 1))
fi

# inputs that can't be read
head -n 400 $cases/spares_good.def > "$work/spares_truncated.def"
expect input "truncated layout" --def "$work/spares_truncated.def" --start $cases/spares_start.def \
    --spec $cases/spares_spec.json
sed '/^NETS/,$d' $cases/spares_good.def > "$work/spares_no_nets.def"
expect input "layout cut before its nets" --def "$work/spares_no_nets.def" --start $cases/spares_start.def \
    --spec $cases/spares_spec.json
sed 's/( g19 B )/( g20 B )/' $cases/spares_good.def > "$work/spares_unknown_pin.def"
expect input "net on a pin the cell lacks" --def "$work/spares_unknown_pin.def" --start $cases/spares_start.def \
    --spec $cases/spares_spec.json
expect input "missing layout" --def "$work/missing.def" --start $cases/spares_start.def --spec $cases/spares_spec.json
expect input "missing spec" --def $cases/spares_good.def --start $cases/spares_start.def --spec "$work/missing.json"
expect input "missing start after a change" --after-change --def $cases/spares_eco_good.def \
    --start "$work/missing.def" --spec $cases/spares_spec.json

echo "spare check self-test: $passed cases behave, $failed do not"
[ $failed -eq 0 ]
