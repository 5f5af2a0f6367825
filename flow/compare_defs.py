#!/usr/bin/env python3
# usage: compare_defs.py BEFORE.def AFTER.def [--match PATTERN] [--skip MASTER_PREFIX]...
# a net's routing is compared as the set of its routed segments and vias as written
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACED = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path, skip):
    components = {}
    nets = {}
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            pending += " " + stripped
            if not stripped.endswith(";"):
                continue
            record, pending = pending.strip(), ""
            if section == "components":
                match = COMPONENT.match(record)
                if not match:
                    sys.exit(f"compare_defs: cannot read component record in {path}: {record[:80]}")
                if any(match.group(2).startswith(prefix) for prefix in skip):
                    continue
                place = PLACED.search(match.group(3))
                components[match.group(1)] = (match.group(2), place.groups()[1:] if place else None)
            else:
                words = record.split()
                if len(words) < 2 or words[0] != "-":
                    sys.exit(f"compare_defs: cannot read net record in {path}: {record[:80]}")
                routed = record.find("+ ROUTED")
                wiring = set()
                if routed >= 0:
                    # segments are separated by NEW; each is kept as written
                    text = record[routed + len("+ ROUTED"):]
                    text = re.split(r"\s\+\s(?!ROUTED)|\s;", text)[0]
                    wiring = {" ".join(part.split()) for part in text.split(" NEW ")}
                nets[words[1]] = frozenset(wiring)
    if not components or not nets:
        sys.exit(f"compare_defs: {path} has no COMPONENTS or no NETS section")
    return components, nets


def compare(before, after, names):
    counts = {"only before": 0, "only after": 0, "other value": 0, "moved": 0, "unchanged": 0}
    for name in names:
        if name not in after:
            counts["only before"] += 1
        elif name not in before:
            counts["only after"] += 1
        elif before[name] == after[name]:
            counts["unchanged"] += 1
        elif isinstance(before[name], tuple) and before[name][0] == after[name][0]:
            counts["moved"] += 1
        else:
            counts["other value"] += 1
    return counts


def report(title, before, after, keep):
    names = sorted(name for name in set(before) | set(after) if keep(name))
    counts = compare(before, after, names)
    return f"{title}: {len(names)} in all, " + ", ".join(f"{value} {key}" for key, value in counts.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--match")
    parser.add_argument("--skip", action="append", default=[])
    args = parser.parse_args()
    before_components, before_nets = read_def(args.before, args.skip)
    after_components, after_nets = read_def(args.after, args.skip)
    everything = lambda name: True
    print(report("instances (other value: another master)", before_components, after_components, everything))
    print(report("nets (other value: other routing)", before_nets, after_nets, everything))
    if args.match:
        inside = lambda name: args.match in name
        print(report(f"instances matching {args.match}", before_components, after_components, inside))
        print(report(f"nets matching {args.match}", before_nets, after_nets, inside))


if __name__ == "__main__":
    main()
