#!/usr/bin/env python3
import argparse
import json
import sys
from collections import defaultdict

from cones import CLOCKED, GATE, LATCH, RESET, SRAM, Netlist, buses, number

CONTROL_PINS = ("A_MEN", "A_WEN", "A_REN", "A_ADDR")
ASYNC_PINS = ("R", "S", "L")


class Stages(Netlist):
    def __init__(self, module, reset_ports):
        super().__init__(module)
        self.walks = {}
        self.faults = {}

        unknown = sorted({cell["type"] for cell in self.cells.values() if not self.known(cell["type"])})
        if unknown:
            raise ValueError(f"cells of unknown type {' '.join(unknown)}")

        # unsynchronized resets: the named ports and every net on an asynchronous pin
        self.resets = set()
        for name in reset_ports:
            port = module["ports"].get(name)
            if port is None or port["direction"] != "input":
                raise ValueError(f"there is no input port {name}")
            self.resets.update(bit for bit in port["bits"] if isinstance(bit, int))
        for cell in self.cells.values():
            self.resets.update(self.async_bits(cell))
            if cell["type"] == "$mem_v2":
                self.resets.update(bit for bit in cell["connections"]["RD_ARST"] if isinstance(bit, int))

        # a buffer or inverter in front of a reset pin carries the same reset
        todo = list(self.resets)
        while todo:
            driver = self.driver.get(todo.pop())
            cell = self.cells[driver[0]] if driver else None
            if cell and cell["type"] in ("$_BUF_", "$_NOT_"):
                bit = cell["connections"]["A"][0]
                if isinstance(bit, int) and bit not in self.resets:
                    self.resets.add(bit)
                    todo.append(bit)

    @staticmethod
    def known(kind):
        return bool(GATE.match(kind) or CLOCKED.match(kind) or RESET.match(kind) or LATCH.match(kind)
                    or kind in (SRAM, "$mem_v2", "$scopeinfo"))

    @staticmethod
    def async_bits(cell):
        kind = cell["type"]
        if not (RESET.match(kind) or LATCH.match(kind)):
            return []
        return [bit for pin in ASYNC_PINS if pin in cell["connections"]
                for bit in cell["connections"][pin] if isinstance(bit, int)]

    def label(self, element):
        if element[0] == "flop":
            return self.name(self.cells[element[1]]["connections"]["Q"][0])
        if element[0] == "storage":
            return f"{element[1]} storage"
        return f"{element[1]} read port {element[2]}"

    def inputs_of(self, element):
        """The bits that decide what the element holds next, and the elements right behind it."""
        cell = self.cells[element[1]]
        connections = cell["connections"]
        if element[0] == "flop":
            pins = ("D", "E", "R") if CLOCKED.match(cell["type"]) else ("D", "E")
            return [bit for pin in pins for bit in connections.get(pin, [])], []
        if element[0] == "storage":
            return connections["WR_EN"] + connections["WR_ADDR"] + connections["WR_DATA"], []
        port = element[2]
        abits = number(cell["parameters"]["ABITS"])
        bits = connections["RD_ADDR"][port * abits:(port + 1) * abits]
        return bits + [connections["RD_EN"][port], connections["RD_SRST"][port]], [("storage", element[1])]

    def walk(self, bits):
        """The flops, memories and nets that the combinational fan-in of the bits reaches."""
        elements = set()
        seen = set()
        todo = list(bits)
        while todo:
            bit = todo.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if bit in self.inputs or bit not in self.driver:
                continue
            cell_name, port, index = self.driver[bit]
            cell = self.cells[cell_name]
            kind = cell["type"]
            if GATE.match(kind):
                for pin, pin_bits in cell["connections"].items():
                    if cell["port_directions"][pin] == "input":
                        todo.extend(pin_bits)
            elif kind == "$mem_v2":
                parameters = cell["parameters"]
                read_port = index // number(parameters["WIDTH"])
                if number(parameters["RD_CLK_ENABLE"]) >> read_port & 1:
                    elements.add(("read", cell_name, read_port))
                else:
                    abits = number(parameters["ABITS"])
                    todo.extend(cell["connections"]["RD_ADDR"][read_port * abits:(read_port + 1) * abits])
                    elements.add(("storage", cell_name))
            elif kind != SRAM:
                elements.add(("flop", cell_name))
        return elements, seen

    def element_walk(self, element):
        if element not in self.walks:
            bits, behind = self.inputs_of(element)
            elements, seen = self.walk(bits)
            self.walks[element] = (elements | set(behind), seen)
        return self.walks[element]

    def element_faults(self, element):
        if element not in self.faults:
            cell = self.cells[element[1]]
            if element[0] == "flop" and LATCH.match(cell["type"]):
                self.faults[element] = ["latch"]
                return self.faults[element]
            faults = []
            if element[0] == "flop" and RESET.match(cell["type"]):
                faults.append("asynchronous reset or set")
            elif element[0] == "read" and isinstance(cell["connections"]["RD_ARST"][element[2]], int):
                faults.append("asynchronous reset or set")
            _, seen = self.element_walk(element)
            faults.extend(f"takes reset {self.name(bit)} as data" for bit in sorted(seen & self.resets, key=self.name))
            self.faults[element] = faults
        return self.faults[element]

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--label", required=True)
    parser.add_argument("--srams", type=int, required=True)
    parser.add_argument("--resets", required=True, help="reset ports, separated by commas")
    args = parser.parse_args()

    try:
        modules = json.load(open(args.netlist))["modules"]
        tops = [module for module in modules.values() if number(module.get("attributes", {}).get("top", 0))]
        if len(tops) != 1:
            raise ValueError(f"expected one top module, found {len(tops)}")
        netlist = Stages(tops[0], [name for name in args.resets.split(",") if name])
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"{args.label}: cannot check {args.netlist}: {error}")

    targets = []
    for name, cell in sorted(netlist.cells.items()):
        if cell["type"] == SRAM:
            missing = [pin for pin in CONTROL_PINS if pin not in cell["connections"]]
            if missing:
                sys.exit(f"{args.label}: {name} lacks the inputs {' '.join(missing)}")
            targets.extend((f"{name}/{pin}", cell["connections"][pin]) for pin in CONTROL_PINS)

    problems = []
    srams = len(targets) // len(CONTROL_PINS)
    if srams != args.srams:
        problems.append(f"found {srams} instances of {SRAM}, expected {args.srams}")

    # each flop is reported once for a pin, at the nearer of the two stages
    examined = set()
    faulty = set()
    for target, bits in targets:
        driving, _ = netlist.walk(bits)
        behind = set()
        for element in driving:
            behind |= netlist.element_walk(element)[0]
        behind -= driving

        for stage, elements in (("driving", driving), ("one stage behind", behind)):
            names = defaultdict(list)
            for element in elements:
                examined.add(element)
                for fault in netlist.element_faults(element):
                    faulty.add(element)
                    names[fault].append(netlist.label(element))
            for fault, labels in sorted(names.items()):
                problems.append(f"{target}, {stage}, {fault}: {' '.join(buses(labels))}")

    for problem in problems:
        print(f"{args.label}: {problem}")
    print(f"{args.label}: {srams} SRAMs, {len(examined)} flops and memories in the fan-in of {len(targets)} "
          f"control pins, {len(faulty)} with an asynchronous reset or set or taking a reset as data")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
