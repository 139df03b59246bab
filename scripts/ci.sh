#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every change
# ============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "==== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "==== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "==== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# A sign-off run passes here only with its own verdict line, never by exit
# code alone.
signoff_step() {
    local out=$1
    shift
    local config=signoff/becrux_psc.toml
    case "${1:-}" in
        signoff/*.toml) config=$1; shift ;;
    esac
    mkdir -p "$(dirname "$out")"
    signoff run "$config" "$@" --out "$out" > "$out.log" 2>&1
    local status=$?
    tail -n 25 "$out.log"
    [ $status -eq 0 ] && tail -n 1 "$out.log" | grep -q -E '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# ---------------------------------------------------------------- model
step "reference model tests" python3 -m pytest -q model/tests

# ---------------------------------------------------------------- function
step "slot range at 12 banks" make --no-print-directory -f tools/bench.mk bench-range12

# ---------------------------------------------------------------- flow
step "synthesis to detailed placement" make --no-print-directory place
# The goals mix bench figures with the die area, which the placement check
# measures; both are judged in one run, on the detailed placement.
step "sign-off lock, design, bench, coverage, mutants, placement and goals" \
    signoff_step build/ci/signoff_function \
    --only lock,design,bench,coverage,mutants,placement,goals \
    -D layout_stage=place_detail
step "placement checks" make --no-print-directory place-checks
step "floorplan and scan targets" make --no-print-directory check-floorplan
step "feed points of the sign-off configuration" make --no-print-directory ir-sources
step "equivalence of the placed netlist" make --no-print-directory equiv
step "Vt mix of the placed design" make --no-print-directory vt-mix
step "scan shift through every chain" make --no-print-directory scan-shift
step "four-state reset" make --no-print-directory reset-x
step "early sign-off on the placed design" \
    signoff_step build/ci/signoff_early --early build/layout/place_detail.def

# ---------------------------------------------------------------- releases
step "release table" python3 scripts/eco_change.py releases --readme doc/releases.rst

# ---------------------------------------------------------------- verdict
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
