#!/usr/bin/env bash
# each crossing of both blocks' SDCs must be bounded by the shorter of the two periods, in both directions
set -u
cd "$(dirname "$0")/../.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
vu_files="tests/cases/vu/rtl/vu_pkg.sv $(ls tests/cases/vu/rtl/*.sv | grep -v /vu_pkg.sv | tr '\n' ' ')"
lsu_files=$(python3 -c 'import json; print(" ".join(json.load(open("tests/cases/lsu/design.json"))["files"]))') || exit 1

# port-only netlists of the blocks, enough for the timer to find every port that the SDCs name
for block in vu lsu; do
    files=${block}_files
    yosys -q -l "$scratch/$block-yosys.log" -p "
        read_liberty -lib $sram_lib
        read_slang ${!files} --top $block
        hierarchy -top $block
        blackbox $block
        write_verilog -noattr -blackboxes $scratch/$block.v" >/dev/null 2>&1 ||
        { tail -n 20 "$scratch/$block-yosys.log"; echo "crossing bounds: yosys failed on $block"; exit 1; }
done

# usage: bounds LABEL TOP SDC PERIOD_VARIABLE PERIOD_FILE
bounds() {
    env BOUNDS_LABEL="$1" BOUNDS_TOP="$2" BOUNDS_NETLIST="$scratch/$2.v" BOUNDS_SDC="$3" "$4=$5" \
        BOUNDS_WRITTEN="$scratch/$1.sdc" sta -no_init -no_splash -exit tests/crossing_bounds/bounds.tcl
}

# the check on planted faults: a bound longer than a period, and a command that it does not know
sed '$a set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_core]' \
    tests/cases/vu/flow/vu.sdc >"$scratch/longer.sdc"
bounds planted-longer vu "$scratch/longer.sdc" VU_PERIODS tests/cases/vu/flow/periods_full.tcl >"$scratch/longer.out"
[ $? = 1 ] && grep -q "clk_mem to clk_core is bounded at 6.0* ns, longer than the shorter period 5.70* ns" "$scratch/longer.out" ||
    { cat "$scratch/longer.out"; echo "crossing bounds: a bound of 6 ns against 5.7 ns was not caught"; exit 1; }
sed '$a set_multicycle_path 2 -setup -from [get_clocks clk_core] -to [get_clocks clk_mem]' \
    tests/cases/vu/flow/vu.sdc >"$scratch/multicycle.sdc"
bounds planted-multicycle vu "$scratch/multicycle.sdc" VU_PERIODS tests/cases/vu/flow/periods_full.tcl \
    >"$scratch/multicycle.out"
[ $? = 1 ] && grep -q "invalid command name \"set_multicycle_path\"" "$scratch/multicycle.out" ||
    { cat "$scratch/multicycle.out"; echo "crossing bounds: a multicycle path was not caught"; exit 1; }
echo "crossing bounds: the planted 6 ns bound and multicycle path are caught"

# the blocks with each of their period files
status=0
for periods in tests/cases/vu/flow/periods_*.tcl; do
    bounds "vu.sdc $(basename "$periods")" vu tests/cases/vu/flow/vu.sdc VU_PERIODS "$periods" || status=1
done
for periods in tests/cases/lsu/flow/periods*.tcl; do
    bounds "lsu.sdc $(basename "$periods")" lsu tests/cases/lsu/flow/lsu.sdc LSU_PERIODS "$periods" || status=1
done
exit $status
