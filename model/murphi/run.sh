#!/usr/bin/env bash
# ==========================================================================
# run.sh
# Check both protocol models with Rumur
# ==========================================================================
set -e

here=$(cd "$(dirname "$0")" && pwd)
out=${BUILD_DIR:-$here/../../build/murphi}
threads=4
mkdir -p "$out"

if ! command -v rumur >/dev/null; then
    echo "rumur not found (Debian package rumur)" >&2
    exit 2
fi

status=0
for model in messages issue_pipeline; do
    rumur --quiet --threads $threads --deadlock-detection stuck \
        --output "$out/$model.c" "$here/$model.m"
    cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

    start=$(date +%s)
    if "$out/$model" > "$out/$model.log" 2>&1; then
        result=pass
    else
        result=FAIL
        status=1
    fi
    seconds=$(( $(date +%s) - start ))
    states=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$out/$model.log" | tail -1 | sed 's/^[[:space:]]*//')
    printf '%-16s %-5s %4d s  %s\n' "$model" "$result" "$seconds" "$states"
done

exit $status
