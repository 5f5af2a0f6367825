import json
import os
import random
import re
import subprocess
import sys
import tempfile
import threading
import tomllib
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
sys.path.insert(0, str(ROOT / "flow" / "judge"))
import judge  # noqa: E402
import probe_check  # noqa: E402
from judge import Unmeasured  # noqa: E402

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
FLOW = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TOOLS = os.environ.get("JUDGE_TESTS") != "unit"


def folder():
    return Path(tempfile.mkdtemp(prefix="judge-test-"))


def probe_head(die):
    """head of a via listing with Via1 and its two-cut vias"""
    head = ["block probe 1000", "die " + " ".join(map(str, die)), "fills 0", "viadef Via1_XX Via1 1"]
    return head + [f"viadef Via1_{side} Via1 2" for side in judge.SIDES]


def write_probe_markers(env, tries, markers=()):
    """markers file of a stand-in checker, every try placed and enclosed"""
    boxes = Path(env["JUDGE_PROBE_BOXES"]).read_text().splitlines()
    lines = []
    for net, x, y, old, new in tries:
        x, y = int(x), int(y)
        lines.append(f"tried {net} {x} {y} {new} {x - 565} {y - 565} {x + 565} {y + 565}")
        lines.append(f"enclosure {net} {x} {y} {new} ok")
    lines += [f"marker {' '.join(map(str, marker))}" for marker in sorted(markers)]
    lines.append(f"end {len(tries)} {len(markers)} 0 {max(1, len(boxes))}")
    Path(env["JUDGE_MARKERS"]).write_text("\n".join(lines) + "\n")


VIAS = """block cal 1000
die 0 0 100000 100000
fills 0
viadef Via1_XX Via1 1
viadef Via1_DC1B Via1 2
via a 1000 1000 Via1_XX Via1 1 -
via a 5000 1000 Via1_XX Via1 1 -
via b 9000 1000 Via1_XX Via1 1 dont_touch
end 2 2
"""


class ViaCounts(unittest.TestCase):
    def test_listing(self):
        path = folder() / "a.vias"
        path.write_text(VIAS)
        listing = judge.read_vias(path)
        self.assertEqual(len(listing["vias"]), 3)
        self.assertEqual(listing["die"], [0, 0, 100000, 100000])

    def test_truncated_listing_fails(self):
        path = folder() / "a.vias"
        path.write_text(VIAS.replace("end 2 2\n", ""))
        self.assertRaises(Unmeasured, judge.read_vias, path)

    def test_unread_line_fails(self):
        path = folder() / "a.vias"
        path.write_text(VIAS.replace("fills 0", "fills 0 extra"))
        self.assertRaises(Unmeasured, judge.read_vias, path)

    def test_doubled_left_and_gone(self):
        path = folder() / "a.vias"
        path.write_text(VIAS)
        start = judge.read_vias(path)
        path.write_text(VIAS.replace("via a 1000 1000 Via1_XX Via1 1", "via a 1000 1000 Via1_DC1B Via1 2")
                        .replace("via a 5000 1000 Via1_XX Via1 1 -\n", ""))
        final = judge.read_vias(path)
        figures = judge.via_figures(start, final)
        self.assertEqual((figures["doubled"], figures["left_single"], figures["gone_in_final"]), (1, 0, 1))
        self.assertEqual(figures["dont_touch_excluded"], 1)

    def test_batches_keep_their_distance(self):
        members = [{"x": x * 700, "y": y * 900} for x in range(30) for y in range(30)]
        groups = judge.batches(members, 2000)
        for group in groups:
            for one in group:
                for other in group:
                    if one is not other:
                        self.assertGreaterEqual(((one["x"] - other["x"]) ** 2 + (one["y"] - other["y"]) ** 2) ** 0.5, 2000)
        self.assertEqual(sum(len(group) for group in groups), len(members))

    def test_close_pair_is_split(self):
        self.assertEqual(len(judge.batches([{"x": 0, "y": 0}, {"x": 1999, "y": 0}], 2000)), 2)


class ProbeMarkers(unittest.TestCase):
    viadefs = {"Via1_DC1B": ("Via1", 2)}
    tries = [("a", "Via1", 1000, 1000, "Via1_XX", "Via1_DC1B")]
    tried = "tried a 1000 1000 Via1_DC1B 900 850 1100 1550\n"
    enclosed = "enclosure a 1000 1000 Via1_DC1B ok\n"

    def write(self, text):
        path = folder() / "check1.markers"
        path.write_text(text)
        return path

    def test_markers_and_boxes(self):
        path = self.write(self.tried + self.enclosed + "marker Short Metal1 1000 1500 1200 1600\nend 1 1 0 1\n")
        found, placed, refused = judge.read_probe_markers(path, self.tries, [], self.viadefs, path)
        self.assertEqual(len(found), 1)
        self.assertEqual(placed[("a", "Via1", 1000, 1000)], (900, 850, 1100, 1550))
        self.assertEqual(refused, {})

    def test_enclosure_refusal(self):
        path = self.write(self.tried + "enclosure a 1000 1000 Via1_DC1B Metal1 905 905 1095 1095\nend 1 0 0 1\n")
        found, placed, refused = judge.read_probe_markers(path, self.tries, [], self.viadefs, path)
        self.assertEqual(refused, {("a", "Via1", 1000, 1000): ("Metal1", 905, 905, 1095, 1095)})

    def test_missing_enclosure_check_fails(self):
        path = self.write(self.tried + "end 1 0 0 1\n")
        self.assertRaises(Unmeasured, judge.read_probe_markers, path, self.tries, [], self.viadefs, path)

    def test_unread_enclosure_line_fails(self):
        for line in ("enclosure a 1000 1000 Via1_DC1B fine\n", "enclosure a 1000 1000 Via1_DC1B Metal1 905 905\n"):
            with self.subTest(line=line):
                path = self.write(self.tried + line + "end 1 0 0 1\n")
                self.assertRaises(Unmeasured, judge.read_probe_markers, path, self.tries, [], self.viadefs, path)

    def test_missing_end_fails(self):
        path = self.write(self.tried + self.enclosed)
        self.assertRaises(Unmeasured, judge.read_probe_markers, path, self.tries, [], self.viadefs, path)

    def test_empty_checker_output_fails(self):
        path = self.write("")
        self.assertRaises(Unmeasured, judge.read_probe_markers, path, self.tries, [], self.viadefs, path)

    def test_unplaced_via_fails(self):
        path = self.write("end 1 0 0 1\n")
        self.assertRaises(Unmeasured, judge.read_probe_markers, path, self.tries, [], self.viadefs, path)

    def test_marker_count_mismatch_fails(self):
        path = self.write(self.tried + self.enclosed + "end 1 3 0 1\n")
        self.assertRaises(Unmeasured, judge.read_probe_markers, path, self.tries, [], self.viadefs, path)


class ProbeBoxes(unittest.TestCase):
    """The probe's choice of boxes, with a stand-in for the router's checker that reports no marker."""

    die = [0, 0, 1000000, 700000]

    def setUp(self):
        self.checks = []
        self.saved = judge.openroad
        judge.openroad = self.fake_checker

        # vias spread over the die, a few of them with a neighbour 1 um away
        spread = random.Random(5)
        points = [(spread.randrange(3000, 997000), spread.randrange(3000, 697000)) for _ in range(300)]
        points += [(x + 1000, y) for x, y in points[:6]]
        lines = probe_head(self.die)
        lines += [f"via n{index} {x} {y} Via1_XX Via1 1 -" for index, (x, y) in enumerate(points)]
        path = folder() / "probe.vias"
        path.write_text("\n".join(lines + [f"end {len(points)} 0", ""]))
        self.listing = judge.read_vias(path)
        self.left = list(self.listing["vias"].values())

    def tearDown(self):
        judge.openroad = self.saved

    def fake_checker(self, script, log, env, threads=1, ending=None):
        tries = [line.split()[1:] for line in Path(env["JUDGE_BATCH"]).read_text().splitlines()]
        boxes = [tuple(map(int, line.split()[1:])) for line in Path(env["JUDGE_PROBE_BOXES"]).read_text().splitlines()]
        self.checks.append({"tries": tries, "boxes": boxes})
        write_probe_markers(env, tries)
        return ""

    def probe(self, tile=22.0, threads=1):
        return judge.probe_vias(Path("unused.odb"), self.left, self.listing["viadefs"], folder(), threads, 2.0, tile,
                                self.die)

    def test_every_check_has_a_box(self):
        self.probe()
        self.assertGreater(len(self.checks), 1)
        for number, check in enumerate(self.checks, 1):
            self.assertTrue(check["boxes"], f"check {number} of {len(check['tries'])} vias runs over the whole die")

    def test_boxes_stay_within_four_tile_rows_and_the_die(self):
        for tile in (22.0, 15.0):
            with self.subTest(tile=tile):
                self.checks = []
                self.probe(tile)
                tallest = 4 * int(tile * 1000) + 2 * 2000
                for check in self.checks:
                    for x1, y1, x2, y2 in check["boxes"]:
                        self.assertLessEqual(y2 - y1, tallest, (x1, y1, x2, y2))
                        self.assertTrue(self.die[0] <= x1 < x2 <= self.die[2] and self.die[1] <= y1 < y2 <= self.die[3],
                                        (x1, y1, x2, y2))

    def test_start_is_checked_from_bottom_to_top(self):
        self.probe()
        start = self.checks[0]
        self.assertEqual(start["tries"], [])
        across = sorted((y1, y2) for x1, y1, x2, y2 in start["boxes"] if x1 <= self.die[0] and x2 >= self.die[2])
        reached = self.die[1]
        for y1, y2 in across:
            self.assertLessEqual(y1, reached, f"the start is not checked from {reached} to {y1}")
            reached = max(reached, y2)
        self.assertGreaterEqual(reached, self.die[3], f"the start is checked only up to {reached}")

    def test_every_tried_via_lies_in_a_box_of_its_check(self):
        self.probe(threads=2)
        tried = 0
        for number, check in enumerate(self.checks, 1):
            for net, x, y, old, new in check["tries"]:
                x, y = int(x), int(y)
                inside = [box for box in check["boxes"]
                          if box[0] <= x - 565 and x + 565 <= box[2] and box[1] <= y - 565 and y + 565 <= box[3]]
                self.assertTrue(inside, f"{net} at ({x}, {y}) lies in no box of check {number}")
                tried += 1
        self.assertEqual(tried, len(self.left))

    def test_without_markers_every_via_fits_its_first_candidate(self):
        verdicts, checks = self.probe()
        self.assertEqual(checks, len(self.checks))
        self.assertEqual(len(verdicts), len(self.left))
        for entry in self.left:
            self.assertEqual(verdicts[(entry["net"], "Via1", entry["x"], entry["y"])], ("fittable", "Via1_DC1B"))


class StartMarkers(unittest.TestCase):
    """Blocked verdicts that rest only on markers that the start shows in one of its sessions."""

    first = ("Short", "Metal2", 1000, 1000, 1200, 1600)
    second = ("Metal_Spacing", "Metal1", 5000, 900, 5100, 1100)
    outside = ("Short", "Metal1", 9000, 900, 9300, 1100)
    refused = ("enclosure", "Metal1", 4905, 905, 5095, 1095)
    sessions = [{first}, {first, second}]

    def test_marker_of_another_session_counts(self):
        attempts = {("a", "Via1", 5000, 1000): [[self.second]]}
        self.assertEqual(judge.blocked_on_start(attempts, self.sessions), [("a", "Via1", 5000, 1000)])

    def test_marker_outside_the_union_does_not_count(self):
        attempts = {("a", "Via1", 9000, 1000): [[self.outside]],
                    ("b", "Via1", 5000, 1000): [[self.second, self.outside]]}
        self.assertEqual(judge.blocked_on_start(attempts, self.sessions), [])

    def test_every_candidate_must_rest_on_the_union(self):
        attempts = {("a", "Via1", 5000, 1000): [[self.second], [self.first, self.second]],
                    ("b", "Via1", 5000, 1000): [[self.second], [self.outside], [self.first]]}
        self.assertEqual(judge.blocked_on_start(attempts, self.sessions), [("a", "Via1", 5000, 1000)])

    def test_enclosure_refusal_does_not_count(self):
        attempts = {("a", "Via1", 5000, 1000): [[self.second], [self.refused]]}
        self.assertEqual(judge.blocked_on_start(attempts, self.sessions + [{self.refused}]), [])


class StartSessions(unittest.TestCase):
    """The probe and the figure with a stand-in checker whose start markers change with the session. Every candidate
    of edge is blocked by a marker across a tile edge at 22 um only, so the start is checked again at 28.6 um, and
    that session alone shows the markers near ghost, mixed and retried. The second try of retried draws a new
    marker, so its verdict does not rest on the start alone."""

    die = [0, 0, 200000, 100000]
    across_edge = ("Short", "Metal2", 21900, 49900, 22100, 50100)
    first_only = ("Short", "Metal3", 10000, 10000, 10400, 10200)
    second_only = ("Short", "Metal2", 99800, 49800, 100200, 50200)
    second_near_mixed = ("Short", "Metal3", 59800, 49800, 60200, 50200)
    second_across_edge = ("Short", "Metal2", 87900, 19900, 88100, 20100)
    near_retried = ("Short", "Metal2", 87950, 19950, 88050, 20050)
    near_real = ("Short", "Metal2", 149800, 49800, 150200, 50200)
    near_mixed = ("Metal_Spacing", "Metal2", 59800, 49800, 60200, 50200)

    def setUp(self):
        self.saved = judge.openroad
        judge.openroad = self.fake_checker
        doubled = [f"via d{index} {10000 + 20000 * index} 90000 Via1_XX Via1 1 -" for index in range(6)]
        left = ["via edge 22000 50000 Via1_XX Via1 1 -", "via ghost 100000 50000 Via1_XX Via1 1 -",
                "via real 150000 50000 Via1_XX Via1 1 -", "via mixed 60000 50000 Via1_XX Via1 1 -",
                "via retried 88004 20000 Via1_XX Via1 1 -"]
        head = probe_head(self.die)
        work = folder()
        (work / "start.vias").write_text("\n".join(head + doubled + left + ["end 11 0", ""]))
        final = [line.replace("Via1_XX Via1 1", "Via1_DC1B Via1 2") for line in doubled]
        (work / "final.vias").write_text("\n".join(head + final + left + ["end 11 0", ""]))
        (work / "start.odb").write_text("")
        self.runner = judge.Judge(argparse_namespace(work / "out", start=str(work / "start.odb")))
        self.runner.work.mkdir(parents=True)
        self.runner.listing = {side: judge.read_vias(work / f"{side}.vias") for side in ("start", "final")}
        self.runner.vias()

    def tearDown(self):
        judge.openroad = self.saved

    def fake_checker(self, script, log, env, threads=1, ending=None):
        tile = float(env["JUDGE_PROBE_TILE"])
        tries = [line.split()[1:] for line in Path(env["JUDGE_BATCH"]).read_text().splitlines()]
        markers = set()
        if not tries and tile == 22.0:
            markers = {self.first_only}
        elif not tries:
            markers = {self.second_only, self.second_near_mixed, self.second_across_edge}
        for net, x, y, old, new in tries:
            if net == "edge" and tile == 22.0:
                markers.add(self.across_edge)
            elif net in ("ghost", "real"):
                markers.add(self.second_only if net == "ghost" else self.near_real)
            elif net == "mixed":
                markers.add(self.second_near_mixed if new != "Via1_DC2R" else self.near_mixed)
            elif net == "retried":
                markers.add(self.second_across_edge if tile == 22.0 else self.near_retried)
        write_probe_markers(env, tries, markers)
        return ""

    def test_start_is_kept_for_each_session(self):
        trail = {}
        listing = self.runner.listing["start"]
        left = [entry for entry in listing["vias"].values() if not entry["net"].startswith("d")]
        verdicts, checks = judge.probe_vias(Path("unused.odb"), left, listing["viadefs"], folder(), 1, 2.0, 22.0,
                                            self.die, trail)
        self.assertEqual(trail["start_sessions"],
                         [(22.0, {self.first_only}),
                          (28.6, {self.second_only, self.second_near_mixed, self.second_across_edge})])
        self.assertEqual(verdicts[("edge", "Via1", 22000, 50000)], ("fittable", "Via1_DC1B"))
        self.assertEqual(sorted(trail["attempts"]), [("ghost", "Via1", 100000, 50000), ("mixed", "Via1", 60000, 50000),
                                                     ("real", "Via1", 150000, 50000), ("retried", "Via1", 88004, 20000)])
        self.assertEqual(trail["attempts"][("ghost", "Via1", 100000, 50000)], [[self.second_only]] * 8)
        self.assertEqual(trail["attempts"][("retried", "Via1", 88004, 20000)],
                         [[self.second_across_edge]] * 8 + [[self.near_retried]] * 8)

    def test_figure_counts_only_the_verdict_on_start_markers(self):
        self.runner.probe()
        probe = self.runner.figures["via_probe"]
        self.assertEqual((probe["fittable"], probe["blocked"], probe["blocked_on_start_markers"]), (1, 4, 1))
        self.assertEqual(probe["bar_rate"], round(6 / 7, 4))
        self.assertEqual(probe["rate_start_markers_fittable"], 0.75)
        self.assertEqual(probe["start_sessions"], [{"tile_um": 22.0, "markers": 1}] * 3 + [{"tile_um": 28.6, "markers": 3}])
        self.assertEqual(probe["start_markers_union"], 4)
        self.assertEqual(Path(probe["blocked_on_start"]).read_text().split()[:4], ["ghost", "Via1", "100000", "50000"])
        self.assertEqual(self.runner.bars["vias"]["status"], "pass")

    def test_report_gives_both_rates(self):
        self.runner.probe()
        self.runner.write()
        result = json.loads((self.runner.out / "judge.json").read_text())
        self.assertEqual(result["figures"]["via_probe"]["blocked_on_start_markers"], 1)
        self.assertIn("  probe: 1 blocked only by start markers (start sessions 4, start markers 4); "
                      "rate with those fittable 0.75", (self.runner.out / "judge.txt").read_text().splitlines())


class StartSessionsAtOneTile(unittest.TestCase):
    """A stand-in checker that gives the start different markers in each session at the probe's tile. Only the first
    session decides which markers are new. A marker of the second or third session blocks its via for the bar, and
    the via counts as blocked on start markers."""

    die = [0, 0, 200000, 100000]
    common = ("Short", "Metal3", 10000, 10000, 10400, 10200)
    first_seen = ("Short", "Metal2", 99800, 49800, 100200, 50200)
    second_seen = ("Metal_Spacing", "Metal2", 59800, 49800, 60200, 50200)
    third_seen = ("Short", "Metal2", 149800, 49800, 150200, 50200)
    nowhere = ("Short", "Metal2", 29800, 79800, 30200, 80200)
    starts = [{common, first_seen}, {common, second_seen}, {common, third_seen}]
    blocking = {"early": first_seen, "middle": second_seen, "late": third_seen, "real": nowhere}

    def setUp(self):
        self.saved = judge.openroad
        judge.openroad = self.fake_checker
        self.lock = threading.Lock()
        self.started = 0
        self.meeting = None
        doubled = [f"via d{index} {10000 + 20000 * index} 90000 Via1_XX Via1 1 -" for index in range(6)]
        left = ["via early 100000 50000 Via1_XX Via1 1 -", "via middle 60000 50000 Via1_XX Via1 1 -",
                "via late 150000 50000 Via1_XX Via1 1 -", "via real 30000 80000 Via1_XX Via1 1 -"]
        head = probe_head(self.die)
        self.work = folder()
        (self.work / "start.vias").write_text("\n".join(head + doubled + left + ["end 10 0", ""]))
        final = [line.replace("Via1_XX Via1 1", "Via1_DC1B Via1 2") for line in doubled]
        (self.work / "final.vias").write_text("\n".join(head + final + left + ["end 10 0", ""]))
        (self.work / "start.odb").write_text("")

    def tearDown(self):
        judge.openroad = self.saved

    def fake_checker(self, script, log, env, threads=1, ending=None):
        tries = [line.split()[1:] for line in Path(env["JUDGE_BATCH"]).read_text().splitlines()]
        markers = set()
        if not tries:
            with self.lock:
                session = self.started
                self.started += 1
            if self.meeting and session < self.meeting.parties:
                self.meeting.wait()
            markers = set(self.starts[session % len(self.starts)])
        markers |= {self.blocking[net] for net, *_ in tries}
        write_probe_markers(env, tries, markers)
        return ""

    def judged(self, sessions, threads=1):
        self.started = 0
        runner = judge.Judge(argparse_namespace(self.work / f"out{sessions}", start=str(self.work / "start.odb"),
                                                threads=threads, probe_start_sessions=sessions))
        runner.work.mkdir(parents=True)
        runner.listing = {side: judge.read_vias(self.work / f"{side}.vias") for side in ("start", "final")}
        runner.vias()
        runner.probe()
        return runner

    def test_later_sessions_count_for_the_figure_only(self):
        runner = self.judged(3)
        probe = runner.figures["via_probe"]
        self.assertEqual(probe["start_sessions"], [{"tile_um": 22.0, "markers": 2}] * 3)
        self.assertEqual(probe["start_markers_union"], 4)
        self.assertEqual((probe["fittable"], probe["blocked"], probe["blocked_on_start_markers"]), (1, 3, 2))
        self.assertEqual([line.split()[0] for line in Path(probe["blocked_on_start"]).read_text().splitlines()],
                         ["late", "middle"])
        self.assertEqual(probe["bar_rate"], round(6 / 7, 4))
        self.assertEqual(probe["rate_start_markers_fittable"], round(6 / 9, 4))
        self.assertEqual(probe["checks"], 3 + 8)

    def test_verdicts_and_bar_match_one_session(self):
        many, one = self.judged(3), self.judged(1)
        self.assertEqual(one.figures["via_probe"]["blocked_on_start_markers"], 0)
        self.assertEqual(Path(many.figures["via_probe"]["verdicts"]).read_text(),
                         Path(one.figures["via_probe"]["verdicts"]).read_text())
        self.assertEqual(many.figures["via_probe"]["bar_rate"], one.figures["via_probe"]["bar_rate"])
        self.assertEqual(many.bars["vias"], one.bars["vias"])

    def test_sessions_run_side_by_side(self):
        # the first two checks of the start wait for each other, so one at a time breaks the barrier
        self.starts = [{self.common}]
        self.meeting = threading.Barrier(2, timeout=10)
        probe = self.judged(3, threads=2).figures["via_probe"]
        self.assertEqual(probe["start_sessions"], [{"tile_um": 22.0, "markers": 1}] * 3)

    def test_no_session_fails_the_figure(self):
        listing = judge.read_vias(self.work / "start.vias")
        with self.assertRaisesRegex(Unmeasured, "at least one session"):
            judge.probe_vias(Path("unused.odb"), list(listing["vias"].values()), listing["viadefs"], folder(), 1, 2.0,
                             22.0, self.die, None, 0)

    def test_option_below_one_is_refused(self):
        out = folder()
        done = subprocess.run([sys.executable, ROOT / "flow/judge/judge.py", "test", "--start", out / "a.odb",
                               "--final", out / "b.odb", "--final-gds", out / "b.gds", "--sdc", out / "a.sdc",
                               "--signoff", out / "a.toml", "--out", out / "run", "--probe-start-sessions", "0"],
                              capture_output=True, text=True)
        self.assertEqual(done.returncode, 2)
        self.assertIn("--probe-start-sessions must be at least 1", done.stderr)
        self.assertFalse((out / "run").exists())


class ProbeWaves(unittest.TestCase):
    """The probe's waves, with a stand-in checker that blocks a candidate by a marker on it, chosen by net and
    candidate. A net in edges draws a marker across a tile edge on every candidate at 22 um instead, so it is tried
    again at 28.6 um, where blocks alone decide."""

    die = [0, 0, 200000, 100000]
    wide = [0, 0, 1000000, 700000]

    def setUp(self):
        self.saved = judge.openroad
        judge.openroad = self.fake_checker
        self.lock = threading.Lock()
        self.checks = []
        self.blocks = {}
        self.edges = set()
        self.meeting = None
        self.alone = []

    def tearDown(self):
        judge.openroad = self.saved

    def listing(self, vias, die=None):
        lines = probe_head(die or self.die)
        lines += ["viadef Via2_XX Via2 1", "viadef TopVia1_XX TopVia1 1"]
        lines += ["viadef Via2_DC1B Via2 2", "viadef Via2_DC2R Via2 2"]
        lines += [f"via {net} {x} {y} {cut}_XX {cut} 1 -" for net, cut, x, y in vias]
        path = folder() / "probe.vias"
        path.write_text("\n".join(lines + [f"end {len(vias)} 0", ""]))
        return judge.read_vias(path)

    def marker(self, net, x, y, new, tile):
        side = judge.SIDES.index(new.split("_", 1)[1])
        if net in self.edges and tile == 22.0:
            return ("Short", "Metal2", x - 100, y - 100 - side, x + 100, y + 100)
        if new in self.blocks.get(net, ()):
            return ("Short", "Metal2", x - 200 + 10 * side, y - 200, x + 200, y + 200)
        return None

    def fake_checker(self, script, log, env, threads=1, ending=None):
        tile = float(env["JUDGE_PROBE_TILE"])
        tries = [line.split()[1:] for line in Path(env["JUDGE_BATCH"]).read_text().splitlines()]
        boxes = [tuple(map(int, line.split()[1:])) for line in Path(env["JUDGE_PROBE_BOXES"]).read_text().splitlines()]
        tried = sorted((net, new) for net, x, y, old, new in tries)
        if tries:
            with self.lock:
                self.checks.append({"tile": tile, "tried": tried, "boxes": boxes})
        if tries and self.meeting:
            try:
                self.meeting.wait()
            except threading.BrokenBarrierError:
                with self.lock:
                    self.alone.append(tried)
        markers = {self.marker(net, int(x), int(y), new, tile) for net, x, y, old, new in tries} - {None}
        write_probe_markers(env, tries, markers)
        return ""

    def probe(self, listing, threads, trail=None, die=None):
        self.checks = []
        return judge.probe_vias(Path("unused.odb"), list(listing["vias"].values()), listing["viadefs"], folder(),
                                threads, 2.0, 22.0, die or self.die, trail)

    def tried(self, net):
        names = [new for check in self.checks if check["tile"] == 22.0 for other, new in check["tried"] if other == net]
        return sorted(names, key=lambda name: judge.SIDES.index(name.split("_", 1)[1]))

    def summary(self):
        """Each check as its candidate and its number of vias."""
        rows = []
        for check in self.checks:
            names = {new for _, new in check["tried"]}
            self.assertEqual(len(names), 1, f"one check tries {sorted(names)}")
            rows.append((names.pop(), len(check["tried"])))
        return sorted(rows)

    def clusters(self):
        """Twenty clusters along one band of the wide die, four vias 1 um apart in each and a fifth in the first, so
        that four batches are checked in bands and the fifth via alone in a box."""
        vias = [(f"b{index:02d}m{member}", "Via1", 20000 + 48000 * index + dx, 44000 + dy)
                for index in range(20) for member, (dx, dy) in enumerate([(0, 0), (1000, 0), (0, 1000), (1000, 1000)])]
        return self.listing(vias + [("b00m4", "Via1", 20500, 44500)], self.wide)

    def knot(self):
        """Five vias within 2 um of each other, each a batch of its own checked in a box."""
        spots = [(0, 0), (1000, 0), (0, 1000), (1000, 1000), (500, 500)]
        return self.listing([(f"k{index}", "Via1", 100000 + dx, 50000 + dy) for index, (dx, dy) in enumerate(spots)])

    def test_verdicts_and_attempts_do_not_depend_on_threads(self):
        every = {f"Via1_{side}" for side in judge.SIDES}
        self.blocks = {"late3": {"Via1_DC1B", "Via1_DC1T"}, "late8": every - {"Via1_DC2R"}, "never": every,
                       "skip": {"Via1_DC1B", "Via1_DC1L"}, "edge": {"Via1_DC1B"}, "edgenever": every,
                       "pair": {"Via2_DC1B", "Via2_DC2R"}, "c1": {"Via1_DC1B", "Via1_DC1T"}, "c2": every,
                       "c3": {"Via1_DC1B", "Via1_DC1T", "Via1_DC1L", "Via1_DC1R"}}
        self.edges = {"edge", "edgenever"}
        # edge and edgenever sit on edges of the judge's 22.001 um tile grid
        vias = [("first", "Via1", 20000, 20000), ("late3", "Via1", 60000, 20000), ("late8", "Via1", 100000, 20000),
                ("never", "Via1", 140000, 20000), ("skip", "Via1", 180000, 20000), ("edge", "Via1", 22000, 50000),
                ("edgenever", "Via1", 88004, 50000), ("pair", "Via2", 140000, 50000), ("top", "TopVia1", 180000, 50000)]
        vias += [(f"c{index}", "Via1", 150000 + dx, 80000 + dy)
                 for index, (dx, dy) in enumerate([(0, 0), (1000, 0), (0, 1000), (1000, 1000)])]
        listing = self.listing(vias)
        reasons = [f"Via1_{side}:Short/Metal2" for side in judge.SIDES]
        expected = {"first": ("fittable", "Via1_DC1B"), "late3": ("fittable", "Via1_DC1L"),
                    "late8": ("fittable", "Via1_DC2R"), "never": ("blocked", *reasons), "skip": ("fittable", "Via1_DC1T"),
                    "edge": ("fittable", "Via1_DC1T"), "edgenever": ("blocked", *reasons),
                    "pair": ("blocked", "Via2_DC1B:Short/Metal2", "Via2_DC2R:Short/Metal2"),
                    "top": ("none", "no_two_cut_via"), "c0": ("fittable", "Via1_DC1B"), "c1": ("fittable", "Via1_DC1L"),
                    "c2": ("blocked", *reasons), "c3": ("fittable", "Via1_DC2B")}
        keys = {entry["net"]: (entry["net"], entry["cut"], entry["x"], entry["y"]) for entry in listing["vias"].values()}

        # every blocked try in candidate order, those at 28.6 um after those at 22 um
        def blocked(net, tiles, names=tuple(f"Via1_{side}" for side in judge.SIDES)):
            x, y = keys[net][2:]
            return [[self.marker(net, x, y, name, tile)] for tile in tiles for name in names]

        attempts = {keys["never"]: blocked("never", [22.0]), keys["c2"]: blocked("c2", [22.0]),
                    keys["edgenever"]: blocked("edgenever", [22.0, 28.6]),
                    keys["pair"]: blocked("pair", [22.0], ["Via2_DC1B", "Via2_DC2R"])}
        for threads in (1, 2, 3, 5, 8, 16):
            with self.subTest(threads=threads):
                trail = {}
                verdicts, _ = self.probe(listing, threads, trail)
                self.assertEqual(verdicts, {keys[net]: verdict for net, verdict in expected.items()})
                self.assertEqual(trail["attempts"], attempts)

    def test_idle_threads_try_the_next_candidates(self):
        listing = self.listing([("lone", "Via1", 100000, 50000)])
        for threads in (1, 2, 3, 5, 8, 12):
            with self.subTest(threads=threads):
                verdicts, checks = self.probe(listing, threads)
                # the first candidate fits, so any later one was checked in the same wave
                self.assertEqual(self.tried("lone"), [f"Via1_{side}" for side in judge.SIDES[:threads]])
                self.assertEqual(checks, 1 + min(threads, 8))
                self.assertEqual(verdicts, {("lone", "Via1", 100000, 50000): ("fittable", "Via1_DC1B")})

    def test_later_candidates_run_beside_the_first(self):
        # the four checks of chain wait for each other, so one wave for each candidate breaks the barrier
        self.blocks = {"chain": {"Via1_DC1B", "Via1_DC1T", "Via1_DC1L"}}
        listing = self.listing([("chain", "Via1", 100000, 50000)])
        self.meeting = threading.Barrier(4, timeout=10)
        verdicts, checks = self.probe(listing, 4)
        self.assertEqual(self.alone, [], "these checks of chain did not run beside its other candidates")
        self.assertEqual(verdicts, {("chain", "Via1", 100000, 50000): ("fittable", "Via1_DC1R")})
        self.assertEqual(checks, 1 + 4)

    def test_first_fit_wins_over_later_candidates_of_its_wave(self):
        self.blocks = {"first": {"Via1_DC1T"}, "middle": {"Via1_DC1B", "Via1_DC1L", "Via1_DC1R"}}
        listing = self.listing([("first", "Via1", 40000, 50000), ("both", "Via1", 100000, 50000),
                                ("middle", "Via1", 160000, 50000)])
        trail = {}
        verdicts, _ = self.probe(listing, 4, trail)
        for net in ("first", "both"):
            self.assertIn("Via1_DC1T", self.tried(net), f"Via1_DC1T of {net} was not checked beside Via1_DC1B")
        self.assertEqual(self.tried("middle"), ["Via1_DC1B", "Via1_DC1T", "Via1_DC1L", "Via1_DC1R"])
        self.assertEqual(verdicts, {("first", "Via1", 40000, 50000): ("fittable", "Via1_DC1B"),
                                    ("both", "Via1", 100000, 50000): ("fittable", "Via1_DC1B"),
                                    ("middle", "Via1", 160000, 50000): ("fittable", "Via1_DC1T")})
        self.assertEqual(trail["attempts"], {})

    def test_full_wave_tries_no_later_candidate(self):
        self.probe(self.knot(), 2)
        self.assertEqual(self.summary(), [("Via1_DC1B", 1)] * 5)

        # bands for members 0 and 1 and a box for the fifth via, then bands for members 2 and 3
        self.probe(self.clusters(), 2, die=self.wide)
        self.assertEqual(self.summary(), [("Via1_DC1B", 1)] + [("Via1_DC1B", 20)] * 4)
        across = [len(check["tried"]) for check in self.checks
                  if any(x1 <= self.wide[0] and x2 >= self.wide[2] for x1, y1, x2, y2 in check["boxes"])]
        self.assertEqual(across, [20] * 4)

    def test_later_candidates_fill_a_wave_up_to_threads(self):
        # five box checks, then three of the five vias try their second candidate
        self.probe(self.knot(), 8)
        self.assertEqual(self.summary(), [("Via1_DC1B", 1)] * 5 + [("Via1_DC1T", 1)] * 3)

        # members 0 to 2 in bands and the fifth in a box fill the first wave, so only member 3 looks ahead
        self.probe(self.clusters(), 3, die=self.wide)
        self.assertEqual(self.summary(), [("Via1_DC1B", 1)] + [("Via1_DC1B", 20)] * 4 + [("Via1_DC1L", 20),
                                                                                         ("Via1_DC1T", 20)])
        ahead = [check["tried"] for check in self.checks if check["tried"][0][1] != "Via1_DC1B"]
        self.assertEqual([{net for net, _ in tried} for tried in ahead], [{f"b{index:02d}m3" for index in range(20)}] * 2)


VERDICTS = """a Via1 1000 1000 fittable Via1_DC1B
b Via1 5000 1000 blocked Via1_DC1B:Short/Metal1 Via1_DC1T:Metal_Spacing/Metal2
c TopVia1 9000 1000 none no_two_cut_via
"""


class ProbeCheckReaders(unittest.TestCase):
    def write(self, text, name="verdicts.txt"):
        path = folder() / name
        path.write_text(text)
        return path

    def test_verdicts(self):
        verdicts = probe_check.read_verdicts(self.write(VERDICTS))
        self.assertEqual(verdicts[("a", "Via1", 1000, 1000)], ("fittable", "Via1_DC1B"))
        self.assertEqual(probe_check.candidates_of(verdicts[("b", "Via1", 5000, 1000)]), ["Via1_DC1B", "Via1_DC1T"])

    def test_unread_verdict_fails(self):
        for bad in ("a Via1 1000 1000 fittable\n", "b Via1 5000 1000 blocked Via1_DC1B\n", "a Via1 x 1000 fittable Via1_DC1B\n"):
            with self.subTest(line=bad):
                self.assertRaises(Unmeasured, probe_check.read_verdicts, self.write(VERDICTS + bad))

    def test_missing_or_empty_verdicts_fail(self):
        self.assertRaises(Unmeasured, probe_check.read_verdicts, folder() / "verdicts.txt")
        self.assertRaises(Unmeasured, probe_check.read_verdicts, self.write(""))

    def test_draw_is_fixed_and_takes_all_of_a_small_kind(self):
        verdicts = {("n", "Via1", index * 1000, 0): ("blocked", "Via1_DC1B:Short/Metal1") for index in range(50)}
        verdicts |= {("f", "Via1", index * 1000, 0): ("fittable", "Via1_DC1B") for index in range(5)}
        first, second = probe_check.draw(verdicts, 20, 3), probe_check.draw(verdicts, 20, 3)
        self.assertEqual(first, second)
        self.assertEqual((len(first["blocked"]), len(first["fittable"])), (20, 5))
        self.assertNotEqual(first["blocked"], probe_check.draw(verdicts, 20, 4)["blocked"])

    def test_copies_hold_each_via_once_and_far_apart(self):
        spread = random.Random(2)
        keys = [("n", "Via1", spread.randrange(0, 200000), spread.randrange(0, 100000)) for _ in range(60)]
        jobs = [(key, f"Via1_{side}") for key in keys for side in judge.SIDES]
        groups = probe_check.copies(jobs, 20000)
        self.assertEqual(sorted(job for group in groups for job in group), sorted(jobs))
        for group in groups:
            placed = [key for key, _ in group]
            self.assertEqual(len(placed), len(set(placed)))
            for one in placed:
                for other in placed:
                    if one is not other:
                        self.assertGreaterEqual(((one[2] - other[2]) ** 2 + (one[3] - other[3]) ** 2) ** 0.5, 20000)

    def test_deck_markers(self):
        report = self.write("<report-database><categories><category><name>M1.b</name></category></categories><items>"
                            "<item><category>'M1.b'</category><values><value>edge-pair: (1,2;1,3)/(1.1,2;1.1,3)</value>"
                            "</values></item></items></report-database>", "a.lyrdb")
        log = self.write("rules\n" + probe_check.DECK_END + " 3.1 seconds\n", "a.log")
        markers = probe_check.read_deck_markers(report, log)
        self.assertEqual(list(markers.values()), [(1000, 2000, 1100, 3000)])

    def test_deck_that_stops_early_fails(self):
        report = self.write("<report-database><categories/><items/></report-database>", "a.lyrdb")
        self.assertRaises(Unmeasured, probe_check.read_deck_markers, report, self.write("Executing rule M1.a\n", "a.log"))
        log = self.write(probe_check.DECK_END + " 3.1 seconds\n", "b.log")
        self.assertRaises(Unmeasured, probe_check.read_deck_markers, self.write("<report-database>", "b.lyrdb"), log)
        self.assertRaises(Unmeasured, probe_check.read_deck_markers, folder() / "missing.lyrdb", log)

    def test_unread_deck_marker_fails(self):
        report = self.write("<report-database><categories/><items><item><category>'M1.b'</category><values>"
                            "<value>text: 'x'</value></values></item></items></report-database>", "a.lyrdb")
        log = self.write(probe_check.DECK_END + " 3.1 seconds\n", "a.log")
        self.assertRaises(Unmeasured, probe_check.read_deck_markers, report, log)

    def test_via_definitions_of_the_kit(self):
        viadefs = probe_check.read_viadefs()
        self.assertEqual(len(viadefs["Via1_DC1B"]["Via1"]), 2)
        self.assertEqual(viadefs["Via1_XX"]["Via1"], [[-95, -95, 95, 95]])
        self.assertEqual(probe_check.read_stack()[:3], [("Cont", "CUT"), ("Metal1", "ROUTING"), ("Via1", "CUT")])


class ProbeCheckStep(unittest.TestCase):
    def test_without_verdicts_the_check_is_not_measured(self):
        runner = judge.Judge(argparse_namespace(folder()))
        runner.step("probe_check", runner.probe_check)
        self.assertEqual([failure["figure"] for failure in runner.failures], ["probe_check"])
        self.assertIn("no verdicts", runner.failures[0]["reason"])

    def test_without_start_gds_the_check_is_not_measured(self):
        runner = judge.Judge(argparse_namespace(folder()))
        runner.figures["via_probe"] = {}
        runner.listing["start"] = {"die": [0, 0, 1000, 1000], "vias": {}, "viadefs": {}}
        runner.step("probe_check", runner.probe_check)
        self.assertIn("start GDS", runner.failures[0]["reason"])


@unittest.skipUnless(TOOLS, "tools")
class ProbeCheckClips(unittest.TestCase):
    """Clips of a drawn layout with three vias: in open space, beside another net's Metal2 at 0.4 um and at 0.6 um."""

    vias = [("open", "Via2", 20000, 30000), ("shorted", "Via2", 60000, 30000), ("spaced", "Via2", 100000, 30000)]

    @classmethod
    def setUpClass(cls):
        import klayout.db as db
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("block")
        via = layout.create_cell("VIA_Via2_XX")
        for number, box in ((10, (-145, -100, 145, 100)), (29, (-95, -95, 95, 95)), (30, (-145, -100, 145, 100))):
            via.shapes(layout.layer(number, 0)).insert(db.Box(*box))
        for _, _, x, y in cls.vias:
            top.insert(db.CellInstArray(via.cell_index(), db.Trans(x, y)))
            top.shapes(layout.layer(10, 0)).insert(db.Box(x - 4000, y - 100, x + 145, y + 100))
            top.shapes(layout.layer(30, 0)).insert(db.Box(x - 100, y - 145, x + 100, y + 4000))
        # Via2_DC1L reaches 0.565 um right of its origin on Metal2
        for x in (60400, 100600):
            top.shapes(layout.layer(10, 0)).insert(db.Box(x, 27000, x + 200, 33000))
        cls.gds = folder() / "block.gds"
        layout.write(str(cls.gds))

    def check(self, old="Via2_XX"):
        check = probe_check.Check.__new__(probe_check.Check)
        check.folder, check.gds, check.seconds = folder(), self.gds, {}
        check.viadefs = probe_check.read_viadefs()
        check.listing = {"vias": {key: {"via": old} for key in self.vias}}
        check.keys = self.vias
        check.groups = [[(key, "Via2_DC1L") for key in self.vias], [(self.vias[1], "Via2_DC1R")]]
        return check

    def test_candidate_on_another_net_is_a_short(self):
        check = self.check()
        check.make_clips()
        self.assertEqual([check.shorts[("copy1", x, y, "Via2_DC1L")] for _, _, x, y in self.vias], [[], ["Metal2"], []])
        self.assertEqual(check.shorts[("copy2", 60000, 30000, "Via2_DC1R")], [])

    def test_deck_finds_the_spacing_only_near_the_spaced_via(self):
        check = self.check()
        check.make_clips()
        start, first, second = check.deck("start"), check.deck("copy1"), check.deck("copy2")
        new = {marker: box for marker, box in first.items() if marker not in start}
        self.assertEqual({rule for rule, _ in new}, {"M2.b"})
        self.assertTrue(all(box[0] >= 99000 for box in new.values()), new)
        self.assertEqual(set(second) - set(start), set())

    def test_missing_via_makes_no_clip(self):
        self.assertRaises(Unmeasured, self.check("Via2_YX").make_clips)

    def test_deck_that_stops_early_fails(self):
        check = self.check()
        check.make_clips()
        decks = folder()
        (decks / "ihp-sg13g2.drc").write_text("source($input, $topcell)\nreport('stand-in', $report)\n")
        saved, probe_check.DECKS = probe_check.DECKS, decks
        try:
            self.assertRaisesRegex(Unmeasured, "stopped before its end", check.deck, "start")
        finally:
            probe_check.DECKS = saved


DENSITY_LOG = "".join(f"Executing rule {rule}\n" for rule in judge.DENSITY_RULES) + "".join(
    f"{name} Density % = 40.00%\n" for name in judge.ROUTING_LAYERS + ["Activ"]) + "density table completed in 1 s\n"


def lyrdb(counts):
    categories = "".join(f"<category><name>'{name}'</name></category>" for name in counts)
    items = "".join(f"<item><category>'{name}'</category><values><value>polygon: (0,0;0,800;800,800;800,0)</value></values></item>"
                    for name, count in counts.items() for _ in range(count))
    return f"<?xml version='1.0'?><report-database><categories>{categories}</categories><cells/><items>{items}</items></report-database>"


class Density(unittest.TestCase):
    def test_counts_in_and_out_of_scope(self):
        path = folder() / "density.lyrdb"
        path.write_text(lyrdb({"M2.j": 1, "M3Fil.h": 2, "AFil.g": 1}))
        figures = judge.density_figures(DENSITY_LOG, path, {})
        self.assertEqual(figures["in_scope_violations"], 3)
        self.assertEqual(figures["outside_scope"]["AFil.g"]["violations"], 1)

    def test_unfinished_deck_fails(self):
        path = folder() / "density.lyrdb"
        path.write_text(lyrdb({}))
        self.assertRaises(Unmeasured, judge.density_figures, DENSITY_LOG.replace("density table completed", ""), path, {})

    def test_rule_not_run_fails(self):
        path = folder() / "density.lyrdb"
        path.write_text(lyrdb({}))
        self.assertRaises(Unmeasured, judge.density_figures, DENSITY_LOG.replace("Executing rule M3.j\n", ""), path, {})

    def test_unknown_rule_fails(self):
        path = folder() / "density.lyrdb"
        path.write_text(lyrdb({"M9.z": 1}))
        self.assertRaises(Unmeasured, judge.density_figures, DENSITY_LOG, path, {})

    def test_missing_layer_figure_fails(self):
        path = folder() / "density.lyrdb"
        path.write_text(lyrdb({}))
        self.assertRaises(Unmeasured, judge.density_figures, DENSITY_LOG.replace("TopMetal2 Density", "x"), path, {})

    def test_truncated_report_fails(self):
        path = folder() / "density.lyrdb"
        path.write_text(lyrdb({"M2.j": 1})[:-30])
        self.assertRaises(Unmeasured, judge.density_figures, DENSITY_LOG, path, {})

    def test_missing_report_fails(self):
        self.assertRaises(Unmeasured, judge.density_figures, DENSITY_LOG, folder() / "none.lyrdb", {})


def window_item(category, box, pct):
    x1, y1, x2, y2 = box
    return (f"<item><category>'{category}'</category><values><value>polygon: ({x1},{y1};{x1},{y2};{x2},{y2};{x2},{y1})</value>"
            f"<value>text: 'window_bbox_um    : ({x1:.3f},{y1:.3f}) - ({x2:.3f},{y2:.3f})'</value>"
            f"<value>text: 'ratio_percent     : {pct:.3f}'</value></values></item>")


def window_report(items):
    categories = "".join(f"<category><name>'{name}'</name></category>" for name in dict.fromkeys(item[0] for item in items))
    body = "".join(window_item(*item) for item in items)
    return f"<?xml version='1.0'?><report-database><categories>{categories}</categories><cells/><items>{body}</items></report-database>"


class Windows(unittest.TestCase):
    """The window copy of the kit's density deck, and the reading of its output."""

    kit = PDK / "libs.tech/klayout/tech/drc/rule_decks/density.drc"
    boxes = [(0, 0, 800, 800), (400, 0, 1200, 800), (0, 400, 800, 1200), (400, 400, 1200, 1200)]

    def output(self, drop_header=None, extra_items=(), low=None):
        log = "".join(f"Density windows {name}: 4 of 800.0 um, "
                      + ("floor 0.25, ceiling 0.75\n" if rule else "floor none, ceiling none\n")
                      for name, (_, rule) in judge.windows.LAYERS.items() if name != drop_header)
        log += "Density windows written\nKLayout DRC run for density table completed in 1 s\n"
        items = [(f"window.{name}", box, 20.0 if (name, box) == low else 40.0)
                 for name in judge.windows.LAYERS for box in self.boxes]
        deck = [("M3Fil.h", low[1], 20.0)] if low else []
        work = folder()
        (work / "copy.lyrdb").write_text(window_report(items + deck + list(extra_items)))
        (work / "kit.lyrdb").write_text(window_report(deck))
        return log, work / "copy.lyrdb", work / "kit.lyrdb"

    def figure(self, log, report, kit):
        return judge.windows.figure(log, report, kit, [0, 0, 1200, 1200])

    def test_copy_differs_from_the_kit_deck_only_by_the_window_block(self):
        copy = judge.windows.deck_copy(self.kit, folder() / "copy.drc").read_text()
        start = copy.index("[['Metal1', metal1, ")
        closing = "logger.info('Density windows written')\n"
        end = copy.index(closing) + len(closing)
        self.assertEqual(copy[:start] + copy[end:], self.kit.read_text())
        self.assertTrue(copy[end:].startswith("metal1.forget\n"))

    def test_changed_window_call_fails(self):
        changed = folder() / "density.drc"
        changed.write_text(self.kit.read_text().replace("met_lay.with_density_backup(0.0..mfil_h_val,",
                                                        "met_lay.with_density_backup(0.0..mfil_h_val * 1.0,"))
        with self.assertRaisesRegex(judge.windows.WindowError, "the windows of MFil.h 0 times"):
            judge.windows.deck_copy(changed, folder() / "copy.drc")

    def test_missing_insertion_point_fails(self):
        changed = folder() / "density.drc"
        changed.write_text(self.kit.read_text().replace("\nmetal1.forget\n", "\nmetal1.forget # freed\n"))
        self.assertRaises(judge.windows.WindowError, judge.windows.deck_copy, changed, folder() / "copy.drc")

    def test_windows_and_floor(self):
        figure = self.figure(*self.output(low=("Metal3", (0, 0, 800, 800))))
        metal3 = figure["layers"]["Metal3"]
        self.assertEqual(metal3["windows"], 4)
        self.assertEqual(metal3["under_floor"], [{"pct": 20.0, "box_um": [0, 0, 800, 800]}])
        self.assertEqual(metal3["lowest"]["pct"], 20.0)
        self.assertEqual(figure["layers"]["TopMetal1"]["floor_pct"], None)
        self.assertEqual(sum(len(entry["under_floor"]) for entry in figure["layers"].values()), 1)

    def test_missing_layer_fails(self):
        with self.assertRaisesRegex(judge.windows.WindowError, "no window count for TopMetal2"):
            self.figure(*self.output(drop_header="TopMetal2"))

    def test_window_without_density_fails(self):
        log, report, kit = self.output()
        report.write_text(report.read_text().replace("ratio_percent", "ratio", 1))
        with self.assertRaisesRegex(judge.windows.WindowError, "no window box or density"):
            self.figure(log, report, kit)

    def test_missing_window_fails(self):
        log, report, kit = self.output()
        report.write_text(re.sub(r"<item><category>'window.Metal2'</category>.*?</item>", "", report.read_text(), count=1))
        with self.assertRaisesRegex(judge.windows.WindowError, "counted 4 windows on Metal2 and wrote 3"):
            self.figure(log, report, kit)

    def test_density_against_the_deck_marker_fails(self):
        # the deck marks a window under the floor that the copy lists at 40%
        log, report, kit = self.output(extra_items=[("M3Fil.h", (400, 0, 1200, 800), 40.0)])
        kit.write_text(window_report([("M3Fil.h", (400, 0, 1200, 800), 40.0)]))
        self.assertRaises(judge.windows.WindowError, self.figure, log, report, kit)

    def test_low_window_without_deck_marker_fails(self):
        log, report, kit = self.output(low=("Metal3", (0, 0, 800, 800)))
        report.write_text(report.read_text().replace("<category>'M3Fil.h'</category>", "<category>'M3Fil.k'</category>"))
        kit.write_text(kit.read_text().replace("'M3Fil.h'", "'M3Fil.k'"))
        self.assertRaises(judge.windows.WindowError, self.figure, log, report, kit)

    def test_copy_with_other_markers_than_the_kit_deck_fails(self):
        log, report, kit = self.output()
        kit.write_text(window_report([("M2.j", (0, 0, 1200, 1200), 30.0)]))
        with self.assertRaisesRegex(judge.windows.WindowError, "differ from the kit deck"):
            self.figure(log, report, kit)

    def test_unfinished_copy_fails(self):
        log, report, kit = self.output()
        self.assertRaises(judge.windows.WindowError, self.figure, log.replace("Density windows written", ""), report, kit)

    def test_window_outside_the_die_fails(self):
        log, report, kit = self.output()
        self.assertRaises(judge.windows.WindowError, judge.windows.figure, log, report, kit, [0, 0, 1000, 1200])


def signoff_report(antenna_text="0 nets break an antenna rule", routing=()):
    return {"checks": {
        "antenna": {"status": "pass", "items": [{"name": "nets", "status": "pass", "text": antenna_text}]},
        "routing": {"status": "fail" if routing else "pass", "items": list(routing)},
        "corners": {"status": "pass", "items": [
            {"name": "files/slow_1p08V_125C", "status": "pass", "text": "0 files don't suit a slow corner with max RC"},
            {"name": "files/fast_1p32V_m40C", "status": "pass", "text": "0 files don't suit a fast corner with min RC"}]},
        "slack": {"status": "pass"}, "electrical": {"status": "pass"}, "parasitics": {"status": "pass"}}}


def timing_folder(slow_rows, fast_rows, slew=""):
    out = folder()
    for corner, rows in (("slow_1p08V_125C", slow_rows), ("fast_1p32V_m40C", fast_rows)):
        place = out / "timing" / "func" / corner
        place.mkdir(parents=True)
        (place / "sta.tsv").write_text("".join(f"slack\t{side}\tsetup\t0\t{slack}\t{pin}\tstart\n" if side == "max"
                                               else f"slack\t{side}\thold\t0\t{slack}\t{pin}\tstart\n"
                                               for side, slack, pin in rows))
        for kind in ("slew", "capacitance", "fanout"):
            (place / f"max_{kind}.rpt").write_text(slew if kind == "slew" else "")
    return out


class Timing(unittest.TestCase):
    def test_tns_and_wns(self):
        out = timing_folder([("max", -0.1, "r1/D"), ("max", 0.2, "r2/D")], [("min", 0.05, "r1/D")])
        view = judge.timing_view(signoff_report(), out)
        totals = judge.totals(view)
        self.assertAlmostEqual(totals["setup_tns_ns"], -0.1)
        self.assertAlmostEqual(totals["hold_wns_ns"], 0.05)

    def test_missing_slack_table_fails(self):
        out = timing_folder([("max", 0.1, "r1/D")], [("min", 0.05, "r1/D")])
        (out / "timing/func/fast_1p32V_m40C/sta.tsv").unlink()
        self.assertRaises(Unmeasured, judge.timing_view, signoff_report(), out)

    def test_unread_slack_line_fails(self):
        out = timing_folder([("max", 0.1, "r1/D")], [("min", 0.05, "r1/D")])
        with open(out / "timing/func/slow_1p08V_125C/sta.tsv", "a") as stream:
            stream.write("slack\tmax\tsetup\n")
        self.assertRaises(Unmeasured, judge.timing_view, signoff_report(), out)

    def test_no_fast_corner_fails(self):
        report = signoff_report()
        report["checks"]["corners"]["items"] = report["checks"]["corners"]["items"][:1]
        out = timing_folder([("max", 0.1, "r1/D")], [("min", 0.05, "r1/D")])
        self.assertRaises(Unmeasured, judge.timing_view, report, out)

    def test_unread_limit_report_fails(self):
        out = timing_folder([("max", 0.1, "r1/D")], [("min", 0.05, "r1/D")], slew="u1/A 0.5 0.7 garbage\n")
        self.assertRaises(Unmeasured, judge.timing_view, signoff_report(), out)

    def test_limit_violators(self):
        out = timing_folder([("max", 0.1, "r1/D")], [("min", 0.05, "r1/D")],
                            slew="u1/A                           0.500000    0.700000   -0.200000 (VIOLATED)\n")
        view = judge.timing_view(signoff_report(), out)
        self.assertEqual(view["slew_over"], {"func:u1/A"})

    def test_worse_of_grounded_and_plain(self):
        plain = judge.timing_view(signoff_report(), timing_folder([("max", 0.1, "r1/D")], [("min", 0.02, "r1/D")]))
        grounded = judge.timing_view(signoff_report(), timing_folder([("max", -0.05, "r1/D")], [("min", -0.01, "r1/D")]))
        worst = judge.worst_of([plain, grounded])
        self.assertAlmostEqual(worst["setup_tns_ns"], -0.05)
        self.assertEqual(worst["hold_failing"], ["func:r1/D:hold"])

    def test_bar(self):
        start = judge.worst_of([judge.timing_view(signoff_report(), timing_folder([("max", -0.010, "r1/D")], [("min", 0.02, "r1/D")]))])
        within = judge.worst_of([judge.timing_view(signoff_report(), timing_folder([("max", -0.012, "r1/D")], [("min", 0.02, "r1/D")]))])
        hold = judge.worst_of([judge.timing_view(signoff_report(), timing_folder([("max", -0.010, "r1/D")], [("min", -0.001, "r1/D")]))])
        self.assertTrue(judge.timing_bar(start, within, 3.0)[0])
        self.assertFalse(judge.timing_bar(start, within, 0.0)[0])
        self.assertFalse(judge.timing_bar(start, hold, 3.0)[0])


class Antenna(unittest.TestCase):
    def test_nets_from_report(self):
        out = folder()
        (out / "antenna").mkdir()
        (out / "antenna/antenna.rpt").write_text("Net: n1\n  Pin: u1/A\n    Layer: Metal2\n      Cumulative area ratio: 300 Required: 200 (VIOLATED)\n")
        figure = judge.antenna_report(signoff_report("1 nets break an antenna rule: n1"), out)
        self.assertEqual(figure, {"violations": 1, "nets": ["n1"]})

    def test_count_disagreeing_with_report_fails(self):
        out = folder()
        (out / "antenna").mkdir()
        (out / "antenna/antenna.rpt").write_text("Net: n1\n (VIOLATED)\n")
        self.assertRaises(Unmeasured, judge.antenna_report, signoff_report("2 nets break an antenna rule"), out)

    def test_unread_verdict_fails(self):
        self.assertRaises(Unmeasured, judge.antenna_report, signoff_report("antenna check skipped"), folder())

    def test_strict_copy_needs_the_kit_deck_as_known(self):
        work = folder()
        decks = work / "rule_decks"
        decks.mkdir()
        (decks / "antenna.drc").write_text("nothing of the expected text\n")
        saved, judge.RULES = judge.RULES, decks
        try:
            runner = judge.Judge(argparse_namespace(work))
            runner.work = work
            self.assertRaises(Unmeasured, runner.strict_antenna_deck)
        finally:
            judge.RULES = saved

    def test_strict_copy_of_the_kit_deck(self):
        work = folder()
        runner = judge.Judge(argparse_namespace(work))
        runner.work = work
        text = runner.strict_antenna_deck().read_text()
        self.assertIn('{ "d" => diode, var =>', text)
        self.assertIn("area(d) > 0.16 ? 0 : area(#{var})", text)


class Routing(unittest.TestCase):
    def test_rule_counts(self):
        items = [{"name": "rules/Metal_Spacing/Metal1", "status": "fail", "text": "3 in violations.txt: a, b"}]
        self.assertEqual(judge.rule_counts(items), {"rules/Metal_Spacing/Metal1": 3})

    def test_unread_rule_item_fails(self):
        items = [{"name": "rules/Metal_Spacing/Metal1", "status": "fail", "text": "several"}]
        self.assertRaises(Unmeasured, judge.rule_counts, items)

    def test_missing_check_fails(self):
        self.assertRaises(Unmeasured, judge.summarize_check, {"checks": {}}, "lvs")

    def test_check_with_an_item_that_could_not_run_fails(self):
        report = {"checks": {"lvs": {"status": "fail", "items": [
            {"name": "opens", "status": "fail", "text": "2 opens"},
            {"name": "devices", "status": "error", "text": "magic stopped early"}]}}}
        self.assertRaises(Unmeasured, judge.summarize_check, report, "lvs")


DECK_ITEM = {"name": "deck", "status": "pass", "text": "ran 862 KLayout rules; markers in build/signoff/vu-drc-final/drc"}


def rule_item(rule, count):
    return {"name": f"rule/{rule}", "status": "fail",
            "text": f"{count} of '{rule}: min. spacing' at (1.00, 2.00) in vu, (3.00, 4.00) in vu"}


def drc_report(*items, deck=DECK_ITEM, status=None):
    items = [{"name": "gds/wires", "status": "pass", "text": "0 shapes of the database are missing from the GDS"},
             {"name": "gds/cells", "status": "pass", "text": "0 cells differ between the GDS and the database"},
             *([deck] if deck else []), *items]
    failed = any(item["status"] != "pass" for item in items)
    return {"checks": {"drc": {"status": status or ("fail" if failed else "pass"), "items": items,
                               "figures": {"drc_violations": {"value": 0, "recorded": False, "scale": None}},
                               "notes": ["density was not checked"]}}}


class DeckFigures(unittest.TestCase):
    def test_counts_by_rule(self):
        figure = judge.deck_figures(drc_report(rule_item("V1.c", 575), rule_item("M2.b", 3)), folder())
        self.assertEqual(figure["by_rule"], {"V1.c": 575, "M2.b": 3})
        self.assertEqual((figure["violations"], figure["rules"]), (578, 862))

    def test_clean_deck(self):
        figure = judge.deck_figures(drc_report(), folder())
        self.assertEqual((figure["violations"], figure["by_rule"]), (0, {}))

    def test_failed_item_that_is_not_a_rule_counts_once(self):
        wires = {"name": "gds/wires", "status": "fail", "text": "12 shapes of the database are missing from the GDS: a, b"}
        figure = judge.deck_figures(drc_report(wires, rule_item("V1.c", 2)), folder())
        self.assertEqual(figure["by_rule"], {"gds/wires": 1, "V1.c": 2})

    def test_missing_check_fails(self):
        self.assertRaises(Unmeasured, judge.deck_figures, {"checks": {}}, folder())

    def test_check_that_did_not_run_fails(self):
        for status in ("error", "n/a", "open"):
            with self.subTest(status=status):
                self.assertRaises(Unmeasured, judge.deck_figures, drc_report(status=status), folder())

    def test_missing_deck_item_fails(self):
        self.assertRaises(Unmeasured, judge.deck_figures, drc_report(rule_item("V1.c", 1), deck=None), folder())

    def test_deck_item_that_did_not_pass_fails(self):
        for status in ("fail", "error"):
            with self.subTest(status=status):
                deck = {**DECK_ITEM, "status": status}
                self.assertRaises(Unmeasured, judge.deck_figures, drc_report(deck=deck), folder())

    def test_unread_rule_count_fails(self):
        item = {"name": "rule/V1.c", "status": "fail", "text": "many of 'V1.c: min. spacing'"}
        self.assertRaises(Unmeasured, judge.deck_figures, drc_report(item), folder())

    # signoff marks a part that could not run (an own deck, say) as an error item and keeps the check at
    # fail when a rule failed too, so such an item must not pass for one marker that the start may share
    def test_item_that_could_not_run_fails(self):
        item = {"name": "own/latchup", "status": "error", "text": "klayout timed out after 60 minutes"}
        self.assertRaises(Unmeasured, judge.deck_figures, drc_report(rule_item("V1.c", 1), item), folder())


def argparse_namespace(out, **changes):
    values = {"label": "test", "start": None, "final": None, "final_gds": None, "start_gds": None, "sdc": None,
              "signoff": None, "noise": None, "define": [], "out": str(out), "threads": 1, "skip_drc": False,
              "no_extra_rules": False, "probe_distance": 2.0, "probe_tile": 22.0, "probe_check": False,
              "probe_start_sessions": 3, "only": None}
    values.update(changes)
    return type("Arguments", (), values)()


class Config(unittest.TestCase):
    def test_derived_config_keeps_the_block_and_sets_the_layout(self):
        base = folder() / "block.toml"
        base.write_text('kind = "block"\nkit = "ihp-sg13g2"\nname = "vu-$size"\n[vars]\nsize = "full"\n'
                        '[files]\nodb = "x.odb"\ngds = "x.gds"\nsynth = "x.v"\n'
                        '[[mode]]\nname = "func"\nsdc = ["a.sdc"]\nvars = { VU_SIZE = "$size" }\n'
                        '[[timing.clock]]\nname = "*"\nperiod_ns = 7.0\nuncertainty_ns = [0.05, 0.2]\n')
        text = judge.derive_config(base, "vu-final", "/tmp/f.odb", "/tmp/f.gds", "/tmp/j.sdc")
        config = tomllib.loads(text)
        self.assertEqual(config["files"], {"odb": "/tmp/f.odb", "gds": "/tmp/f.gds", "synth": "x.v"})
        self.assertEqual(config["mode"][0]["sdc"], ["/tmp/j.sdc"])
        self.assertEqual(config["mode"][0]["vars"], {"VU_SIZE": "$size"})
        self.assertEqual(config["timing"]["clock"][0]["uncertainty_ns"], [0.05, 0.2])
        self.assertEqual(config["name"], "vu-final")

    def test_derived_config_sets_the_extra_rules(self):
        base = folder() / "block.toml"
        base.write_text('kind = "block"\nkit = "ihp-sg13g2"\n[decks]\ndensity = true\n')
        config = tomllib.loads(judge.derive_config(base, "x", "a.odb", "a.gds", "a.sdc", {"extra_rules": True}))
        self.assertEqual(config["decks"], {"density": True, "extra_rules": True})

    def test_unreadable_config_fails(self):
        base = folder() / "block.toml"
        base.write_text("kind = \n")
        self.assertRaises(Unmeasured, judge.derive_config, base, "x", "a", "b", "c")

    @unittest.skipUnless(TOOLS, "tools")
    def test_signoff_takes_a_derived_config_outside_signoff(self):
        work = ROOT / "build" / "judge-tests"
        work.mkdir(parents=True, exist_ok=True)
        base = work / "block.toml"
        base.write_text('kind = "block"\nkit = "ihp-sg13g2"\ncells = 10\ndesign = "build/judge-tests/design.json"\n')
        path = work / "derived.toml"
        path.write_text(judge.derive_config(base, "judge-test", work / "f.odb", work / "f.gds", work / "j.sdc"))
        done = subprocess.run(["signoff", "validate", path.relative_to(ROOT)], cwd=ROOT, capture_output=True, text=True)
        self.assertEqual(done.returncode, 0, done.stdout + done.stderr)


class Release(unittest.TestCase):
    def test_missing_bar_fails_the_release(self):
        out = folder()
        runner = judge.Judge(argparse_namespace(out))
        for name in judge.BARS[:-1]:
            runner.bar(name, True, "")
        runner.write()
        self.assertEqual(json.loads((out / "judge.json").read_text())["release"], "fail")

    def test_all_bars_pass_the_release(self):
        out = folder()
        runner = judge.Judge(argparse_namespace(out))
        for name in judge.BARS:
            runner.bar(name, True, "")
        runner.write()
        self.assertEqual(json.loads((out / "judge.json").read_text())["release"], "pass")

    def test_skipped_drc_is_not_run_and_fails_the_release(self):
        out = folder()
        runner = judge.Judge(argparse_namespace(out, skip_drc=True))
        runner.kit_drc()
        for name in judge.BARS:
            if name != "kit_drc":
                runner.bar(name, True, "")
        runner.write()
        result = json.loads((out / "judge.json").read_text())
        self.assertEqual(result["bars"]["kit_drc"]["status"], "not run")
        self.assertEqual(result["release"], "fail")

    def test_unmeasured_figure_is_listed(self):
        out = folder()
        runner = judge.Judge(argparse_namespace(out, start=str(out / "missing.odb")))
        runner.step("vias", runner.vias)
        self.assertEqual(runner.failures[0]["figure"], "vias")

    def test_noise_record(self):
        noise = folder() / "noise.txt"
        noise.write_text("noise_tns_ps 2.5\n")
        self.assertEqual(judge.read_noise(noise), 2.5)

    def test_noise_record_without_figure_fails(self):
        noise = folder() / "noise.txt"
        noise.write_text("tns 3\n")
        self.assertRaises(Unmeasured, judge.read_noise, noise)


class DeckCache(unittest.TestCase):
    def setUp(self):
        self.work = folder()
        self.saved = judge.DRC_CACHE, judge.run
        judge.DRC_CACHE = self.work / "cache"
        self.version = "signoff 1.6d"
        judge.run = self.fake_run

        self.odb = self.work / "a.odb"
        self.odb.write_bytes(b"database one")
        self.gds = self.work / "a.gds"
        self.gds.write_bytes(b"layout one")
        self.limits = self.work / "block.limits.toml"
        self.limits.write_text('kind = "block"\nkit = "ihp-sg13g2"\ncells = 100\n')
        base = self.work / "block.toml"
        base.write_text(f'include = "{self.limits}"\n[files]\nodb = "x.odb"\n')
        self.runner = judge.Judge(argparse_namespace(self.work, signoff=str(base)))

        self.calls = []
        self.report = drc_report(rule_item("V1.c", 575))
        self.runner.signoff = self.fake_signoff

    def tearDown(self):
        judge.DRC_CACHE, judge.run = self.saved

    # only the version query reaches a tool here, so signoff need not be installed
    def fake_run(self, command, log, **options):
        self.assertEqual([str(word) for word in command], ["signoff", "--version"])
        return f"signoff --version\n{self.version}\n"

    def fake_signoff(self, role, odb, gds, checks, threads=None, decks=None):
        self.calls.append({"role": role, "checks": checks, "decks": decks, "threads": threads})
        return self.report, self.work / role

    def measure(self, extra=True):
        return self.runner.deck_drc("final", self.odb, self.gds, extra, 1)

    def test_same_content_runs_signoff_once(self):
        first = self.measure()
        again = self.runner.deck_drc("start", self.odb, self.gds, True, 1)
        self.assertEqual(len(self.calls), 1)
        self.assertEqual(self.calls[0]["checks"], ["drc"])
        self.assertEqual(self.calls[0]["decks"], {"extra_rules": True})
        self.assertNotIn("cached", first)
        self.assertIn("cached", again)
        self.assertEqual(again["by_rule"], {"V1.c": 575})

    def test_changed_gds_runs_again(self):
        self.measure()
        self.gds.write_bytes(b"layout two")
        self.assertNotIn("cached", self.measure())
        self.assertEqual(len(self.calls), 2)

    def test_changed_database_runs_again(self):
        self.measure()
        self.odb.write_bytes(b"database two")
        self.assertNotIn("cached", self.measure())
        self.assertEqual(len(self.calls), 2)

    def test_changed_include_runs_again(self):
        self.measure()
        self.limits.write_text('kind = "block"\nkit = "ihp-sg13g2"\ncells = 200\n')
        self.assertNotIn("cached", self.measure())
        self.assertEqual(len(self.calls), 2)

    def test_changed_signoff_version_runs_again(self):
        self.measure()
        self.version = "signoff 1.7"
        self.assertNotIn("cached", self.measure())
        self.assertEqual(len(self.calls), 2)

    def test_without_extra_rules_runs_apart(self):
        self.measure()
        figure = self.measure(extra=False)
        self.assertNotIn("cached", figure)
        self.assertFalse(figure["extra_rules"])
        self.assertEqual(self.calls[1]["decks"], {"extra_rules": False})

    def test_unmeasured_run_is_not_cached(self):
        self.report = drc_report(rule_item("V1.c", 575), deck=None)
        self.assertRaises(Unmeasured, self.measure)
        self.report = drc_report(rule_item("V1.c", 575))
        self.assertNotIn("cached", self.measure())
        self.assertEqual(len(self.calls), 2)

    def test_missing_signoff_fails(self):
        judge.run = self.saved[1]
        path = os.environ["PATH"]
        os.environ["PATH"] = "/nonexistent"
        try:
            self.assertRaises(Unmeasured, self.measure)
        finally:
            os.environ["PATH"] = path
        self.assertEqual(self.calls, [])

    @unittest.skipUnless(TOOLS, "tools")
    def test_installed_signoff_version_keys_the_cache(self):
        judge.run = self.saved[1]
        self.measure()
        self.assertIn("cached", self.measure())
        self.assertEqual(len(self.calls), 1)


def deck_figure(by_rule):
    return {"violations": sum(by_rule.values()), "by_rule": dict(by_rule), "rules": 862, "notes": [], "report": "report.json"}


class KitDrcBar(unittest.TestCase):
    def runner(self, deck_drc, **changes):
        work = folder()
        for name in ("start.odb", "start.gds", "final.odb", "final.gds"):
            (work / name).write_bytes(name.encode())
        layouts = {"start": str(work / "start.odb"), "start_gds": str(work / "start.gds"),
                   "final": str(work / "final.odb"), "final_gds": str(work / "final.gds")}
        runner = judge.Judge(argparse_namespace(work, **{**layouts, **changes}))
        runner.deck_drc = deck_drc
        return runner

    def judged(self, start, final, **changes):
        calls = []

        def deck_drc(role, odb, gds, extra, threads):
            calls.append((role, Path(gds).name, extra, threads))
            return deck_figure({"start": start, "final": final}[role])

        runner = self.runner(deck_drc, **changes)
        runner.kit_drc()
        return runner, calls

    def test_more_markers_of_a_rule_fail(self):
        runner, _ = self.judged({"V1.c": 5, "M2.b": 2}, {"V1.c": 6, "M2.b": 2})
        self.assertEqual(runner.bars["kit_drc"]["status"], "fail")
        self.assertEqual(runner.figures["kit_drc"]["new_by_rule"], {"V1.c": 1})

    def test_new_item_that_is_not_a_rule_fails(self):
        runner, _ = self.judged({"V1.c": 5}, {"V1.c": 5, "gds/wires": 1})
        self.assertEqual(runner.bars["kit_drc"]["status"], "fail")

    def test_no_rule_above_the_start_passes(self):
        runner, _ = self.judged({"V1.c": 5, "M2.b": 2, "gds/wires": 1}, {"V1.c": 5, "M2.b": 1, "gds/wires": 1})
        self.assertEqual(runner.bars["kit_drc"]["status"], "pass")
        self.assertEqual(runner.figures["kit_drc"]["new_by_rule"], {})

    def test_start_and_final_each_take_half_the_threads(self):
        _, calls = self.judged({}, {}, threads=4)
        self.assertEqual(sorted(calls), [("final", "final.gds", True, 2), ("start", "start.gds", True, 2)])

    def test_start_and_final_run_side_by_side(self):
        meeting = threading.Barrier(2, timeout=10)

        def deck_drc(role, odb, gds, extra, threads):
            meeting.wait()
            return deck_figure({})

        runner = self.runner(deck_drc)
        runner.kit_drc()
        self.assertEqual(runner.bars["kit_drc"]["status"], "pass")

    def test_without_start_gds_any_marker_fails(self):
        marked, calls = self.judged({}, {"V1.c": 1}, start_gds=None, threads=4)
        clean, _ = self.judged({}, {}, start_gds=None)
        self.assertEqual(calls, [("final", "final.gds", True, 4)])
        self.assertEqual((marked.bars["kit_drc"]["status"], clean.bars["kit_drc"]["status"]), ("fail", "pass"))

    def test_no_extra_rules_is_not_run(self):
        runner, calls = self.judged({"V1.c": 5}, {"V1.c": 5}, no_extra_rules=True)
        self.assertEqual(runner.bars["kit_drc"]["status"], "not run")
        self.assertEqual({call[2] for call in calls}, {False})
        self.assertEqual(runner.figures["kit_drc"]["final"]["by_rule"], {"V1.c": 5})

    def test_unmeasured_start_leaves_the_bar_out(self):
        def deck_drc(role, odb, gds, extra, threads):
            if role == "start":
                raise Unmeasured("signoff's drc check reports no run of the deck")
            return deck_figure({})

        runner = self.runner(deck_drc)
        runner.step("kit_drc", runner.kit_drc)
        self.assertEqual([failure["figure"] for failure in runner.failures], ["kit_drc"])
        self.assertNotIn("kit_drc", runner.bars)


class Steps(unittest.TestCase):
    def runner(self, threads=12, **actions):
        runner = judge.Judge(argparse_namespace(folder(), threads=threads))
        self.calls = []
        methods = {"vias": "vias", "density": "density", "antenna_decks": "antenna", "signoff": "signoff_runs",
                   "timing": "timing", "antenna": "lef_antenna", "router": "router_and_signoff", "lvs": "lvs",
                   "equivalence": "equivalence", "via_probe": "probe", "kit_drc": "kit_drc"}
        for name, method in methods.items():
            def action(name=name):
                self.calls.append((name, runner.threads))
                if name in actions:
                    actions[name]()
            setattr(runner, method, action)
        return runner

    def test_probe_runs_beside_the_other_figures(self):
        meeting = threading.Barrier(2, timeout=10)
        runner = self.runner(via_probe=meeting.wait, density=meeting.wait)
        runner.run_steps()
        self.assertEqual(runner.failures, [])

    def test_inputs_come_before_the_steps_that_read_them(self):
        runner = self.runner()
        runner.run_steps()
        order = [name for name, _ in self.calls]
        self.assertEqual(sorted(order), sorted(judge.STEPS))
        self.assertEqual(order[0], "vias")
        self.assertEqual(order[-1], "kit_drc")
        for first, then in (("signoff", "timing"), ("antenna_decks", "antenna"), ("signoff", "router"),
                            ("signoff", "lvs"), ("density", "antenna_decks")):
            self.assertLess(order.index(first), order.index(then))

    def test_probe_takes_two_thirds_of_the_threads(self):
        runner = self.runner(threads=12)
        runner.run_steps()
        threads = dict(self.calls)
        self.assertEqual((threads["vias"], threads["via_probe"], threads["signoff"], threads["kit_drc"]), (12, 8, 4, 12))
        runner = self.runner(threads=1)
        runner.run_steps()
        self.assertEqual(set(dict(self.calls).values()), {1})

    def test_only_runs_the_chosen_steps(self):
        runner = self.runner()
        runner.run_steps({"vias", "via_probe"})
        self.assertEqual(sorted(name for name, _ in self.calls), ["via_probe", "vias"])

    def test_report_keeps_the_usual_order(self):
        def unmeasured(name):
            def action():
                raise Unmeasured(name)
            return action
        probed = threading.Event()
        runner = self.runner(via_probe=lambda: (probed.set(), unmeasured("via_probe")()),
                             lvs=lambda: (probed.wait(10), unmeasured("lvs")()))
        runner.run_steps()
        runner.write()
        result = json.loads((runner.out / "judge.json").read_text())
        self.assertEqual(list(result["seconds"]), judge.STEPS)
        self.assertEqual([failure["figure"] for failure in result["failures"]], ["lvs", "via_probe"])


@unittest.skipUnless(TOOLS, "tools")
class Extraction(unittest.TestCase):
    """OpenRCX reads no dbFill; fill_to_swire makes it a grounded neighbour of the expected size."""

    def extract(self, fill):
        spef = folder() / f"{fill}.spef"
        done = subprocess.run(["openroad", "-no_init", "-exit", HERE / "calibration.tcl"], capture_output=True, text=True,
                              env={**os.environ, "CALIBRATION_FILL": fill, "CALIBRATION_SPEF": str(spef),
                                   "JUDGE_DIR": str(ROOT / "flow" / "judge")})
        self.assertIn("calibration: done", done.stdout, done.stdout[-2000:] + done.stderr[-2000:])
        return float(re.search(r"^\*D_NET \S+ ([\d.eE+-]+)", spef.read_text(), re.M)[1]) * 1000

    def expected_ff(self, parallel_um, spacing_um):
        rules = (PDK / "libs.tech/librelane/openrcx/IHP_rcx_patterns.rules").read_text()
        block = re.search(r"^Metal 3 OVER 0\nDIST count \d+ width [\d.]+\n(.*?)^END DIST", rules, re.M | re.S)[1]
        rows = [tuple(map(float, line.split())) for line in block.strip().splitlines()]
        near = next((low, high) for low, high in zip(rows, rows[1:]) if low[0] <= spacing_um <= high[0])
        share = (spacing_um - near[0][0]) / (near[1][0] - near[0][0])
        at = near[0][1] + near[0][2] + share * (near[1][1] + near[1][2] - near[0][1] - near[0][2])
        far = rows[-1][1] + rows[-1][2]
        return (at - far) * parallel_um * 1000

    def test_fill_is_invisible_to_the_extractor(self):
        self.assertEqual(self.extract("none"), self.extract("fill"))

    def test_grounded_fill_adds_the_expected_coupling(self):
        added = self.extract("swire") - self.extract("none")
        expected = self.expected_ff(parallel_um=96.0, spacing_um=0.5)
        self.assertGreater(added, 0.85 * expected)
        self.assertLess(added, 1.15 * expected)

    def test_conversion_refuses_a_net_that_is_not_ground(self):
        spef = folder() / "bad.spef"
        script = folder() / "bad.tcl"
        script.write_text((HERE / "calibration.tcl").read_text().replace(
            "source $::env(JUDGE_DIR)/fill_to_swire.tcl", "set fill_ground_net victim\nsource $::env(JUDGE_DIR)/fill_to_swire.tcl"))
        done = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True,
                              env={**os.environ, "CALIBRATION_FILL": "swire", "CALIBRATION_SPEF": str(spef),
                                   "JUDGE_DIR": str(ROOT / "flow" / "judge")})
        self.assertNotIn("calibration: done", done.stdout)
        self.assertIn("not GROUND", done.stdout + done.stderr)


@unittest.skipUnless(TOOLS, "tools")
class Equivalence(unittest.TestCase):
    netlist = """module top (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 sg13g2_nand2_1 u1 (.A(a), .B(b), .Y(n1));
 sg13g2_inv_1 u2 (.A(n1), .Y(y));
endmodule
"""
    library = FLOW / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

    def prove(self, gate_text):
        work = folder()
        (work / "gold.v").write_text(self.netlist)
        (work / "gate.v").write_text(gate_text)
        return judge.prove_equal(work / "gold.v", work / "gate.v", "top", [self.library], work)

    def test_same_netlist_is_proven(self):
        self.assertEqual(self.prove(self.netlist)["unproven"], 0)

    def test_changed_connection_is_not_proven(self):
        result = self.prove(self.netlist.replace(".B(b)", ".B(a)"))
        self.assertGreater(result["unproven"], 0)

    def test_unknown_cell_fails(self):
        self.assertRaises(Unmeasured, self.prove, self.netlist.replace("sg13g2_inv_1", "no_such_cell"))


@unittest.skipUnless(TOOLS, "tools")
class DensityDeck(unittest.TestCase):
    """The kit's density deck on a small drawn layout, through the judge's own GDS preparation."""

    def layout(self, tops=1):
        import klayout.db as db
        layout = db.Layout()
        layout.dbu = 0.001
        for index in range(tops):
            top = layout.create_cell(f"top{index}")
            for number, share in ((8, 0.5), (10, 0.5), (30, 0.5), (50, 0.5), (67, 0.1), (126, 0.3), (134, 0.3)):
                for row in range(20):
                    top.shapes(layout.layer(number, 0)).insert(db.Box(0, row * 10000, 200000, row * 10000 + int(10000 * share)))
        path = folder() / "block.gds"
        layout.write(str(path))
        return path

    def run_deck(self, gds):
        runner = judge.Judge(argparse_namespace(folder(), final_gds=str(gds), threads=1))
        runner.listing["final"] = {"die": [0, 0, 200000, 200000], "dbu": 1000}
        runner.density()
        return runner

    def test_low_metal5_is_counted(self):
        runner = self.run_deck(self.layout())
        figure = runner.figures["density"]
        self.assertEqual(figure["by_rule"]["M5.j"], 1)
        self.assertAlmostEqual(figure["layers_pct"]["Metal5"], 10.0, places=1)
        self.assertEqual(runner.bars["density"]["status"], "fail")

    def test_two_top_cells_fail(self):
        self.assertRaises(Unmeasured, self.run_deck, self.layout(tops=2))


@unittest.skipUnless(TOOLS, "tools")
class DensityWindows(unittest.TestCase):
    """The judge's density step on the generated dies of tests/cases/density_windows."""

    @classmethod
    def setUpClass(cls):
        sys.path.insert(0, str(ROOT / "tests/cases/density_windows"))
        import dies
        cls.module, cls.dies = dies, dies.DIES
        cls.written = dies.write_dies(folder())
        cls.runs = {name: cls.run_die(name) for name in cls.dies}

    @classmethod
    def run_die(cls, name, rules=None):
        width, height = cls.dies[name]["size"]
        runner = judge.Judge(argparse_namespace(folder(), final_gds=str(cls.written[name]), threads=1))
        runner.work.mkdir(parents=True)
        runner.listing["final"] = {"die": [0, 0, width * 1000, height * 1000], "dbu": 1000}
        saved, judge.RULES = judge.RULES, rules or judge.RULES
        try:
            runner.step("density", runner.density)
        finally:
            judge.RULES = saved
        return runner

    def drawn_density(self, name, layer, box):
        import klayout.db as db
        layout = db.Layout()
        layout.read(str(self.written[name]))
        drawn = db.Region(layout.top_cells()[0].begin_shapes_rec(layout.layer(self.module.LAYERS[layer], 0)))
        window = db.Region(db.Box(*(round(value * 1000) for value in box)))
        return 100 * (drawn & window).area() / window.area()

    def test_grid_die_has_three_windows_on_each_axis(self):
        runner = self.runs["grid"]
        self.assertEqual(runner.failures, [])
        expected = sorted((x, y, x + 800, y + 800) for x in (0, 400, 502) for y in (0, 400, 502))
        for name, entry in runner.figures["density"]["windows"]["layers"].items():
            self.assertEqual(sorted(tuple(window[:4]) for window in entry["all"]), expected, name)

    def test_densities_are_those_drawn(self):
        layers = self.runs["grid"].figures["density"]["windows"]["layers"]
        for name, entry in layers.items():
            for *box, pct in entry["all"]:
                self.assertAlmostEqual(pct, self.drawn_density("grid", name, box), places=2, msg=f"{name} {box}")

    def test_one_window_under_the_floor_and_one_over_the_ceiling(self):
        layers = self.runs["grid"].figures["density"]["windows"]["layers"]
        self.assertEqual(layers["Metal3"]["under_floor"], [{"pct": 22.5, "box_um": [0.0, 0.0, 800.0, 800.0]}])
        self.assertEqual(layers["Metal4"]["over_ceiling"], [{"pct": 76.0, "box_um": [502.0, 502.0, 1302.0, 1302.0]}])
        self.assertEqual(sum(len(entry["under_floor"]) + len(entry["over_ceiling"]) for entry in layers.values()), 2)
        self.assertEqual(layers["TopMetal2"]["ceiling_pct"], None)
        self.assertEqual(self.runs["grid"].figures["density"]["by_rule"]["M3Fil.h"], 1)

    def test_judge_text_names_the_worst_window(self):
        runner = self.runs["grid"]
        runner.write()
        text = (runner.out / "judge.txt").read_text()
        self.assertRegex(text, r"Metal3 +9 windows, worst +22.50% at \(0 0 800 800\), 25% to 75%, 1 under, 0 over")
        self.assertRegex(text, r"Metal4 +9 windows, worst +76.00% at \(502 502 1302 1302\), 25% to 75%, 0 under, 1 over")
        self.assertRegex(text, r"TopMetal1 +9 windows, lowest +40.00% at \(0 0 800 800\), no window rule")

    def test_narrow_die_has_the_windows_of_the_kit_deck_run(self):
        # the engine's expected list, made by the kit's run_drc.py on an empty die of the same size
        expected = ROOT / "tests/cases/snapshots/windows_860x820.expected"
        boxes = sorted(tuple(int(value) for value in line.split()) for line in expected.read_text().splitlines()
                       if line and not line.startswith("#"))
        self.assertEqual(len(boxes), 3)
        for name, entry in self.runs["narrow"].figures["density"]["windows"]["layers"].items():
            self.assertEqual(sorted(tuple(round(value * 1000) for value in window[:4]) for window in entry["all"]), boxes, name)

    def test_short_die_has_no_window_on_any_layer(self):
        runner = self.runs["short"]
        self.assertEqual(runner.failures, [])
        layers = runner.figures["density"]["windows"]["layers"]
        self.assertEqual(list(layers), judge.ROUTING_LAYERS)
        self.assertEqual({entry["windows"] for entry in layers.values()}, {0})
        self.assertEqual(runner.bars["density"]["status"], "pass")

    def test_layer_missing_in_the_copy_output_fails(self):
        work = self.runs["grid"].work
        log = (work / "density_windows/density.log").read_text()
        kept = "".join(line for line in log.splitlines(keepends=True) if "Density windows TopMetal1:" not in line)
        self.assertNotEqual(kept, log)
        with self.assertRaisesRegex(judge.windows.WindowError, "no window count for TopMetal1"):
            judge.windows.figure(kept, work / "density_windows/density.lyrdb", work / "density/density.lyrdb",
                                 [0, 0, 1302, 1302])

    def test_changed_kit_deck_fails_the_figure_and_keeps_the_bar(self):
        rules = folder()
        kit = judge.RULES / "density.drc"
        (rules / "density.drc").write_text(kit.read_text().replace("met_tile_step,\n", "met_tile_size,\n", 1))
        (rules / "sg13g2_tech_default.json").write_text((judge.RULES / "sg13g2_tech_default.json").read_text())
        runner = self.run_die("grid", rules)
        self.assertEqual([failure["figure"] for failure in runner.failures], ["density"])
        self.assertIn("window copy cannot be made", runner.failures[0]["reason"])
        self.assertNotIn("windows", runner.figures["density"])
        self.assertEqual(runner.bars["density"]["status"], "fail")


@unittest.skipUnless(TOOLS, "tools")
class Probe(unittest.TestCase):
    """A via in open space and one walled in on both its metals, probed with the router's checker."""

    @classmethod
    def setUpClass(cls):
        cls.work = folder()
        cls.odb = cls.work / "probe.odb"
        subprocess.run(["openroad", "-no_init", "-exit", HERE / "probe_block.tcl"], capture_output=True,
                       env={**os.environ, "PROBE_ODB": str(cls.odb)})
        listing = cls.work / "probe.vias"
        subprocess.run(["openroad", "-no_init", "-exit", ROOT / "flow/judge/vias.tcl"], capture_output=True,
                       env={**os.environ, "JUDGE_ODB": str(cls.odb), "JUDGE_VIAS": str(listing)})
        cls.listing = judge.read_vias(listing)
        cls.left = [entry for entry in cls.listing["vias"].values() if entry["cuts"] == 1]

    def probe(self, odb):
        return judge.probe_vias(odb, self.left, self.listing["viadefs"], folder(), 1, 2.0, 22.0, self.listing["die"])

    def test_open_via_fits_and_walled_via_does_not(self):
        verdicts, checks = self.probe(self.odb)
        self.assertEqual(verdicts[("open", "Via2", 20000, 30000)][0], "fittable")
        walled = verdicts[("walled", "Via2", 60000, 30000)]
        self.assertEqual(walled[0], "blocked")
        self.assertEqual(len(walled) - 1, 8)

    def test_checker_with_no_database_fails(self):
        self.assertRaises(Unmeasured, self.probe, self.work / "missing.odb")

    def test_missing_checker_fails(self):
        saved = os.environ["PATH"]
        os.environ["PATH"] = "/nonexistent"
        try:
            self.assertRaises(Unmeasured, self.probe, self.odb)
        finally:
            os.environ["PATH"] = saved


def enclosure_probe(work, rule=None):
    """The probe on enclosure_block.tcl, offered only the DC2L and DC2R candidates of each cut layer, so that no
    earlier candidate fits first."""
    work.mkdir(parents=True, exist_ok=True)
    odb = work / "enclosure.odb"
    variant = {"ENCLOSURE_RULE": rule} if rule else {}
    done = subprocess.run(["openroad", "-no_init", "-exit", HERE / "enclosure_block.tcl"], capture_output=True,
                          text=True, env={**os.environ, "ENCLOSURE_ODB": str(odb), **variant})
    if "enclosure block:" not in done.stdout:
        raise RuntimeError(f"enclosure_block.tcl stopped:\n{done.stdout}{done.stderr}")
    listed = work / "enclosure.vias"
    subprocess.run(["openroad", "-no_init", "-exit", ROOT / "flow/judge/vias.tcl"], capture_output=True,
                   env={**os.environ, "JUDGE_ODB": str(odb), "JUDGE_VIAS": str(listed)})
    listing = judge.read_vias(listed)
    left = [entry for entry in listing["vias"].values() if entry["cuts"] == 1]
    viadefs = {name: entry for name, entry in listing["viadefs"].items()
               if entry[1] != 2 or name.endswith(("_DC2L", "_DC2R"))}
    return judge.probe_vias(odb, left, viadefs, work / "probe", 1, 2.0, 22.0, listing["die"])


@unittest.skipUnless(TOOLS, "tools")
class ProbeEnclosure(unittest.TestCase):
    """Via1_DC2L, whose Metal1 encloses its first cut by 0.005 um on the west, on vias with and without metal of their
    own net there."""

    @classmethod
    def setUpClass(cls):
        cls.work = folder()
        cls.verdicts, cls.checks = enclosure_probe(cls.work)

    def test_uncovered_west_side_is_not_fittable_with_dc2l(self):
        self.assertEqual(self.verdicts[("bare", "Via1", 5000, 10000)], ("fittable", "Via1_DC2R"))

    def test_enclosure_blocks_ahead_of_the_next_candidate(self):
        self.assertEqual(self.verdicts[("boxed", "Via1", 12000, 10000)],
                         ("blocked", "Via1_DC2L:enclosure/Metal1", "Via1_DC2R:Short/Metal1"))

    def test_refusal_names_the_metal_and_the_cut(self):
        lines = (self.work / "probe" / "check2.markers").read_text().splitlines()
        self.assertIn("enclosure bare 5000 10000 Via1_DC2L Metal1 4905 9905 5095 10095", lines)

    def test_own_pin_covers_the_west_side(self):
        self.assertEqual(self.verdicts[("pinned", "Via1", 40930, 9685)], ("fittable", "Via1_DC2L"))

    def test_own_patch_covers_the_west_side(self):
        self.assertEqual(self.verdicts[("patched", "Via1", 28000, 10000)], ("fittable", "Via1_DC2L"))

    def test_own_special_wire_covers_the_west_side(self):
        self.assertEqual(self.verdicts[("strapped", "Via1", 35000, 10000)], ("fittable", "Via1_DC2L"))

    def test_via2_candidate_meets_the_rule(self):
        self.assertEqual(self.verdicts[("deep", "Via2", 20000, 5000)], ("fittable", "Via2_DC2L"))

    def test_rule_values_come_from_the_database(self):
        verdicts, _ = enclosure_probe(folder(), "Via1 5 50")
        self.assertEqual(verdicts[("bare", "Via1", 5000, 10000)], ("fittable", "Via1_DC2L"))

    def test_every_cut_layer_is_checked(self):
        verdicts, _ = enclosure_probe(folder(), "Via2 60 60")
        self.assertEqual(verdicts[("deep", "Via2", 20000, 5000)],
                         ("blocked", "Via2_DC2L:enclosure/Metal2", "Via2_DC2R:enclosure/Metal2"))

    def test_cut_layer_without_a_rule_fails(self):
        work = folder()
        with self.assertRaises(Unmeasured):
            enclosure_probe(work, "Via1 none")
        self.assertIn("probe: Via1 has no ENCLOSURE rule for Metal1", (work / "probe" / "check2.log").read_text())


def limit_block(odb, width, height, layers, grid, vias=()):
    done = subprocess.run(["openroad", "-no_init", "-exit", HERE / "limit_block.tcl"], capture_output=True, text=True,
                          env={**os.environ, "LIMIT_ODB": str(odb), "LIMIT_WIDTH": str(width),
                               "LIMIT_HEIGHT": str(height), "LIMIT_LAYERS": " ".join(layers),
                               "LIMIT_GRID": " ".join(map(str, grid)),
                               "LIMIT_VIAS": " ".join(str(word) for via in vias for word in via)})
    if "limit block:" not in done.stdout:
        raise RuntimeError(f"limit_block.tcl stopped:\n{done.stdout}{done.stderr}")
    return odb


@unittest.skipUnless(TOOLS, "tools")
class ProbeLimit(unittest.TestCase):
    """Checks of the router's checker that reach its limit of 10,000 markers of one type."""

    shorted = ("_05245_", "Via1", 60000, 30000)
    clear = ("clear", "Via1", 60000, 70000)

    @classmethod
    def setUpClass(cls):
        # Two vias in different tile rows cost more as boxes than one band of
        # this narrow die, so the judge checks them in a band. The 10,100
        # shorts of the grid lie west of x = 44 um, ahead of the vias' column.
        cls.work = folder()
        odb = limit_block(cls.work / "band.odb", 66000, 88000, ["Metal2"], (1000, 20000, 101, 100, 420),
                          [("_05245_", 60000, 30000, "net22740"), ("clear", 60000, 70000, "-")])
        listed = cls.work / "band.vias"
        subprocess.run(["openroad", "-no_init", "-exit", ROOT / "flow/judge/vias.tcl"], capture_output=True,
                       env={**os.environ, "JUDGE_ODB": str(odb), "JUDGE_VIAS": str(listed)})
        listing = judge.read_vias(listed)
        left = [entry for entry in listing["vias"].values() if entry["cuts"] == 1]

        # Via1_DC1L is the only two-cut via left in the listing, because
        # another candidate would fit first and hide the verdict on this one.
        viadefs = {name: entry for name, entry in listing["viadefs"].items() if entry[1] != 2 or name == "Via1_DC1L"}
        cls.probed = cls.work / "probe"
        cls.verdicts, cls.checks = judge.probe_vias(odb, left, viadefs, cls.probed, 1, 2.0, 22.0, listing["die"])

    def test_vias_are_checked_in_one_band(self):
        self.assertEqual(self.checks, 2)
        self.assertEqual((self.probed / "check2.batch").read_text().count("try "), 2)
        self.assertEqual((self.probed / "check2.boxes").read_text(), "box 0 0 66000 88000\n")

    def test_candidate_on_the_neighbour_wire_is_blocked_by_a_metal2_short(self):
        self.assertEqual(self.verdicts[self.shorted], ("blocked", "Via1_DC1L:Short/Metal2"))

    def test_candidate_in_open_space_fits(self):
        self.assertEqual(self.verdicts[self.clear], ("fittable", "Via1_DC1L"))

    def test_start_keeps_every_short_of_the_grid(self):
        lines = (self.probed / "check1.markers").read_text().splitlines()
        self.assertEqual(sum(line.startswith("marker Short Metal2 ") for line in lines), 101 * 100)

    def test_split_is_logged(self):
        for check in ("check1", "check2"):
            with self.subTest(check=check):
                text = (self.probed / f"{check}.log").read_text()
                self.assertIn("probe: Short markers reach the checker's limit in 0 0 66000 88000, checked in halves",
                              [line for line in text.splitlines() if line.startswith("probe:")])

    def test_one_tile_at_the_limit_fails_the_figure(self):
        # 51 x 50 crossings on each of four layers make 10,200 shorts in a die
        # of one tile, and the start's only band is that tile.
        work = folder()
        odb = limit_block(work / "tile.odb", 22000, 22000, ["Metal2", "Metal3", "Metal4", "Metal5"],
                          (500, 500, 51, 50, 420))
        runner = judge.Judge(argparse_namespace(work, start=str(odb), final=str(odb)))
        runner.step("vias", runner.vias)
        runner.step("via_probe", runner.probe)
        self.assertEqual([failure["figure"] for failure in runner.failures], ["via_probe"])
        self.assertNotIn("via_probe", runner.figures)
        text = (work / "work" / "probe" / "check1.log").read_text()
        self.assertIn("probe: Short markers reach the checker's limit within one tile at 0 0 22000 22000",
                      [line[line.find("probe:"):] for line in text.splitlines() if "probe:" in line])


class Noise(unittest.TestCase):
    def test_missing_database_stops_the_script(self):
        out = folder()
        done = subprocess.run(["bash", ROOT / "flow/judge/noise.sh", out / "missing.odb", out / "a.sdc", out / "b.toml", out],
                              capture_output=True, text=True)
        self.assertNotEqual(done.returncode, 0)
        self.assertIn("noise: no file", done.stderr)

    def test_too_few_arguments_stop_the_script(self):
        done = subprocess.run(["bash", ROOT / "flow/judge/noise.sh"], capture_output=True, text=True)
        self.assertEqual(done.returncode, 2)


@unittest.skipUnless(TOOLS, "tools")
class AntennaDeck(unittest.TestCase):
    def test_deck_that_stops_before_its_last_rule_fails(self):
        decks = folder()
        # a stand-in deck that writes its report but never reaches Ant.i
        (decks / "antenna.drc").write_text(
            "source($input, $topcell)\nreport('stand-in', $report)\nputs 'Executing rule Ant.a'\n"
            "# logger.info('Executing rule Ant.i')\n# area(d) > 0.16 ? 1 : 0 { var => area(#{var})\n"
            "script_dir = ''\n")
        layout = DensityDeck.layout(None)
        work = folder()
        runner = judge.Judge(argparse_namespace(work, final_gds=str(layout), threads=1))
        runner.listing["final"] = {"die": [0, 0, 200000, 200000], "dbu": 1000}
        saved, judge.RULES = judge.RULES, decks
        try:
            with self.assertRaisesRegex(Unmeasured, "stopped before rule Ant.i"):
                runner.antenna()
        finally:
            judge.RULES = saved


if __name__ == "__main__":
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(result.failures) + len(result.errors)
    passed = result.testsRun - failed - len(result.skipped)
    print(f"{passed} passed, {failed} failed" + (f", {len(result.skipped)} skipped" if result.skipped else ""))
    sys.exit(1 if failed else 0)
