#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[4]
MODEL = ROOT / "tests/cases/lsu/tb/lsu_model.sv"

# each fault changes an output of the stand-in in the wrapper or a rule in a copy of its text, and names the run
# that must catch it
FAULTS = {
    "load_data": ("random", {"vu_load_data": "model_vu_load_data ^ 256'd1"}, None),
    "req_ready_in_reset": ("vu_reset", {"vu_req_ready": "model_vu_req_ready | !rst_vu_n"}, None),
    "rsp_ready_in_reset": ("mem_reset", {"mem_rsp_ready": "model_mem_rsp_ready | !rst_mem_n"}, None),
    "one_tag": ("random", {"mem_req_tag": "'0"}, None),
    "no_error": ("bad_tag", {"mem_rsp_error": "1'b0"}, None),
    "no_crossing_fault": ("crossing", {"vu_load_fault": "'0"}, None),
    "overlap": ("forward", {}, ("return word_a == word_b && (offset_a > offset_b ? offset_a - offset_b : "
                                "offset_b - offset_a) < 4;",
                                "return word_a == word_b && offset_a == offset_b;")),
    "store_passes_load": ("forward", {}, ("store_older_done[store_entry] <= load_send == load_tail;",
                                          "store_older_done[store_entry] <= 1'b1;")),
    "send_pointer": ("done_rows", {}, ("head_row_done = head_row_fill >= LANES && head_row_sent >= LANES;",
                                       "head_row_done = head_row_fill >= LANES;")),
    "stale_wins": ("reset_tags", {}, ("if (tag_busy[k] && !(mem_rsp_valid && mem_rsp_ready && "
                                      "mem_rsp_tag == TAG_BITS'(k))) begin",
                                      "if (tag_busy[k]) begin")),
    "withdraw_ignored": ("withdraw", {}, ("end else if (lane != 0 && !vu_req_valid) begin",
                                          "end else if (1'b0) begin")),
    "sent_kept": ("mem_reset", {}, ("if (load_state[k] == SENT) begin\n            load_state[k] <= DONE;",
                                    "if (1'b0) begin\n            load_state[k] <= DONE;")),
    "store_leaves_in_reset": ("mem_reset_store", {},
                              ("push_store = vu_live && request_fifo.size() < FIFO_SLOTS",
                               "push_store = request_fifo.size() < FIFO_SLOTS")),
    "second_acknowledge": ("second_reset", {}, ("(vu_ack_fell || !mem_ack_at_vu[3]);", "!mem_ack_at_vu[3];")),
}

# design.json is at signoff's limit of twelve runs, so the runs below go here after them. The stand-in also runs
# mem_reset_store with MEM_REQUEST_FLOPS at 3, which loses a store offered in the cycle after rst_mem_n asserts.
WINDOW_RUN = "+test=mem_reset_store +seed=14 +mem_ns=4.3"
MORE_RUNS = [WINDOW_RUN,
             "+test=second_reset +seed=15",
             "+test=wait_reuse +seed=16 +vu_ns=10 +mem_ns=10"]
LATE_SIGHT = "late_sight"

# power-up runs, on the RTL alone because the stand-in resets its load states. Each seed starts every load queue
# entry in WAIT on a store entry of 6 or above.
POWER_UP = "+test=wait_powerup +seed=17 +vu_ns=10 +mem_ns=10 +verilator+rand+reset+2"
RTL_RUNS = [f"{POWER_UP} +variant=masked +verilator+seed+3",
            f"{POWER_UP} +variant=crossing +verilator+seed+17",
            f"{POWER_UP} +variant=full +verilator+seed+23"]

# names inside dut that the bench watches
PROBE_RTL = ["LSU_PROBE_RTL"]
PROBE_MODEL = ["LSU_PROBE_MODEL"]

# joined_reset needs the vector unit beside lsu, so it has its own bench top, outside the twelve runs of design.json
JOINED_TOP = "lsu_joined_tb"
JOINED_RUNS = ["+test=joined_reset +seed=13 +core_ns=7.2"]
JOINED_FAULT = "+test=joined_reset +seed=13 +core_ns=7.2 +separate_resets"


def ports_of(spec):
    text = spec.read_text()
    section = text.split("\nPorts\n-----\n", 1)[1].split("\nAddress generation\n", 1)[0]
    ports = []
    for line in section.splitlines():
        match = re.match(r"^((?:clk|rst|vu|mem)_\w+)\s+(\d+)\s+(in|out)\s", line)
        if match:
            ports.append((match.group(1), int(match.group(2)), match.group(3)))
    if len(ports) < 20:
        sys.exit(f"bench: only {len(ports)} ports read from {spec}")
    return ports


def declaration(name, width, direction):
    kind = "input " if direction == "in" else "output"
    vector = f"[{width - 1}:0] " if width > 1 else ""
    return f"  {kind} logic {vector}{name}"


def write_standin(path, ports, variant):
    lines = ["module lsu ("]
    lines.append(",\n".join(declaration(*port) for port in ports))
    lines.append(");")
    if variant == "shell":
        for name, _, direction in ports:
            if direction == "out":
                lines.append(f"  assign {name} = '0;")
    else:
        changed = FAULTS[variant][1] if variant in FAULTS else {}
        connections = [".*"]
        for name, width, _ in ports:
            if name in changed:
                vector = f"[{width - 1}:0] " if width > 1 else ""
                lines.append(f"  logic {vector}model_{name};")
                connections.append(f".{name}(model_{name})")
        parameters = " #(.MEM_REQUEST_FLOPS(3))" if variant == LATE_SIGHT else ""
        lines.append(f"  lsu_model{parameters} model ({', '.join(connections)});")
        for name, expression in changed.items():
            lines.append(f"  assign {name} = {expression};")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def mutated_model(path, variant):
    text = MODEL.read_text()
    edit = FAULTS[variant][2] if variant in FAULTS else None
    if edit:
        if text.count(edit[0]) != 1:
            sys.exit(f"bench: fault {variant} no longer matches lsu_model.sv")
        text = text.replace(edit[0], edit[1])
    path.write_text(text)


def build(design, sources, folder, cores, top=None, defines=()):
    bench = design["bench"]
    top = top or bench["top"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-j", str(cores), "--top-module", top, "-Mdir", str(folder / "obj")]
    command += [f"-D{define}" for define in design.get("defines", []) + bench.get("defines", []) + list(defines)]
    command += [str(ROOT / os.path.expandvars(str(source))) for source in sources]
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr[-3000:])
        sys.exit(f"bench: verilator failed, see {folder / 'build.log'}")
    print(f"built {top} in {time.time() - started:.1f} s")
    return folder / "obj" / f"V{top}"


def run(binary, plusargs, period, folder):
    arguments = shlex.split(plusargs) + [f"+period_ns={period}"]
    name = ",".join(word.lstrip("+") for word in shlex.split(plusargs))
    started = time.time()
    try:
        result = subprocess.run([str(binary)] + arguments, cwd=ROOT, capture_output=True, text=True, timeout=300)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "time-out after 300 s\n"
    seconds = time.time() - started
    (folder / f"{name}.log").write_text(output)
    lines = [line for line in output.splitlines() if line.strip()]
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    passed = (bench_lines[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in output and "$error" not in output
              and "Assertion failed" not in output and not any(line.startswith("%Error") for line in lines))
    first_error = next((line for line in lines if line.startswith("ERROR")), "")
    return name, passed, seconds, first_error


def joined_sources(lsu_sources):
    vu = json.loads((ROOT / "tests/cases/vu/design.json").read_text())
    models = [name for name in vu["bench"]["files"] if name.startswith("$PDK_ROOT")]
    return vu["files"] + models + list(lsu_sources) + ["tests/cases/lsu/tb/lsu_joined_tb.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="tests/cases/lsu/design.json")
    parser.add_argument("--dut", default="rtl", help="rtl, model, shell, or a fault name")
    parser.add_argument("--faults", action="store_true", help="plant every fault and require each to be caught")
    parser.add_argument("--compile-only", action="store_true")
    parser.add_argument("--out", default="build/lsu_tb")
    parser.add_argument("--cores", type=int, default=int(os.environ.get("LSU_TB_CORES", "2")))
    args = parser.parse_args()

    design = json.loads((ROOT / args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    ports = ports_of(ROOT / design["spec"])
    out = ROOT / args.out

    # planted faults
    if args.faults:
        missed = []
        for variant, (test, _, _) in FAULTS.items():
            folder = out / variant
            folder.mkdir(parents=True, exist_ok=True)
            write_standin(folder / "lsu.sv", ports, variant)
            mutated_model(folder / "lsu_model.sv", variant)
            binary = build(design, [folder / "lsu_model.sv", folder / "lsu.sv"] + design["bench"]["files"], folder,
                           args.cores, defines=PROBE_MODEL)
            plusargs = next(entry for entry in design["bench"]["plusargs"] + MORE_RUNS
                            if f"+test={test} " in entry + " ")
            name, passed, seconds, first_error = run(binary, plusargs, period, folder)
            print(f"fault {variant:20} run {name:40} {'MISSED' if passed else 'caught'} {seconds:5.1f} s  {first_error}")
            if passed:
                missed.append(variant)

        folder = out / "separate_resets"
        folder.mkdir(parents=True, exist_ok=True)
        write_standin(folder / "lsu.sv", ports, "model")
        binary = build(design, joined_sources([MODEL, folder / "lsu.sv"]), folder, args.cores, JOINED_TOP,
                       ["FUNCTIONAL"])
        name, passed, seconds, first_error = run(binary, JOINED_FAULT, period, folder)
        print(f"fault {'separate_resets':20} run {name:40} {'MISSED' if passed else 'caught'} {seconds:5.1f} s  "
              f"{first_error}")
        if passed:
            missed.append("separate_resets")
        print(f"faults: {len(FAULTS) + 1 - len(missed)} of {len(FAULTS) + 1} caught")
        return 1 if missed else 0

    folder = out / args.dut
    folder.mkdir(parents=True, exist_ok=True)
    if args.dut == "rtl":
        missing = [name for name in design["files"] if not (ROOT / name).exists()]
        if not design["files"] or missing:
            print(f"bench: the RTL is missing ({', '.join(missing) or 'no files listed'})")
            return 1
        sources = design["files"] + design["bench"]["files"]
    else:
        write_standin(folder / "lsu.sv", ports, args.dut)
        sources = [folder / "lsu.sv"] + design["bench"]["files"]
        if args.dut != "shell":
            mutated_model(folder / "lsu_model.sv", args.dut)
            sources = [folder / "lsu_model.sv"] + sources
    probes = PROBE_RTL if args.dut == "rtl" else [] if args.dut == "shell" else PROBE_MODEL
    binary = build(design, sources, folder, args.cores, defines=probes)
    joined_folder = folder / "joined"
    joined_folder.mkdir(exist_ok=True)
    lsu_sources = [source for source in sources if source not in design["bench"]["files"]]
    joined_binary = build(design, joined_sources(lsu_sources), joined_folder, args.cores, JOINED_TOP, ["FUNCTIONAL"])
    if args.compile_only:
        return 0

    runs = design["bench"]["plusargs"] + MORE_RUNS + (RTL_RUNS if args.dut == "rtl" else [])
    results = [run(binary, plusargs, period, folder) for plusargs in runs]
    if args.dut == "model":
        late_folder = out / LATE_SIGHT
        late_folder.mkdir(parents=True, exist_ok=True)
        write_standin(late_folder / "lsu.sv", ports, LATE_SIGHT)
        late_binary = build(design, [MODEL, late_folder / "lsu.sv"] + design["bench"]["files"], late_folder,
                            args.cores, defines=PROBE_MODEL)
        for plusargs in [WINDOW_RUN]:
            name, passed, seconds, first_error = run(late_binary, plusargs, period, late_folder)
            results.append((f"{name},{LATE_SIGHT}", passed, seconds, first_error))
    results += [run(joined_binary, plusargs, period, joined_folder) for plusargs in JOINED_RUNS]
    for name, passed, seconds, first_error in results:
        print(f"{name:45} {'pass' if passed else 'FAIL'} {seconds:6.2f} s  {first_error}")
    failed = sum(not passed for _, passed, _, _ in results)
    total = sum(seconds for _, _, seconds, _ in results)
    print(f"bench: {len(results) - failed} passed, {failed} failed, {total:.1f} s of runs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
