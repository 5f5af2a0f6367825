#!/usr/bin/env bash
# make test: every suite below runs, and a suite that cannot start counts as failed
set -u
cd "$(dirname "$0")/.."
root=$PWD
logs=build/test-logs
mkdir -p "$logs"
passed=0
failed=0
missed=()
listed=()

# a suite named in known_misses.txt may fail without turning the run red, and must be taken off once it passes
known=$(awk '!/^#/ && NF {print $1}' tests/known_misses.txt 2>/dev/null)

run_suite() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    local is_listed=0
    grep -qx "$name" <<<"$known" && is_listed=1
    if "$@" >"$logs/$name.log" 2>&1; then
        if [ $is_listed -eq 1 ]; then
            failed=$((failed + 1))
            missed+=("$name")
            echo "   passed, but it is still listed in tests/known_misses.txt"
        else
            passed=$((passed + 1))
            echo "   passed ($((SECONDS - start)) s)"
        fi
    else
        if [ $is_listed -eq 1 ]; then
            listed+=("$name")
            echo "   failed as listed in tests/known_misses.txt ($((SECONDS - start)) s)"
        else
            failed=$((failed + 1))
            missed+=("$name")
            echo "   FAILED ($((SECONDS - start)) s), log $logs/$name.log"
        fi
        tail -n 20 "$logs/$name.log" | sed 's/^/   | /'
    fi
}

export CARGO_TARGET_DIR=$root/build/engine-target

run_suite engine-build make -s engine
run_suite engine-tests cargo test --release --locked --manifest-path engine/Cargo.toml
run_suite vu-bench make -s vu-bench
run_suite judge-tests bash tests/judge/run.sh
run_suite vu-small-start make -s vu-small-start
run_suite vu-small-early make -s vu-small-early
export BURNISH_TEST_BLOCK=$root/build/vu-small/results/ihp-sg13g2/vu/start
run_suite tcl-tests bash tests/tcl/run.sh
run_suite vu-small-burnish make -s vu-small-burnish
run_suite vu-small-verdict make -s vu-small-verdict
run_suite vu-small-judge make -s vu-small-judge
run_suite vu-small-bars make -s vu-small-bars
run_suite faults bash tests/faults/run.sh

echo
if [ ${#listed[@]} -gt 0 ]; then
    echo "listed misses: ${listed[*]}"
fi
if [ ${#missed[@]} -gt 0 ]; then
    echo "failed suites: ${missed[*]}"
fi
echo "test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
