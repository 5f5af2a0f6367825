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

The figures below name the run that made them. The engine and the Tcl layer
are those of commit 44e308f on the reduced block, 2b737dc on the full-size
run K and 4b09594 (engine of 78e053d) on the full-size run L, and the judge's figures come from
commit 78e053d, unless a row says otherwise.

### Met

| item | figure | run |
| --- | --- | --- |
| reduced vector unit, every bar by the judge | density, antenna, timing, router DRC, signoff routing and placement, LVS, equivalence and vias pass; vias 41,659 doubled of 44,408 doubled or fittable (93.8%); the kit's DRC deck not run | `runs/burnish/README.md`, reduced block, judged at commit 78e053d |
| reduced vector unit, every verify check of one round | pass: no new router DRC marker, no antenna violation, no setup, hold, slew or capacitance change past budget, Metal1 to Metal5 at 36.0% and TopMetal1 and TopMetal2 at 26.0% by the kit's density deck | `runs/burnish/README.md`, reduced block |
| full-size vector unit, Metal1, Metal4, Metal5, TopMetal1 and TopMetal2 whole-block floors | 36.0%, 36.0%, 36.0%, 26.0% and 26.0% by the kit's density deck (Metal1 27.9% before fill) | `runs/burnish/README.md`, runs K and L |
| full-size vector unit, new router DRC markers | none (run L, round 1; run K, round 2) | `runs/burnish/README.md` |
| engine window list against the kit deck's own, five dies | equal | `engine/tests/windows.rs` |
| planted faults (engine, Tcl layer, SDC) | 3 of 3 caught | `tests/faults/table.tsv`, local run of `tests/faults/run.sh` |
| noise of unedited reruns, reduced block | 0 ps | `runs/judge/noise.md` |
| fill extraction | OpenRCX ignores `dbFill`; the judge and verify time fill as grounded special wires | `runs/judge/fill-extraction.md` |

### Open

| item | state | reason |
| --- | --- | --- |
| full-size density (run L, round 1) | Metal2 at 32.68% and Metal3 at 34.88% against the 35% floor by the kit's deck; the packer committed later (ee3719e) planned Metal2 at 34.31% on run K's snapshot, still short | the keep-outs leave too little room on Metal2 (SRAM footprints, 0.42 um around the dense vertical routing, the 3 um clock margin on the layers above and below, the 10 um SRAM pin corridor); a change of the clock margin on adjacent layers or of the corridor is a design decision that is not taken |
| full-size antennas (run L, round 1) | 4 nets by `check_antennas` against 6 at the start as the round ran, with both diodes leaving their net open and both jumpered nets extracting only in part; with apply fixed, the same plan leaves 2 nets and no partly annotated net (`runs/burnish/README.md`), not yet judged by signoff | the two nets left need the reroute stage |
| full-size timing (run L, round 1) | setup TNS -20.0 ps against -8.0 ps at the start (verify's grounded-fill timing), all on the one memory output that fails at the start; one net 0.37 fF over its capacitance limit | a path without budget still loses slack to grounded fill that the engine's coupling model does not charge |
| full-size rounds | round 2 of run L was stopped for lack of time; run K's two rounds are recorded too | |
| full-size start (run L, 7.2 ns and 5.5 ns) | one memory output misses setup by 10 ps at the slow corner (TNS -0.010 ns), and six nets break an antenna rule | the start must lie between 0 and +3% of the period with zero TNS; the memory clock needs one more run at a longer period, which did not fit this session |
| the judge on the full-size block | started on round 1 of run L without the via probe, the antenna decks, equivalence and the kit DRC deck, and not finished (see `runs/burnish/README.md`) | time |
| SDC given to the judge | the make targets pass the flow's written `6_final.sdc`, whose exceptions have lost their comments, so the exceptions check of signoff fails on it | the block's own `tests/cases/vu/flow/vu.sdc` needs `VU_PERIODS` set, which the targets do not do yet |
| reroute stage | built and run on a reduced-block case whose only fix is a reroute (`tests/cases/reroute/antenna_case.tcl`); the Tcl tests `reroute_only` and `reroute_replay` and the engine test `shared_gap` pass, `reroute_timing` fails as listed because no attempt reaches the discard or the retry with locked nets, and the two full-size nets of run L were not tried | see `runs/burnish/README.md` and `doc/design_review.rst`, rows R2, S1, S3 and S4 |
| density windows on the vector unit | the deck keeps only windows that lie wholly inside the die, and neither die is 800 um high, so only whole-block rules judge the vector unit; windows are tested on hand-written dies only | floorplan of the vector unit |
| kit DRC deck in CI | left out (`--skip-drc`), and the bars check expects it as not run | it takes most of an hour on the reduced block; a release runs it |
| CI time | about 80 to 100 minutes, estimated from the times of its parts, since `.ci/run` was not run to its end in this session; mostly the reduced flow, the Tcl tests, the judge's via probe and the Tcl fault | the aim is 20 minutes |
| vector unit size | 46,294 placed cells at full size (run L) against 28,000 to 35,000 planned; synthesis gives 32,306 without buffers | about 3,000 tie cells for reset pins and about 3,100 hold buffers |
| `design.json` clocks | both at 10 ns, the testbench's figure; the flow's periods are in `tests/cases/vu/flow/periods_*.tcl` | |
| testbench coverage, mutants and gate-level runs | not run | |
| load-store unit | not started | |
