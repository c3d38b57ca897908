#!/bin/sh
# =============================================================================
# damage.sh  -  damaged copies of an estimate and a sign-off report
# =============================================================================

set -e
estimate=${1:?endpoint slacks of an estimate}
report=${2:?sign-off sta.tsv of the slow corner}
bad=${3:?folder of the damaged copies}

rm -rf "$bad"
mkdir -p "$bad"

# Every row of the first setup endpoint left out
key=$(awk -F '\t' '$1 == "max" && $2 == "setup" { print $4; exit }' "$estimate")
test -n "$key"
printf '%s\n' "$key" > "$bad/missing.key"
awk -F '\t' -v key="$key" '!($1 == "max" && $2 == "setup" && $4 == key)' "$estimate" > "$bad/missing.tsv"
if awk -F '\t' -v key="$key" '$4 == key && $2 == "setup" { found = 1 } END { exit !found }' "$bad/missing.tsv"; then
    echo "damage.sh: $key is still in the copy" >&2
    exit 1
fi

# Row 1001 cut after its slack
line=1001
printf '%s\n' "$line" > "$bad/unread.line"
awk -F '\t' -v OFS='\t' -v line=$line 'NR == line { print $1, $2, $3; next } { print }' "$estimate" > "$bad/unread.tsv"
test "$(awk -F '\t' 'NF != 5' "$bad/unread.tsv" | wc -l)" = 1

# Sign-off report without its end row, as a run cut short leaves it
test "$(tail -n 1 "$report")" = end
head -n -1 "$report" > "$bad/sta_cut.tsv"
