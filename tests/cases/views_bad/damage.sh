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

# Slow shift model without the recovery arc of rst_ring_n
model="$bad/dibang_rwv_shift_slow.lib"
rm "$model"
awk '
    /^    pin\("rst_ring_n"\) \{$/ { in_pin = 1 }
    in_pin && /^    \}$/ { in_pin = 0 }
    in_pin && /^      timing\(\) \{$/ { in_group = 1; group = "" }
    in_group {
        group = group $0 "\n"
        if ($0 ~ /^      \}$/) {
            in_group = 0
            if (group !~ /timing_type : recovery_rising;/) printf "%s", group
        }
        next
    }
    { print }
' "$good/dibang_rwv_shift_slow.lib" > "$model"
if awk '/^    pin\("rst_ring_n"\) \{$/, /^    \}$/' "$model" | grep -q recovery_rising; then
    echo "damage.sh: rst_ring_n still has a recovery arc" >&2
    exit 1
fi

# Fast shift model with the slow delays under the fast name and conditions
model="$bad/dibang_rwv_shift_fast.lib"
rm "$model"
sed -e 's/dibang_rwv_shift_slow/dibang_rwv_shift_fast/' \
    -e 's/slow_1p08V_125C/fast_1p32V_m40C/g' \
    -e 's/^  nom_voltage : 1\.08;$/  nom_voltage : 1.32;/' \
    -e 's/^  nom_temperature : 125\.0;$/  nom_temperature : -40.0;/' \
    -e 's/^    voltage : 1\.08;$/    voltage : 1.32;/' \
    -e 's/^    temperature : 125;$/    temperature : -40;/' \
    "$good/dibang_rwv_shift_slow.lib" > "$model"
if ! grep -q '^  nom_voltage : 1.32;$' "$model" || ! grep -q '^    temperature : -40;$' "$model"; then
    echo "damage.sh: the fast conditions were not set" >&2
    exit 1
fi

# Typical shift model without the table templates of its recovery arcs
model="$bad/dibang_rwv_shift_typ.lib"
rm "$model"
awk '
    /^  lu_table_template\(recovery_template_[0-9]+\) \{$/ { skip = 1 }
    !skip { print }
    skip && /^  \}$/ { skip = 0 }
' "$good/dibang_rwv_shift_typ.lib" > "$model"
if grep -q 'lu_table_template(recovery_template_' "$model" || ! grep -q '(recovery_template_' "$model"; then
    echo "damage.sh: the recovery templates were not taken out" >&2
    exit 1
fi
