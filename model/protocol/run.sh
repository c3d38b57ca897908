#!/bin/sh
# ==============================================================================
# run.sh
# Build and check the protocol models with rumur
# ==============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${BUILD_DIR:-$(cd "$here/../.." && pwd)/build/protocol}
limit=${MODEL_TIME_LIMIT:-300}
threads=4
status=0

mkdir -p "$build" || exit 1

for tool in rumur cc timeout stdbuf; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "run.sh: $tool not found"
        exit 1
    fi
done

# The slot model runs again with one track of four slots, the full size.
sed -e 's/^  TRACK_COUNT : 2;$/  TRACK_COUNT : 1;/' \
    -e 's/^  SLOT_COUNT  : 2;$/  SLOT_COUNT  : 4;/' \
    -e 's/^  PAIR_IDS    : 3;$/  PAIR_IDS    : 5;/' \
    "$here/slot_messages.m" >"$build/slot_messages_four.m"
if [ "$(grep -c -e '^  TRACK_COUNT : 1;$' -e '^  SLOT_COUNT  : 4;$' -e '^  PAIR_IDS    : 5;$' \
        "$build/slot_messages_four.m")" -ne 3 ]; then
    echo "run.sh: sizes of slot_messages.m not found, four-slot copy not made"
    exit 1
fi

for model in slot_messages slot_messages_four grading_pipeline; do
    log=$build/$model.log
    source=$here/$model.m
    [ "$model" = slot_messages_four ] && source=$build/$model.m

    # Generate and compile
    if ! rumur --threads "$threads" --deadlock-detection stuttering \
            --output "$build/$model.c" "$source" \
            >"$build/$model.rumur.log" 2>&1; then
        cat "$build/$model.rumur.log"
        echo "$model: FAIL (rumur)"
        status=1
        continue
    fi
    if ! cc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread \
            >"$build/$model.cc.log" 2>&1; then
        cat "$build/$model.cc.log"
        echo "$model: FAIL (compile)"
        status=1
        continue
    fi

    # Check
    start=$(date +%s)
    timeout "$limit" stdbuf -oL "$build/$model" >"$log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

    if [ "$rc" -eq 124 ]; then
        verdict="FAIL (time-out after ${limit} s)"
    elif [ "$rc" -ne 0 ]; then
        verdict="FAIL (exit $rc)"
    elif ! grep -q 'No error found' "$log"; then
        verdict="FAIL (no verdict in log)"
    elif [ -z "$states" ]; then
        verdict="FAIL (no state count in log)"
    else
        verdict=PASS
    fi

    if [ "$verdict" != PASS ]; then
        grep -A 2 -e 'error trace for' -e 'violated' -e 'not hit' -e 'deadlock' "$log"
        echo "$model: full log in $log"
        status=1
    fi
    printf '%-20s %10s states %5s s  %s\n' "$model" "${states:-?}" "$seconds" "$verdict"
done

exit $status
