#!/bin/sh
# =============================================================================
# damage.sh  -  damaged copy of the RTL for a unit bench
# =============================================================================

set -e
damage=${1:?sed script or replacement file}
source_dir=${2:?RTL folder}
copy_dir=${3:?folder of the copy}

# A sed script names the file that it damages on its first line, and a
# replacement file has the name of the file that it replaces
case "$damage" in
    *.sv) target=$(basename "$damage") ;;
    *)    target=$(sed -n '1s/^# file: *//p' "$damage") ;;
esac
if [ -z "$target" ] || [ ! -f "$source_dir/$target" ]; then
    echo "damage.sh: $damage names no file of $source_dir" >&2
    exit 1
fi

rm -rf "$copy_dir"
mkdir -p "$copy_dir"
cp "$source_dir"/*.sv "$copy_dir/"

# The comment lines above the banner of a replacement say where it was taken
# from and stay out of the copy. The rest must differ from the RTL, or the
# copy would not be damaged.
case "$damage" in
    *.sv)
        awk 'found || /^\/\/ =+$/ { found = 1; print }' "$damage" > "$copy_dir/$target"
        if [ ! -s "$copy_dir/$target" ]; then
            echo "damage.sh: $damage has no banner" >&2
            exit 1
        fi
        if cmp -s "$source_dir/$target" "$copy_dir/$target"; then
            echo "damage.sh: $damage is the same as $target of $source_dir" >&2
            exit 1
        fi
        echo "damage.sh: $target replaced in $copy_dir"
        exit 0
        ;;
esac

# Edit by sed script
sed -f "$damage" "$source_dir/$target" > "$copy_dir/$target"

# Every edit must land, or the copy would not be damaged as planned
expected=$(sed -n '2s/^# lines: *//p' "$damage")
changed=$(diff "$source_dir/$target" "$copy_dir/$target" | grep -c '^>' || true)
if [ "$changed" != "$expected" ]; then
    echo "damage.sh: $damage changed $changed lines of $target, expected ${expected:-a count}" >&2
    exit 1
fi
echo "damage.sh: $target damaged in $copy_dir ($changed lines)"
