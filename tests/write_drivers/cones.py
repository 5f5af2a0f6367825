#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SRAM_PINS = {"A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN"}
SRAM_CLOCKS = {"A_CLK"}

GATE = re.compile(r"^\$_(BUF|NOT|AND|NAND|OR|NOR|XOR|XNOR|ANDNOT|ORNOT|MUX|NMUX|MUX4|MUX8|MUX16|AOI3|OAI3|AOI4|OAI4)_$")
CLOCKED = re.compile(r"^\$_(DFF_[NP]|DFFE_[NP][NP]|SDFF_[NP][NP][01]|SDFFE_[NP][NP][01][NP]|SDFFCE_[NP][NP][01][NP]|FF)_$")
RESET = re.compile(r"^\$_(DFF_[NP][NP][01]|DFFE_[NP][NP][01][NP]|ALDFF_[NP][NP]|ALDFFE_[NP][NP][NP]|DFFSR_[NP][NP][NP]"
                   r"|DFFSRE_[NP][NP][NP][NP]|SR_[NP][NP])_$")
LATCH = re.compile(r"^\$_DLATCH")


def buses(names):
    """Folds the bits of a bus into one name, as in write_data[31:0]."""
    bits = defaultdict(list)
    loose = []
    for name in names:
        found = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if found:
            bits[found[1]].append(int(found[2]))
        else:
            loose.append(name)
    for base, indices in bits.items():
        indices.sort()
        if len(indices) > 1 and indices == list(range(indices[0], indices[-1] + 1)):
            loose.append(f"{base}[{indices[-1]}:{indices[0]}]")
        else:
            loose.extend(f"{base}[{i}]" for i in indices)
    return sorted(loose)


def number(text):
    return int(text, 2) if isinstance(text, str) else int(text)


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        self.names = {}
        self.inputs = set()

        for name, port in module["ports"].items():
            if port["direction"] != "output":
                self.inputs.update(bit for bit in port["bits"] if isinstance(bit, int))

        # prefer a public name, and the shortest one, for each bit
        for name, net in module["netnames"].items():
            offset = net.get("offset", 0)
            width = len(net["bits"])
            for i, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                index = offset + (width - 1 - i if net.get("upto") else i)
                label = name if width == 1 and offset == 0 else f"{name}[{index}]"
                rank = (net["hide_name"], len(label))
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, label)

        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) != "output":
                    continue
                for i, bit in enumerate(bits):
                    if isinstance(bit, int):
                        if bit in self.driver:
                            raise SystemExit(f"bit {self.name(bit)} has two drivers")
                        self.driver[bit] = (name, port, i)

    def name(self, bit):
        return self.names[bit][1] if bit in self.names else f"bit {bit}"

    def sources(self, bits):
        """Walks the combinational fan-in of the bits and returns the faults found at its leaves."""
        faults = set()
        seen = set()
        todo = list(bits)
        while todo:
            bit = todo.pop()
            if bit in ("0", "1"):
                continue
            if bit in ("x", "z"):
                faults.add(("undefined constant", bit))
                continue
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.inputs:
                faults.add(("port", self.name(bit)))
                continue
            if bit not in self.driver:
                faults.add(("undriven net", self.name(bit)))
                continue
            cell_name, port, index = self.driver[bit]
            cell = self.cells[cell_name]
            kind = cell["type"]
            if GATE.match(kind):
                for pin, pin_bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input":
                        todo.extend(pin_bits)
            elif CLOCKED.match(kind) or kind == SRAM:
                continue
            elif RESET.match(kind):
                faults.add(("flop with asynchronous reset or set", self.name(bit)))
            elif LATCH.match(kind):
                faults.add(("latch", self.name(bit)))
            elif kind == "$mem_v2":
                todo.extend(self.read_port(cell_name, cell, index, faults))
            else:
                faults.add((f"cell of unknown type {kind}", cell_name))
        return faults

    def read_port(self, cell_name, cell, index, faults):
        """The bits that decide a read port's data; the stored words count as state without reset."""
        parameters = cell["parameters"]
        width = number(parameters["WIDTH"])
        abits = number(parameters["ABITS"])
        port = index // width
        clocked = number(parameters["RD_CLK_ENABLE"]) >> port & 1
        if clocked:
            arst = cell["connections"]["RD_ARST"][port]
            if arst not in ("0", "1"):
                faults.add(("memory read port with asynchronous reset", f"{cell_name} port {port}"))
            return []
        return cell["connections"]["RD_ADDR"][port * abits:(port + 1) * abits]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--label", required=True)
    parser.add_argument("--srams", type=int, required=True)
    parser.add_argument("--fifos", type=int, required=True)
    args = parser.parse_args()

    modules = json.load(open(args.netlist))["modules"]
    tops = [module for module in modules.values() if number(module.get("attributes", {}).get("top", 0))]
    if len(tops) != 1:
        sys.exit(f"{args.label}: expected one top module in {args.netlist}, found {len(tops)}")
    netlist = Netlist(tops[0])

    # targets: every SRAM input but its clock, and the write enable and address of each FIFO's storage
    targets = []
    srams = fifos = 0
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] == SRAM:
            srams += 1
            inputs = {pin for pin, way in cell["port_directions"].items() if way == "input"}
            if not SRAM_PINS <= inputs:
                sys.exit(f"{args.label}: {name} lacks the inputs {' '.join(sorted(SRAM_PINS - inputs))}")
            for pin in sorted(inputs - SRAM_CLOCKS):
                targets.append((f"{name}/{pin}", cell["connections"][pin]))
        elif cell["type"] == "$mem_v2" and "fifo_storage" in cell["attributes"]:
            fifos += 1
            targets.append((f"{name} write enable", cell["connections"]["WR_EN"]))
            targets.append((f"{name} write address", cell["connections"]["WR_ADDR"]))

    problems = []
    if srams != args.srams:
        problems.append(f"found {srams} instances of {SRAM}, expected {args.srams}")
    if fifos != args.fifos:
        problems.append(f"found {fifos} FIFO storage memories, expected {args.fifos}")

    failed = 0
    for target, bits in targets:
        faults = netlist.sources(bits)
        if faults:
            failed += 1
            kinds = defaultdict(list)
            for kind, name in faults:
                kinds[kind].append(name)
            for kind, names in sorted(kinds.items()):
                problems.append(f"{target} is driven by {kind}: {' '.join(buses(names))}")

    for problem in problems:
        print(f"{args.label}: {problem}")
    print(f"{args.label}: {srams} SRAMs, {fifos} FIFO memories, {failed} of {len(targets)} pins and write ports "
          f"reached by a port, an asynchronous reset or an unknown cell")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
