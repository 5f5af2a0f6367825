# Burnish

Burnish finishes a routed IHP SG13G2 block. It doubles single-cut signal
vias, repairs antenna violations and inserts metal fill, and it charges every
edit against the timing budget of the nets that it touches, so that the
finished block keeps its setup slack. It runs after detailed routing and
filler-cell placement and before sign-off extraction.

The Tcl package `burnish` (in `tcl/`) runs inside `openroad`. It exports a
snapshot of the loaded block, applies the engine's plan to a copy and checks
the copy in fresh processes. The engine `burnish-engine` (in `engine/`, Rust)
reads only the snapshot and writes a change list, a fill DEF and a report.
The formats, commands and rules are given in `doc/specification.rst`.

## Use

```
make engine
BURNISH_ODB=routed.odb BURNISH_SDC=block.sdc BURNISH_OUT=out \
  openroad -no_init -exit tcl/burnish_run.tcl
```

The output folder holds `final.odb`, `final.def`, `final.gds`,
`changes.txt`, `fill.def`, `report.json` and `report.txt`, and the reroute
stage keeps its plans and attempts under `reroute/`. The input database is
never modified.

## Tests

`make test` is the test command, and CI runs it through `.ci/run`. It
builds the engine, runs its unit and integration tests, the judge's own
tests and the Tcl layer's tests, takes the reduced vector unit through the
stock ORFS flow, runs `signoff --early` on its constraints, runs Burnish end
to end on it, judges the result, and plants the faults of
`tests/faults/table.tsv`. Its last line is `test: N passed, N failed`. A
suite listed in `tests/known_misses.txt` may fail without failing the run,
and fails the run once it passes. A single Tcl test can be listed there as
`tcl/NAME` in the same way. The three reroute tests share one finishing run
of the reroute case, which takes about nine minutes beside the other Tcl
tests.

Full-size runs are outside CI: `make vu` takes the vector unit through the
stock flow (start and baseline), runs Burnish and the judge. `make release`
runs `make test` and `make vu` on a clean clone of the current commit.

## Repository

| path | content |
| --- | --- |
| `engine/` | the Rust engine |
| `tcl/` | the `burnish` Tcl package |
| `flow/` | make targets, the ORFS wrapper, the judge (`flow/judge/`) |
| `tests/cases/vu/` | the vector unit: RTL, testbench, ORFS settings and SDC |
| `tests/cases/snapshots/` | hand-written snapshots of the engine tests |
| `tests/tcl/`, `tests/judge/` | tests of the Tcl layer and of the judge |
| `tests/faults/` | the planted faults and their draw |
| `signoff/` | signoff configuration of the vector unit |
| `runs/` | records of the runs that decided something |
| `doc/` | specification, design review, test plan, judge, vector unit |

## Status

Each figure names the run that made it. Full-size figures come from flow run
M, the frozen start of the vector unit (settings of commit 8031edb, figures in
`runs/vu/README.md`), and from Burnish runs on it (`runs/burnish/README.md`):
run M2 (`burnish::finish`, three rounds, engine of commit 3faa525) and two
further rounds made by hand on M2's feedback (round 4, engine of deeadcb,
and round 5, engine of b572dcc). The judge's figures come from the judge of
commit d89e94f. Reduced-block figures come from a run of `.ci/run` on a clean
clone of commit ea2f512.

### Met

| item | figure | run |
| --- | --- | --- |
| full-size start rule | setup WNS +0.046 ns at the slow corner (0.6% of 7.2 ns), TNS 0, hold WNS +0.048 ns | run M, signoff |
| full-size density, every routing layer | Metal1 to Metal5 at 36.0%, TopMetal1 and TopMetal2 at 26.0%, no density rule broken by the kit's deck (start 27.6% to 14.4% and 6.6%, 8.3%; the stock fill of the baseline leaves Metal1 to Metal5 at 18.96% to 33.41%) | M2 round 2, judge |
| full-size setup and hold | setup TNS 0 against 0 at the start (WNS +0.041 ns against +0.046 ns), no new hold violation, on the judge's extraction with grounded fill | M2 round 2, judge |
| full-size router DRC, signoff routing and placement, LVS, equivalence | 0 new router markers; routing and placement pass; LVS passes; 46,145 points proven equal to the start, none unproven | M2 round 2, judge |
| full-size antennas by the kit's deck | 0 markers (its stricter copy, reported only, marks 40 shapes on the register files' pins and on `net22063`; it was not run on the start) | M2 round 2, judge |
| full-size connectivity of the edits | every net that the start extracts in full is extracted in full | M2 rounds 1 to 3, rounds 4 and 5, verify |
| full-size verify, everything but the one reroute net | round 4: every verdict passes but the antenna count, one net (`net22063`) against seven at the start | M2 round 4, verify |
| kit deck's `via1` table after the enclosure fix | 0 V1.c markers, against 575 before | M2 rounds 4 and 5 |
| reduced vector unit, every bar by the judge but the kit DRC deck | density 36.0% and 26.0% with no rule broken, setup TNS 0 against 0, no new hold, slew or capacitance violation, 0 antenna nets and markers, router DRC, signoff routing and placement, LVS and equivalence pass, vias 41,527 doubled of 44,401 doubled or fittable (93.5%) | `.ci/run` on commit ea2f512 |
| reduced vector unit, verify of one finishing run | pass | `.ci/run` on commit ea2f512 |
| planted faults (engine, Tcl layer, SDC) | 3 of 3 caught | `.ci/run` on commit ea2f512 |
| engine window list against the kit deck's own, five dies | equal | `engine/tests/windows.rs` |
| noise of unedited reruns, reduced block | 0 ps | `runs/judge/noise.md` |
| fill extraction | OpenRCX ignores `dbFill`; the judge and verify time fill as grounded special wires | `runs/judge/fill-extraction.md` |

### Open

| item | state | reason |
| --- | --- | --- |
| full-size antennas | one net, `net22063`, breaks the ratio after every round (seven at the start) | it has no filler gap within 30 um of its gate and a jumper leaves its Metal3 ratio at 236 against 200, so only the reroute stage can fix it, and no full-size reroute has finished |
| reroute stage at full size | its first attempt on `net22063` (run M3) was still in the detailed router's stubborn-tile iterations after 45 minutes, at iteration 43 of 64 with one marker left, and was stopped | the router does not converge on the held copy in that time |
| reroute stage, discard and retry | built, and run on a reduced-block case whose only fix is a reroute; `reroute_only`, `reroute_replay` and the engine test `shared_gap` pass, and `reroute_timing` fails as listed, because no attempt reaches the discard or the retry with locked nets | see `doc/design_review.rst`, rows R2, S1, S3 and S4 |
| full-size slew | in M2, `_24180_` ends 0.55 ps past the 0.8 ns limit in the copy with grounded fill (3.46 ps of slack at the start), so the kept round fails verify on it and the judge counts 2 new slew violations (its driver and its load); round 4 with the keep-out for a net that verify fails twice clears it | no `finish` run with that engine has been made at full size |
| full-size kit DRC deck | the deck's tables found 575 new markers (V1.c, from Via1_DC2L swaps) on M2 round 2 and none on round 5, whose engine checks a swap's enclosure without the replaced via; the maximal rule set was not run on any full-size layout, so the bar stands as not run | the maximal rule set runs on one thread and had not ended after two and a half hours on run L's start |
| full-size vias | the via probe on M2's result was stopped unfinished after 53 checks and 55 minutes, so the via bar is not judged at full size; the plan doubles 197,926 of 265,643 single-cut signal vias (74.5%) | the probe's time at this size; the engine also leaves clock-net vias single, while the judge counts them among the signal vias |
| router rules that the engine's checker lacks | two via swaps left NS_Metal markers (a same-net overlap rule) in round 1 of M2; verify rejected the swaps and round 2 was clean | the rule is not modelled in the engine |
| kit antenna deck and its stricter copy on the start | not run (on the baseline the kit deck marks nothing and its stricter copy 30 shapes on three register files' pins, reported only) | time |
| full-size finishing run with the current engine | not made; rounds 4 and 5 were made by hand on run M2's feedback (`runs/burnish/extra_round.tcl`) and are not part of `make vu` | time |
| kit DRC deck in CI | left out (`--skip-drc`), and the bars check expects it as not run | it takes most of an hour on the reduced block; a release runs it |
| density windows on the vector unit | the deck keeps only windows that lie wholly inside the die, and neither die is 800 um high, so only whole-block rules judge the vector unit; windows are tested on hand-written dies only | floorplan of the vector unit |
| CI time | 73 minutes for `.ci/run` on a clean clone of commit ea2f512, with other full-size jobs on the machine | the aim is 20 minutes; the reduced flow, the Tcl tests (one finishing run of the reroute case among them), the judge's via probe and the Tcl fault take most of it |
| vector unit size | 46,047 placed cells at full size (run M) against 28,000 to 35,000 planned; synthesis gives 32,306 without buffers | about 3,000 tie cells for reset pins and about 3,100 hold buffers |
| `design.json` clocks | both at 10 ns, the testbench's figure; the flow's periods are in `tests/cases/vu/flow/periods_*.tcl` | |
| testbench coverage, mutants and gate-level runs | not run | |
| load-store unit | not started | |
