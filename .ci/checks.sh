#!/usr/bin/env bash
# ============================================================================
# checks.sh  the checks that CI runs on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one step, keep its log, count it
step() {
    local name="$1"
    shift
    local log="build/ci/${name// /_}.log"
    local start=$SECONDS
    echo "=== $name"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "    pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    | /'
    fi
}

# Locked limits
step "lock" signoff lock

# Function: bench, design rules, coverage and mutants at both levels
step "bank function" signoff run signoff/l1d_bank.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/l1d_bank.function
step "top function" signoff run signoff/l1d.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/l1d.function
step "bench fails on an early refill" make bench-cases BENCH_RUN=build/ci/l1d.function
step "power-up reset" make power-up-sim
step "power-up reset, late change" make power-up-sim-eco
step "power-up test fails without the register reset hold" make power-up-cases
step "correlation fails on a bad table" make rc-correlation-cases

# Flow of the bank through global placement
step "bank placement" make ci-place
step "bank early" signoff run signoff/l1d_bank.toml --early build/l1d_bank/3_1_gplace.odb --out build/ci/l1d_bank.early

# Top synthesis and its constraints
step "top synthesis" make synth-l1d
step "top early" signoff run signoff/l1d.toml --early build/l1d/1_synth.v --out build/ci/l1d.early

# Floorplan and scan targets
floorplan_check() {
    CHECK_DB="$1" CHECK_SETUP="$2" CHECK_SYNC="$3" openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
}
step "bank floorplan" floorplan_check build/l1d_bank/3_1_gplace.odb flow/l1d_bank/setup.tcl build/l1d_bank/1_synth.sync
step "bad pin edge case" env CASE_FROM=build/l1d_bank/3_1_gplace.odb CASE_TO=build/ci/bad_pin_edge.odb openroad -exit -no_init -threads 1 tests/cases/floorplan_bad_pin_edge.tcl
# The bad case must fail on the pin edge item, not on anything else
bad_pin_edge_caught() {
    ! floorplan_check build/ci/bad_pin_edge.odb flow/l1d_bank/setup.tcl build/l1d_bank/1_synth.sync >build/ci/bad_pin_edge.out 2>&1 &&
        grep -q '^FAIL *pin edge' build/ci/bad_pin_edge.out
}
step "floorplan check fails on a bad pin edge" bad_pin_edge_caught

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
