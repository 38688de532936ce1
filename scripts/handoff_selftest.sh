#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
root=$PWD
work=${1:?give the scratch folder}
build=$(realpath "${2:-build}")
cases=tests/cases/handoff_cases.tsv
mkdir -p "$work"
work=$(realpath "$work")

# scratch_tree FOLDER: links to every input of the assembly, and copies of the pin orders
scratch_tree() {
  local folder=$1 level top
  rm -rf "${folder:?}"
  mkdir -p "$folder/views"
  for level in dsk_slice dsk_top dsk_top_eco1 dsk_slice_spares dsk_top_spares dsk_top_eco2; do
    [ -d "$build/$level/final" ] && [ -d "$build/$level/views" ] || return 1
    mkdir -p "$folder/build/$level"
    cp -rs "$build/$level/final" "$build/$level/views" "$folder/build/$level/" || return 1
    ln -s "$build/$level/views.stamp" "$folder/build/$level/views.stamp"
  done
  cp views/dsk_slice_pins.tsv views/dsk_top_pins.tsv "$folder/views/"
  # each top's copies of the slice views that it was built on
  for top in dsk_top dsk_top_spares; do
    cp -rs "$build/$top/slice" "$folder/build/$top/" || return 1
  done
  cp -rs "$build/handoff_sdc" "$folder/build/" || return 1
  ln -s "$build/kit" "$folder/build/kit"
}

# assemble FOLDER: the assembly target on the scratch tree
assemble() {
  make --no-print-directory -C "$root" handoff-files HANDOFF_DIR="$1/handoff" HANDOFF_BUILD="$1/build" \
    HANDOFF_PIN_ORDERS="$1/views" > "$1/handoff.log" 2>&1
}

scratch_tree "$work/clean" || { echo "handoff-selftest: no final files or views of both levels, both ECO tops and both spare levels in $build"; exit 1; }
if ! assemble "$work/clean"; then
  grep -e '^FAIL' -e '^handoff:' "$work/clean/handoff.log"
  echo "handoff-selftest: the undamaged set fails, so no case can show its own fault"
  exit 1
fi
echo "clean: passes"
rm -rf "$work/clean/handoff"

# each case damages one input of its own tree, and must fail on the item that it names
failed=0
while IFS=$'\t' read -r name input damage item; do
  [ "$name" = case ] && continue
  folder=$work/$name
  scratch_tree "$folder"
  target=$folder/$input
  if [ "$damage" = remove ]; then
    rm "$target" || { echo "$name: no $input to remove"; failed=1; continue; }
  else
    # 'copy FILE' puts a copy of another input of the tree in place of the case's input
    if [[ $damage == "copy "* ]]; then
      cp --remove-destination "$(readlink -f "$folder/${damage#copy }")" "$target"
    else
      cp --remove-destination "$(readlink -f "$target")" "$target" && sed -i -e "$damage" "$target"
    fi
    if cmp -s "$target" "$(readlink -f "$work/clean/$input")"; then
      echo "$name: the damage leaves $input as it was"
      failed=1
      continue
    fi
  fi
  if assemble "$folder"; then
    echo "$name: not caught, the assembly passed"
    failed=1
  elif grep -q -e "^FAIL $item" "$folder/handoff.log"; then
    echo "$name: caught: $(grep -m 1 -e "^FAIL $item" "$folder/handoff.log" | cut -c 1-160)"
  else
    grep -e '^FAIL' "$folder/handoff.log" | cut -c 1-160
    echo "$name: failed, but not on $item"
    failed=1
  fi
  [ -f "$folder/handoff/MANIFEST.tsv" ] && { echo "$name: a manifest was written for a failing set"; failed=1; }
  rm -rf "$folder/handoff"
done < "$cases"

[ $failed -eq 0 ] && echo "handoff-selftest: every case caught"
exit $failed
