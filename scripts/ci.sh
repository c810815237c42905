#!/usr/bin/env bash
# Runs every CI check in turn, whatever an earlier one gave, and fails if any did.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

check() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    fi
    tail -n 15 "build/ci/$name.log"
}

# A sign-off verdict counts only when the command exits 0 and prints one of
# the verdicts that allow landing.
signoff_check() {
    local log=$1
    shift
    signoff "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

check model python3 model/check_model.py
check sources make eco-sources-1-2
check function signoff_check build/ci/function.out \
    run signoff/naivasha_ici_1_2.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci
check random-start make random-start THREADS=4
check flow make ci-flow THREADS=4
check equivalence make equivalence THREADS=4
check early make early THREADS=4
check floorplan make check-floorplan THREADS=4
check gate-rules make gate-rules THREADS=4
check status-mutants make status-mutants THREADS=4
check proofs make proofs THREADS=4

# The 114.29 MHz grade, with release 2.1's change on a copy of its sources
check grade-sources make grade-sources
check grade-function signoff_check build/ci/grade_function.out \
    run signoff/naivasha_ici_114.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci_114
check grade-random-start make grade-random-start THREADS=4
check grade-flow make grade-ci-flow THREADS=4
check grade-equivalence make grade-equivalence THREADS=4
check grade-early make grade-early THREADS=4
check grade-floorplan make grade-check-floorplan THREADS=4
check grade-proofs make grade-proofs THREADS=4

# The compact part: the grade's netlist in its own outline
check compact-same-netlist make compact-same-netlist THREADS=4
check compact-flow make compact-ci-flow THREADS=4
check compact-early make compact-early THREADS=4
check compact-floorplan make compact-check-floorplan THREADS=4

# The memory BIST part: the grade's sources with release 4.0's and 4.1's
# changes, in release 3.0's outline
check mbist-sources make mbist-sources
check mbist-function signoff_check build/ci/mbist_function.out \
    run signoff/naivasha_ici_mbist.toml --only lock,design,bench --out build/signoff_ci_mbist
check mbist-flow make mbist-ci-flow THREADS=4
check mbist-equivalence make mbist-equivalence THREADS=4
check mbist-early make mbist-early THREADS=4
check mbist-floorplan make mbist-check-floorplan THREADS=4

echo "ci: ${failures[*]:-no} failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
