#!/bin/sh
# =============================================================================
# damage.sh  -  damaged copy of the hand-off views
# =============================================================================

set -e
good=${1:?folder of the good views}
bad=${2:?folder of the damaged copy}

rm -rf "$bad"
mkdir -p "$bad"
for view in "$good"/dibang_rwv*; do
    ln -s "$(realpath "$view")" "$bad/$(basename "$view")"
done

# Abstract without scan_out[15]
rm "$bad/dibang_rwv.lef"
awk '/^  PIN scan_out\[15\]$/ { skip = 1 } !skip { print } skip && /^  END scan_out\[15\]$/ { skip = 0 }' \
    "$good/dibang_rwv.lef" > "$bad/dibang_rwv.lef"
if grep -q 'PIN scan_out\[15\]' "$bad/dibang_rwv.lef"; then
    echo "damage.sh: scan_out[15] is still in the abstract" >&2
    exit 1
fi

# Fast model replaced by the slow one
rm "$bad/dibang_rwv_fast.lib"
cp "$good/dibang_rwv_slow.lib" "$bad/dibang_rwv_fast.lib"
