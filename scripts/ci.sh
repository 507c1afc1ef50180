#!/usr/bin/env bash
# ==============================================================================
# ci.sh    Checks run on every landing
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0

# Groups that run in the background ignore an interrupt, so it goes to the
# whole process group
trap 'trap - INT TERM; kill 0' INT TERM

# One step: its name, then its command; the log goes to build/ci/NAME.log
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
    fi
}

# A group runs its steps in order in a shell of its own, which writes the
# lines of its steps to build/ci/NAME.report
declare -A group_pid
start_group() {
    ( "group_$1"; exit 0 ) > "build/ci/$1.report" 2>&1 &
    group_pid[$1]=$!
}

# A group that ends before its last step, by a signal or a shell error,
# counts as one more failure
end_group() {
    local name=$1
    local status=0
    local report=build/ci/$name.report
    wait "${group_pid[$name]}" || status=$?
    cat "$report"
    passed=$((passed + $(grep -c '^PASS ' "$report")))
    failed=$((failed + $(grep -c '^FAIL ' "$report")))
    if [ "$status" -ne 0 ]; then
        echo "FAIL group $name ended with status $status, see build/ci/$name.report"
        failed=$((failed + 1))
    fi
}

run_group() {
    start_group "$1"
    end_group "$1"
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

# Model self-test, cases and the release RTL, which every later group reads
group_setup() {
    step model    make model-test cases
    step func-rtl make func-rtl
}

# The A step's synthesis and floorplan, which the grade keeps
group_floorplan() {
    step floorplan make THREADS=3 floorplan
}

# Sign-off builds its three testbenches at once only from nine jobs up, four
# to a build. After the first minute each build is a single compile on one
# core, which takes over ten minutes.
group_function() {
    step function signoff run signoff/vdec.toml -j 9 --only lock,design,bench,mutants,coverage --out build/signoff/ci
}

group_bench() {
    step bench       make THREADS=2 BENCH_JOBS=2 bench bench-lanes-fault
    step reset       make THREADS=2 reset-timing
    step reset-fault make THREADS=2 reset-timing-fault
}

# A step through detailed placement and its checks
group_flow() {
    step place            make THREADS=1 place-check
    step place-fault      make THREADS=1 place-check-fault
    step reset-arcs-fault make THREADS=1 reset-check-fault
    step equiv            make THREADS=1 equiv
    step accounting       make THREADS=1 accounting-fault
    step scan             make THREADS=1 scan-shift
    step scan-fault       make THREADS=1 scan-shift-fault
    step xcheck           make THREADS=1 xcheck
    step xcheck-fault     make THREADS=1 xcheck-fault
    step early            signoff run signoff/vdec.toml -j 1 --early build/flow/5_place.def
}

# 130 MHz speed grade through detailed placement
group_grade() {
    step grade-place make THREADS=1 grade-130-place
    step grade-early signoff run signoff/vdec_130.toml -j 1 --early build/g130/5_place.def
}

# Square-outline derivative through detailed placement
group_square() {
    step square-place make THREADS=1 square-place
    step square-early signoff run signoff/vdec_square.toml -j 1 --early build/gsquare/5_place.def
}

# The grade's outline, pins and macros against the A step's placement
group_outline() {
    step grade-outline python3 scripts/check_outline.py build/flow/5_place.def build/g130/5_place.def
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# The setup runs before every other group and the A step's floorplan before
# the layouts, because they read what these write
run_group setup

start_group function
start_group bench
run_group floorplan
start_group flow
start_group grade
start_group square

for group in function bench flow grade square; do
    end_group "$group"
done

run_group outline

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
