#!/usr/bin/env bash
# Copy the ASAP7 platform to build/kit/asap7 without the withdrawn register file.
# The copy is made again only when the platform's content differs from the last copy.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
kit_dir=$root/build/kit/asap7
stamp=$root/build/kit/asap7.source
withdrawn=fakeregfile_128x64

# content of the platform, links included
content_hash() {
  (
    cd "$1"
    find . -type f -print0 | sort -z | xargs -0 sha256sum
    find . -type l -printf '%p -> %l\n' | sort
  ) | sha256sum | cut -d' ' -f1
}

wanted=$(content_hash "$source_dir")
if [[ -d $kit_dir && -f $stamp && $(cat "$stamp") == "$wanted" ]]; then
  echo "kit: $kit_dir is up to date"
  exit 0
fi

mkdir -p "$root/build/kit"
staging=$(mktemp -d "$root/build/kit/asap7.XXXXXX")
trap 'rm -rf "$staging"' EXIT
cp -a "$source_dir/." "$staging/"

# withdrawn macro: views first, then every file that still names it
find "$staging" -name "*$withdrawn*" -print -exec rm -f {} +
while IFS= read -r file; do
  echo "kit: removing lines that name $withdrawn from ${file#"$staging"/}"
  sed -i "/$withdrawn/d" "$file"
done < <(grep -rlI -- "$withdrawn" "$staging" || true)
while IFS= read -r file; do
  if zcat "$file" | grep -q -- "$withdrawn"; then
    echo "kit: ${file#"$staging"/} names $withdrawn inside" >&2
    exit 1
  fi
done < <(find "$staging" -name '*.gz' -type f)

rm -rf "$kit_dir"
chmod 755 "$staging"
mv "$staging" "$kit_dir"
trap - EXIT
echo "$wanted" > "$stamp"
echo "kit: copied $source_dir to $kit_dir"
