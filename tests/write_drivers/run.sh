#!/usr/bin/env bash
# every register-file SRAM input and every FIFO write enable and address must come from flops that change only at clock edges,
# and the flops that drive the SRAM controls, and those one stage behind, must neither reset asynchronously nor take such a reset as data
set -u
cd "$(dirname "$0")/../.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
vu_files="tests/cases/vu/rtl/vu_pkg.sv $(ls tests/cases/vu/rtl/*.sv | grep -v /vu_pkg.sv | tr '\n' ' ')"
lsu_files=$(python3 -c 'import json; print(" ".join(json.load(open("tests/cases/lsu/design.json"))["files"]))') || exit 1

# usage: netlist LABEL FIFO_MODULE SLANG_ARGUMENTS; the storage of FIFO_MODULE is marked before flattening
netlist() {
    local label=$1 fifo=$2 arguments=$3
    yosys -q -l "$scratch/$label.log" -p "
        read_liberty -lib $sram_lib
        read_slang --keep-hierarchy $arguments
        setattr -set fifo_storage 1 $fifo*/m:*
        proc
        flatten
        memory_collect
        opt_expr
        opt_clean
        techmap
        opt_clean
        write_json $scratch/$label.json" >/dev/null 2>&1 || {
        echo "$label: yosys failed"
        tail -n 20 "$scratch/$label.log"
        return 1
    }
}

# usage: check LABEL SRAMS FIFOS; exits with the checker's code, or 2 when yosys failed
check() {
    local label=$1
    [ -s "$scratch/$label.json" ] || return 2
    python3 tests/write_drivers/cones.py "$scratch/$label.json" --label "$label" --srams "$2" --fifos "$3"
}

# usage: check_resets LABEL SRAMS RESET_PORTS; exits with the checker's code, or 2 when yosys failed
check_resets() {
    local label=$1
    [ -s "$scratch/$label.json" ] || return 2
    python3 tests/write_drivers/resets.py "$scratch/$label.json" --label "$label" --srams "$2" --resets "$3"
}

# the checker on a planted case: clean, then with reset flops, then with a pin taken from a port
case_file=tests/cases/write_drivers/planted.sv
netlist planted-clean planted_fifo "$case_file --top planted -G ASYNC_RESET=0 -G FROM_PORT=0"
netlist planted-reset planted_fifo "$case_file --top planted -G ASYNC_RESET=1 -G FROM_PORT=0"
netlist planted-port planted_fifo "$case_file --top planted -G ASYNC_RESET=0 -G FROM_PORT=1"
check planted-clean 1 1 >"$scratch/clean.out" ||
    { cat "$scratch/clean.out"; echo "write drivers: the clean planted case failed"; exit 1; }
check planted-reset 1 1 >"$scratch/reset.out"
[ $? = 1 ] && grep -q "A_MEN is driven by flop with asynchronous reset or set: men$" "$scratch/reset.out" &&
    grep -q "write address is driven by flop with asynchronous reset or set: fifo.pointer\[1:0\]$" "$scratch/reset.out" ||
    { cat "$scratch/reset.out"; echo "write drivers: flops with asynchronous reset were not caught"; exit 1; }
check planted-port 1 1 >"$scratch/port.out"
[ $? = 1 ] && grep -q "A_WEN is driven by port: write$" "$scratch/port.out" ||
    { cat "$scratch/port.out"; echo "write drivers: a pin driven from a port was not caught"; exit 1; }
check planted-clean 2 1 >"$scratch/count.out"
[ $? = 1 ] && grep -q "expected 2" "$scratch/count.out" ||
    { cat "$scratch/count.out"; echo "write drivers: a missing SRAM was not caught"; exit 1; }
echo "write drivers: the planted reset flops, port and missing SRAM are caught"

# the second rule on its planted case: clean, a fault at each of the two stages, and a reset flop beyond them
case_file=tests/cases/write_drivers/stages.sv
netlist stages-clean none "$case_file --top planted_stages"
netlist stages-behind-reset none "$case_file --top planted_stages -G BEHIND_ASYNC=1"
netlist stages-driving-clear none "$case_file --top planted_stages -G DRIVING_CLEAR=1"
netlist stages-behind-port none "$case_file --top planted_stages -G BEHIND_PORT=1"
netlist stages-far-reset none "$case_file --top planted_stages -G FAR_ASYNC=1"
resets=rst_n,rst_bus_n
check_resets stages-clean 1 $resets >"$scratch/stages-clean.out" ||
    { cat "$scratch/stages-clean.out"; echo "write drivers: the clean two-stage case failed"; exit 1; }
check_resets stages-far-reset 1 $resets >"$scratch/far-reset.out" ||
    { cat "$scratch/far-reset.out"; echo "write drivers: a reset flop two stages behind was not let through"; exit 1; }
check_resets stages-behind-reset 1 $resets >"$scratch/behind-reset.out"
[ $? = 1 ] && grep -q "register_file/A_MEN, one stage behind, asynchronous reset or set: request_enable$" "$scratch/behind-reset.out" &&
    grep -q "register_file/A_ADDR, one stage behind, asynchronous reset or set: request_address\[7:0\]$" "$scratch/behind-reset.out" ||
    { cat "$scratch/behind-reset.out"; echo "write drivers: a reset flop one stage behind was not caught"; exit 1; }
check_resets stages-driving-clear 1 $resets >"$scratch/driving-clear.out"
[ $? = 1 ] && grep -q "register_file/A_MEN, driving, takes reset reset_n as data: men$" "$scratch/driving-clear.out" ||
    { cat "$scratch/driving-clear.out"; echo "write drivers: a synchronizer output taken as clear was not caught"; exit 1; }
check_resets stages-behind-port 1 $resets >"$scratch/behind-port.out"
[ $? = 1 ] && grep -q "register_file/A_WEN, one stage behind, takes reset rst_bus_n as data: clear$" "$scratch/behind-port.out" ||
    { cat "$scratch/behind-port.out"; echo "write drivers: a reset port taken as data was not caught"; exit 1; }

# the second checker on a wrong count, an absent reset port, a cell it does not know and a cut netlist
check_resets stages-clean 2 $resets >"$scratch/stages-count.out"
[ $? = 1 ] && grep -q "expected 2" "$scratch/stages-count.out" ||
    { cat "$scratch/stages-count.out"; echo "write drivers: a missing SRAM was not caught by the reset check"; exit 1; }
check_resets stages-clean 1 rst_n,rst_none_n >"$scratch/absent-port.out" 2>&1
[ $? = 1 ] && grep -q "there is no input port rst_none_n$" "$scratch/absent-port.out" ||
    { cat "$scratch/absent-port.out"; echo "write drivers: an absent reset port was not refused"; exit 1; }
sed 's/"type": "\$_NOT_"/"type": "$_TBUF_"/' "$scratch/stages-clean.json" >"$scratch/stages-unknown.json"
check_resets stages-unknown 1 $resets >"$scratch/unknown.out" 2>&1
[ $? = 1 ] && grep -q "cells of unknown type \$_TBUF_$" "$scratch/unknown.out" ||
    { cat "$scratch/unknown.out"; echo "write drivers: a cell of unknown type was not refused"; exit 1; }
head -c 2000 "$scratch/stages-clean.json" >"$scratch/stages-cut.json"
check_resets stages-cut 1 $resets >"$scratch/cut.out" 2>&1
[ $? = 1 ] && grep -q "cannot check" "$scratch/cut.out" ||
    { cat "$scratch/cut.out"; echo "write drivers: a cut netlist was not refused"; exit 1; }
echo "write drivers: the planted reset flops and reset data at both stages are caught, and the third stage is let through"

# the blocks
netlist vu-full vu_fifo "$vu_files --top vu"
netlist vu-small vu_fifo "$vu_files --top vu_small"
netlist vu-drop vu_fifo "$vu_files --top vu -D VU_DROP_LANE=3"
netlist lsu lsu_fifo "$lsu_files --top lsu"
status=0
check vu-full 8 3 || status=1
check vu-small 2 3 || status=1
check vu-drop 8 3 || status=1
check lsu 0 2 || status=1
check_resets vu-full 8 rst_core_n,rst_mem_n || status=1
check_resets vu-small 2 rst_core_n,rst_mem_n || status=1
check_resets vu-drop 8 rst_core_n,rst_mem_n || status=1
check_resets lsu 0 rst_vu_n,rst_mem_n || status=1
exit $status
