#!/usr/bin/env bash
# ============================================================================
# snapshot_pace.sh
# Aligned snapshot pace at scatter latencies 9 to 48
# ============================================================================
set -u

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: $0 BENCH_BINARY [LOG_DIR]" >&2
    exit 2
fi
bench=$1
if [ ! -x "$bench" ] || [ -d "$bench" ]; then
    echo "FAIL no runnable bench binary at $bench"
    exit 1
fi
logs=${2:-$(mktemp -d)}
mkdir -p "$logs" || exit 1

# ---------------------------------------------------------------- runs
# A run counts only with BENCH PASS as its last line, ahead of the
# simulator's own report lines, no failure line and the figure printed.
table=()
failed=0
printf '%-8s %s\n' latency pace
for latency in $(seq 9 48); do
    log=$logs/aligned_$latency.log
    "$bench" +test=aligned +period_ns=0.909 +scatter_latency="$latency" > "$log" 2>&1
    status=$?
    last=$(grep -v -E '^- |^\s*$' "$log" | tail -n 1)
    pace=$(awk '$1 == "FIGURE" && $2 == "aligned_snapshot_pace" { print $3 }' "$log")
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || [ -z "$pace" ] ||
       grep -q -E 'BENCH FAIL|%Error|Error:|Assertion failed' "$log"; then
        printf '%-8s FAIL (exit %d, last line "%s", figure "%s", log %s)\n' "$latency" $status "$last" "$pace" "$log"
        failed=$((failed + 1))
        continue
    fi
    printf '%-8s %s\n' "$latency" "$pace"
    table+=("$latency $pace")
done

# ---------------------------------------------------------------- range
if [ $failed -ne 0 ]; then
    echo "FAIL $failed of 40 runs did not pass with a snapshot pace"
    exit 1
fi
printf '%s\n' "${table[@]}" | sort -s -k2,2g | awk '
    NR == 1 { low = $2; low_at = $1 }
    { high = $2; high_at = $1 }
    END { printf "range %s (latency %s) to %s (latency %s) cycles a snapshot\n", low, low_at, high, high_at }'
