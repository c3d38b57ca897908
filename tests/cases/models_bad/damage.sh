#!/bin/sh
# =============================================================================
# damage.sh  -  damaged copy of the timing models
# =============================================================================

set -e
good=${1:?folder of the good models}
bad=${2:?folder of the damaged copy}
expected=${3:?file of expected moves}

rm -rf "$bad"
mkdir -p "$bad"
for model in "$good"/dibang_rwv*.lib; do
    ln -s "$(realpath "$model")" "$bad/$(basename "$model")"
done

model="$bad/dibang_rwv_slow.lib"
rm "$model"
awk '
    # Unreadable line in the clk_core pin
    { print }
    /^    pin\("clk_core"\) \{$/ { print "      capacitance 0.0051;" }
' "$good/dibang_rwv_slow.lib" | awk '
    # Pin ring_out_data[3] left out
    /^    pin\("ring_out_data\[3\]"\) \{$/ { skip = 1 }
    !skip { print }
    skip && /^    \}$/ { skip = 0 }
' | awk '
    # Hold arc of fmt_rec_ready left out
    /^    pin\("fmt_rec_ready"\) \{$/ { in_pin = 1 }
    in_pin && /^    \}$/ { in_pin = 0 }
    in_pin && /^      timing\(\) \{$/ { in_group = 1; group = "" }
    in_group {
        group = group $0 "\n"
        if ($0 ~ /^      \}$/) {
            in_group = 0
            if (group !~ /timing_type : hold_rising;/) printf "%s", group
        }
        next
    }
    { print }
' | awk '
    # First cell_rise value of the second fmt_rec_valid arc moved by 1 ns, beyond
    # any expected move of that arc
    /^    pin\("fmt_rec_valid"\) \{$/ { in_pin = 1 }
    in_pin && /^    \}$/ { in_pin = 0 }
    in_pin && /^      timing\(\) \{$/ { arcs++ }
    in_pin && arcs == 2 && /^        cell_rise\(/ { in_table = 1 }
    in_table && /^ values\("/ {
        split(substr($0, 10), numbers, ",")
        sub(/^ values\("[0-9.]+/, sprintf(" values(\"%.5f", numbers[1] + 1.0))
        in_table = 0
        moved = 1
    }
    { print }
    END { if (!moved) exit 1 }
' > "$model"

if ! grep -q '^      capacitance 0.0051;$' "$model"; then
    echo "damage.sh: the unreadable line is not in the copy" >&2
    exit 1
fi
if grep -q 'pin("ring_out_data\[3\]")' "$model"; then
    echo "damage.sh: ring_out_data[3] is still in the copy" >&2
    exit 1
fi
if awk '/^    pin\("fmt_rec_ready"\) \{$/, /^    \}$/' "$model" | grep -q hold_rising; then
    echo "damage.sh: fmt_rec_ready still has a hold arc" >&2
    exit 1
fi

# A row whose largest move is not a number
cp "$expected" "$bad/$(basename "$expected")"
printf '%s\n' "func/*  ring_out_valid  clk_ring:rising_edge*  about_0.02  clk_ring arrival" >> "$bad/$(basename "$expected")"
