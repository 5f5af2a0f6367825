#!/usr/bin/env bash
# make test: suites run side by side as their inputs allow, and a suite that cannot start counts as failed
set -u
cd "$(dirname "$0")/.."
root=$PWD
source tests/suites.sh

# shares of the machine; the flow and the judge read theirs in flow/*.mk
export CARGO_BUILD_JOBS=${CARGO_BUILD_JOBS:-4}
export BURNISH_TEST_JOBS=${BURNISH_TEST_JOBS:-6}
export CARGO_TARGET_DIR=$root/build/engine-target
export BURNISH_TEST_BLOCK=$root/build/vu-small/results/ihp-sg13g2/vu/start

suite runner-tests "" bash tests/runner/test.sh
suite engine-build "" make -s engine
suite engine-tests "engine-build" cargo test --release --locked --manifest-path engine/Cargo.toml
suite vu-bench "" make -s vu-bench
suite vu-periods "" bash tests/periods/run.sh
suite vu-fill-rules "" bash tests/fill/run.sh
suite lsu-bench "" make -s lsu-tb
suite write-drivers "" bash tests/write_drivers/run.sh
suite crossing-bounds "" bash tests/crossing_bounds/run.sh
suite pointer-crossing "" bash tests/pointer_crossing/run.sh
suite judge-tests "" bash tests/judge/run.sh
suite vu-small-start "" make -s vu-small-start
# early reads only the floorplan, but waits for the start because two flow runs must not share build/vu-small
suite vu-small-early "vu-small-start" make -s vu-small-early
suite tcl-tests "engine-build vu-small-start" bash tests/tcl/run.sh
suite vu-small-burnish "engine-build vu-small-start" make -s vu-small-burnish
suite vu-small-verdict "vu-small-burnish" make -s vu-small-verdict
suite vu-small-judge "vu-small-burnish" make -s vu-small-judge
suite vu-small-bars "vu-small-judge" make -s vu-small-bars
suite faults "engine-build vu-small-start" bash tests/faults/run.sh
suite vu-small-drop-start "" make -s vu-small-drop-start
suite vu-small-drop-replay "vu-small-burnish vu-small-drop-start" make -s vu-small-drop-replay

run_suites build/test-logs tests/known_misses.txt
