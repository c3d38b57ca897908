#!/bin/sh
# =============================================================================
# damage.sh  -  damaged copy of the RTL for a unit bench
# =============================================================================

set -e
script=${1:?sed script}
source_dir=${2:?RTL folder}
copy_dir=${3:?folder of the copy}

# The first line of the script names the file that it damages
target=$(sed -n '1s/^# file: *//p' "$script")
if [ -z "$target" ] || [ ! -f "$source_dir/$target" ]; then
    echo "damage.sh: $script names no file of $source_dir" >&2
    exit 1
fi

rm -rf "$copy_dir"
mkdir -p "$copy_dir"
cp "$source_dir"/*.sv "$copy_dir/"
sed -f "$script" "$source_dir/$target" > "$copy_dir/$target"

# Every edit must land, or the copy would not be damaged as planned
expected=$(sed -n '2s/^# lines: *//p' "$script")
changed=$(diff "$source_dir/$target" "$copy_dir/$target" | grep -c '^>' || true)
if [ "$changed" != "$expected" ]; then
    echo "damage.sh: $script changed $changed lines of $target, expected ${expected:-a count}" >&2
    exit 1
fi
echo "damage.sh: $target damaged in $copy_dir ($changed lines)"
