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

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
