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

`doc/user_guide.rst` is the manual for block owners. It gives the tools and
inputs that a run needs, every setting, how to read the report, how to replay
the change list, and what each error means.

## Tests

`make test` is the test command, and CI runs it through `.ci/run`. The
suites are declared in `tests/run_all.sh` together with the suites whose
outputs they read. A suite starts as soon as those have passed, so suites
that are independent run side by side, and a suite whose input failed is
not started and counts as failed.

| suite | starts after | content |
| --- | --- | --- |
| `runner-tests` | | the runner's own test on stand-in suites |
| `engine-build` | | `make engine` |
| `engine-tests` | `engine-build` | unit and integration tests of the engine |
| `vu-bench` | | signoff's design and testbench checks of the vector unit and of its netlist drop, the runs beyond signoff's twelve on both (`make vu-bench-more`), and the reduced configuration's testbench (`make vu-small-bench`) |
| `vu-periods` | | `design.json` and the signoff limits state the periods of `periods_square.tcl` |
| `vu-fill-rules` | | the baseline's fill rules are their generator's output and meet the kit's fill limits |
| `lsu-bench` | | the load-store unit's testbench against its RTL (`make lsu-tb`) |
| `write-drivers` | | every input of each register-file SRAM, and the write enable and address of each FIFO's storage, in both blocks, comes only through logic from constants or from flops without asynchronous reset or set, and the flops that drive an SRAM's enables and address, and those one stage behind them, have no asynchronous reset or set and take no unsynchronized reset as data |
| `crossing-bounds` | | in both blocks' SDCs, as OpenSTA reads them with each period file, every bound between the two clocks is no longer than the shorter period |
| `pointer-crossing` | | signoff's crossing check, with each block's own limits, refuses bit 0 of a binary FIFO pointer fed into a synchronizer |
| `judge-tests` | | the judge's own tests |
| `vu-small-start` | | the reduced vector unit through the stock ORFS flow |
| `vu-small-early` | `vu-small-start` | `signoff --early` on its constraints |
| `tcl-tests` | `engine-build`, `vu-small-start` | the Tcl layer's tests |
| `vu-small-burnish` | `engine-build`, `vu-small-start` | Burnish end to end on the reduced block |
| `vu-small-verdict` | `vu-small-burnish` | the kept verdict is a pass |
| `vu-small-judge` | `vu-small-burnish` | the judge, without the kit's DRC deck |
| `vu-small-bars` | `vu-small-judge` | every bar of the judged result |
| `faults` | `engine-build`, `vu-small-start` | the planted faults of `tests/faults/table.tsv` |
| `vu-small-drop-start` | | the reduced vector unit with the netlist drop through the stock ORFS flow |
| `vu-small-drop-replay` | `vu-small-burnish`, `vu-small-drop-start` | the reduced block's change list and fill DEF, applied to the dropped block, are refused by digest and leave it untouched |

The output has one block for each suite, in the order above, with its run
time and the time at which it started, and its last line is `test: N passed,
N failed`. Logs are kept in `build/test-logs`. A suite listed in
`tests/known_misses.txt` may fail without failing the run, and fails the run
once it passes. A single Tcl test can be listed there as `tcl/NAME` in the
same way. Two reroute tests and `finish_output_folder` share one finishing
run of the reroute case, which takes about nine minutes beside the other Tcl
tests, and `reroute_retry`, `reroute_timing` and `reroute_sdc_dont_touch`
each make their own run on a variant of that case. The Tcl tests of a
planted fault stop at its first failure.

Each suite takes its share of the machine. The flow and the judge read
theirs from the variables given below, the Tcl tests from
`BURNISH_TEST_JOBS` (6 tests at once) and Cargo from `CARGO_BUILD_JOBS` (4,
set by the runner). The reduced flow runs nearly alone and the judge runs
beside the last Tcl tests, so the longest chain is the flow, the finishing
run and the judge.

`make lsu-tb` runs the load-store unit's testbench against its RTL, in CI as
suite `lsu-bench`, and `make lsu-tb-model`, `make lsu-tb-shell` and `make
lsu-tb-faults` run it against a behavioural stand-in, build it against a
port-only shell and plant faults in the stand-in (`doc/lsu.rst`, section
Testbench).

Three suites check rules of the test blocks that a simulation cannot show.
`write-drivers` reads the RTL of the vector unit at full size, reduced and
with the netlist drop, and of the load-store unit, with Yosys
(`read_slang`). It keeps each FIFO's storage as a memory, maps the rest to
single-bit gates and follows the fan-in of every pin back to flops, ports
and constants. It first runs on `tests/cases/write_drivers/planted.sv`, whose
clean variant must pass and whose variants with reset flops and with a pin
taken from a port must fail, as must a count that misses an SRAM.
A second rule covers the flops that drive `A_MEN`, `A_WEN`, `A_REN` and
`A_ADDR` of each SRAM and the flops one stage behind them, which feed their
data, enable and synchronous reset. None of these may have an asynchronous
reset or set or take an unsynchronized reset as data. Such a reset is any net
on an asynchronous reset or set pin (a reset synchronizer's output, for
example) and any reset port given to the check, which for both blocks are the
`rst_*` ports. Flops further back are not examined, and `A_DIN` is held to
the first rule only. The planted case `tests/cases/write_drivers/stages.sv`
must pass clean and with a reset flop two stages behind, and must fail with a
reset flop one stage behind, with a synchronizer output as a driving flop's
clear and with a reset port taken as data one stage behind. This check also
fails on a wrong SRAM count, a reset port that is absent, a cell of unknown
type and a cut netlist.
`crossing-bounds` reads each SDC with OpenSTA on a port-only netlist, writes
the timer's own copy and replays it in a bare interpreter, where any command
other than those it judges or ignores is an error. It is first shown a bound
of 6 ns against 5.7 ns and a multicycle path. `pointer-crossing`
synthesizes each block at a reduced size with the full size's FIFO depth of
four, after bit 0 of both binary pointers has replaced Gray bit 0 at the
synchronizers of every FIFO, and runs signoff's crossing check on it with
`tests/cases/pointer_crossing/*.toml`, which include the block's own limits.
It passes only when signoff fails the check and refuses each planted bit,
either as a crossing that no entry takes or in a failed item that names the
synchronizer's first stage. The second form is how signoff refuses bit 0 of
the read pointer. The FIFOs hold that pointer in Gray code alone, so the
planted bit is decoded from the Gray flops ahead of the synchronizer.

Full-size runs are outside CI: `make vu` takes the vector unit's square
floorplan through the stock flow (the start, a baseline with the platform's
fill and one with the block's own fill by the kit's rules), runs Burnish and
the judge on all three. Placement takes all of `VU_ALL_CORES` (15), the start
runs beside the two baselines, Burnish beside the baselines' judges, and
Burnish's judge, with the via probe and its check, last. `make lsu` does the
same for the load-store unit, whose start is frozen, and also judges its start
alone. `make vu-drop` does the same for the vector unit after its netlist
drop (`doc/vu.rst`, Netlist drop), in `build/vu-drop`, and `make
vu-drop-judge-start` judges the dropped start alone. `make vu-m-start` and
`make vu-m-baseline` rebuild run M, the earlier full-size start on a long
floorplan. `make release` runs, on a clean clone of the current commit, `make
test`, `make lsu` and `make vu-drop`, and plans the square vector unit of
release 1.0 again, which it compares with that release's digests
(`runs/release-1.0.sha256`) and judges only where they differ.
`make model` checks the load-store unit's Murphi models with rumur (Debian
package `rumur`), also outside CI. It first checks that each planted fault of
`tests/cases/lsu/model/faults.tsv` is caught, and takes about seven minutes
on two threads (`MODEL_THREADS`). `make model-link LINK_RUN_LIMIT=N` checks
the link model with another bound on the clock ratio, and with none by
default.
The flow's cores (`VU_CORES`, 10, and `VU_SMALL_CORES`, 12) and the judge's
threads (`JUDGE_THREADS`, 12) can be set in the environment, so that runs
side by side share the machine; they are not part of a stage's stamp.

## Repository

| path | content |
| --- | --- |
| `engine/` | the Rust engine |
| `tcl/` | the `burnish` Tcl package |
| `flow/` | make targets, the ORFS wrapper, the judge (`flow/judge/`) |
| `tests/cases/vu/` | the vector unit: RTL, testbench, ORFS settings and SDC |
| `tests/cases/lsu/` | the load-store unit: RTL, testbench, behavioural stand-in, ORFS settings, SDC and `design.json` |
| `tests/cases/lsu/model/` | the load-store unit's Murphi models and their planted faults |
| `tests/cases/snapshots/` | hand-written snapshots of the engine tests |
| `tests/tcl/`, `tests/judge/` | tests of the Tcl layer and of the judge |
| `tests/faults/` | the planted faults and their draw |
| `signoff/` | signoff configuration of the vector unit and the load-store unit |
| `runs/` | records of the runs that decided something |
| `doc/` | specification, design review, test plan, judge, vector unit |
| `doc/user_guide.rst` | the user guide for block owners |

## Status

Each figure names the run that made it. Commit 363ffe4 mends four RTL faults
and two crossing constraints of both test blocks, and the load-store unit was
laid out again from it as run 7 at a `clk_vu` of 9.5 ns (`runs/relayout.md`).
Commit 4e907ed clears the vector unit's issue logic and register-file
controls from a copy of the core reset that is synchronized on assertion, so
that a core reset can no longer write a register that it keeps, and commit
1834f46 sets `clk_core` to 7.0 ns by the start rule. Commit 9a74b29 keeps a
command on offer that the port did not take from writing a register. The
vector unit was laid out again from it as run X, and its netlist drop as drop
X on run W's die (`runs/vu/offer.md`). The next table gives those blocks, each
start with both baselines and Burnish judged. The records of run W and drop W,
on the RTL of 4e907ed, stay in `runs/vu/clear.md`, and those of run V and of
the drop on run V's die, at 7.2 ns on the RTL of 363ffe4, in
`runs/relayout.md`. No ECO script or metal patch served any of these layouts,
so none is kept for them.
Commits 52019b5 and 13003c8 change only verify's feedback of a failed round,
so the runs that passed round 1 before them stand. The later tables keep the
figures
of release 1.0 (`make release` on a clean clone of commit f7d968d,
`runs/release-1.0.md`, on run P and its baselines), of load-store run 4 and of
the drop on run P's die. Those came from the RTL before the mends and say
nothing of the blocks as they are now, and release 1.0's digests no longer
match a rebuild. Reduced-block figures come from `.ci/run` on clean clones.
Release 2.0, `make release` on one clean clone, has not been run.

### Test blocks after the RTL mends

| block | figure | run |
| --- | --- | --- |
| vector unit, start | run X at 7.0 ns: 48,379 placed cells, 65.3% utilization, setup WNS +0.096 ns (1.4% of 7.0 ns), TNS 0, hold +0.045 ns, 1 slew violation left by the flow (`lane[2].unit.register_file/A_DIN[1]`, 0.607 ns against 0.595 ns), 19 antenna nets; meets the start rule | `make vu-start` on commit 9a74b29, signoff (`runs/vu/offer.md`) |
| vector unit, Burnish | the first run (engine of c133696) passed no round, since no jumper, diode or reroute cleared net16815 (Metal2 at 200.35 against 200); the second run, on the engine of 6c7ca45, whose jumper may also cut a wire beside the via by which it leaves for the layer above, passes round 1 in 1,166 s, with all 19 antenna violations repaired and every layer at 36.00% (TopMetal 26.00%) | Burnish of commit 6c7ca45 (`runs/vu/offer.md`, Burnish) |
| vector unit, Burnish judged | `release pass` in one judge run: density of every layer and window (lowest window 26.00%), setup TNS 0 (WNS +0.086 ns against +0.096 ns), no new hold, slew or capacitance violation (the start's slew violation remains), antennas 0 (50 markers of the stricter deck, reported only), router DRC, signoff routing and placement, LVS, equivalence (47,898 points), kit DRC deck 0 markers on the start and the result (862 rules), vias 189,069 doubled of 202,825 (93.2%); probe check: of 300 blocked verdicts, 288 confirmed by both the kit's deck and the router's box, 4 by the deck alone and 8 by the box alone, and all 300 fittable verdicts pass both | `make vu-judge` on run X's second Burnish run (`runs/vu/offer.md`, Judges) |
| vector unit, kit-rules baseline | density of every layer and window met (lowest window 35.69%, Metal2), 3 new slew violations (setup WNS +0.052 ns, TNS 0), antennas 0, router DRC, LVS, equivalence (47,898 points) and the kit DRC deck (0 markers on the start and the baseline) pass; no via doubled | `make vu-judge-baseline` on run X, the kit DRC deck run again with `--only` (`runs/vu/offer.md`, Judges) |
| vector unit, platform-rules baseline | 23 density rules broken (Metal1 at 34.05%, Metal2 and Metal3 windows down to 17.38%), no new hold, slew or capacitance violation (setup WNS +0.076 ns, TNS 0); antennas, router DRC, LVS and equivalence (47,898 points) pass; the kit DRC deck gives 0 markers on the start and the baseline | `make vu-judge-baseline-platform` on run X, the kit DRC deck run again with `--only` (`runs/vu/offer.md`, Judges) |
| vector unit and netlist drop, function checks | signoff's `coverage` (lines 252 of 252 and branches 129 of 129; drop 266 of 266 and 136 of 136), `mutants` (29 of 30 caught over all modules and 18 of 20 in control logic on both, the others proved equivalent; three survivors, listed under Open) and `gatesim` (the twelve bench runs on the synthesized and the routed start's netlists from four starts, 24 of 24) pass; `offer_reset` runs outside signoff and so in none of them | `signoff run signoff/vu.toml --only coverage,mutants,gatesim` on run X and drop X (`runs/vu/offer.md`, Coverage, mutants and gate-level runs) |
| netlist drop, start | drop X on run W's die: 48,848 placed cells, 65.5%, setup WNS +0.102 ns (1.5%), TNS 0, hold +0.048 ns, 4 slew violations left by the flow (worst `place16627/A`, 0.823 ns against 0.8 ns), 23 antenna nets; meets the start rule | `make vu-drop-start` on commit 9a74b29, signoff (`runs/vu/offer.md`) |
| netlist drop, Burnish | round 1 failed verify on two nets over their slew limit at the start (`_28219_` from -22.93 to -24.50 ps); round 2 passes every verdict in 2,052 s, with all 25 antenna violations repaired and every layer at 36.00% (TopMetal 26.00%); the engine of 6c7ca45 plans both rounds byte for byte | Burnish of commit 50b21c5 (`runs/vu/offer.md`, Burnish) |
| netlist drop, Burnish judged | every bar passes, over two judge runs: density of every layer and window (lowest window 26.00%), setup TNS 0 (WNS +0.096 ns against +0.102 ns), no new hold, slew or capacitance violation (the start's 4 slew violations remain), antennas 0 (88 markers of the stricter deck, reported only), router DRC, signoff routing and placement, LVS, equivalence (48,385 points), kit DRC deck 0 markers on the start and the result, vias 190,697 doubled of 204,351 (93.3%); probe check: of 300 blocked verdicts, 291 confirmed by both the kit's deck and the router's box, 1 by the deck alone and 8 by the box alone, and all 300 fittable verdicts pass both | `make vu-drop-judge` on drop X's Burnish, and its signoff steps run again with `--only` after the first run's routing check ran out of memory (`runs/vu/offer.md`, Judges) |
| netlist drop, kit-rules baseline | density of every layer and window met (lowest window 35.65%, Metal2), but setup WNS -0.030 ns (TNS -0.030 ns against 0 at the start) and 3 new slew violations; antennas 0, router DRC, LVS, equivalence (48,385 points) and the kit DRC deck (0 markers on the start and the baseline) pass | `make vu-drop-judge-baseline` on drop X (`runs/vu/offer.md`, Judges) |
| netlist drop, platform-rules baseline | 23 density rules broken (Metal2 and Metal3 windows down to 17.14%), no new hold, slew or capacitance violation (setup WNS +0.027 ns, TNS 0); antennas, router DRC, LVS and equivalence (48,385 points) pass; the kit DRC deck gives 0 markers on the start and the baseline | `make vu-drop-judge-baseline-platform` on drop X, the kit DRC deck run again with `--only` (`runs/vu/offer.md`, Judges) |
| load-store unit, start | run 7 at 9.5 ns: 36,499 placed cells, 64.0%, setup WNS +0.283 ns (2.98%), TNS 0, hold +0.129 ns, 4 antenna nets; runs 5 (8.9 ns, -0.303 ns) and 6 (rebuffer chains removed, global routing stopped on congestion) did not meet the start rule | `make lsu-start` on commit b8c1a3c, signoff |
| load-store unit, baselines | the kit-rules baseline leaves Metal1 at 34.25%, under its 35% floor, and adds no hold, slew or capacitance violation (setup WNS +0.140 ns); the platform-rules baseline breaks 14 density rules (lowest window 13.61%, Metal2); both pass antennas, router DRC, LVS, equivalence (36,112 points) and the kit DRC deck | `make lsu-judge-baseline` and `make lsu-judge-baseline-platform` on run 7 (`runs/relayout.md`) |
| load-store unit, Burnish | round 1 passes every verdict in 681 s (engine of 3b08a3b); the engine of 3862e7d plans it byte for byte, and 469ac23 changes only rounds that have feedback | `runs/relayout.md`, Burnish |
| load-store unit, Burnish judged | `release pass`: density of every layer and window (lowest window 31.43%), setup TNS 0 (WNS +0.094 ns against +0.283 ns), no new hold, slew or capacitance violation, antennas 0, router DRC, signoff routing and placement, LVS, equivalence (36,112 points), kit DRC deck 0 markers more than the start, vias 151,429 doubled of 162,999 (92.9%); probe check: of 300 blocked verdicts, 296 confirmed by both the kit's deck and the router's box, 1 by the deck alone and 3 by the box alone, and all 300 fittable verdicts pass both | `make lsu-judge` on run 7's Burnish (`runs/relayout.md`) |

### Met

| item | figure | run |
| --- | --- | --- |
| full-size start rule | setup WNS +0.163 ns at the slow corner (2.3% of 7.2 ns), TNS 0, hold WNS +0.080 ns | run P, signoff; release judge |
| density windows judged at full size | the square die holds nine 800 um windows a layer; at the start 36 windows of Metal2 to Metal5 are under the 25% floor (lowest Metal5 at 7.47%) | release, judge of the start |
| full-size density, every routing layer and window | Metal1 to Metal5 at 36.00%, TopMetal1 and TopMetal2 at 26.01% and 26.00%, every window of Metal1 to Metal5 at 26.00% or more, no density rule broken | release |
| full-size setup and hold | setup TNS 0 against 0 at the start (WNS +0.151 ns against +0.163 ns), no new hold, slew or capacitance violation | release |
| full-size antennas | 0 nets by check_antennas (13 at the start), 0 markers of the kit's deck | release |
| full-size kit DRC deck with its extra rules | 0 markers on the start, both baselines and the result, 862 rules | release |
| full-size router DRC, signoff routing and placement, LVS, equivalence | 0 new router markers; routing and placement pass; LVS passes; 45,615 points proven equal to the start | release |
| full-size verify | every verdict of round 1 passes, in 822 s for the whole run | release |
| release 1.0 | `make release` on a clean clone of commit f7d968d passes every bar; the release is named by that commit, and the repository holds no tag | `runs/release-1.0.md` |
| full-size vias | 183,731 doubled of 195,829 doubled or fittable (93.8%, bar 80%); 12,098 of the 82,426 vias left single are fittable, 9,309 of them on clock nets. The release run's own probe, before the probe checked cut enclosure, gave 93.5% | release's layouts, judge's probe of commit 9037119 (`runs/release-1.0.md`, Via probe with the enclosure check) |
| full-size via probe, checked | of 300 blocked and 300 fittable verdicts drawn, every blocked verdict is confirmed by the kit's main deck or the router's checker in a box, and every fittable verdict passes both | release's layouts, probe check of commit 9037119 |
| against the stock fill | the kit-rules baseline meets density but adds 5 slew and 2 capacitance violations; the platform-rules baseline leaves 22 density rules broken; Burnish meets both | release |
| Via1_DC2L enclosure | the router's checker passes Via1_DC2L at 0.005 um Metal1 enclosure, which the kit's deck marks (V1.c) on the whole die; Burnish placed none so (1,838 placed, all covered by pin metal); the probe now checks every candidate's cut enclosure from the LEF (`ProbeEnclosure` tests, five of which fail on the old probe) | `runs/judge/probe-check.md`, judge tests |
| reroute discard and retry | on the retry case the first attempt is discarded for moving a `dont_touch` net, also when only the SDC marks it (`reroute_sdc_dont_touch`) | Tcl tests, CI |
| reroute discard for lost slack | on the timing case the first attempt of `net3672` is discarded because 2 nets lose setup slack, and the retry locks the other moved net (`reroute_timing`) | Tcl tests, CI |
| reduced vector unit, every bar by the judge but the kit DRC deck | all pass, and one finishing run's verify passes | `make test` of the release |
| planted faults (engine, Tcl layer, SDC, load-store unit RTL) | 4 of 4 caught | `make test` of the release |
| via probe at the checker's marker limit | a box whose check reaches 10,000 markers of a type is checked again in halves, and a box of one tile that still reaches it fails the figure (`ProbeLimit` tests, four of which fail on the old probe) | judge tests |
| clock band | a layer that cannot reach its floor outside the 3 um clock-net keep-out, for lack of area or because budgets refused shapes, takes fill down to the `dont_touch` margin as the dearest tier; with it the engine plans the square vector unit's release byte for byte as before, since no layer there needs the band | engine tests `clock_band` (22, of which 11 fail on the engines before the band or before it opened after top-up), design review rows C1 to C3 |
| report density columns and round log | the report gives each layer and window for the input block, with the plan's edits and after fill, and the fill in the clock band; the round's log line takes verify's own failure count | engine tests `clock_band`; load-store unit's second run (`before` 9.29% on Metal2, equal to the kit deck's) |
| repeated plans | a round whose change list and fill DEF equal an earlier round's is neither applied nor verified, and the run ends; the load-store unit's first run spent 854 s on two such rounds | Tcl test `finish_repeated_plan`, which fails on the Tcl layer before the rule |
| engine rules: NS_Metal, jumper layers from every violating gate, far-layer fill capacitance, narrow diode targets | tests `ns_metal`, `antenna_multigate`, `fill_far_layers`, `diode_narrow` pass, and fail on the engine before each rule | engine tests |
| jumper bridges | a bridge is a wire of its layer's width and at least that long, and covers the via pads on its layer that are narrower than the width (TopVia1 on TopMetal1) | engine tests `jumper_bridge` (11), which fail on the engines of 26dcfbf and 2d93dd5 |
| jumper beside a via up | a jumper may also cut a wire within 5 um of a via by which the net leaves for the layer above, after every entry of the layer; on run X it clears net16815 (Metal2 at 200.35 against 200), and the same engine plans drop X's two rounds and load-store run 7's round 1 byte for byte | engine tests `jumper_far_end` (8; four fail on the engine before commit 6c7ca45) |
| register-file and FIFO writes, crossing bounds, binary pointer crossings | every SRAM input and FIFO write enable and address of both blocks comes only from constants or flops without asynchronous reset, and the suite requires of the flops that drive each SRAM's enables and address, and of those one stage behind them, that they have no asynchronous reset and take no unsynchronized reset as data; every bound between the clocks in both SDCs is at most the shorter period; signoff's crossing check with the blocks' limits refuses bit 0 of each binary pointer fed into a synchronizer. Each suite failed on the RTL, SDCs and limits before commit 363ffe4, and the second rule of `write-drivers` fails on the RTL before commit 4e907ed (70 of 78 flops at full size, 56 of 64 reduced) | suites `write-drivers`, `crossing-bounds`, `pointer-crossing`, CI |
| vector unit link and STORE runs | `reset_overlap` (a reset while the link recovers from the other side's reset) and `link_down` (loads and stores at every edge of a short memory reset) pass at full size, on the netlist drop and in the reduced configuration, and fail in all three on the RTL before commit 363ffe4. Every run now also fails a load or store that fails later than one edge without a memory reset, which six of the ten earlier runs catch on that RTL | `make vu-bench`, CI |
| vector unit command on offer at a core reset | `offer_reset` (a MOVI on offer as `rst_core_n` asserts, withdrawn in the reset, 96 trials over the assertion phase and the withdrawal edge) passes at full size, on the netlist drop and in the reduced configuration, and fails in all three on the RTL before commit 9a74b29, where each of the 96 trials fails once the bench's stop after ten errors is lifted | `make vu-bench`, CI |
| `design.json` and signoff limits | state the full-size periods (7.0 ns, 5.7 ns), and `vu-periods` fails when they disagree | CI |
| load-store unit RTL and testbench | 19 bench runs pass on the mended RTL, among them `second_reset` (a reset while the link recovers from the other side's, with the link's return held to the specification's bounds), `wait_reuse` and three `wait_powerup` runs, which fail on the RTL before the mends; the stand-in passes 17 runs and the bench catches 15 of 15 planted faults; the order and forwarding models pass, and the link model passes with the clock ratio bound to 2 | `make lsu-tb`, `make lsu-tb-model`, `make lsu-tb-faults`, `make model`; line and branch coverage was not measured again |
| load-store unit start, frozen | run 4 (`clk_vu` 8.9 ns, `clk_mem` 5.7 ns): setup WNS +0.211 ns (2.4%), TNS 0, hold +0.113 ns, 35,375 cells, 62.8% utilization, 1 antenna net, kit DRC deck 0 markers, LVS pass; rebuilt with the same DEF from the freeze | run 4, signoff and the judge of the start |
| load-store unit baselines | the kit-rules baseline leaves Metal1 at 34.21%, under the 35% floor; both baselines judged against run 4 | `runs/lsu/README.md` |
| load-store unit, Burnish | the first run, unchanged, passed no round (Metal2 at 34.83% against the 35% floor, for the clock-net keep-out); the second run, with the clock band, passes round 1 in 594 s, and its judge passes every bar: density of every layer and window (Metal2 36.00%, 1.17% from the band), setup TNS 0 (WNS +0.043 ns against +0.211 ns), no new hold, slew or capacitance violation, antennas 0, router DRC, signoff, LVS, equivalence (35,000 points), kit DRC deck 0 markers, vias 92.9% | Burnish of commit c2d9952, whose plan commit c3e344d repeats byte for byte; judge of commit 2a5c7cd (`runs/lsu/README.md`, Burnish, second run) |
| load-store unit, capture hold | the third run, with every fill shape on a clock net charged against the capture hold of the net's sinks as well as setup, passes round 1 in 562 s and every bar of the judge (setup WNS +0.050 ns, TNS 0, no new hold, slew or capacitance violation, vias 92.9%, kit DRC deck 0 markers); all 938 clock nets pass verify's capture-hold verdict | Burnish of commit 9d97623, judge of commit 00114e9 (`runs/lsu/README.md`, Burnish, third run) |
| fill beside clock nets and hold | design review row C2 closed: `clock_path` records, a capture-hold budget for each clock net, verify's clock verdict with `net_budget` feedback for the net | engine tests `clock_hold` (20, 15 of which fail on the engine before), Tcl tests `export_clock_paths` and `verify_clock_hold`, which fail on the Tcl layer before |
| vector unit after the netlist drop | lane 3's multiply-add signed and saturating under `DROP_LANE` (default none, which rebuilds run P with the same `6_final.def`); built from synthesis on run P's die and settings, 46,298 cells, 64.9% utilization, setup WNS +0.151 ns (2.1%), TNS 0, hold +0.085 ns, 10 antenna nets; the bench passes on both variants in CI and fails in all ten runs when the lane keeps the old function | `make vu-drop-start`, signoff, `runs/vu/drop.md` |
| netlist drop baselines | judged against the dropped start as run P's were: the kit-rules fill meets density and adds 5 slew and 1 capacitance violations, the platform-rules fill leaves 21 density rules broken; both pass the kit DRC deck with 0 markers, LVS and equivalence (46,016 points) | judge of commit 00114e9 (`runs/vu/drop.md`, Baselines) |
| run P rebuilt | `make vu-start` on this release's sources gave release 1.0's start `6_final.def` by SHA-256, and a replan gave release 1.0's `changes.txt`; its `fill.def` differs, since the capture-hold budget moves fill beside clock nets, and round 1 of that run passes verify | `runs/release-1.0.sha256` |
| rerun after a netlist drop | the reduced block's change list and fill DEF, applied to the reduced block with the drop, are refused by digest and leave it untouched (the check was seen to fail once when given the undropped block, where apply accepts them); a non-empty output folder and a finished block are refused with the input unchanged | suites `vu-small-drop-start`, `vu-small-drop-replay`, Tcl tests `finish_output_folder`, `finish_filled_block`, CI |
| manufacturing grid and swaps within antenna limits | every new shape lies on the 5 nm grid of a new `grid` record, and a via swap is taken only where every gate of the net stays within 98% of each antenna limit | engine tests `grid_snap` and `swap_antenna` (17, 8 of which fail on the engine before for what it plans) |
| via probe, start markers | the probe checks the start in three sessions and reports the via rate with the blocked verdicts that rest only on start markers counted as fittable; on the load-store unit none did (60 start markers over four sessions) | judge tests, judge of the load-store unit's third run |
| slew paths in verify | each measure gives the slew path of every net over its slew limit, stepping only through inputs with a timing arc to the driving pin, and a slew failure passes `net_budget` 0.5 to the path's nets whose slew slack fell by more than 0.5 ps, or 0.25 where the failed net was over its limit at the start; on the reduced block with a 0.145 ns limit all 3078 paths follow the rule by the cells' Liberty arcs and the timer, no step lacks an arc, and 2567 paths end at a net without a driving instance, 310 at a clock net and 201 at 16 nets | Tcl tests `verify_slew_path` and `verify_slew_feedback`, which fail on the Tcl layer before slew paths; `verify_slew_path` also fails on the rule without arcs (373 steps without an arc on 310 paths) |
| keep-out of a failed net | a net over its slew or capacitance limit at the start keeps fill 5 um away on its layers and 2.5 um above and below after one failure, and any net once its `net_budget` factors, from one record or several in one or more files, multiply to 0.25 or less | engine tests `failed_net_keepout` (13; the three on a net over its limit fail on the engine before commit 469ac23) |

### Open

| item | state | reason |
| --- | --- | --- |
| via probe enclosure | the enclosure check asks for the whole rectangle around a cut, corners included, where the deck measures Euclidean distance, so a notch at a cut's corner can block a candidate that the deck passes; pin shapes are placed by the check's own orientation table, of which only MY is tested | see `doc/judge.rst`, Limits |
| via probe, start-marker union | the union of the start's markers over its sessions is a lower bound: on run O one session's 36 markers shared none with another's 49, and how many sessions the union needs is not known | on run X's and drop X's Burnish the three sessions at the probe's tile gave 44 markers each and 45 each, the session at 1.3 times the tile 19 and 23, and the union 60 and 67, and no blocked verdict rested only on them (run W and drop W: 52 and 47 each, union 63 and 74); no run compared more sessions |
| engine jumpers | one jumper serves a whole net, so a net whose gates need cuts on separate branches gets no jumper | no case has gates on separate branches |
| jumper reasons | when no jumper fits on a layer, the antenna entry's reason names only the last candidate tried, which on the test case `jumper_far_open` is a cut on the driver's stub that the gate does not reach on that layer, and jumpers are tried beside vias up on such wires too | the report keeps one reason a layer; seen in the engine tests `jumper_far_end` |
| ratio model of the engine tests | the tests' shared antenna model counts a gate's own Metal1 pin as metal, which the specification leaves out, and reads 0.72 above the engine on the gate of `jumper_far`; the `jumper_far_end` tests take the pin's share out, the older tests do not, and no test has an entry farther from the gate than a via up, so the order of entries before vias up is not pinned down | seen while the `jumper_far_end` tests were written (`doc/test_plan.rst`) |
| `offer_reset` | only MOVI is offered, the reset is released a fixed 3.25 periods after the first edge in reset, and in simulation `clear_n` always falls two edges after the reset asserts, so the three-edge case is met only by holding the offer to the third edge; the run is listed in `tests/cases/vu/tb/more_runs.txt` and so takes no part in signoff's coverage, mutant and gate-level checks | signoff accepts twelve runs of one bench, and `design.json` lists twelve |
| reroute attempts that skip timing | an attempt that the router's result discards is not extracted or timed, so its retry cannot lock a net that lost slack. `reroute_retry` fails on a case whose first attempt also moves an unprotected net, as on the block before the mended RTL (`_06041_`) | extraction and timing take several minutes at full size |
| slew paths up the reset tree | a path takes the input of largest slew among those with a timing arc, whether or not that arc gives the output its slew; on the reduced block at 0.145 ns, 2741 of 3078 paths step through a flop's set or clear arc from `RESET_B`, and 2465 end at the reset port `rst_core_n` and 79 at `rst_mem_n`, so a slew failure can give budgets to reset nets | the specification's rule does not weigh the arcs. On the reduced block of commit 4e907ed, at all 436 flops whose `RESET_B` is driven, the clock arc's rising output gives `Q` its largest slew at the slow corner (`report_dcalc`), 4 to 112 ps above the reset arc's, so such a step gives budgets to a net that does not set the slew (`runs/timing-probes.md`) |
| reroute lock of a net that lost slack | no case locks a moved net for slack that it lost itself | see `doc/design_review.rst`, row S4 |
| escaped names in the Tcl tests | every test reads the tool's files as words, so a name such as `stage\[2\]` keeps its backslashes; only the three reroute tests meet such a name, and `reroute_replay`, `reroute_only`, `apply_unknown_via`, `verify_open` and `verify_cut_wire` were shown to handle one by a check outside the suite | their cases use plain names |
| reroute reasons with escaped names | a reason that quotes a router marker gives its nets as a Tcl list, in braces when a name holds a backslash (`{link.sync_core_acknowledge.stage\[2\],net3672}`), in `attempts.json` and `report.json` alike | the marker is kept as a Tcl list; no test reads that text |
| fill capacitance per shape | the far-layer model bounds each net's total on run R's snapshot, but some single shapes add up to 1.69 times their charge, stacked fill is charged more than once, and fill under TopMetal1 signal wires is undercharged | OpenRCX's reach beyond the nearest neighbour is not modelled |
| patch joins | apply does not check that a router patch covers the band of a join, and joins not in line with the patch's point are not drawn | no such patch on the reduced block |
| errors of `burnish_run.tcl` | written to standard output under `openroad`, where the specification says standard error | `openroad` sends the Tcl error channel there |
| kit DRC deck in CI | left out (`--skip-drc`), and the bars check expects it as not run | it takes most of an hour; a release runs it |
| density windows in CI | the reduced die holds no window, so CI judges only whole-block density | windows are judged on the square block and by the judge's window tests |
| CI time | `.ci/run` on a clean clone of commit cafa8ed passed 21 suites, 0 failed, in 1,001 s (16.7 minutes, against an aim of 20), with no other run on the machine (Tcl tests 27 passed with `export_clock_paths` and `reroute_timing` failing as listed); on 8e4bc47, beside one kit DRC run on three threads, it took 1,113 s, and alone on 4d85a9d 1,105 s | the aim is met in the last three runs. The path through the reduced block's start, Burnish and judge (290 s, 141 s and 567 s on cafa8ed) sets the time, and suites that no change touched vary by up to 166 s between runs. In CI the via probe runs on 8 threads, so its later candidates fill only the waves after the retry tile (13 waves against 16). Running the other suites at nice 5 (commit 533a188, reverted) gave 1,499 s (`runs/ci-time.md`) |
| vector unit size | 48,379 placed cells in run X and 48,848 in drop X against 28,000 to 35,000 planned | tie cells for reset pins, hold buffers, and the FIFOs' registered writes of the mends |
| vector unit's mutants | signoff's `mutants` passes on run X and drop X (29 of 30 caught over all modules, 18 of 20 in control logic, the rest proved equivalent), and three mutants survive on both, as on run W and drop W: two in the link's acknowledge logic and one in the memory side's request valid (`runs/vu/offer.md`, Coverage, mutants and gate-level runs) | the test block's benches are frozen with its sources, and why they miss the three was not examined |
| Tcl tests on the reduced block from the mended RTL | `export_clock_paths` fails and is listed in `tests/known_misses.txt`. On the block of commit 9a74b29 the setup record of `issue.register_d[5]` is 25.07 ps below the worst path that the timer reports through its Q pin, and why was not traced on that block. On the block of commit 4e907ed a record lay 22.86 ps above its path, and with clock reconvergence pessimism removal turned off record and path agreed within 0.001 ps: the timer holds the flop's own launch among the arrivals at Q but not two gates on, and the required time at Q was 22.86 ps later than its worst path's. A clock net's setup budget built on a record above its path is larger than the path's room by the difference | the records are the pin slacks that the specification gives (Snapshot), the test asks for path slacks, and the timer's reasons for dropping the arrival were not read in its source (`runs/timing-probes.md`) |
| `reroute_timing` on the reduced block of commit 9a74b29 | fails and is listed in `tests/known_misses.txt`: the router's first attempt on the case's plate net net2626 also moves the clock net `clk_mem`, so the stage discards it before timing it, where the test asks for a first attempt discarded for lost slack; the second attempt, with `clk_mem` locked, is timed and discarded for 387 nets that lose slack past their budget | the case builder does not choose a plate net whose first attempt leaves the clocks alone, and no other case was built; `reroute_retry` and `reroute_sdc_dont_touch` pass on the same block |
| via swap pad capacitance | the specification does not say how a swap's added pad capacitance is computed, so `swap_slew` cannot test the slew rule's exact boundary | see `engine/tests/swap_slew.rs` |

### Open for the second release

The second release is judged on the load-store unit, on which Burnish had not run before its freeze, and on the vector unit after a netlist drop.

| item | state | reason |
| --- | --- | --- |
| antenna net of the drop on run P's die | net17115's ratio came mostly from the layers below the violating one, and no fix cleared it; the drop laid out from the mended RTL has no such net | a diode at another position beside the gate is not tried (row D3) |
| release 2.0 | `make release` (test suite, load-store unit, drop with its baselines and judges, replan of the square vector unit) has not been run on one clean clone | the runs of this landing were made in the working folder, side by side |
| release 1.0's square block | the RTL of release 1.0 is no longer in the tree, so `make release` rebuilds run X, whose `6_final.def` differs from release 1.0's digests, and its judge decides | the mends of commits 363ffe4, 4e907ed and 9a74b29, and `clk_core` at 7.0 ns |
| load-store unit period | `clk_vu` runs at 9.5 ns in run 7, set by the start rule on the mended RTL (8.9 ns in run 4), and misses the specification's 5.7 ns, which signoff's `sdc` check fails (`runs/relayout.md`, `runs/lsu/README.md`) | the lane address adder from `vu_req_index` into the queues binds, behind a 30% input budget, and at 8.9 ns the repair after the clock tree strung about 30 rebuffer cells on it |
| load-store unit size | 36,499 placed cells in run 7, over the 35,000 of the tool's stated range and the 20,000 to 30,000 planned | tie cells for the reset pins of flops without reset, buffers for ports, fanout and slew, and hold buffers (2,178 at the clock tree of run 5) |
| load-store unit utilization | 64.0% in run 7 against about 65% | the core is sized at CORE_UTILIZATION 47 from the synthesized area |
| load-store unit design review | row L1 cannot be shown on this RTL by the bench | |
| load-store unit order model | cut down to FIFOs of one entry and one reset a run; the link model checks a second reset before the link has recovered, without queues or data | with FIFOs of two entries it ran past five minutes |
| load-store unit link with free clocks | the mended link and FIFOs fail `make model-link` with no bound on the clock ratio, or with one clock running six edges between two of the other: a write pointer that the reset clears at its side's next edge reaches the other side after that side's handshake has ended, and an entry from before the reset is read (Load-store unit, section Link model); the vector unit's crossing modules are the same | it needs the clock ratio to swing about twelvefold within one handshake; the model passes with the bound at 2, 3 and 5 |
| load-store unit crossing modules | `lsu_fifo`, `lsu_link`, `lsu_sync` and `lsu_reset_sync` are copies of the vector unit's modules | the joined bench compiles both blocks, and the vector unit's sources are frozen |
