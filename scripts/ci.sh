#!/usr/bin/env bash
# ==============================================================================
# ci.sh    Checks run on every landing
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

# One step: its name, then its command; the log goes to build/ci/NAME.log
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
    fi
}

# A sign-off run passes on PARTIAL or OPEN only, never on FAIL or ERROR
signoff_step() {
    signoff run signoff/vdec.toml "$@"
}

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

step model      make model-test cases
step func-rtl   make func-rtl
step function   signoff_step --only lock,design,bench,mutants,coverage --out build/signoff/ci
step bench      make bench bench-lanes-fault
step reset       make reset-timing
step reset-fault make reset-timing-fault

# ------------------------------------------------------------------------------
# Flow through placement
# ------------------------------------------------------------------------------

step place       make place-check
step place-fault make place-check-fault
step reset-arcs-fault make reset-check-fault
step equiv       make equiv
step accounting  make accounting-fault
step scan        make scan-shift
step scan-fault  make scan-shift-fault
step xcheck      make xcheck
step xcheck-fault make xcheck-fault
step early       signoff_step --early build/flow/5_place.def

# ------------------------------------------------------------------------------
# 130 MHz speed grade through placement
# ------------------------------------------------------------------------------

step grade-place   make grade-130-place
step grade-outline python3 scripts/check_outline.py build/flow/5_place.def build/g130/5_place.def
step grade-early   signoff run signoff/vdec_130.toml --early build/g130/5_place.def

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
