#!/usr/bin/env bash
# signoff's crossing check must refuse bit 0 of a binary FIFO pointer fed into a synchronizer, with the blocks' own limits
set -u
cd "$(dirname "$0")/../.."
root=$PWD
work=build/pointer-crossing
rm -rf "$work"

# usage: planted BLOCK TOP_PARAMETERS MAKE_VARIABLES...
# Synthesizes the block with bit 0 of both binary pointers in place of Gray bit 0 at every FIFO's synchronizers.
# The FIFOs keep the full size's depth of four, so bit 0 is not the top bit of a pointer.
planted() {
    local block=$1 parameters=$2 folder=$work/$1
    shift 2
    mkdir -p "$folder"
    sed 's/\.in(write_gray)/.in({write_gray[DEPTH_LOG2:1], write_binary[0]})/
         s/\.in(read_gray)/.in({read_gray[DEPTH_LOG2:1], read_binary[0]})/' \
        "tests/cases/$block/rtl/${block}_fifo.sv" >"$folder/${block}_fifo.sv"
    if [ "$(grep -c 'binary\[0\]})' "$folder/${block}_fifo.sv")" != 2 ]; then
        echo "$block: the synchronizer inputs of ${block}_fifo.sv were not found, so nothing was planted"
        return 1
    fi

    cat >"$folder/config.mk" <<MK
include $root/tests/cases/$block/flow/config.mk
export VERILOG_FILES := \$(filter-out %/${block}_fifo.sv,\$(VERILOG_FILES)) $root/$folder/${block}_fifo.sv
export VERILOG_TOP_PARAMS = $parameters
MK
    NUM_CORES=2 make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/$folder/config.mk" WORK_HOME="$root/$folder" \
        "$@" synth >"$folder/synth.out" 2>&1 ||
        { tail -n 20 "$folder/synth.out"; echo "$block: synthesis failed"; return 1; }
}

# usage: refused BLOCK FIFOS...
# Signoff must fail its crossing check and refuse each planted bit, either as a crossing that no entry takes or in a
# failed item that names the synchronizer's first stage. The second form is how it refuses a binary bit decoded from
# a Gray-only pointer, whose crossing starts at the Gray flops.
refused() {
    local block=$1 folder=$work/$1 fifo side stage entry status missed=0
    shift
    signoff run "tests/cases/pointer_crossing/$block.toml" --only crossings -j 2 -v --out "$folder/signoff" \
        >"$folder/signoff.out" 2>&1
    grep -E '^(PASS|FAIL|ERROR) |^ +(pass|fail|error) ' "$folder/signoff.out" | cut -c 1-300
    python3 -c 'import json, sys
for item in json.load(open(sys.argv[1]))["checks"]["crossings"]["items"]:
    if item["status"] != "pass":
        print(" ".join(item["text"].split()))' "$folder/signoff/report.json" >"$folder/failed.txt" 2>/dev/null

    for fifo in "$@"; do
        for side in write read; do
            stage=$fifo.sync_${side}_pointer.stage[0]
            entry=$(awk -F '\t' -v from="$fifo.${side}_binary[0]" -v to="$stage" '$2 == from && $4 == to {print $6}' \
                "$folder/signoff/crossings/crossings.tsv" 2>/dev/null)
            if [ "$entry" = UNLISTED ]; then
                echo "$block: $fifo.${side}_binary[0] into $stage is unlisted"
            elif grep -qF "$stage " "$folder/failed.txt"; then
                echo "$block: a failed item names $stage"
            else
                echo "$block: $fifo.${side}_binary[0] into $stage is taken by '${entry:-no entry}', and no failed item names it"
                missed=1
            fi
        done
    done

    status=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["crossings"]["status"])' \
        "$folder/signoff/report.json" 2>/dev/null)
    if [ "$status" != fail ]; then
        tail -n 1 "$folder/signoff.out" | cut -c 1-300
        echo "$block: signoff's crossing check ended '${status:-without a report}', not fail"
        missed=1
    fi
    [ $missed = 0 ] && echo "$block: signoff refused bit 0 of every binary pointer ($*)"
    return $missed
}

status=0
planted vu "LANES 2 MEM_WIDTH 64 FIFO_DEPTH_LOG2 2" VU_SIZE=small && refused vu request_fifo store_fifo load_fifo ||
    status=1
# four tags, not two, since the SDC names mem_rsp_tag[*] and OpenROAD refuses that pattern on a one-bit port
planted lsu "LANES 2 LOAD_DEPTH 4 STORE_DEPTH 2 TAGS 4 FIFO_DEPTH_LOG2 2" && refused lsu request_fifo response_fifo ||
    status=1
exit $status
