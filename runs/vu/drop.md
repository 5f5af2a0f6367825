# Vector unit after the netlist drop

The drop makes lane 3's multiply-add signed and saturating (`doc/vu.rst`, Netlist drop). Its RTL, parameter, SDC,
flow settings and seeds are frozen from commit 68a53fd, made before any Burnish run on it. `make vu-drop-start` builds
it from synthesis in `build/vu-drop`, with run P's die and core (1301.945 um square, core from 17.76, 18.9 to 1284.0,
1281.42 um), pins, register file placement, SDC, periods (7.2 ns and 5.7 ns), flow settings and seeds. Only the
netlist differs. The flow sets no seed of its own, and run P rebuilt from the same commit in `build/vu-square` gave
a `6_final.def` with the SHA-256 of release 1.0's start (c6fab648...), so the parameter's default leaves run P
unchanged.

The first build held both the signed and the unsigned partial products in lane 3, and Yosys with ABC took 17 minutes
on the block, against 20 s for run P's RTL in the same setting, because ABC's choice computation compared the two
multipliers. The lane's unsigned products are now tied to zero, and the drop's synthesis takes 21 s. That build was
stopped in detailed routing and is not recorded.

## Start

`signoff run signoff/vu.toml -D size=square -D work=build/vu-drop -D drop=_drop --only
timing,antenna,routing,placement`, against run P's record:

| figure | run P | drop |
| --- | --- | --- |
| placed cells (without filler cells and register files) | 45,886 | 46,298 |
| cell area, utilization (cells and register files over the core) | 638,476 um2, 64.7% | 642,220 um2, 64.9% |
| setup WNS at the slow corner, TNS | +0.163 ns, 0 | +0.151 ns (2.1% of 7.2 ns), 0 |
| worst core setup path | +0.163 ns, `lane[6]` register file read into `operand_b` | +0.278 ns, the same path |
| hold WNS at the fast corner | +0.080 ns | +0.085 ns |
| slew, capacitance, fanout | pass | pass (10 of 10 items) |
| nets over an antenna ratio | 13 | 10 (worst net19524 on Metal4 at `_45241_/B1`, 266.64 against 200) |
| routing (router markers 0), placement, parasitics | pass | pass |
| signal vias Via1 to Via4, single-cut | 125,904, 105,311, 14,300, 6,324 | 127,033, 105,455, 14,290, 6,427 |
| clock vias Via1 to Via4, single-cut | 7,206, 6,474, 563, 75 | 7,234, 6,457, 579, 62 |

    pass output_setup/func/slow_1p08V_125C: 0.15094 ns (at least 0), store_fifo.read_binary[0]$_DFFE_PN0P_/Q to mem_req_data[187]
    pass setup/func/slow_1p08V_125C: 0.27803 ns (at least 0), lane[6].unit.register_file/A_DOUT[9] to lane[6].unit.operand_b[9]$_DFFE_PN0P_/D
    pass hold/func/fast_1p32V_m40C: 0.08498 ns (at least 0), lane[7].unit.write_data[22]$_DFFE_PN0P_/Q to lane[7].unit.register_file/A_DIN[22]

The worst setup slack lies within the start rule (0 to 3% of the period), so the lane needed no pipeline stage. The
signed lane is not the worst path of its clock. At synthesis the block has 34,275 cells without ABC's buffers, 439
more than run P, and lane 3 alone, synthesized by itself with Yosys's generic script and the same ABC script, grows
from 2,173 to 2,446 cells.

Vias are counted by `flow/count_vias.py`. The vias are all single-cut, as in run P.

The dropped start's density by the kit's deck and its LVS come from the judge of commit 00114e9 with the start given
as the final (`make vu-drop-judge-start`, three threads, `--only vias,density,antenna_decks,signoff,lvs`). Its kit
DRC figures come from the baselines' judges, which ran the deck with its extra rules on the start: 0 markers.

| layer | density | floor | fill needed | windows | lowest window | windows under 25% | run P density (lowest window) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Metal1 | 26.92% | 35% | 137,000 um2 | 9 | 25.37% | 0 | 26.86% (25.28%) |
| Metal2 | 15.26% | 35% | 334,600 um2 | 9 | 14.38% | 9 | 15.25% (14.40%) |
| Metal3 | 17.95% | 35% | 289,000 um2 | 9 | 16.83% | 9 | 18.15% (16.95%) |
| Metal4 | 16.42% | 35% | 314,900 um2 | 9 | 18.08% | 9 | 16.47% (17.84%) |
| Metal5 | 8.79% | 35% | 444,300 um2 | 9 | 7.60% | 9 | 8.69% (7.47%) |
| TopMetal1 | 7.24% | 25% | 301,000 um2 | 9 | 5.75% | no window rule | 7.24% (5.75%) |
| TopMetal2 | 7.26% | 25% | 300,700 um2 | 9 | 5.76% | no window rule | 7.26% (5.77%) |

The deck reports 43 violations on the dropped start, as on run P: M1.j to M5.j, TM1.c and TM2.c, and 36 windows of
Metal2 to Metal5. The kit's antenna deck finds no marker, its stricter copy 208 (reported only), and signoff's LVS
passes.

## What differs from run P

`flow/compare_defs.py` on the two `6_final.def` files, filler cells left out, compares instances and nets by name:

| | in both, unchanged | in both, moved | in both, another master | only in run P | only in the drop |
| --- | --- | --- | --- | --- | --- |
| instances | 23 | 17,494 | 20,603 | 7,774 | 8,186 |
| named flops | 0 | 6,213 | 48 | 48 | 48 |
| instances of lane 3 by name | 2 | 249 | 4 | 48 | 48 |

| | in both, same routing | in both, other routing | only in run P | only in the drop |
| --- | --- | --- | --- | --- |
| nets | 4 | 39,334 | 6,585 | 6,986 |

The flow runs again from synthesis, and ABC names its cells anew, so the names of the combinational cells say little.
The named flops show the change: 48 flops of lane 3's unsigned products are gone and 48 of the signed products are
new, and every other flop of the block moved. Only 4 of 52,909 nets kept their routing.

The picture `vu-drop-placement.png` marks lane 3 in red: its register file, its named flops and the logic in front
of them back to the next flop, register file or port. Cells in red outside the lane's corner are shared logic that
feeds it, the slide network and the load path among them. Register files are blue, other cells grey.

## Run times

Seconds of wall time by stage, from the ORFS logs. Placement ran on 12 cores, and the start and the baseline's route
on six each, side by side.

| stages | drop start | platform-rules baseline | kit-rules baseline |
| --- | --- | --- | --- |
| synthesis | 22 | | |
| floorplan, register files, grid | 27 | | |
| placement and resizing | 371 | | |
| clock tree and repair | 75 | | |
| global route, repair, antennas | 129 | | |
| detailed route (with antenna rounds in the baseline) | 732 | 936 | |
| filler cells and fill | 4 | 11 | 15 |
| final report and GDS | 112 | 116 | 101 |
| total | 1,472 | 1,063 | 117 |

## Burnish, first run

The engine and Tcl layer of commit c307646, the first with the capture-hold budget (specification, Timing budget),
ran unchanged on the frozen drop (`make vu-drop-burnish`, three verify jobs, beside both baselines' judges, the
load-store unit's judge and a replan of the square vector unit). No round passed:

    burnish: reroute stage: 2 nets tried, 9 nets rewired, ... (1664.806 s)
    burnish: round 1: fail, 2 failed verdicts (plan 169.685 s, apply 99.797 s, verify 297.008 s)
    burnish: round 2: fail, 2 failed verdicts (plan 182.957 s, apply 100.573 s, verify 285.956 s)
    burnish: round 3: the plan equals that of round 2, so it is not applied and the run ends
    burnish: finish: no round passed; round 1 has the fewest failures (2), outputs in .../build/vu-drop/burnish/out (3066.457 s)

Verify of round 1 (round 2 the same):

    antenna fail 2 violations (start 10), new on: net15438
    drc fail Off_Grid on Metal2 (696.6250 652.9750) (696.8250 656.0620)
    drc fail Off_Grid on Metal2 (696.3800 655.8620) (696.8250 656.0620)

Every density floor and window, timing and connectivity verdict passed. The plan filled Metal1 to Metal5 to 36.00%
and TopMetal1 and TopMetal2 to 26.00%, with no clock band, doubled 185,038 of 253,200 single-cut signal vias, and
fixed 8 of the 9 antenna violations that the engine's model finds.

The three failures have separate causes, and none of them comes from the drop's lane.

- The diode stub of net19524 ends at the middle of a Metal2 wire 155 DBU wide (`wire net19524 Metal2 696380 655885
  696580 656040`), so its edges fall at 655862 and 656062 DBU, off the kit's 5 nm manufacturing grid. The engine
  knew no grid. The specification now puts every edge of a new shape on the grid of a new `grid` record.
- 33 via swaps on net15438 added Metal1 and Metal2 to a net whose gate `place15359/A` stood just under its
  cumulative limit, and `check_antennas` then gave 200.92 against 200 on Metal4. Via doubling did not look at
  antenna ratios. The specification now takes a swap only where every gate of the net stays within 98% of each
  limit that it met before.
- net17115 (gate `_48086_/B1`, cumulative 221.63 on Metal4, of which 83.63 is Metal4's own) could take neither fix:
  its diode stub was blocked by a wire of net `_17196_` on Metal2, and a jumper on Metal3 or Metal4 leaves 210.6 or
  221.6, since most of the ratio comes from the layers below. Its reroute on Metal5 moved clock nets in the first
  attempt and still broke one rule in the second. This stays open; a diode at another position beside the gate was
  not tried.

Round 1's feedback rejected fill and vias at the Off_Grid markers, which cannot mend a stub, so round 2 failed in the
same way and round 3 planned round 2's change list and fill DEF again.

## Baselines

Both baselines take the drop's routing as run P's take run P's: `make vu-drop-baseline-platform` routes a copy of
the start's global route with the post-route antenna repair on and fills with the platform's rules, and `make
vu-drop-baseline` fills a copy of that routing with the vector unit's kit-rules configuration, unchanged. The judge
of commit 00114e9 (`make vu-drop-judge-baseline` and `make vu-drop-judge-baseline-platform`, three threads each, the
kit's DRC deck with its extra rules included) judged each against the dropped start, beside run P's baselines
(`runs/vu/README.md`, Baselines of run P):

| figure | run P, kit rules | drop, kit rules | run P, platform rules | drop, platform rules |
| --- | --- | --- | --- | --- |
| Metal1 to Metal5 (kit deck) | 40.54, 37.90, 41.34, 41.46, 47.10% | 40.59, 37.93, 41.66, 41.96, 47.11% | 33.95, 20.27, 23.71, 29.76, 31.17% | 34.00, 20.44, 23.81, 30.07, 31.46% |
| TopMetal1, TopMetal2 | 45.29, 45.51% | 45.29, 45.51% | 35.85, 35.87% | 35.85, 35.87% |
| lowest window, Metal1 to Metal5 | 40.82, 35.44, 38.55, 35.88, 39.54% | 40.87, 35.23, 38.53, 36.23, 39.19% | 33.39, 17.59, 21.61, 27.05, 27.03% | 33.47, 17.90, 21.42, 27.15, 26.83% |
| density rules broken | 0 | 0 | 22 | 21 (M1.j to M5.j, nine M2Fil.h, seven M3Fil.h) |
| setup WNS, TNS (grounded fill or plain, the worse) | +0.120 ns, 0 | +0.018 ns, 0 | +0.143 ns, 0 | +0.110 ns, 0 |
| new hold, slew, capacitance violations | 0, 5, 2 | 0, 5, 1 | 0, 2, 2 | 0, 0, 0 |
| antenna nets (signoff), kit deck markers | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| kit DRC deck with its extra rules (862 rules) | 0 | 0 (start 0) | 0 | 0 (start 0) |
| router DRC, routing, LVS, equivalence | pass, 45,615 points | pass, 46,016 points | pass, 45,615 points | pass, 46,016 points |

    kit-rules  timing fail  setup TNS 0.0000 ns against 0.0000 ns at the start (noise 0.0 ps); 0 new hold, 5 new slew, 1 new capacitance violations
    platform   density fail 21 window and whole-block violations on the routing layers

The drop repeats run P's picture. The kit-rules fill meets every density rule, windows included, but breaks the
0.8 ns transition limit at five pins (`lane[0]` register file `A_DIN[6]` among them) and the capacitance limit of
`lane[1]`'s register file output `A_DOUT[26]`. The platform-rules fill leaves every Metal2 window and seven of nine
Metal3 windows under the 25% floor. Both baselines have 244 new single-cut signal vias and no multi-cut via, and the
kit's antenna deck finds no marker on either (its stricter copy 112, reported only). The kit's DRC deck took
3,098 s on the kit-rules baseline and its start, beside the other judges.

## Burnish, second and third runs

The second run, with the engine of commit 87b5a5f (new shapes on the grid, via swaps within the antenna limits), stopped
in apply of round 1. The engine had widened the stub of net19524 outward to the grid, to 205 DBU, and apply draws a
stub as a wire of the layer's width:

    burnish: apply failed: ... change d4 (diode, .../round1/plan/changes.txt line 18): Metal2 (696380 655860) (696825 656065) is not a wire of the layer's width of 200 DBU

The stub now ends at the nearest grid point and keeps its width (commit 3f5df63). The third run, with the engine
and Tcl layer of that commit, on the same start (`make vu-drop-burnish`, three verify jobs, beside the first run's
judge and a CI trial):

    burnish: round 1: fail, 1 failed verdicts (plan 195.295 s, apply 94.089 s, verify 272.01 s)
    burnish: round 2: the plan equals that of round 1, so it is not applied and the run ends
    burnish: finish: no round passed; round 1 has the fewest failures (1), outputs in .../build/vu-drop/burnish/out (2422.199 s)

    antenna fail 1 violations (start 10), new on:

The stub of net19524 lies on the grid at the layer's width (`Metal2:696380,655860,696825,656060`), the router's
checker finds no marker, and via doubling left 15 vias single for the reason `antenna ratio`, so no net gains an
antenna violation. The one violation left is net17115, which no fix clears (row D3). Every other verdict of round 1
passes: density of every layer and window (Metal1 to Metal5 at 36.00%, TopMetal1 and TopMetal2 at 26.00%), setup
and hold at both corners, connectivity, and all 1,032 clock nets' capture hold. The plan doubles 185,023 signal
vias. Since round 1 fails, its feedback changes nothing, and round 2 planned the same files.

The third run was not judged. The judge of the first run's kept round (commit 00114e9's judge, four threads, with
the via probe and its check) had run every step but the kit's DRC deck after 2 h 40 min, and it was stopped with
this landing before it wrote `judge.json`, so no judge figure of Burnish on the drop is recorded.
