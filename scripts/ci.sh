#!/usr/bin/env bash
set -uo pipefail

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# A sign-off run passes here on PASS or PARTIAL, and on OPEN only where every miss is listed.
signoff_step() {
    local log=$1
    shift
    signoff "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -1 "$log" | grep -E -q "^(SIGNOFF (PASS|PARTIAL|OPEN)|LOCK PASS)"
}

mkdir -p build/ci

# DERIVATIVE
# The eight-way derivative's bench, placement and early checks run beside the released
# product's steps, in folders of their own, and report at the end.
derivative_steps() {
    step top-function-w8 signoff_step build/ci/top-function-w8.log run signoff/hsr_top-w8.toml \
        --only lock,design,bench --out build/signoff/ci-top-function-w8 -j 4
    step bank-function-w8 signoff_step build/ci/bank-function-w8.log run signoff/hsr_bank-w8.toml \
        --only lock,design,bench --out build/signoff/ci-bank-function-w8 -j 4
    step bank-placement-w8 make PRODUCT=w8 place-bank sdc-bank check-floorplan-bank
    step floorplan-check-refuses-moved-spare-w8 make PRODUCT=w8 check-floorplan-grid-selftest
    step bank-early-w8 signoff_step build/ci/bank-early-w8.log run signoff/hsr_bank-w8.toml \
        --early build/hsr_bank-w8/place.def --out build/signoff/ci-bank-early-w8 -j 4
    step top-placement-w8 make PRODUCT=w8 place-top sdc-top check-floorplan-top
    step top-early-w8 signoff_step build/ci/top-early-w8.log run signoff/hsr_top-w8.toml \
        --early build/hsr_top-w8/place.def --out build/signoff/ci-top-early-w8 -j 4
    step pool-check-w8 make PRODUCT=w8 pool-check
    echo "$passed $failed ${failures[*]}" > build/ci/derivative.counts
}
derivative_steps > build/ci/derivative.log 2>&1 &
derivative=$!

step lock signoff_step build/ci/lock.log lock
step top-function signoff_step build/ci/top-function.log run signoff/hsr_top.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci-top-function -j 8
step top-function-950 signoff_step build/ci/top-function-950.log run signoff/hsr_top-950.toml \
    --only lock,design,bench --out build/signoff/ci-top-function-950 -j 8
step bank-function signoff_step build/ci/bank-function.log run signoff/hsr_bank.toml \
    --only lock,design,bench,mutants --out build/signoff/ci-bank-function -j 8
step bank-placement make place-bank sdc-bank check-floorplan-bank
step constraint-check-refuses-unclocked-register make sdc-selftest
step floorplan-check-refuses-bad-layout make check-floorplan-selftest
step bank-equivalence make equivalence-bank
step equivalence-refuses-bad-netlist make equivalence-bank-selftest
step macro-clock-check make macro-clock-check
step macro-clock-check-refuses-open-gate make macro-clock-check-selftest
step pool-check make pool-check
step pool-check-refuses-deep-draws make pool-check-selftest
step reset-x-check make reset-xcheck
step reset-x-check-refuses-bad-rtl make reset-xcheck-selftest
step scan-shift-bank make scan-shift-bank
step scan-shift-refuses-broken-chain make scan-shift-selftest
step bank-clock-tree make cts-bank
step bank-measurements make measure-bank
step measurement-refuses-bad-layout make measure-selftest
step bank-early-950 signoff_step build/ci/bank-early-950.log run signoff/hsr_bank-950.toml \
    --early build/hsr_bank/place.def --out build/signoff/ci-bank-early-950 -j 8
step bank-early-850 signoff_step build/ci/bank-early-850.log run signoff/hsr_bank.toml \
    --early build/hsr_bank/place.def --out build/signoff/ci-bank-early-850 -j 8
step top-placement make place-top sdc-top check-floorplan-top
step scan-shift-top make scan-shift-top
step top-early-950 signoff_step build/ci/top-early-950.log run signoff/hsr_top-950.toml \
    --early build/hsr_top/place.def --out build/signoff/ci-top-early-950 -j 8
step top-early-850 signoff_step build/ci/top-early-850.log run signoff/hsr_top.toml \
    --early build/hsr_top/place.def --out build/signoff/ci-top-early-850 -j 8

wait $derivative
cat build/ci/derivative.log
if [ -f build/ci/derivative.counts ]; then
    read -r more_passed more_failed more_failures < build/ci/derivative.counts
    passed=$((passed + more_passed))
    failed=$((failed + more_failed))
    for name in $more_failures; do failures+=("$name"); done
else
    failed=$((failed + 1))
    failures+=("derivative steps (no counts written)")
fi

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
