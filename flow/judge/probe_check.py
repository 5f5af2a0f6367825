import argparse
import concurrent.futures
import json
import math
import random
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

from judge import HERE, FLOW, DECKS, Unmeasured, openroad, run, read_probe_markers, read_vias

SAMPLE = 300
SEED = 1
# sizes in database units (nm)
CLIP = 5000
BOX = 5000
APART = 20000
NEAR = 1000
DECK_END = "KLayout DRC run for tables 'main' completed in"
LEF = FLOW / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
LAYER_MAP = FLOW / "platforms/ihp-sg13g2/sg13g2.map"


def read_verdicts(path):
    """The probe's verdicts file, {(net, cut, x, y): (verdict, ...)}."""
    verdicts = {}
    if not Path(path).is_file():
        raise Unmeasured(f"the probe's verdicts {path} do not exist")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split(" ")
        shape = len(words) >= 6 and words[3].lstrip("-").isdigit() and words[2].lstrip("-").isdigit()
        kind = words[4] if shape else None
        if kind == "fittable" and len(words) == 6 or kind == "none" and len(words) == 6:
            pass
        elif kind == "blocked" and all(re.fullmatch(r"\S+:\S+/\S+", word) for word in words[5:]):
            pass
        else:
            raise Unmeasured(f"{path}:{number}: cannot read '{line}'")
        verdicts[(words[0], words[1], int(words[2]), int(words[3]))] = tuple(words[4:])
    if not verdicts:
        raise Unmeasured(f"the probe's verdicts {path} are empty")
    return verdicts


def draw(verdicts, count=SAMPLE, seed=SEED):
    """count blocked and count fittable verdicts, or all of a kind when it has fewer."""
    chosen = random.Random(seed)
    drawn = {}
    for kind in ("blocked", "fittable"):
        keys = sorted(key for key, verdict in verdicts.items() if verdict[0] == kind)
        drawn[kind] = sorted(chosen.sample(keys, min(count, len(keys))))
    return drawn


def candidates_of(verdict):
    if verdict[0] == "fittable":
        return [verdict[1]]
    return [reason.split(":")[0] for reason in verdict[1:]]


def copies(jobs, apart=APART):
    """Groups of (key, candidate) in which no via appears twice and any two vias lie apart."""
    groups = []
    for key, candidate in jobs:
        cell = (key[2] // apart, key[3] // apart)
        for group in groups:
            if key in group["keys"]:
                continue
            near = [other for dx in (-1, 0, 1) for dy in (-1, 0, 1) for other in group["grid"].get((cell[0] + dx, cell[1] + dy), ())]
            if all(math.hypot(key[2] - other[2], key[3] - other[3]) >= apart for other in near):
                break
        else:
            group = {"keys": set(), "grid": {}, "jobs": []}
            groups.append(group)
        group["keys"].add(key)
        group["grid"].setdefault(cell, []).append(key)
        group["jobs"].append((key, candidate))
    return [group["jobs"] for group in groups]


def read_viadefs(path=LEF, dbu=1000):
    """{via: {layer: [box]}} from the VIA sections of a technology LEF."""
    text = Path(path).read_text() if Path(path).is_file() else ""
    viadefs = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)\s+DEFAULT\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        shapes, layer = {}, None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found[1]
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                if layer is None:
                    raise Unmeasured(f"{path}: via {name} has a RECT before its LAYER")
                shapes.setdefault(layer, []).append([round(float(value) * dbu) for value in found.groups()])
        viadefs[name] = shapes
    if not viadefs:
        raise Unmeasured(f"no via definition in {path}")
    return viadefs


def read_layer_map(path=LAYER_MAP):
    """GDS layer and datatype of each LEF layer's via and wire shapes."""
    layers = {}
    for line in Path(path).read_text().splitlines() if Path(path).is_file() else []:
        words = line.split()
        if len(words) == 4 and not words[0].startswith("#") and "VIA" in words[1].split(","):
            layers[words[0]] = [int(words[2]), int(words[3])]
    if not layers:
        raise Unmeasured(f"no via layer in {path}")
    return layers


def read_stack(path=LEF):
    """Routing and cut layers of a technology LEF from the bottom up, as (name, type)."""
    text = Path(path).read_text() if Path(path).is_file() else ""
    stack = re.findall(r"^LAYER\s+(\S+)\s*$\s*TYPE\s+(ROUTING|CUT)\s*;", text, re.M)
    if not stack:
        raise Unmeasured(f"no routing layer in {path}")
    return stack


def read_deck_markers(report, log):
    """{(rule, shape text): box in dbu} of a run of the main deck that reached its end."""
    text = Path(log).read_text(errors="replace") if Path(log).is_file() else ""
    if DECK_END not in text:
        raise Unmeasured(f"the main deck stopped before its end; see {log}")
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as problem:
        raise Unmeasured(f"cannot read {report}: {problem}") from None
    items = root.find("items")
    if items is None or root.find("categories") is None:
        raise Unmeasured(f"{report} has no categories or items")
    markers = {}
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'\"")
        shape = " ".join(value.text or "" for value in item.iter("value"))
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", shape.split(":", 1)[-1])]
        if not rule or len(numbers) < 2 or len(numbers) % 2:
            raise Unmeasured(f"{report}: cannot read the marker '{rule}: {shape[:80]}'")
        xs, ys = numbers[0::2], numbers[1::2]
        markers[(rule, shape)] = (round(min(xs) * 1000), round(min(ys) * 1000), round(max(xs) * 1000), round(max(ys) * 1000))
    return markers


def touches(box, other, margin=0):
    return box[0] - margin <= other[2] and other[0] <= box[2] + margin and box[1] - margin <= other[3] and other[1] <= box[3] + margin


def via_box(viadefs, name, x, y):
    boxes = [box for shapes in viadefs[name].values() for box in shapes]
    return (x + min(box[0] for box in boxes), y + min(box[1] for box in boxes),
            x + max(box[2] for box in boxes), y + max(box[3] for box in boxes))


class Check:
    def __init__(self, probe_folder, listing, gds, odb, folder, threads, tile_um, die, count=SAMPLE, seed=SEED):
        self.verdicts = read_verdicts(Path(probe_folder) / "verdicts.txt")
        self.listing, self.gds, self.odb = listing, Path(gds), Path(odb)
        self.folder, self.threads, self.tile_um, self.die = Path(folder), threads, tile_um, die
        self.count, self.seed = count, seed
        self.seconds = {}

    def timed(self, name, action):
        started = time.monotonic()
        result = action()
        self.seconds[name] = round(time.monotonic() - started, 1)
        return result

    def run(self):
        self.folder.mkdir(parents=True, exist_ok=True)
        self.drawn = draw(self.verdicts, self.count, self.seed)
        self.viadefs = read_viadefs()
        jobs = []
        for kind in ("blocked", "fittable"):
            for key in self.drawn[kind]:
                if key not in self.listing["vias"]:
                    raise Unmeasured(f"the start holds no via of {key[0]} on {key[1]} at ({key[2]}, {key[3]})")
                for rank, candidate in enumerate(candidates_of(self.verdicts[key])):
                    if candidate not in self.viadefs:
                        raise Unmeasured(f"the probe's candidate {candidate} is not a via of {LEF}")
                    jobs.append((rank, key, candidate))
        # first candidates first
        self.groups = copies([(key, candidate) for _, key, candidate in sorted(jobs, key=lambda job: job[0])])
        self.keys = [key for kind in ("blocked", "fittable") for key in self.drawn[kind]]

        self.timed("clips", self.make_clips)
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.threads) as pool:
            deck = pool.map(self.deck, ["start"] + [f"copy{index}" for index in range(1, len(self.groups) + 1)])
            router = pool.map(self.router, [0] + list(range(1, len(self.groups) + 1)))
            deck, router = list(deck), list(router)
        return self.verdict_table(deck, router)

    def make_clips(self):
        layers = read_layer_map()
        stack = [(name, kind) for name, kind in read_stack() if name in layers]
        plan = {"gds": str(self.gds), "top": "clips", "viadefs": self.viadefs, "layers": layers, "clip": CLIP,
                "stack": [name for name, _ in stack], "metals": [name for name, kind in stack if kind == "ROUTING"],
                "clips": [[x - CLIP, y - CLIP, x + CLIP, y + CLIP] for _, _, x, y in self.keys], "layouts": []}
        plan["layouts"].append({"name": "start", "out": str(self.folder / "start.gds"), "edits": []})
        for index, group in enumerate(self.groups, 1):
            edits = [[key[2], key[3], self.listing["vias"][key]["via"], candidate] for key, candidate in group]
            plan["layouts"].append({"name": f"copy{index}", "out": str(self.folder / f"copy{index}.gds"), "edits": edits})
        (self.folder / "clips.json").write_text(json.dumps(plan))
        text = run(["klayout", "-b", "-r", HERE / "probe_clips.py", "-rd", f"plan={self.folder / 'clips.json'}"],
                   self.folder / "clips.log")
        if "clips: done" not in text:
            raise Unmeasured(f"the clips could not be made; see {self.folder / 'clips.log'}")
        for entry in plan["layouts"]:
            found = re.search(rf"^clips: {entry['name']} (\d+) edits (\d+) shapes$", text, re.M)
            if not found or int(found[1]) != len(entry["edits"]) or not int(found[2]):
                raise Unmeasured(f"the clip layout {entry['name']} is incomplete; see {self.folder / 'clips.log'}")
        self.shorts = {}
        for line in text.splitlines():
            words = line.split()
            if words and words[0] == "short":
                if len(words) < 6:
                    raise Unmeasured(f"{self.folder / 'clips.log'}: cannot read '{line}'")
                self.shorts[(words[1], int(words[2]), int(words[3]), words[4])] = [] if words[5:] == ["-"] else words[5:]
        for index, group in enumerate(self.groups, 1):
            for key, candidate in group:
                if (f"copy{index}", key[2], key[3], candidate) not in self.shorts:
                    raise Unmeasured(f"no short check of {candidate} at ({key[2]}, {key[3]}); see {self.folder / 'clips.log'}")

    def deck(self, name):
        started = time.monotonic()
        report, log = self.folder / f"{name}.lyrdb", self.folder / f"{name}.deck.log"
        report.unlink(missing_ok=True)
        log.unlink(missing_ok=True)
        run(["klayout", "-b", "-r", DECKS / "ihp-sg13g2.drc", "-rd", f"input={self.folder / f'{name}.gds'}", "-rd", "topcell=clips",
             "-rd", f"report={report}", "-rd", f"log={log}", "-rd", "run_mode=flat", "-rd", "no_feol=true", "-rd", "threads=1"],
            self.folder / f"{name}.deck.out")
        markers = read_deck_markers(report, log)
        self.seconds[f"deck {name}"] = round(time.monotonic() - started, 1)
        return markers

    def router(self, index):
        """Markers of the router's checker in a box around each via; index 0 is the unedited start over every box."""
        started = time.monotonic()
        name = f"router{index}"
        group = self.groups[index - 1] if index else []
        tries = [(*key, self.listing["vias"][key]["via"], candidate) for key, candidate in group]
        centres = [key for key, _ in group] if index else self.keys
        boxes = [(max(self.die[0], x - BOX), max(self.die[1], y - BOX), min(self.die[2], x + BOX), min(self.die[3], y + BOX))
                 for _, _, x, y in centres]
        batch, markers, boxlist = (self.folder / f"{name}.{suffix}" for suffix in ("batch", "markers", "boxes"))
        batch.write_text("".join(f"try {net} {x} {y} {old} {new}\n" for net, cut, x, y, old, new in tries))
        boxlist.write_text("".join(f"box {x1} {y1} {x2} {y2}\n" for x1, y1, x2, y2 in boxes))
        openroad("via_probe.tcl", self.folder / f"{name}.log",
                 {"JUDGE_ODB": str(self.odb), "JUDGE_BATCH": str(batch), "JUDGE_MARKERS": str(markers),
                  "JUDGE_PROBE_TILE": str(self.tile_um), "JUDGE_PROBE_BOXES": str(boxlist)})
        found = read_probe_markers(markers, tries, boxes, self.listing["viadefs"], self.folder / f"{name}.log")
        self.seconds[f"router {name}"] = round(time.monotonic() - started, 1)
        return found

    def verdict_table(self, deck, router):
        start, copies_found = deck[0], deck[1:]
        baseline = router[0][0]
        results = {}
        for index, group in enumerate(self.groups):
            new = {marker: box for marker, box in copies_found[index].items() if marker not in start}
            found, placed, _ = router[index + 1]
            fresh = [marker for marker in found if marker not in baseline]
            for key, candidate in group:
                x, y = key[2], key[3]
                box = via_box(self.viadefs, candidate, x, y)
                clip = (x - CLIP, y - CLIP, x + CLIP, y + CLIP)
                near = sorted(rule for (rule, _), other in new.items() if touches(box, other, NEAR))
                shorted = [f"short/{layer}" for layer in self.shorts[(f"copy{index + 1}", x, y, candidate)]]
                far = sorted(rule for (rule, _), other in new.items() if touches(clip, other) and not touches(box, other, NEAR))
                placed_box = placed.get(key)
                if placed_box is None:
                    raise Unmeasured(f"the router's check {index + 1} did not place {candidate} at {key}")
                hits = sorted(f"{marker[0]}/{marker[1]}" for marker in fresh if touches(placed_box, marker[2:]))
                results.setdefault(key, {})[candidate] = {"klayout": near + shorted, "klayout_elsewhere": far, "router": hits}
        rows, disagreements = {}, []
        for kind in ("blocked", "fittable"):
            for key in self.drawn[kind]:
                tried = results.get(key, {})
                expected = candidates_of(self.verdicts[key])
                if sorted(tried) != sorted(expected):
                    raise Unmeasured(f"{key} was checked with {sorted(tried)}, not {expected}")
                klayout = "blocked" if all(entry["klayout"] for entry in tried.values()) else "fittable"
                box = "blocked" if all(entry["router"] for entry in tried.values()) else "fittable"
                row = f"{kind} {klayout} {box}"
                rows[row] = rows.get(row, 0) + 1
                if klayout != kind or box != kind:
                    disagreements.append({"via": list(key), "probe": kind, "klayout": klayout, "router_box": box,
                                          "probe_reasons": list(self.verdicts[key][1:]), "candidates": tried})
        rules = {"klayout": {}, "router": {}}
        elsewhere = {}
        for tried in results.values():
            for entry in tried.values():
                for rule in set(entry["klayout_elsewhere"]):
                    elsewhere[rule] = elsewhere.get(rule, 0) + 1
                for checker in ("klayout", "router"):
                    for rule in set(entry[checker]):
                        rules[checker][rule] = rules[checker].get(rule, 0) + 1
        return {"drawn": {kind: len(keys) for kind, keys in self.drawn.items()},
                "available": {kind: sum(1 for verdict in self.verdicts.values() if verdict[0] == kind) for kind in ("blocked", "fittable")},
                "seed": self.seed, "candidates": sum(len(group) for group in self.groups), "copies": len(self.groups),
                "table": rows, "candidates_by_rule": rules, "candidates_with_deck_markers_elsewhere_in_clip": elsewhere, "disagreements": disagreements,
                "start_deck_markers": len(start), "seconds": self.seconds,
                "sizes_um": {"clip": 2 * CLIP / 1000, "router_box": 2 * BOX / 1000, "apart": APART / 1000, "near": NEAR / 1000}}


def table_text(figure):
    lines = ["probe      KLayout    router box  vias"]
    for row, count in sorted(figure["table"].items()):
        lines.append("{:10} {:10} {:11} {}".format(*row.split(), count))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(prog="probe_check", description="Check a sample of the via probe's verdicts.")
    parser.add_argument("--probe", required=True, help="the probe's work folder, with verdicts.txt")
    parser.add_argument("--vias", required=True, help="the judge's listing of the start's vias")
    parser.add_argument("--start", required=True, help="start database")
    parser.add_argument("--start-gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--count", type=int, default=SAMPLE)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--probe-tile", type=float, default=22.0)
    args = parser.parse_args()

    listing = read_vias(Path(args.vias))
    out = Path(args.out).resolve()
    started = time.monotonic()
    try:
        check = Check(args.probe, listing, args.start_gds, args.start, out / "work", max(1, args.threads), args.probe_tile,
                      listing["die"], args.count, args.seed)
        figure = check.run()
    except Unmeasured as problem:
        print(f"probe_check: not measured: {problem}", file=sys.stderr)
        return 1
    figure["seconds"]["total"] = round(time.monotonic() - started, 1)
    (out / "probe_check.json").write_text(json.dumps(figure, indent=1) + "\n")
    print(table_text(figure))
    print(f"probe_check: {len(figure['disagreements'])} disagreements, {figure['seconds']['total']} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
