#!/usr/bin/env bash
# every register-file SRAM input and every FIFO write enable and address must come from flops that change only at clock edges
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
exit $status
