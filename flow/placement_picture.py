#!/usr/bin/env python3
# usage: placement_picture.py BLOCK.def OUT.png --lef FILE... [--mark PATTERN] [--width PIXELS]
# cells grey, macros blue; with --mark, the named flops and macros that contain PATTERN and the logic that drives
# their data inputs back to the next flop, macro or port are drawn red
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SEQUENTIAL = re.compile(r"^sg13g2_(df|sdf|dl|lgcp|slgcp)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    body = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for record in body.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", record, re.S)
        if match:
            components[match[1]] = (match[2], int(match[3]), int(match[4]), match[5])
    nets = []
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for record in body.split(";")[1:]:
        head = record.split("+")[0]
        nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return units, die, components, nets


def fan_in(components, nets, seeds, sizes):
    # instances that drive the seeds' data inputs, back to flops, macros and ports
    driver_of = {}
    for pins in nets:
        outputs = [inst for inst, pin in pins if inst != "PIN" and pin in ("X", "Y", "Q", "Q_N", "L_HI", "L_LO")]
        for inst, pin in pins:
            if inst != "PIN" and outputs and inst not in outputs:
                driver_of.setdefault(inst, set()).update(outputs)
    marked = set(seeds)
    frontier = list(seeds)
    while frontier:
        inst = frontier.pop()
        for driver in driver_of.get(inst, ()):
            master = components[driver][0]
            if driver in marked or SEQUENTIAL.match(master) or master not in sizes or master.startswith("RM_"):
                continue
            marked.add(driver)
            frontier.append(driver)
    return marked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mark")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, die, components, nets = read_def(args.def_file)
    if not components or not sizes:
        sys.exit("placement_picture: no components or no LEF sizes read")
    scale = args.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    image = bytearray(b"\xff" * (args.width * height * 3))

    seeds = [name for name in components if args.mark and args.mark in name]
    if args.mark and not seeds:
        sys.exit(f"placement_picture: no instance matches {args.mark}")
    marked = fan_in(components, nets, seeds, sizes) if args.mark else set()

    def draw(inst, colour):
        master, x, y, orient = components[inst]
        if master not in sizes:
            sys.exit(f"placement_picture: no LEF size for {master}")
        w, h = (value * units for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, x1 = int((x - die[0]) * scale), int((x + w - die[0]) * scale)
        y0, y1 = int((y - die[1]) * scale), int((y + h - die[1]) * scale)
        for row in range(max(0, y0), min(height, max(y1, y0 + 1))):
            top = height - 1 - row
            for column in range(max(0, x0), min(args.width, max(x1, x0 + 1))):
                offset = (top * args.width + column) * 3
                image[offset:offset + 3] = colour

    for inst, (master, *_ ) in components.items():
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if inst not in marked:
            draw(inst, bytes((90, 90, 200)) if master.startswith("RM_") else bytes((170, 170, 170)))
    for inst in marked:
        draw(inst, bytes((220, 30, 30)))

    with tempfile.NamedTemporaryFile(suffix=".ppm") as ppm:
        ppm.write(f"P6 {args.width} {height} 255\n".encode() + bytes(image))
        ppm.flush()
        subprocess.run(["convert", ppm.name, "-colors", "16", "-strip", args.out], check=True)
    print(f"{len(components)} instances, {len(marked)} marked")


if __name__ == "__main__":
    main()
