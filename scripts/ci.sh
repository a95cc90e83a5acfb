#!/usr/bin/env bash
# ============================================================================
# ci.sh  Checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one step, keep its log, count it
step() {
    local name="$1"
    shift
    local log="build/ci/${name}.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        printf 'PASS  %-16s %4ds\n' "$name" $((SECONDS - start))
    else
        failed=$((failed + 1))
        failures+=("$name")
        printf 'FAIL  %-16s %4ds  (%s)\n' "$name" $((SECONDS - start)) "$log"
        tail -25 "$log" | sed 's/^/      /'
    fi
}

# A verdict line must be present and not FAIL or ERROR
signoff_step() {
    local log="$1"
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    tail -1 "$log"
    grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" || return 1
    return $status
}

# ----------------------------------------------------------------------------
# Function: lock, design, bench, mutants and coverage
# ----------------------------------------------------------------------------
step function signoff_step build/ci/function.out signoff/hoiho_ctw.toml --only lock,design,bench,mutants,coverage \
    -j 4 --out build/ci/signoff_function

# ----------------------------------------------------------------------------
# A1 function: patched sources, lock, design and bench
# ----------------------------------------------------------------------------
a1_function() {
    make a1-src || return 1
    signoff_step build/ci/a1_function.out signoff/hoiho_ctw_a1.toml --only lock,design,bench \
        -j 4 --out build/ci/signoff_a1_function
}
step a1-function a1_function

# ----------------------------------------------------------------------------
# B0 function: patched sources, lock, design and bench at 833 ps
# ----------------------------------------------------------------------------
b0_function() {
    make b0-src || return 1
    signoff_step build/ci/b0_function.out signoff/hoiho_ctw_b0.toml --only lock,design,bench \
        -j 4 --out build/ci/signoff_b0_function
}
step b0-function b0_function

# ----------------------------------------------------------------------------
# C0: lock and design on B0's sources
# ----------------------------------------------------------------------------
c0_function() {
    make b0-src || return 1
    signoff_step build/ci/c0_function.out signoff/hoiho_ctw_c0.toml --only lock,design \
        -j 4 --out build/ci/signoff_c0_function
}
step c0-function c0_function

# ----------------------------------------------------------------------------
# D0: lock, design and bench, and the lockstep bench against C0
# ----------------------------------------------------------------------------
d0_function() {
    make d0-src || return 1
    signoff_step build/ci/d0_function.out signoff/hoiho_ctw_d0.toml --only lock,design,bench \
        -j 4 --out build/ci/signoff_d0_function
}
step d0-function d0_function
step d0-lockstep make d0-lockstep d0-lockstep-bad

# ----------------------------------------------------------------------------
# D1: lock, design and bench, the bench's runs on D0's RTL, which must fail,
# the lockstep bench against D0 and the release bench with mutant 98
# ----------------------------------------------------------------------------
d1_function() {
    make d1-src || return 1
    signoff_step build/ci/d1_function.out signoff/hoiho_ctw_d1.toml --only lock,design,bench \
        -j 4 --out build/ci/signoff_d1_function || return 1
    make d1-bench-d0
}
step d1-function d1_function
step d1-lockstep make d1-lockstep d1-lockstep-bad
step release-wrap make release-wrap release-wrap-bad

# ----------------------------------------------------------------------------
# E0: lock, design and bench
# ----------------------------------------------------------------------------
e0_function() {
    make e0-src || return 1
    signoff_step build/ci/e0_function.out signoff/hoiho_ctw_e0.toml --only lock,design,bench \
        -j 4 --out build/ci/signoff_e0_function
}
step e0-function e0_function

# ----------------------------------------------------------------------------
# F0: lock, design and bench, its own benches and the lockstep bench against
# E0, and the flow through placement with its floorplan, constraint, spare,
# Vt and equivalence checks and their bad inputs
# ----------------------------------------------------------------------------
f0_function() {
    make f0-src || return 1
    signoff_step build/ci/f0_function.out signoff/hoiho_ctw_f0.toml --only lock,design,bench \
        -j 4 --out build/ci/signoff_f0_function
}
step f0-function f0_function
step f0-benches make f0-bench-model-bad f0-own-bench f0-own-bench-bad
step f0-lockstep make f0-lockstep f0-lockstep-bad
step f0-flow make f0-ci-flow

# ----------------------------------------------------------------------------
# Packet, header fill and error beat benches on every stepping's sources,
# and on copies of A0's RTL with each fault put back
# ----------------------------------------------------------------------------
step fix-benches make fix-benches fix-benches-bad fix-benches-steppings

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
