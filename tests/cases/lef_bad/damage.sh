#!/bin/sh
# =============================================================================
# damage.sh  -  damaged copy of a LEF abstract
# =============================================================================

set -e
good=${1:?good LEF}
bad=${2:?damaged copy}

# clk_core moved by one track, scan_in[3] left out, one obstruction narrowed
awk '
/^  PIN scan_in\[3\]$/ { skip = 1 }
!skip && /^  PIN clk_core$/ { in_clock = 1 }
in_clock && /^ *RECT / { sub(/RECT  1407\.74 0 1407\.94/, "RECT  1408.22 0 1408.42"); in_clock = 0 }
/^  OBS$/ { in_obs = 1 }
in_obs && /^ *RECT / && !narrowed { sub(/RECT  0 0/, "RECT  0.5 0"); narrowed = 1 }
!skip { print }
skip && /^  END scan_in\[3\]$/ { skip = 0 }
' "$good" > "$bad"

for gone in 'PIN scan_in\[3\]' 'RECT  1407.74 0 1407.94'; do
    if grep -q "$gone" "$bad"; then
        echo "damage.sh: '$gone' is still in the copy" >&2
        exit 1
    fi
done
