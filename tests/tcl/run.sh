#!/usr/bin/env bash
# tcl-layer tests, each in a fresh openroad, on the reduced vector unit's start (make vu-small-start)
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
export BURNISH_ROOT=$root
export BURNISH_TEST_WORK=${BURNISH_TEST_WORK:-$root/build/test-dev/tcl}
export BURNISH_TEST_BLOCK=${BURNISH_TEST_BLOCK:-$root/build/vu-small/results/ihp-sg13g2/vu/start}
export CARGO_TARGET_DIR=${CARGO_TARGET_DIR:-$root/build/test-target}
export BURNISH_ENGINE=$CARGO_TARGET_DIR/release/burnish-engine

passed=0
failed=0
listed=0

# a test named as tcl/NAME in known_misses.txt may fail, and fails the run once it passes
known=$(awk '!/^#/ && $1 ~ /^tcl\// {sub(/^tcl\//, "", $1); print $1}' "$root/tests/known_misses.txt" 2>/dev/null)
report() {
    local is_listed=0
    grep -qx "$2" <<<"$known" && is_listed=1
    if [ "$1" = pass ] && [ $is_listed -eq 1 ]; then
        failed=$((failed + 1))
        echo "FAIL $2: passes, but is still listed in tests/known_misses.txt"
    elif [ "$1" = pass ]; then
        passed=$((passed + 1))
        echo "pass $2"
    elif [ $is_listed -eq 1 ]; then
        listed=$((listed + 1))
        echo "listed $2: $3"
    else
        failed=$((failed + 1))
        echo "FAIL $2: $3"
    fi
}

rm -rf "$BURNISH_TEST_WORK"
mkdir -p "$BURNISH_TEST_WORK"

# a missing tool or block fails every test instead of skipping it
# names given on the command line narrow the run to those tests
# the reroute cases make several routed, extracted and timed attempts each, so they start first
all=$(cd "$here" && ls test_*.tcl | sed 's/^test_//; s/\.tcl$//')
long="-e reroute_timing -e reroute_retry -e reroute_sdc_dont_touch"
tests=${*:-$(grep -x $long <<<"$all"; grep -v -x $long <<<"$all")}
prepared=yes
if ! command -v openroad > /dev/null; then
    prepared="openroad not found"
elif [ ! -f "$BURNISH_TEST_BLOCK/5_route.odb" ]; then
    prepared="no routed block at $BURNISH_TEST_BLOCK"
elif ! (cd "$root/engine" && cargo build --release -j2 > "$BURNISH_TEST_WORK/engine_build.log" 2>&1); then
    prepared="engine build failed, see $BURNISH_TEST_WORK/engine_build.log"
elif ! timeout 1800 openroad -no_init -no_splash -exit "$here/helpers/prepare.tcl" > "$BURNISH_TEST_WORK/prepare.log" 2>&1 \
        || ! grep -q '^prepared$' "$BURNISH_TEST_WORK/prepare.log"; then
    prepared="preparing the start plan failed, see $BURNISH_TEST_WORK/prepare.log"
fi

# tests run side by side, each in its own folder under the work folder
jobs=${BURNISH_TEST_JOBS:-6}
run_one() {
    local name=$1 log=$BURNISH_TEST_WORK/$1.log
    # reroute_timing took 1,648 s of the former 1,800 s three at a time on two cores
    timeout 3600 openroad -no_init -no_splash -exit "$here/test_$name.tcl" > "$log" 2>&1 &
    echo $! > "$BURNISH_TEST_WORK/$name.pid"
    wait $!
    echo $? > "$BURNISH_TEST_WORK/$name.code"
}

passes() {
    local code
    code=$(cat "$BURNISH_TEST_WORK/$1.code" 2>/dev/null || echo "none")
    [ "$code" = 0 ] && grep -q "^PASS $1\$" "$BURNISH_TEST_WORK/$1.log"
}

# A planted fault needs only one failing test, so BURNISH_TEST_STOP=first
# ends the run at the first failure that is not listed.
stop=${BURNISH_TEST_STOP:-}
stopped=no
failed_unlisted() {
    local name
    [ "$stop" = first ] || return 1
    for name in $tests; do
        [ -f "$BURNISH_TEST_WORK/$name.code" ] || continue
        passes "$name" || grep -qx "$name" <<<"$known" || return 0
    done
    return 1
}

if [ "$prepared" = yes ]; then
    for name in $tests; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        if failed_unlisted; then
            stopped=yes
            break
        fi
        run_one "$name" &
    done
    while [ $stopped = no ] && [ "$(jobs -rp | wc -l)" -gt 0 ]; do
        wait -n
        failed_unlisted && stopped=yes
    done

    # timeout passes the signal on to openroad and its children
    if [ $stopped = yes ]; then
        for name in $tests; do
            if [ -f "$BURNISH_TEST_WORK/$name.pid" ] && [ ! -f "$BURNISH_TEST_WORK/$name.code" ]; then
                kill "$(cat "$BURNISH_TEST_WORK/$name.pid")" 2>/dev/null
            fi
        done
    fi
    wait
fi

for name in $tests; do
    if [ "$prepared" != yes ]; then
        report fail "$name" "$prepared"
        continue
    fi
    log=$BURNISH_TEST_WORK/$name.log
    code=$(cat "$BURNISH_TEST_WORK/$name.code" 2>/dev/null || echo "none")
    if passes "$name"; then
        report pass "$name"
    else
        reason=$(grep -s -m1 "^FAIL $name" "$log" | sed "s/^FAIL $name: //")
        if [ -z "$reason" ] && [ $stopped = yes ]; then
            reason="not finished, the run stopped at the first failure"
        fi
        report fail "$name" "${reason:-exit code $code, see $log}"
    fi
done

echo "$passed passed, $failed failed, $listed failed as listed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
