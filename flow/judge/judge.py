import argparse
import concurrent.futures
import copy
import hashlib
import inspect
import json
import math
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import tomllib
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import windows

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
FLOW = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
DECKS = PDK / "libs.tech/klayout/tech/drc"
RULES = DECKS / "rule_decks"
# signoff's drc figures by the content of the layout, the configuration and the judge
DRC_CACHE = ROOT / "build" / "judge-cache" / "kit-drc"
# The probe never checks more than this many tile rows in one box, which keeps
# most boxes of a full batch under the checker's limit of 10,000 markers of one
# type. via_probe.tcl halves a box that reaches it.
BAND_ROWS = 4

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DENSITY_RULES = (
    [f"M{n}.{kind}" for n in range(1, 6) for kind in "jk"]
    + [f"M{n}Fil.{kind}" for n in range(1, 6) for kind in "hk"]
    + ["TM1.c", "TM1.d", "TM2.c", "TM2.d"]
)
OUTSIDE_SCOPE = {
    "AFil.g": "Activ", "AFil.g1": "Activ", "AFil.g2": "Activ", "AFil.g3": "Activ",
    "GFil.g": "GatPoly", "LBE.i": "LBE",
}
SLIT_RULES = {f"Slt.i_{name}": name for name in ("M1", "M2", "M3", "M4", "M5", "TM1", "TM2")}
SIDES = ["DC1B", "DC1T", "DC1L", "DC1R", "DC2B", "DC2T", "DC2L", "DC2R"]
VIA_BAR = 0.80
STEPS = ["vias", "density", "antenna_decks", "signoff", "timing", "antenna", "router", "lvs", "equivalence", "via_probe",
         "kit_drc"]
BARS = ["density", "antenna", "timing", "vias", "router_drc", "signoff_routing_placement", "kit_drc", "lvs", "equivalence"]


class Unmeasured(Exception):
    """A figure that could not be produced."""


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            value.update(chunk)
    return value.hexdigest()


def run(command, log, env=None, cwd=ROOT, timeout=None, accept=(0,)):
    """Run a tool with its output in log; an exit code outside accept is a failure."""
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as stream:
        stream.write(" ".join(str(word) for word in command) + "\n")
        stream.flush()
        try:
            done = subprocess.run([str(word) for word in command], cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                  env={**os.environ, **(env or {})}, timeout=timeout)
        except FileNotFoundError:
            raise Unmeasured(f"{command[0]} is not installed") from None
        except subprocess.TimeoutExpired:
            raise Unmeasured(f"{Path(str(command[0])).name} timed out after {timeout} s; see {log}") from None
    if done.returncode not in accept:
        raise Unmeasured(f"{Path(str(command[0])).name} exited with {done.returncode}; see {log}")
    return log.read_text(errors="replace")


def openroad(script, log, env, threads=1, ending=None):
    """Run an openroad script; it must print its closing line, since openroad can exit 0 after a Tcl error."""
    text = run(["openroad", "-no_init", "-threads", threads, "-exit", HERE / script], log, env)
    if ending and ending not in text:
        raise Unmeasured(f"{script} stopped before its end; see {log}")
    return text


class Judge:
    def __init__(self, args):
        self.args = args
        self.out = Path(args.out).resolve()
        self.work = self.out / "work"
        self.cores = max(1, args.threads)
        self.lane = threading.local()
        self.listing_lock = threading.Lock()
        self.figures = {}
        self.failures = []
        self.bars = {}
        self.seconds = {}
        self.listing = {}

    @property
    def threads(self):
        return getattr(self.lane, "threads", self.cores)

    def step(self, name, action):
        started = time.monotonic()
        try:
            action()
        except Unmeasured as problem:
            self.failures.append({"figure": name, "reason": str(problem)})
            print(f"judge: {name}: not measured: {problem}", flush=True)
        except Exception as problem:
            # a fault of the judge is a figure not measured, never a pass
            self.failures.append({"figure": name, "reason": f"judge crashed: {type(problem).__name__}: {problem}"})
            print(f"judge: {name}: crashed: {problem!r}", flush=True)
        finally:
            self.seconds[name] = round(time.monotonic() - started, 1)
            print(f"judge: {name} took {self.seconds[name]} s", flush=True)

    def bar(self, name, passed, text, measured=True):
        status = "not run" if not measured else ("pass" if passed else "fail")
        self.bars[name] = {"status": status, "text": text}

    def need(self, path, what):
        if path is None or not Path(path).is_file():
            raise Unmeasured(f"{what} {path} does not exist")
        return Path(path).resolve()

    # listing of vias, die and fill

    def vias_of(self, side):
        with self.listing_lock:
            return self.listed(side)

    def listed(self, side):
        if side not in self.listing:
            odb = self.need(getattr(self.args, side), f"the {side} database")
            path = self.work / f"{side}.vias"
            openroad("vias.tcl", self.work / f"{side}.vias.log", {"JUDGE_ODB": str(odb), "JUDGE_VIAS": str(path)},
                     ending="vias:")
            self.listing[side] = read_vias(path)
        return self.listing[side]

    # density

    def prepared_gds(self):
        if not hasattr(self, "_prepared"):
            gds = self.need(self.args.final_gds, "the final GDS")
            die = self.vias_of("final")["die"]
            dbu = self.vias_of("final")["dbu"]
            target = self.work / "final.gds"
            text = run(["klayout", "-b", "-r", HERE / "prepare_gds.py", "-rd", f"input={gds}", "-rd", f"output={target}",
                        "-rd", "die=" + " ".join(f"{value / dbu:.4f}" for value in die)], self.work / "prepare.log")
            if "prepare: done" not in text:
                raise Unmeasured(f"the GDS could not be prepared; see {self.work / 'prepare.log'}")
            pins = {name: float(value) for name, value in re.findall(r"prepare: (\w+) pin_area_not_drawn_um2 ([\d.]+)", text)}
            self._prepared = (target, re.search(r"prepare: top (\S+)", text)[1],
                              {"pin_area_not_drawn_um2": pins, "boundary": re.search(r"prepare: boundary from the (\w+)", text)[1]})
        return self._prepared

    def density(self):
        _, _, prepared = self.prepared_gds()
        text, report = self.density_deck(RULES / "density.drc", self.work / "density")
        self.figures["density"] = density_figures(text, report, prepared)
        counted = self.figures["density"]["in_scope_violations"]
        self.bar("density", counted == 0, f"{counted} window and whole-block violations on the routing layers")
        self.figures["density"]["windows"] = self.density_windows(report)

    def density_deck(self, deck, folder):
        gds, top, _ = self.prepared_gds()
        folder.mkdir(parents=True, exist_ok=True)
        report = folder / "density.lyrdb"
        report.unlink(missing_ok=True)
        text = run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
                    "-rd", f"report={report}", "-rd", f"log={folder / 'deck.log'}", "-rd", f"threads={self.threads}",
                    "-rd", f"drc_json={PDK / 'libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json'}",
                    "-rd", f"drc_json_default={RULES / 'sg13g2_tech_default.json'}"], folder / "density.log")
        return text, report

    def density_windows(self, kit_report):
        started = time.monotonic()
        folder = self.work / "density_windows"
        listing = self.vias_of("final")
        die = [value / listing["dbu"] for value in listing["die"]]
        try:
            deck = windows.deck_copy(RULES / "density.drc", folder / "density_windows.drc")
            text, report = self.density_deck(deck, folder)
            figure = windows.figure(text, report, kit_report, die)
        except windows.WindowError as problem:
            raise Unmeasured(str(problem)) from None
        return figure | {"seconds": round(time.monotonic() - started, 1)}

    # antenna

    def antenna(self):
        gds, top, _ = self.prepared_gds()
        figure = {}
        for name, deck in (("kit_deck", RULES / "antenna.drc"), ("strict_deck", self.strict_antenna_deck())):
            folder = self.work / name
            folder.mkdir(parents=True, exist_ok=True)
            report = folder / "antenna.lyrdb"
            report.unlink(missing_ok=True)
            text = run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}", "-rd", f"report={report}",
                        "-rd", f"log={folder / 'deck.log'}", "-rd", f"threads={self.threads}"], folder / "antenna.log")
            # the deck prints no closing line, so its last rule stands for one
            last = re.findall(r"Executing rule (\S+?)'", deck.read_text())[-1]
            if f"Executing rule {last}" not in text or not report.is_file():
                raise Unmeasured(f"the antenna deck stopped before rule {last}; see {folder / 'antenna.log'}")
            counts, markers = read_lyrdb(report)
            figure[name] = {"violations": sum(counts.values()), "by_rule": counts,
                            "at": self.name_markers(markers, folder)}
        self.figures["antenna_decks"] = figure

    def strict_antenna_deck(self):
        text = (RULES / "antenna.drc").read_text()
        steps = [
            (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
            (r"\{ var =>", '{ "d" => diode, var =>'),
            (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
            (r"(?m)^ *script_dir = .*$", f"script_dir = '{RULES}'"),
        ]
        for pattern, replacement in steps:
            text, count = re.subn(pattern, replacement, text, count=1)
            if count != 1:
                raise Unmeasured(f"the kit's antenna deck no longer holds {pattern}, so its stricter copy cannot be made")
        path = self.work / "antenna_strict.drc"
        path.write_text(text)
        return path

    def name_markers(self, markers, folder):
        """Instances and input nets under each marker, from the final database."""
        if not markers:
            return []
        listing, named = folder / "markers.txt", folder / "named.txt"
        listing.write_text("".join(f"marker {rule} {x1} {y1} {x2} {y2}\n" for rule, (x1, y1, x2, y2) in markers))
        openroad("markers.tcl", folder / "named.log", {"JUDGE_ODB": str(self.need(self.args.final, "the final database")),
                                                      "JUDGE_MARKERS": str(listing), "JUDGE_OUT": str(named)},
                 ending="markers: done")
        rows = [line.split() for line in named.read_text().splitlines() if line.startswith("at ")]
        if len(rows) != len(markers):
            raise Unmeasured(f"{len(rows)} of {len(markers)} antenna markers were placed; see {named}")
        return [{"rule": row[1], "box_um": [float(value) for value in row[2:6]], "instances": row[6:]} for row in rows]

    # signoff

    def signoff(self, role, odb, gds, checks, threads=None, decks=None):
        base = self.need(self.args.signoff, "the signoff configuration")
        folder = self.work / "signoff"
        folder.mkdir(parents=True, exist_ok=True)
        config = derive_config(base, f"{self.args.label}-{role}", odb, gds, self.judged_sdc(), decks)
        path = folder / f"{role}.toml"
        path.write_text(config)
        out = folder / role
        if out.exists():
            shutil.rmtree(out)
        defines = [word for define in self.args.define for word in ("-D", define)]
        run(["signoff", "run", path, "--only", ",".join(checks), "-j", threads or self.threads, "--out", out, *defines],
            folder / f"{role}.log", accept=(0, 1))
        report = out / "report.json"
        if not report.is_file():
            raise Unmeasured(f"signoff wrote no report for the {role} run; see {folder / f'{role}.log'}")
        try:
            return json.loads(report.read_text()), out
        except json.JSONDecodeError as problem:
            raise Unmeasured(f"cannot read {report}: {problem}") from None

    def judged_sdc(self):
        sdc = self.need(self.args.sdc, "the SDC")
        if re.search(r"^\s*set_timing_derate\b", sdc.read_text(), re.M):
            return sdc
        # a flow's SDC may carry no derates; the judge times with 5% on every
        # delay, early and late
        wrapped = self.work / "judged.sdc"
        wrapped.write_text(f"source {sdc}\nset_timing_derate -early 0.95\nset_timing_derate -late 1.05\n")
        self.figures.setdefault("timing", {})["derates"] = "added by the judge: -early 0.95, -late 1.05"
        return wrapped

    def grounded(self, side):
        odb = self.need(getattr(self.args, side), f"the {side} database")
        target = self.work / f"{side}.grounded.odb"
        text = openroad("grounded.tcl", self.work / f"{side}.grounded.log", {"JUDGE_ODB": str(odb), "JUDGE_OUT": str(target)},
                        ending="grounded: done")
        converted = int(re.search(r"fill_to_swire: (\d+) fill shapes", text)[1])
        return target, converted

    def signoff_runs(self):
        final_gds = self.need(self.args.final_gds, "the final GDS")
        start_gds = Path(self.args.start_gds).resolve() if self.args.start_gds else final_gds
        runs = {}
        runs["final"] = self.signoff("final", self.need(self.args.final, "the final database"), final_gds,
                                     ["timing", "antenna", "routing", "placement", "lvs"])
        grounded, converted = self.grounded("final")
        runs["final_grounded"] = self.signoff("final-grounded", grounded, final_gds, ["timing"])
        runs["start"] = self.signoff("start", self.need(self.args.start, "the start database"), start_gds,
                                     ["timing", "antenna", "routing", "placement"])
        start_grounded, start_fill = self.grounded("start")
        if start_fill:
            runs["start_grounded"] = self.signoff("start-grounded", start_grounded, start_gds, ["timing"])
        self.runs = runs
        self.fill_counts = {"final": converted, "start": start_fill}

    # timing

    def timing(self):
        if not hasattr(self, "runs"):
            raise Unmeasured("signoff did not run")
        views = {role: timing_view(data, out) for role, (data, out) in self.runs.items()}
        start_views = [views["start"]] + ([views["start_grounded"]] if "start_grounded" in views else [])
        final_views = [views["final_grounded"], views["final"]]
        start, final = worst_of(start_views), worst_of(final_views)
        figure = self.figures.setdefault("timing", {})
        figure.update({
            "fill_shapes_grounded": self.fill_counts,
            "start": summary(start),
            "final": summary(final),
            "final_grounded_fill": summary(views["final_grounded"]),
            "final_signoff_own": summary(views["final"]),
            "corners": views["final"]["corners"],
        })
        noise = 0.0
        if self.args.noise:
            noise = figure["noise_tns_ps"] = read_noise(self.need(self.args.noise, "the noise record"))
        else:
            figure["noise_tns_ps"] = "not given; the bar is judged exact"
        passed, text, new = timing_bar(start, final, noise)
        figure.update(new)
        self.bar("timing", passed, text)

    def lef_antenna(self):
        if not hasattr(self, "runs"):
            raise Unmeasured("signoff did not run")
        figure = {}
        for role in ("start", "final"):
            data, out = self.runs[role]
            figure[role] = antenna_report(data, out)
        self.figures["antenna_lef"] = figure
        decks = self.figures.get("antenna_decks")
        final = figure["final"]["violations"]
        if decks is None:
            raise Unmeasured("the kit's antenna deck did not run")
        kit = decks["kit_deck"]["violations"]
        self.bar("antenna", final == 0 and kit == 0,
                 f"{final} nets by check_antennas, {kit} markers of the kit's deck "
                 f"({decks['strict_deck']['violations']} of its stricter copy, reported only)")

    # vias

    def vias(self):
        start, final = self.vias_of("start"), self.vias_of("final")
        self.figures["vias"] = via_figures(start, final)

    def probe(self):
        if "vias" not in self.figures:
            raise Unmeasured("the via counts are missing")
        start, final = self.vias_of("start"), self.vias_of("final")
        left = [entry for key, entry in start["vias"].items()
                if entry["cuts"] == 1 and entry["flag"] != "dont_touch"
                and key in final["vias"] and final["vias"][key]["cuts"] == 1]
        odb = self.need(self.args.start, "the start database")
        started = time.monotonic()
        trail = {}
        verdicts, checks = probe_vias(odb, left, start["viadefs"], self.work / "probe", self.threads,
                                      self.args.probe_distance, self.args.probe_tile, start["die"], trail,
                                      self.args.probe_start_sessions)
        missing = [entry for entry in left if (entry["net"], entry["cut"], entry["x"], entry["y"]) not in verdicts]
        if missing:
            raise Unmeasured(f"{len(missing)} vias left single got no verdict")
        fittable = sum(1 for verdict in verdicts.values() if verdict[0] == "fittable")
        doubled = self.figures["vias"]["doubled"]
        single = self.figures["vias"]["start_single_signal"]
        rate = doubled / (doubled + fittable) if doubled + fittable else 1.0
        with open(self.work / "probe" / "verdicts.txt", "w") as stream:
            for (net, cut, x, y), verdict in sorted(verdicts.items()):
                stream.write(f"{net} {cut} {x} {y} {' '.join(verdict)}\n")

        # blocked only by start markers
        sessions = [markers for _, markers in trail["start_sessions"]]
        on_start = blocked_on_start(trail["attempts"], sessions)
        with open(self.work / "probe" / "blocked_on_start.txt", "w") as stream:
            for net, cut, x, y in on_start:
                stream.write(f"{net} {cut} {x} {y} {' '.join(verdicts[(net, cut, x, y)][1:])}\n")
        counted = doubled + fittable + len(on_start)
        self.figures["via_probe"] = {
            "left_single_probed": len(left), "fittable": fittable, "blocked": len(left) - fittable,
            "no_candidate": sum(1 for verdict in verdicts.values() if verdict[0] == "none"),
            "checks": checks, "seconds": round(time.monotonic() - started, 1),
            "distance_um": self.args.probe_distance, "tile_um": self.args.probe_tile,
            "bar_rate": round(rate, 4), "raw_rate": round(doubled / single, 4) if single else None,
            "verdicts": str(self.work / "probe" / "verdicts.txt"),
            "start_sessions": [{"tile_um": tile, "markers": len(markers)} for tile, markers in trail["start_sessions"]],
            "start_markers_union": len(set().union(*sessions)),
            "blocked_on_start_markers": len(on_start),
            "rate_start_markers_fittable": round(doubled / counted, 4) if counted else 1.0,
            "blocked_on_start": str(self.work / "probe" / "blocked_on_start.txt"),
        }
        self.bar("vias", rate >= VIA_BAR, f"{doubled} doubled of {doubled + fittable} doubled or fittable "
                                          f"({100 * rate:.1f}%, at least {100 * VIA_BAR:.0f}%)")

    def probe_check(self):
        import probe_check
        if "via_probe" not in self.figures:
            raise Unmeasured("the via probe gave no verdicts")
        start = self.vias_of("start")
        check = probe_check.Check(self.work / "probe", start, self.need(self.args.start_gds, "the start GDS"),
                                  self.need(self.args.start, "the start database"), self.work / "probe_check", self.threads,
                                  self.args.probe_tile, start["die"])
        self.figures["probe_check"] = check.run()

    # legality

    def kit_drc(self):
        if self.args.skip_drc:
            self.figures["kit_drc"] = "not run (--skip-drc)"
            self.bar("kit_drc", False, "the kit's DRC deck was not run", measured=False)
            return
        extra = not self.args.no_extra_rules
        layouts = {"final": (self.need(self.args.final, "the final database"), self.need(self.args.final_gds, "the final GDS"))}
        if self.args.start_gds:
            layouts["start"] = (self.need(self.args.start, "the start database"), self.need(self.args.start_gds, "the start GDS"))

        # start and final run side by side, each on its share of the threads
        share = max(1, self.threads // len(layouts))
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(layouts)) as pool:
            jobs = {role: pool.submit(self.deck_drc, role, odb, gds, extra, share) for role, (odb, gds) in layouts.items()}
            figure = {role: job.result() for role, job in jobs.items()}

        left_out = "" if extra else "; the deck's extra rules were not run"
        final = figure["final"]
        if "start" in figure:
            start = figure["start"]["by_rule"]
            new = {rule: count - start.get(rule, 0) for rule, count in final["by_rule"].items() if count > start.get(rule, 0)}
            figure["new_by_rule"] = new
            self.bar("kit_drc", not new, f"{sum(new.values())} markers more than the start, in {len(new)} rules" + left_out,
                     measured=extra)
        else:
            self.bar("kit_drc", final["violations"] == 0,
                     f"{final['violations']} markers (no start GDS given to compare)" + left_out, measured=extra)
        self.figures["kit_drc"] = figure

    def deck_drc(self, role, odb, gds, extra, threads):
        """signoff's drc check on one layout, cached by the content of its database and GDS."""
        key = hashlib.sha256()
        for function in (Judge.deck_drc, Judge.signoff, deck_figures, derive_config, run):
            key.update(inspect.getsource(function).encode())
        base = self.need(self.args.signoff, "the signoff configuration")
        for path in [odb, gds, base, *(ROOT / include for include in includes_of(tomllib.loads(base.read_text())))]:
            key.update(digest(path).encode())
        version = run(["signoff", "--version"], self.work / f"signoff-version-{role}.log")
        key.update(f"{version.splitlines()[-1]} {extra} {' '.join(self.args.define)}".encode())
        entry = DRC_CACHE / f"{key.hexdigest()}.json"
        if entry.is_file():
            figure = json.loads(entry.read_text())
            figure["cached"] = str(entry)
            return figure
        report, out = self.signoff(f"drc-{role}", odb, gds, ["drc"], threads=threads, decks={"extra_rules": extra})
        figure = deck_figures(report, out)
        figure["extra_rules"] = extra
        DRC_CACHE.mkdir(parents=True, exist_ok=True)
        entry.write_text(json.dumps(figure, indent=1))
        return figure

    def router_and_signoff(self):
        if not hasattr(self, "runs"):
            raise Unmeasured("signoff did not run")
        figure = {}
        for role in ("start", "final"):
            data, _ = self.runs[role]
            figure[role] = {check: summarize_check(data, check) for check in ("routing", "placement")}
            figure[role]["router_violations"] = data.get("figures", {}).get("router_violations")
            if figure[role]["router_violations"] is None:
                raise Unmeasured(f"signoff's routing check of the {role} run gave no router_violations figure")
        start_rules = rule_counts(figure["start"]["routing"]["items"])
        final_rules = rule_counts(figure["final"]["routing"]["items"])
        new = {rule: count - start_rules.get(rule, 0) for rule, count in final_rules.items() if count > start_rules.get(rule, 0)}
        figure["new_router_markers"] = new
        self.figures["signoff_layout"] = figure
        self.bar("router_drc", not new, f"{figure['final']['router_violations']} router markers, "
                                        f"{sum(new.values())} more than the start")
        placement = figure["final"]["placement"]["status"]
        routing = figure["final"]["routing"]["status"]
        self.bar("signoff_routing_placement", placement == "pass" and routing == "pass",
                 f"signoff routing {routing}, placement {placement}")

    def lvs(self):
        if not hasattr(self, "runs"):
            raise Unmeasured("signoff did not run")
        data, _ = self.runs["final"]
        self.figures["lvs"] = summarize_check(data, "lvs")
        self.bar("lvs", self.figures["lvs"]["status"] == "pass", f"signoff lvs {self.figures['lvs']['status']}")

    def equivalence(self):
        folder = self.work / "equivalence"
        folder.mkdir(parents=True, exist_ok=True)
        netlists, macros = {}, set()
        for side in ("start", "final"):
            odb = self.need(getattr(self.args, side), f"the {side} database")
            netlists[side] = folder / f"{side}.v"
            text = openroad("netlist.tcl", folder / f"{side}.log", {"JUDGE_ODB": str(odb), "JUDGE_OUT": str(netlists[side])},
                            ending="netlist: done")
            dropped = re.search(r"netlist: \d+ cell kinds left out: (.*)", text)[1].split()
            macros |= set(re.findall(r"^netlist: macro (\S+)$", text, re.M))
        top = self.vias_of("final")["block"]
        libraries = [FLOW / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
        for macro in sorted(macros):
            found = sorted((FLOW / "platforms/ihp-sg13g2/lib").glob(f"{macro}_typ*.lib")) \
                or sorted((PDK / "libs.ref/sg13g2_sram/lib").glob(f"{macro}_typ*.lib"))
            if not found:
                raise Unmeasured(f"no Liberty view of {macro} for the equivalence check")
            libraries.append(found[0])
        self.figures["equivalence"] = prove_equal(netlists["start"], netlists["final"], top, libraries, folder) | {"left_out": dropped}
        proven = self.figures["equivalence"]
        self.bar("equivalence", proven["unproven"] == 0 and proven["proven"] > 0,
                 f"{proven['proven']} points proven, {proven['unproven']} unproven")

    # steps

    def run_steps(self, chosen=None):
        actions = {"vias": self.vias, "density": self.density, "antenna_decks": self.antenna,
                   "signoff": self.signoff_runs, "timing": self.timing, "antenna": self.lef_antenna,
                   "router": self.router_and_signoff, "lvs": self.lvs, "equivalence": self.equivalence,
                   "via_probe": self.probe, "probe_check": self.probe_check, "kit_drc": self.kit_drc}

        def lane(names, threads):
            self.lane.threads = threads
            for name in names:
                if name == "probe_check" and not self.args.probe_check:
                    continue
                if chosen is None or name in chosen:
                    self.step(name, actions[name])

        # The probe needs only the via listing, so it runs beside the other
        # figures on two thirds of the threads. The kit's DRC deck comes last
        # and alone, because at full size it needs every thread.
        lane(["vias"], self.cores)
        probing = chosen is None or "via_probe" in chosen
        others = [name for name in STEPS if name not in ("vias", "via_probe", "kit_drc") and (chosen is None or name in chosen)]
        beside = (max(1, self.cores // 3) if others else 0) if probing else self.cores
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            jobs = [pool.submit(lane, ["via_probe", "probe_check"], max(1, self.cores - beside)),
                    pool.submit(lane, others, beside)]
            for job in jobs:
                job.result()
        lane(["kit_drc"], self.cores)

    # report

    def write(self):
        inputs = {}
        for name in ("start", "final", "final_gds", "start_gds", "sdc", "signoff", "noise"):
            value = getattr(self.args, name)
            if value:
                path = Path(value)
                inputs[name] = {"path": str(path.resolve()), "sha256": digest(path) if path.is_file() else None}
        release = all(self.bars.get(name, {}).get("status") == "pass" for name in BARS) and not self.failures
        # steps that ran side by side are reported in their usual order
        order = {name: index for index, name in enumerate(STEPS)}
        self.failures.sort(key=lambda failure: order.get(failure["figure"], len(order)))
        self.seconds = dict(sorted(self.seconds.items(), key=lambda item: order.get(item[0], len(order))))
        result = {"format": "burnish-judge 1", "label": self.args.label, "inputs": inputs, "figures": self.figures,
                  "bars": self.bars, "failures": self.failures, "seconds": self.seconds,
                  "release": "pass" if release else "fail"}
        (self.out / "judge.json").write_text(json.dumps(result, indent=1) + "\n")
        (self.out / "judge.txt").write_text(text_report(result))


def prove_equal(gold, gate, top, libraries, folder):
    """Yosys's equivalence of two netlists of top, cells held as black boxes by their Liberty."""
    read = "".join(f"read_liberty -lib {library}\n" for library in libraries)
    script = folder / "equiv.ys"
    script.write_text(
        f"{read}read_verilog {gold}\nhierarchy -check -top {top}\nflatten\nrename {top} gold\ndesign -stash gold\n"
        f"{read}read_verilog {gate}\nhierarchy -check -top {top}\nflatten\nrename {top} gate\ndesign -stash gate\n"
        f"{read}design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n"
        "equiv_make gold gate equiv\nhierarchy -top equiv\nequiv_simple\nequiv_status\n")
    log = folder / "equiv.log"
    log.unlink(missing_ok=True)
    run(["yosys", "-q", "-l", log, "-s", script], folder / "yosys.out")
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log.read_text() if log.is_file() else "")
    if not counts:
        raise Unmeasured(f"yosys gave no equivalence verdict; see {log}")
    return {"proven": int(counts[1]), "unproven": int(counts[2]), "log": str(log)}


def read_vias(path):
    vias, viadefs, block, dbu, die, fills, finished = {}, {}, None, None, None, None, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "via" and len(words) == 8:
            key = (words[1], words[5], int(words[2]), int(words[3]))
            vias[key] = {"net": words[1], "x": int(words[2]), "y": int(words[3]), "via": words[4], "cut": words[5],
                         "cuts": int(words[6]), "flag": words[7]}
        elif words[0] == "viadef" and len(words) == 4:
            viadefs[words[1]] = (words[2], int(words[3]))
        elif words[0] == "viadef" and len(words) == 3:
            viadefs[words[1]] = ("", int(words[2]))
        elif words[0] == "block" and len(words) == 3:
            block, dbu = words[1], int(words[2])
        elif words[0] == "die" and len(words) == 5:
            die = [int(value) for value in words[1:]]
        elif words[0] == "fills" and len(words) == 2:
            fills = int(words[1])
        elif words[0] == "end" and len(words) == 3:
            finished = True
        else:
            raise Unmeasured(f"{path}:{number}: cannot read '{line}'")
    if not finished or die is None or block is None:
        raise Unmeasured(f"{path} is truncated")
    return {"vias": vias, "viadefs": viadefs, "block": block, "dbu": dbu, "die": die, "fills": fills}


def via_figures(start, final):
    by_cut = {}

    def count(side, entry, kind):
        row = by_cut.setdefault(entry["cut"] or "none", {})
        row[f"{side}_{kind}"] = row.get(f"{side}_{kind}", 0) + 1

    for side, listing in (("start", start), ("final", final)):
        for entry in listing["vias"].values():
            count(side, entry, "single" if entry["cuts"] == 1 else "multi")
    doubled = left = gone = excluded = 0
    for key, entry in start["vias"].items():
        if entry["cuts"] != 1:
            continue
        if entry["flag"] == "dont_touch":
            excluded += 1
            continue
        after = final["vias"].get(key)
        if after is None:
            gone += 1
        elif after["cuts"] > 1:
            doubled += 1
            count("final", entry, "doubled")
        else:
            left += 1
    new_single = sum(1 for key, entry in final["vias"].items() if entry["cuts"] == 1 and key not in start["vias"])
    return {"by_cut_layer": by_cut, "start_single_signal": doubled + left + gone, "doubled": doubled,
            "left_single": left, "gone_in_final": gone, "dont_touch_excluded": excluded,
            "new_single_in_final": new_single}


def batches(members, distance):
    """Greedy groups whose members lie at least distance apart."""
    groups, grids = [], []
    for entry in members:
        cell = (entry["x"] // distance, entry["y"] // distance)
        for group, grid in zip(groups, grids):
            near = (other for dx in (-1, 0, 1) for dy in (-1, 0, 1) for other in grid.get((cell[0] + dx, cell[1] + dy), ()))
            if all(math.hypot(entry["x"] - other["x"], entry["y"] - other["y"]) >= distance for other in near):
                group.append(entry)
                grid.setdefault(cell, []).append(entry)
                break
        else:
            groups.append([entry])
            grids.append({cell: [entry]})
    return groups


def probe_vias(odb, left, viadefs, folder, threads, distance_um, tile_um, die, trail=None, start_sessions=1):
    """{(net, cut, x, y): ("fittable", via) | ("blocked", reasons..) | ("none", reason)} and the number of checks run.
    The start is checked in start_sessions sessions at tile_um. A trail dict given is filled with the start's markers
    of each session, as (tile_um, markers), and the markers of every blocked attempt of each blocked via."""
    if start_sessions < 1:
        raise Unmeasured(f"the start must be checked in at least one session, not {start_sessions}")
    folder.mkdir(parents=True, exist_ok=True)
    dbu = 1000
    distance = int(distance_um * dbu)
    verdicts, counter, numbering = {}, [0], threading.Lock()
    candidates = {}
    for entry in left:
        key = (entry["net"], entry["cut"], entry["x"], entry["y"])
        candidates[key] = [f"{entry['cut']}_{side}" for side in SIDES if viadefs.get(f"{entry['cut']}_{side}", ("", 0))[1] == 2]
        if not candidates[key]:
            verdicts[key] = ("none", "no_two_cut_via")

    def check(tries, tile, boxes):
        with numbering:
            counter[0] += 1
            name = f"check{counter[0]}"
        batch, markers, boxlist = folder / f"{name}.batch", folder / f"{name}.markers", folder / f"{name}.boxes"
        batch.write_text("".join(f"try {net} {x} {y} {old} {new}\n" for net, cut, x, y, old, new in tries))
        boxlist.write_text("".join(f"box {x1} {y1} {x2} {y2}\n" for x1, y1, x2, y2 in boxes))
        openroad("via_probe.tcl", folder / f"{name}.log",
                 {"JUDGE_ODB": str(odb), "JUDGE_BATCH": str(batch), "JUDGE_MARKERS": str(markers),
                  "JUDGE_PROBE_TILE": str(tile), "JUDGE_PROBE_BOXES": str(boxlist)})
        return read_probe_markers(markers, tries, boxes, viadefs, folder / f"{name}.log")

    def boxes_for(tries, tile):
        """Rows of occupied tiles, each as one box around its candidates, and True; bands across the die, and False,
        when those are cheaper."""
        size = int(tile * dbu)
        rows = {}
        for net, cut, x, y, old, new in tries:
            rows.setdefault(y // size, {}).setdefault(x // size, []).append((x, y))
        boxes, tiles = [], 0
        for row, columns in sorted(rows.items()):
            run = []
            for column in sorted(columns) + [None]:
                if run and (column is None or column != run[-1] + 1):
                    points = [point for index in run for point in columns[index]]
                    margin = 2 * dbu
                    boxes.append((min(x for x, _ in points) - margin, min(y for _, y in points) - margin,
                                  max(x for x, _ in points) + margin, max(y for _, y in points) + margin))
                    tiles += len(run)
                    run = []
                if column is not None:
                    run.append(column)
        # a call of the checker costs about as much as ten tiles of checking
        width = (die[2] - die[0]) / size
        wide = bands(tries, tile)
        if 3 * tiles + 10 * len(boxes) < width * BAND_ROWS * len(wide) + 10 * len(wide):
            return boxes, True
        return wide, False

    def bands(tries, tile):
        """Boxes of BAND_ROWS tile rows across the die, those that hold a candidate, or all of them."""
        height = BAND_ROWS * int(tile * dbu)
        if tries:
            chosen = sorted({(y - die[1]) // height for _, _, _, y, _, _ in tries})
        else:
            chosen = range((die[3] - die[1] + height - 1) // height)
        margin = 2 * dbu
        return [(die[0], max(die[1], die[1] + band * height - margin), die[2],
                 min(die[3], die[1] + (band + 1) * height + margin)) for band in chosen]

    def attribute(found, placed, baseline):
        """For each placed candidate, the new markers that touch it."""
        cell = 2 * dbu
        grid = {}
        for marker in found:
            if marker in baseline:
                continue
            for column in range(marker[2] // cell, marker[4] // cell + 1):
                for row in range(marker[3] // cell, marker[5] // cell + 1):
                    grid.setdefault((column, row), []).append(marker)
        hits = {}
        for key, (x1, y1, x2, y2) in placed.items():
            near = {marker for column in range(x1 // cell, x2 // cell + 1) for row in range(y1 // cell, y2 // cell + 1)
                    for marker in grid.get((column, row), ())}
            hits[key] = sorted(marker for marker in near if marker[2] <= x2 and marker[4] >= x1 and marker[3] <= y2 and marker[5] >= y1)
        return hits

    def waves(queue, tile, baseline, blocked):
        """queue maps each via to the candidates still to try. A wave checks the fullest batches in bands
        and every batch small enough for boxes, so no band check is spent on a few vias. Threads that this
        leaves idle check the following candidates of the same vias, in batches of their own."""
        waves = 0
        while queue:
            jobs = []
            ahead, depth = sorted(queue), 0
            while ahead and (depth == 0 or len(jobs) < threads):
                members = [{"key": key, "x": key[2], "y": key[3]} for key in ahead]
                taken = []
                for index, group in enumerate(batches(members, distance)):
                    # later candidates only on idle threads
                    if depth > 0 and len(jobs) >= threads:
                        break
                    keys = [member["key"] for member in group]
                    tries = [(*key, entries[key]["via"], candidates[key][queue[key][depth]]) for key in keys]
                    boxes, few = boxes_for(tries, tile)
                    # past the fullest batches, first candidates go only when checked in a few tile rows
                    if depth > 0 or index < threads or few:
                        jobs.append((tries, boxes, depth))
                        taken += keys
                depth += 1
                ahead = sorted(key for key in taken if len(queue[key]) > depth)
            with concurrent.futures.ThreadPoolExecutor(max_workers=threads) as pool:
                results = list(pool.map(lambda job: check(job[0], tile, job[1]), jobs))
            outcomes = {}
            for (_, _, depth), (found, placed, refused) in zip(jobs, results):
                for key, hits in attribute(found, placed, baseline).items():
                    # the router's checker does not see a cut left short of its enclosure
                    if not hits and key in refused:
                        hits = [("enclosure", *refused[key])]
                    outcomes[key, depth] = hits
            # candidates in order, so that the verdicts are those of one candidate a wave
            for key in sorted({key for key, _ in outcomes}):
                depth = 0
                while (key, depth) in outcomes:
                    pick = queue[key].pop(0)
                    if not outcomes[key, depth]:
                        verdicts[key] = ("fittable", candidates[key][pick])
                        del queue[key]
                        break
                    blocked.setdefault(key, []).append((pick, outcomes[key, depth]))
                    if not queue[key]:
                        del queue[key]
                        break
                    depth += 1
            waves += 1
            if waves % 10 == 0:
                print(f"judge: probe: {len(queue)} vias still to try after {counter[0]} checks", flush=True)

    entries = {(entry["net"], entry["cut"], entry["x"], entry["y"]): entry for entry in left}

    # The first session alone decides which markers are new, so the bar does
    # not change with the number of sessions. The others only add to the union
    # of start markers, since the checker's start markers vary by session.
    whole = bands([], tile_um)
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(threads, start_sessions)) as pool:
        starts = [found for found, _, _ in pool.map(lambda _: check([], tile_um, whole), range(start_sessions))]
    baseline = starts[0]
    sessions = [(tile_um, markers) for markers in starts]
    tried = {}
    waves({key: list(range(len(candidates[key]))) for key in entries if key not in verdicts}, tile_um, baseline, tried)

    # The checker can report a false marker where a tile edge parts a via from
    # its wire, so a candidate blocked only by markers near a tile edge is
    # tried again with tiles of another size, as signoff's routing check does.
    tile, margin = 7 * round(tile_um * dbu / 7), dbu // 10
    retry = {}
    for key, attempts in tried.items():
        if key in verdicts:
            continue
        for pick, hits in attempts:
            if hits[0][0] == "enclosure":
                continue
            if all(any((low - margin - origin) // tile != (high + margin - origin) // tile
                       for low, high, origin in ((hit[2], hit[4], die[0]), (hit[3], hit[5], die[1]))) for hit in hits):
                retry.setdefault(key, []).append(pick)
    retried = {}
    if retry:
        other = round(tile_um * 1.3, 1)
        second = check([], other, bands([], other))[0]
        sessions.append((other, second))
        waves(retry, other, second, retried)
    for key in entries:
        if key not in verdicts:
            reasons = [f"{candidates[key][pick]}:{hits[0][0]}/{hits[0][1]}" for pick, hits in tried.get(key, [])]
            verdicts[key] = ("blocked", *reasons)
    if trail is not None:
        trail["start_sessions"] = sessions
        trail["attempts"] = {key: [hits for _, hits in tried.get(key, []) + retried.get(key, [])]
                             for key, verdict in verdicts.items() if verdict[0] == "blocked"}
    return verdicts, counter[0]


def blocked_on_start(attempts, sessions):
    """Blocked vias whose every attempt was blocked only by markers found in the start in at least one session."""
    union = set().union(*sessions)
    return sorted(key for key, blocks in attempts.items()
                  if blocks and all(hits[0][0] != "enclosure" and set(hits) <= union for hits in blocks))


def read_probe_markers(path, tries, boxes, viadefs, log):
    """Markers, placed candidate boxes and candidates refused for cut enclosure (with the metal and the cut) of one
    check; a short or unread file fails."""
    found, placed, checked, refused, end = set(), {}, set(), {}, None
    for line in path.read_text().splitlines() if path.is_file() else []:
        words = line.split()
        if words[0] == "marker" and len(words) == 7:
            found.add((words[1], words[2], *map(int, words[3:])))
        elif words[0] == "tried" and len(words) == 9 and words[4] in viadefs:
            placed[(words[1], viadefs[words[4]][0], int(words[2]), int(words[3]))] = tuple(map(int, words[5:]))
        elif words[0] == "enclosure" and len(words) in (6, 10) and words[4] in viadefs:
            key = (words[1], viadefs[words[4]][0], int(words[2]), int(words[3]))
            checked.add(key)
            if len(words) == 10:
                refused[key] = (words[5], *map(int, words[6:]))
            elif words[5] != "ok":
                raise Unmeasured(f"{path}: cannot read '{line}'")
        elif words[0] == "end" and len(words) == 5:
            end = [int(word) for word in words[1:]]
        else:
            raise Unmeasured(f"{path}: cannot read '{line}'")
    if end is None or end[0] != len(tries) or end[1] != len(found) or end[3] != max(1, len(boxes)):
        raise Unmeasured(f"the probe's check {path.stem} is incomplete; see {log}")
    if len(placed) != len(tries):
        raise Unmeasured(f"the probe's check {path.stem} placed {len(placed)} of {len(tries)} vias")
    if checked != set(placed):
        raise Unmeasured(f"the probe's check {path.stem} checked the cut enclosure of {len(checked & set(placed))} "
                         f"of {len(placed)} vias")
    return found, placed, refused


def density_figures(log_text, report, prepared):
    if "density table completed" not in log_text:
        raise Unmeasured("the density deck did not reach its end")
    if not report.is_file():
        raise Unmeasured("the density deck wrote no report")
    counts, _ = read_lyrdb(report)
    unknown = sorted(rule for rule in counts if rule not in DENSITY_RULES and rule not in OUTSIDE_SCOPE and rule not in SLIT_RULES)
    if unknown:
        raise Unmeasured(f"the density deck reported rules the judge does not know: {', '.join(unknown)}")
    ran = set(re.findall(r"Executing rule (\S+)", log_text))
    missing = [rule for rule in DENSITY_RULES if rule not in ran]
    if missing:
        raise Unmeasured(f"the density deck did not run {', '.join(missing)}")
    layers = {}
    for name, value in re.findall(r"(\w+)\s+Density % =\s+([\d.]+)%", log_text):
        layers[name] = float(value)
    absent = [name for name in ROUTING_LAYERS if name not in layers]
    if absent:
        raise Unmeasured(f"the density report gives no figure for {', '.join(absent)}")
    return {
        "layers_pct": {name: layers[name] for name in ROUTING_LAYERS},
        "by_rule": {rule: counts.get(rule, 0) for rule in DENSITY_RULES},
        "in_scope_violations": sum(counts.get(rule, 0) for rule in DENSITY_RULES),
        "outside_scope": {rule: {"layer": layer, "violations": counts.get(rule, 0)} for rule, layer in OUTSIDE_SCOPE.items()},
        "slit_rules": {rule: counts.get(rule, 0) for rule in SLIT_RULES},
        "other_layers_pct": {name: value for name, value in layers.items() if name not in ROUTING_LAYERS},
        "gds": prepared,
    }


def read_lyrdb(path):
    """Marker counts by category and every marker's category and bounding box in um."""
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as problem:
        raise Unmeasured(f"cannot read {path}: {problem}") from None
    counts, markers = {}, []
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise Unmeasured(f"{path} has no categories or items")
    for category in categories.iter("category"):
        counts[category.findtext("name").strip("'")] = 0
    for item in items.findall("item"):
        name = item.findtext("category", "").strip("'")
        counts[name] = counts.get(name, 0) + 1
        numbers = []
        for value in item.iter("value"):
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
            if numbers:
                break
        xs, ys = numbers[0::2], numbers[1::2]
        box = (min(xs), min(ys), max(xs), max(ys)) if xs and ys else (0, 0, 0, 0)
        markers.append((name, box))
    return {name: count for name, count in counts.items() if count}, markers


def deck_figures(report, folder):
    """Markers by rule from signoff's drc check; every failed item that is not a rule counts once."""
    check = report.get("checks", {}).get("drc")
    if not check or check.get("status") not in ("pass", "fail"):
        raise Unmeasured(f"signoff's drc check did not run ({check.get('status') if check else 'absent'}); see {folder}")
    items = check.get("items", [])
    deck = [item for item in items if item.get("name") == "deck"]
    ran = re.match(r"ran (\d+) KLayout rules", deck[0].get("text", "")) if deck else None
    if not ran or deck[0].get("status") != "pass":
        raise Unmeasured(f"signoff's drc check reports no run of the deck; see {folder}")
    counts = {}
    for item in items:
        if item.get("status") == "pass":
            continue
        name = item.get("name", "")
        if item.get("status") != "fail":
            raise Unmeasured(f"item {name} of signoff's drc check did not run ({item.get('status')}); see {folder}")
        if name.startswith("rule/"):
            found = re.match(r"(\d+) of ", item.get("text", ""))
            if not found:
                raise Unmeasured(f"cannot read the marker count of {name} in {folder}: {item.get('text', '')[:80]!r}")
            counts[name[len("rule/"):]] = int(found[1])
        else:
            counts[name] = 1
    return {"violations": sum(counts.values()), "by_rule": counts, "rules": int(ran[1]),
            "notes": check.get("notes", []), "report": str(folder / "report.json")}


def summarize_check(data, name):
    check = data.get("checks", {}).get(name)
    if check is None:
        raise Unmeasured(f"signoff's report has no {name} check")
    broken = [item for item in check.get("items", []) if item.get("status") == "error"]
    if check.get("status") not in ("pass", "fail", "open") or broken:
        raise Unmeasured(f"signoff's {name} check did not run ({check.get('status')}): "
                         + "; ".join(item.get("text", "") for item in broken or check.get("items", []))[:300])
    return {"status": check.get("status"),
            "items": [{"name": item["name"], "status": item["status"], "text": item.get("text", "")} for item in check.get("items", [])]}


def rule_counts(items):
    counts = {}
    for item in items:
        if item["name"].startswith("rules/") and item["status"] != "pass":
            found = re.match(r"(\d+) in ", item["text"])
            if not found:
                raise Unmeasured(f"cannot read signoff's routing item {item['name']}: {item['text']}")
            counts[item["name"]] = int(found[1])
    return counts


def antenna_report(data, out):
    summarize_check(data, "antenna")
    items = data.get("checks", {}).get("antenna", {}).get("items", [])
    texts = [item["text"] for item in items if item["name"] == "nets"]
    if not texts:
        raise Unmeasured("signoff's antenna check gave no verdict on nets")
    count = re.match(r"(\d+) nets break an antenna rule", texts[0])
    if not count:
        raise Unmeasured(f"cannot read signoff's antenna item: {texts[0]}")
    nets, current = set(), None
    path = out / "antenna" / "antenna.rpt"
    if int(count[1]):
        if not path.is_file():
            raise Unmeasured(f"{path} is missing")
        for line in path.read_text().replace("\\", "").splitlines():
            found = re.match(r"\s*Net:\s+(\S+)", line)
            if found:
                current = found[1]
            if "VIOLATED" in line and current:
                nets.add(current)
        if len(nets) != int(count[1]):
            raise Unmeasured(f"{path} names {len(nets)} nets, signoff counted {count[1]}")
    return {"violations": int(count[1]), "nets": sorted(nets)}


SLACK_ROW = re.compile(r"slack\t(max|min)\t([^\t]+)\t([01])\t(-?[\d.eE+-]+)\t([^\t]+)\t([^\t]*)$")


def timing_view(data, out):
    """Per-endpoint slacks and limit violators of one signoff run."""
    items = {item["name"]: item for item in data.get("checks", {}).get("corners", {}).get("items", [])}
    roles = {}
    for name, item in items.items():
        found = re.fullmatch(r"files/(\S+)", name)
        role = re.search(r"suit a (slow|typical|fast) corner", item.get("text", ""))
        if found and role:
            roles[found[1]] = role[1]
    if "slow" not in roles.values() or "fast" not in roles.values():
        raise Unmeasured(f"signoff's corners check in {out} names no slow and fast corner")
    for check in ("corners", "parasitics", "slack", "electrical"):
        summarize_check(data, check)
    view = {"corners": roles, "setup": {}, "hold": {}, "slew_over": set(), "capacitance_over": set(),
            "fanout_over": set()}
    modes = [path for path in (out / "timing").iterdir() if path.is_dir()] if (out / "timing").is_dir() else []
    if not modes:
        raise Unmeasured(f"signoff left no timing folder in {out}")
    for mode in modes:
        for corner, role in roles.items():
            folder = mode / corner
            facts = folder / "sta.tsv"
            if not facts.is_file():
                raise Unmeasured(f"{facts} is missing")
            rows = 0
            for line in facts.read_text().splitlines():
                if not line.startswith("slack\t"):
                    continue
                found = SLACK_ROW.match(line)
                if not found:
                    raise Unmeasured(f"{facts}: cannot read '{line}'")
                rows += 1
                side, check, slack, pin = found[1], found[2], float(found[4]), found[5]
                key = f"{mode.name}:{pin}:{check}"
                if role == "slow" and side == "max":
                    view["setup"][key] = min(slack, view["setup"].get(key, slack))
                if role == "fast" and side == "min":
                    view["hold"][key] = min(slack, view["hold"].get(key, slack))
            if not rows:
                raise Unmeasured(f"{facts} holds no endpoint slack")
            for kind in ("slew", "capacitance", "fanout"):
                view[f"{kind}_over"] |= {f"{mode.name}:{pin}" for pin in limit_violators(folder / f"max_{kind}.rpt")}
    return view


def limit_violators(path):
    if not path.is_file():
        raise Unmeasured(f"{path} is missing")
    over = set()
    for line in path.read_text().splitlines():
        found = re.fullmatch(r"(\S+).*?\s(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*\((MET|VIOLATED)\)\s*", line) \
            or re.fullmatch(r"(\S+)\s+([\d.]+)\s+([\d.]+)\s+\((MET|VIOLATED)\)\s*", line)
        if found:
            if found.group(found.lastindex) == "VIOLATED":
                over.add(found[1])
        elif re.search(r"\d|MET|VIOLATED", line):
            raise Unmeasured(f"cannot read {path}: {line}")
    return over


def worst_of(views):
    combined = {"setup": {}, "hold": {}, "slew_over": set(), "capacitance_over": set(), "fanout_over": set()}
    for view in views:
        for side in ("setup", "hold"):
            for key, slack in view[side].items():
                combined[side][key] = min(slack, combined[side].get(key, slack))
        for kind in ("slew_over", "capacitance_over", "fanout_over"):
            combined[kind] |= view[kind]
    return combined | totals(combined)


def read_noise(path):
    found = re.search(r"^noise_tns_ps\s+([\d.]+)\s*$", Path(path).read_text(), re.M)
    if not found:
        raise Unmeasured(f"{path} holds no line 'noise_tns_ps N'")
    return float(found[1])


def timing_bar(start, final, noise_ps):
    """Setup TNS no worse than the start's beyond the noise, and no new hold, slew or capacitance violation."""
    new = {"new_hold_endpoints": sorted(set(final["hold_failing"]) - set(start["hold_failing"])),
           "new_slew_pins": sorted(set(final["slew_over"]) - set(start["slew_over"])),
           "new_capacitance_pins": sorted(set(final["capacitance_over"]) - set(start["capacitance_over"]))}
    tns_start, tns_final = start["setup_tns_ns"], final["setup_tns_ns"]
    setup_ok = tns_final >= tns_start - noise_ps / 1000 - 1e-9
    passed = setup_ok and not any(new.values())
    text = (f"setup TNS {tns_final:.4f} ns against {tns_start:.4f} ns at the start (noise {noise_ps} ps); "
            f"{len(new['new_hold_endpoints'])} new hold, {len(new['new_slew_pins'])} new slew, "
            f"{len(new['new_capacitance_pins'])} new capacitance violations")
    return passed, text, new


def totals(view):
    setup, hold = list(view["setup"].values()), list(view["hold"].values())
    return {
        "setup_wns_ns": min(setup) if setup else None, "setup_tns_ns": sum(min(0.0, value) for value in setup),
        "hold_wns_ns": min(hold) if hold else None, "hold_tns_ns": sum(min(0.0, value) for value in hold),
        "hold_failing": sorted(key for key, value in view["hold"].items() if value < 0),
    }


def summary(view):
    figures = totals(view)
    return {"setup_wns_ns": figures["setup_wns_ns"], "setup_tns_ns": round(figures["setup_tns_ns"], 6),
            "hold_wns_ns": figures["hold_wns_ns"], "hold_tns_ns": round(figures["hold_tns_ns"], 6),
            "setup_endpoints": len(view["setup"]), "hold_endpoints": len(view["hold"]),
            "hold_violations": len(figures["hold_failing"]), "slew_violations": len(view["slew_over"]),
            "capacitance_violations": len(view["capacitance_over"]), "fanout_violations": len(view["fanout_over"])}


def derive_config(base, name, odb, gds, sdc, decks=None):
    """The block's signoff configuration with the judged layout, and the judged SDC as its main mode."""
    try:
        config = tomllib.loads(Path(base).read_text())
    except (OSError, tomllib.TOMLDecodeError) as problem:
        raise Unmeasured(f"cannot read {base}: {problem}") from None
    config = copy.deepcopy(config)
    config["name"] = re.sub(r"[^\w.+-]", "_", name)
    if decks:
        config.setdefault("decks", {}).update(decks)
    files = config.setdefault("files", {})
    files.pop("def", None)
    files.pop("gds", None)
    files["odb"] = str(odb)
    if gds is not None:
        files["gds"] = str(gds)
    modes = config.get("mode")
    if modes:
        modes[0]["sdc"] = [str(sdc)]
    elif any("mode" in tomllib.loads(Path(ROOT / include).read_text()) for include in includes_of(config)):
        raise Unmeasured("an included signoff file declares the modes, so the judged SDC cannot be set")
    else:
        config["mode"] = [{"name": "func", "sdc": [str(sdc)]}]
    return to_toml(config)


def includes_of(config):
    found = config.get("include", [])
    return [found] if isinstance(found, str) else list(found)


def to_toml(table, prefix=""):
    lines, tables, arrays = [], [], []
    for key, value in table.items():
        if isinstance(value, dict):
            tables.append((key, value))
        elif isinstance(value, list) and value and all(isinstance(entry, dict) for entry in value):
            arrays.append((key, value))
        else:
            lines.append(f"{toml_key(key)} = {toml_value(value)}")
    text = "\n".join(lines) + ("\n" if lines else "")
    for key, value in tables:
        header = f"{prefix}{toml_key(key)}"
        text += f"\n[{header}]\n" + to_toml(value, header + ".")
    for key, value in arrays:
        header = f"{prefix}{toml_key(key)}"
        for entry in value:
            text += f"\n[[{header}]]\n" + to_toml(entry, header + ".")
    return text


def toml_key(key):
    return key if re.fullmatch(r"[A-Za-z0-9_-]+", key) else json.dumps(key)


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, str):
        return json.dumps(value)
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(entry) for entry in value) + "]"
    if isinstance(value, dict):
        return "{" + ", ".join(f"{toml_key(key)} = {toml_value(entry)}" for key, entry in value.items()) + "}"
    raise Unmeasured(f"cannot write {value!r} to TOML")


def text_report(result):
    lines = [f"judge {result['label']}: release {result['release']}", ""]
    lines.append("bars")
    for name, bar in result["bars"].items():
        lines.append(f"  {name:28} {bar['status']:8} {bar['text']}")
    if result["failures"]:
        lines += ["", "not measured"]
        lines += [f"  {failure['figure']:28} {failure['reason']}" for failure in result["failures"]]
    figures = result["figures"]
    if "density" in figures:
        lines += ["", "density (kit deck, routing layers)"]
        lines += [f"  {name:10} {value:6.2f}%" for name, value in figures["density"]["layers_pct"].items()]
        lines += [f"  {rule:10} {count}" for rule, count in figures["density"]["by_rule"].items() if count]
        lines += [f"  outside the tool's scope: {rule} ({entry['layer']}) {entry['violations']}"
                  for rule, entry in figures["density"]["outside_scope"].items()]
        if "windows" in figures["density"]:
            lines += [""] + windows.text_lines(figures["density"]["windows"])
    if "timing" in figures and "final" in figures["timing"]:
        lines += ["", "timing (ns)"]
        for role in ("start", "final", "final_grounded_fill", "final_signoff_own"):
            entry = figures["timing"][role]
            lines.append(f"  {role:20} setup WNS {entry['setup_wns_ns']} TNS {entry['setup_tns_ns']}  hold WNS "
                         f"{entry['hold_wns_ns']} TNS {entry['hold_tns_ns']}  slew {entry['slew_violations']} "
                         f"cap {entry['capacitance_violations']} fanout {entry['fanout_violations']}")
    if "vias" in figures:
        vias = figures["vias"]
        lines += ["", f"vias: {vias['start_single_signal']} single-cut signal vias at the start, {vias['doubled']} doubled, "
                      f"{vias['left_single']} left single, {vias['gone_in_final']} gone, {vias['new_single_in_final']} new single"]
        for cut, row in sorted(vias["by_cut_layer"].items()):
            lines.append(f"  {cut:8} " + " ".join(f"{key} {value}" for key, value in sorted(row.items())))
    if "via_probe" in figures:
        probe = figures["via_probe"]
        lines.append(f"  probe: {probe['fittable']} of {probe['left_single_probed']} left single are fittable; "
                     f"bar rate {probe['bar_rate']}, raw rate {probe['raw_rate']}; {probe['checks']} checks in {probe['seconds']} s")
        lines.append(f"  probe: {probe['blocked_on_start_markers']} blocked only by start markers (start sessions "
                     f"{len(probe['start_sessions'])}, start markers {probe['start_markers_union']}); "
                     f"rate with those fittable {probe['rate_start_markers_fittable']}")
    if "probe_check" in figures:
        check = figures["probe_check"]
        lines.append(f"  probe check: {check['drawn']['blocked']} blocked and {check['drawn']['fittable']} fittable verdicts drawn, "
                     f"{len(check['disagreements'])} disagree")
        lines.append(f"    {'probe':10} {'KLayout':10} {'router box':11} vias")
        lines += ["    {:10} {:10} {:11} {}".format(*row.split(), count) for row, count in sorted(check["table"].items())]
    lines += ["", "seconds: " + ", ".join(f"{name} {value}" for name, value in result["seconds"].items()), ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(prog="judge", description="Judge a finished block against its start.")
    parser.add_argument("label")
    parser.add_argument("--start", required=True, help="routed start database")
    parser.add_argument("--final", required=True, help="finished database")
    parser.add_argument("--final-gds", required=True, help="GDS of the finished block")
    parser.add_argument("--start-gds", help="GDS of the start, for new DRC markers")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--signoff", required=True, help="the block's signoff configuration")
    parser.add_argument("--noise", help="file with a line 'noise_tns_ps N' from noise.sh")
    parser.add_argument("-D", dest="define", action="append", default=[], metavar="NAME=VALUE",
                        help="an entry of the signoff configuration's [vars]")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--skip-drc", action="store_true", help="leave out the kit's DRC deck; the release then fails")
    parser.add_argument("--no-extra-rules", action="store_true",
                        help="run signoff's drc without the deck's extra rules; the bar is then not run in full")
    parser.add_argument("--probe-distance", type=float, default=2.0, help="least distance between probed vias of a batch, um")
    parser.add_argument("--probe-tile", type=float, default=22.0, help="tile of the router's checker, um")
    parser.add_argument("--probe-start-sessions", type=int, default=3,
                        help="sessions of the router's checker on the start at the probe's tile")
    parser.add_argument("--probe-check", action="store_true",
                        help="check a sample of the probe's verdicts with the kit's main deck and the router's checker in boxes")
    parser.add_argument("--only", help="comma list of figures, for test runs")
    args = parser.parse_args()
    if args.probe_start_sessions < 1:
        parser.error("--probe-start-sessions must be at least 1")

    judge = Judge(args)
    judge.out.mkdir(parents=True, exist_ok=True)
    judge.work.mkdir(parents=True, exist_ok=True)
    judge.run_steps(set(args.only.split(",")) if args.only else None)
    judge.write()
    print((judge.out / "judge.txt").read_text())
    return 1 if judge.failures else 0


if __name__ == "__main__":
    # probe_check imports the judge by name, and must see this module and its Unmeasured
    sys.modules.setdefault("judge", sys.modules[__name__])
    sys.exit(main())
