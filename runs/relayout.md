# Test blocks laid out again after the RTL mends

Commit 363ffe4 mends four RTL faults and two crossing constraints of both test blocks (see the commit message). In
brief:

- the link ignores a second acknowledge of its own request;
- a STORE looks at the link in every step;
- the load queue's allocation is written after its scans;
- the register file's pins and the FIFO writes come from flops without asynchronous reset, and a FIFO writes its
  storage a cycle after the push;
- only Gray-coded registers cross;
- each crossing is bounded by the shorter period.

The netlists of the vector unit, of its netlist drop and of the load-store unit all change, and so do both SDCs.
Each block was therefore taken through the stock flow again from synthesis, with the settings and seeds of its
frozen start, and judged by the start rule: the worst slow-corner setup slack as signoff times it lies between 0
and 3% of the core period, with TNS zero and hold clean.

The records of the earlier starts (run P, the drop on run P's die, load-store run 4) stay in `runs/vu/README.md`,
`runs/vu/drop.md` and `runs/lsu/README.md`. Their figures belong to the RTL before commit 363ffe4.

## Vector unit, run V

`make vu-start` on commit 363ffe4 (square floorplan, 7.2 ns and 5.7 ns), in `build/vu-square` on five cores.
The square floorplan takes its die from CORE_UTILIZATION 58. The mended RTL synthesizes to 42,518 cells and
962,848 um2, so the die grows from 1,301.945 um to 1,323.455 um a side. The core runs from (17.76, 18.9) to
(1305.6, 1304.1) um. Figures from `signoff run signoff/vu.toml -D size=square -D work=build/vu-square --only
timing,antenna,routing,placement`:

| figure | run P | run V |
| --- | --- | --- |
| die | 1,301.945 um square | 1,323.455 um square |
| placed cells (without filler cells and register files) | 45,886 | 48,308 |
| utilization (cells and register files over the core) | 64.7% | 65.5% |
| setup WNS at the slow corner, TNS | +0.163 ns (2.3% of 7.2 ns), 0 | +0.208 ns (2.9%), 0 |
| worst core setup path | `lane[6]` register file read into `operand_b` | `issue.value[0]` to `issue.rsp_data[1]` (READ) |
| hold WNS at the fast corner | +0.080 ns | +0.075 ns |
| slew, capacitance, fanout | pass | pass |
| nets over an antenna ratio | 13 | 21 (worst net15728 on Metal4 at `place15728/A`, 234.85 against 200) |
| router markers, routing, placement | 0, pass, pass | 0, pass, pass |
| signal vias Via1 to Via4, single-cut | 125,904, 105,311, 14,300, 6,324 | 130,017, 106,717, 13,316, 5,426 |
| clock vias Via1 to Via4, single-cut | 7,206, 6,474, 563, 75 | 8,308, 7,383, 675, 112 |

    pass setup/func/slow_1p08V_125C: 0.20751 ns (at least 0), issue.value[0]$_DFFE_PN0P_/Q to issue.rsp_data[1]$_DFFE_PN0P_/D
    pass output_setup/func/slow_1p08V_125C: 0.38026 ns (at least 0), link.sync_core_acknowledge.out$_DFF_PN0_/Q to mem_load_ready
    pass hold/func/fast_1p32V_m40C: 0.07463 ns (at least 0), lane[2].unit.write_data[0]$_DFFE_PP_/Q to lane[2].unit.register_file/A_DIN[0]

Run V meets the start rule at run P's periods. The cells grow by 2,422. The FIFOs add a registered word, address
and enable (546 flops at full size) and lose their binary read pointers (9 flops), and the register file's write
data and address flops lose their resets. The pictures under `vu/` now show run X and drop X (`vu/offer.md`).

## Netlist drop on run V's die

Commit dfcea34 gives the drop run V's die and core, since the drop keeps the die and core that the square
floorplan takes from its utilization. `make vu-drop-start` on that commit, in `build/vu-drop` on five cores. The
first build of the mended drop, started before the die was changed, kept run P's die and is not recorded.

| figure | run V | drop |
| --- | --- | --- |
| placed cells | 48,308 | 48,565 |
| utilization | 65.5% | 65.7% |
| setup WNS at the slow corner, TNS | +0.208 ns (2.9%), 0 | +0.263 ns (3.7%), 0 |
| worst core setup path | `issue.value[0]` to `issue.rsp_data[1]` | `lane[2]` register file read into `operand_b` |
| hold WNS at the fast corner | +0.075 ns | +0.047 ns |
| slew | pass | 2 pins over the SDC's 0.8 ns by at most 5.6 ps (`_47690_/B` 0.8056 ns) |
| nets over an antenna ratio | 21 | 17 (worst net19253 on Metal3 at `store_fifo.write_word[75]`, 303.23 against 200) |
| router markers, routing, placement | 0, pass, pass | 0, pass, pass |
| signal vias Via1 to Via4, single-cut | 130,017, 106,717, 13,316, 5,426 | 130,945, 108,141, 13,465, 5,551 |
| clock vias Via1 to Via4, single-cut | 8,308, 7,383, 675, 112 | 8,320, 7,327, 678, 87 |

    pass setup/func/slow_1p08V_125C: 0.26347 ns (at least 0), lane[2].unit.register_file/A_DOUT[11] to lane[2].unit.operand_b[11]$_DFFE_PN0P_/D
    pass hold/func/fast_1p32V_m40C: 0.047001 ns (at least 0), lane[2].unit.write_data[1]$_DFFE_PP_/Q to lane[2].unit.register_file/A_DIN[1]
    fail slew/func/slow_1p08V_125C: 2 pins over; worst _47690_/B 0.8056 ns (at most 0.8), _47689_/Y 0.8053 ns (at most 0.8)

The drop keeps run V's periods, so its slack of 3.7% lies above the start rule's window. The window sets a block's
period, and the drop is the same block after an ECO, so the periods were not changed for it. The start has two slew
violations of 5.6 ps and 5.3 ps, which the stock flow's repair left. Both are judged as the start's own, and any
slew violation that Burnish or a baseline adds is new against them.

## Load-store unit, runs 5 to 7

Run 5 is `make lsu-start` on commit 363ffe4 at run 4's periods (8.9 ns and 5.7 ns), in `build/lsu` on four cores.
It misses the start rule by signoff:

    fail setup/func/slow_1p08V_125C: -0.30269 ns (at least 0), vu_req_index[34] to load_queue.search_offset[2]$_DFFE_PP_/D; 260 of 4522 endpoints miss, by 32.04 ns in all
    fail output_setup/func/slow_1p08V_125C: -0.12635 ns (at least 0), vu_req_index[34] to vu_req_ready; 1 of 376 endpoints miss, by 0.1263 ns in all

The worst path runs from the port through a chain of about 30 `rebuffer` cells, 3.4 ns of the path, that
repair_timing strung after the clock tree (`4_cts.odb` holds 101 rebuffer cells, 71 of them in chains). The
Burnish of the time ran on run 5 and failed rounds 1 and 2 with 642 failed verdicts each. Every one was a net on
the failing paths, whose negative slack leaves no budget, losing 1 to 15 ps (`net vu_req_index[34] fail setup
-300.78 to -303.71 ps`). That run was stopped in round 3, and run 5's baselines were stopped in routing, once run 5
was given up as the start.

Run 6 took the rebuffer chains of four or more cells out again after the repair in `post_cts.tcl` (71 cells,
`remove_buffers` on their names), in `build/lsu-b`. The repair at global routing then stopped the flow:

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The hook was taken out again. The remaining step is the one that set the period of run 4. The path starts at an
input port whose budget is 30% of the period, so every 0.1 ns of `clk_vu` gives it 70 ps, and a slack of +0.13 ns,
the middle of the rule's window, needs 8.9 + (0.303 + 0.13) / 0.7 = 9.52 ns. Run 7 uses 9.5 ns (commit b8c1a3c),
in `build/lsu7` on four cores:

| figure | run 4 (8.9 ns) | run 5 (8.9 ns) | run 7 (9.5 ns) |
| --- | --- | --- | --- |
| placed cells | 35,375 | 36,680 | 36,499 |
| utilization | 62.8% | 64.9% | 64.0% |
| setup WNS at the slow corner | +0.211 ns (2.4%) | -0.303 ns, TNS -32.0 ns | +0.283 ns (2.98%), TNS 0 |
| worst setup path | `vu_req_indexed` into the queues' words | `vu_req_index[34]` into `search_offset` | `vu_req_index[34]` to the port `vu_req_ready` |
| hold WNS at the fast corner | +0.113 ns | +0.142 ns | +0.129 ns |
| nets over an antenna ratio | 1 | 2 | 4 (worst net16886 on Metal4 at `place16884/A`, 255.99 against 200) |
| single-cut vias Via1 to Via4, all nets | | | 102,819, 87,804, 14,494, 4,096 |

    pass output_setup/func/slow_1p08V_125C: 0.28269 ns (at least 0), vu_req_index[34] to vu_req_ready
    pass setup/func/slow_1p08V_125C: 0.34156 ns (at least 0), vu_req_index[34] to load_queue.word[26][28]$_DFFE_PP_/D
    pass hold/func/fast_1p32V_m40C: 0.14272 ns (at least 0), reset_mem.stage[1]$_DFF_PN0_/Q to response_fifo.write_pending$_DFF_P_/D

Run 7 meets the start rule and is the load-store unit's start. `clk_vu` at 9.5 ns lies further from the
specification's 5.7 ns, which signoff's `sdc` check fails as before. The picture `lsu/lsu-placement.png` is ORFS's
`final_placement.webp.png` of run 7, reduced with `convert -resize 700x -colors 16 -strip`.

## Burnish

| block | run | engine | result |
| --- | --- | --- | --- |
| vector unit, run V | 1 | 929846c, which the mends leave unchanged | round 1 fails on one router marker, round 2 plans the same and the run ends (1,849 s) |
| vector unit, run V | 2 | 3b08a3b | round 1 passes every verdict (1,289 s) |
| drop | 1 | 3b08a3b | round 1 fails on one slew verdict, round 2 plans the same and the run ends (1,646 s) |
| drop | 2 | 3862e7d | round 1 fails on the same slew verdict, by the same figures, and round 2 plans the same (2,180 s) |
| drop | 3 | 469ac23 | rounds 1 and 2 fail on the same net, round 3 plans as round 2 and the run ends (3,049 s) |
| drop | 4 | 3f081ad, Tcl layer of 52019b5 | round 1 fails on the same net, round 2 passes every verdict (1,990 s) |
| drop | 5 | 3f081ad, Tcl layer of dcec467 | as run 4, with the same round-2 plan and `final.def` (1,926 s) |
| load-store unit, run 7 | 1 | 3b08a3b | round 1 passes every verdict (681 s) |

The first run on run V failed on a Metal2 spacing marker of net19300 alone. Diode d8's `Via1_XX` pad is 45 nm wider
than its stub, and the stub's horizontal leg ran 145 nm above the pad, a notch between two of the edit's own shapes.
The engine compared new shapes only with the net's existing metal. Its feedback rejected fill in the marker's box,
where there was none. Commit 3b08a3b checks the new shapes of an edit against each other too (engine tests
`edit_notch`, which fail on the engine before).

The first run on the drop failed on `_32915_`, over its slew limit at the start by 5.58 ps and by 7.48 ps after
round 1. The engine had doubled 8 of its vias, whose pads load the driver, since a swap was held against setup and
capacitance room only. Commit 3862e7d holds a swap's pad capacitance against the slew room as well.

Replanned from the same snapshots with the engine of commit 3862e7d, run V's round-1 plan and run 7's plan are
byte-identical (change list and fill DEF), and the drop's plan loses exactly the 8 swaps of `_32915_`.

The drop's second run, without those swaps, failed on `_32915_` by the same figures. Verify's two copies tell the
cause. As written, the candidate keeps the start's -5.58 ps. Only the copy with the fill grounded falls to -7.48 ps,
and its setup slack on the net falls from 569 ps to 462 ps:

    net _32915_ 569.20 831.65 -5.58 239.3800      start
    net _32915_ 462.49 839.08 -7.48 239.3800      candidate, fill grounded

So fill that the model charges nothing for loads the net. With no slew room at the start, halving the net's
budget took nothing away, round 2 planned the same, and the run ended before the second failure that opens the
5 um keep-out of a failed net. Commit 469ac23 opens that keep-out after one failure for a net that is over its
slew or capacitance limit at the start. Round-1 plans do not change, since the rule needs feedback.

## Run V's kit-rules baseline, judged

The judge (`make vu-judge-baseline`, three threads) on run V's kit-rules baseline, with run V as the start:

    judge vu-baseline: release fail
      density                      pass     0 window and whole-block violations on the routing layers
      timing                       fail     setup TNS 0.0000 ns against 0.0000 ns at the start (noise 0.0 ps); 0 new hold, 2 new slew, 0 new capacitance violations
      antenna                      pass     0 nets by check_antennas, 0 markers of the kit's deck (82 of its stricter copy, reported only)
      router_drc                   pass     0 router markers, 0 more than the start
      signoff_routing_placement    pass     signoff routing pass, placement pass
      lvs                          pass     signoff lvs pass
      equivalence                  pass     47884 points proven, 0 unproven
      kit_drc                      pass     0 markers more than the start, in 0 rules

The baseline's setup WNS falls from +0.208 ns to +0.091 ns, and its new slew violations are at `_39981_/Y` and
`_39992_/A2`. The kit's DRC deck with its extra rules (862 rules) gives 0 markers on run V and on the baseline, in
4,647 s for the two side by side. The baseline's lowest window of Metal1 to Metal5 is 35.61% (Metal2).

## Run times

Seconds of wall time by stage from the ORFS logs. Run V and the drop ran on five cores each and run 7 on four, side
by side with each other or with Burnish and judges.

| stages | run V | drop | run 7 |
| --- | --- | --- | --- |
| synthesis | 23 | 30 | 25 |
| floorplan, register files, grid | 38 | 47 | 36 |
| placement and resizing | 326 | 370 | 296 |
| clock tree and repair | 108 | 116 | 97 |
| global route, repair, antennas | 274 | 305 | 218 |
| detailed route | 892 | 943 | 860 |
| fill cells, merge, reports | 138 | 147 | 105 |

## The drop's third run

With the keep-out after one failure, round 2 planned anew and still failed on `_32915_`, by nearly the same
figures:

    net _32915_ fail slew slack -5.58 to -7.41 ps        round 2
    net _32915_ 463.15 839.09 -7.41 239.3800             candidate, fill grounded

The 5 um margin on the net's layers and 2.5 um on the layers above and below moved its slew by 0.07 ps and its
grounded setup slack by 0.66 ps, so the fill that loads it does not lie near its wires. None of the first three
runs passes a round. Every one of the drop's antenna violations is repaired, and no other verdict fails, in all
three.

## The drop's fourth run

The chain of drivers ahead of `_32915_` was timed on round 2 of the third run, as written and with the fill
grounded. The net's own capacitance did not change (0.06 pF in both). The slew at its driver's input `B1` rose
from 0.44 ns to 0.46 ns, and the slews of the nets ahead of that rose by 6 to 23 ps each, every one of them within
its own limit:

| net | driver | slew as written (ns) | slew grounded (ns) |
| --- | --- | --- | --- |
| `_32915_` | `_47689_` (a21oi_1) | 0.805 | 0.807 |
| `net15359` | `place15360` (buf_1) | 0.439 | 0.457 |
| `_23520_` | `_75699_` (inv_1) | 0.315 | 0.338 |
| `net15560` | `place15561` (buf_4) | 0.218 | 0.224 |
| `_22306_` | `_74460_` (nor2_2) | 0.395 | 0.410 |
| `_21684_` | `_73817_` (inv_1) | 0.578 | 0.598 |

The engine charges a net's slew room only for the net's own load, so the keep-out around `_32915_` could not
help. Commit 52019b5 has verify write the slew path of every net over its slew limit (from the driver to its input
of largest slew, and on, up to 16 nets) and pass a slew failure to the path's nets whose slew slack fell, at 0.25
where the failed net had no room at the start, which gives them the 5 um keep-out at once. The fourth run (engine of
3f081ad, Tcl layer of 52019b5) failed round 1 as before and gave 16 nets of the path 0.25. Round 2 passes:

    net _32915_ 546.42 838.57 -5.81 239.3800            round 2, fill grounded
    burnish: round 2: pass, 0 failed verdicts (plan 268.571 s, apply 111.18 s, verify 366.19 s)
    burnish: finish: round 2 passes every check, outputs in .../build/vu-drop/burnish4/out (1990.069 s)

The path runs from `_32915_` up the reset tree to `core_reset_n`, through the flop `issue.state[2]` at its
`RESET_B`. Commit 13003c8 lets a step take only an input with a timing arc to the driving pin; it gives the same path
on round 1's grounded copy, and the run was not repeated with it. The report gives Metal1 to Metal5 at 36.00% and
TopMetal1 and TopMetal2 at 26.00%, 45 windows within their limits, and all 19 antenna violations repaired. The run's
folder was renamed to `build/vu-drop/burnish` for the judge.

## Load-store unit, Burnish on run 7

Round 1 passes every verdict of verify in 681 s (plan 103 s, apply 94 s, verify 285 s). The report gives Metal1 and
Metal3 to Metal5 at 36.00%, Metal2 at 35.67% (2.40% of it in the clock band), TopMetal1 and TopMetal2 at 26.00%,
15 windows checked and none outside its limits, and all 4 antenna violations repaired:

    burnish: round 1: pass, 0 failed verdicts (plan 102.571 s, apply 93.857 s, verify 284.687 s)
    burnish: finish: round 1 passes every check, outputs in .../build/lsu7/burnish/out (681.152 s)

## Load-store run 7's baselines, judged

`make lsu-judge-baseline` and `make lsu-judge-baseline-platform` (two threads each, beside other judges and
Burnish), with run 7 as the start:

    judge lsu-baseline: release fail
      density                      fail     1 window and whole-block violations on the routing layers
      timing                       pass     setup TNS 0.0000 ns against 0.0000 ns at the start (noise 0.0 ps); 0 new hold, 0 new slew, 0 new capacitance violations
      kit_drc                      pass     0 markers more than the start, in 0 rules
    judge lsu-baseline-platform: release fail
      density                      fail     14 window and whole-block violations on the routing layers

| figure | kit-rules baseline | platform-rules baseline |
| --- | --- | --- |
| whole-block density, Metal1 to Metal5 | 34.25%, 35.80%, 40.23%, 38.34%, 45.18% | 28.59%, 14.56%, 17.32%, 22.29%, 26.96% |
| rules broken | M1.j (Metal1 under 35%) | M1.j to M5.j, and M2Fil.h to M4Fil.h in 3 windows each |
| lowest 800 um window, Metal1 to Metal5 | 34.18% (Metal4) | 13.61% (Metal2) |
| setup WNS (start +0.283 ns) | +0.140 ns | +0.236 ns |
| new hold, slew, capacitance violations | 0, 0, 0 | 0, 0, 0 |
| antennas, router DRC, LVS, kit DRC deck | pass, 0 markers on the start and both baselines | pass |
| equivalence | 36,112 points | 36,112 points |

As on run 4, the kit's own fill leaves Metal1 under its floor. Both judges took about 1 h 25 min, of which the kit's
DRC deck took 2,826 s and 2,795 s, each running it on the start as well.

## Platform-rules baselines of run V and the drop, judged

`make vu-judge-baseline-platform` and `make vu-drop-judge-baseline-platform` (two threads each, beside other
judges), each against its own start:

| figure | run V's platform-rules baseline | the drop's platform-rules baseline |
| --- | --- | --- |
| density rules broken | 21: M1.j to M5.j, M2Fil.h in 9 windows, M3Fil.h in 7 | 22: M1.j to M5.j, M2Fil.h in 9 windows, M3Fil.h in 8 |
| whole-block density, Metal1 to Metal5 | 34.11%, 20.13%, 24.07%, 29.99%, 30.96% | 34.15%, 20.25%, 23.64%, 30.54%, 31.19% |
| lowest 800 um window | 17.07% (Metal2) | 17.27% (Metal2) |
| setup WNS against the start | +0.189 ns against +0.208 ns | +0.249 ns against +0.263 ns |
| new hold, slew, capacitance violations | 0, 0, 0 | 0, 0, 0 |
| antennas, router DRC, signoff, LVS | pass | pass |
| equivalence | 47,884 points | 48,137 points |
| kit DRC deck with its extra rules | 0 markers on the start and the baseline | 0 markers on the start and the baseline |

Each took about 2 h 10 min, 4,633 s and 4,686 s of it in the kit's DRC deck.

## The drop's kit-rules baseline, judged

The judge (`make vu-drop-judge-baseline`, three threads) on the drop's kit-rules baseline, with the drop as the
start:

    judge vu-drop-baseline: release fail
      density                      pass     0 window and whole-block violations on the routing layers
      timing                       fail     setup TNS 0.0000 ns against 0.0000 ns at the start (noise 0.0 ps); 0 new hold, 4 new slew, 0 new capacitance violations
      antenna                      pass     0 nets by check_antennas, 0 markers of the kit's deck (66 of its stricter copy, reported only)
      router_drc                   pass     0 router markers, 0 more than the start
      lvs                          pass     signoff lvs pass
      equivalence                  pass     48137 points proven, 0 unproven
      kit_drc                      pass     0 markers more than the start, in 0 rules

The kit's DRC deck with its extra rules gives 0 markers on the drop's start and on this baseline. The baseline's
setup WNS falls from +0.263 ns to +0.162 ns, and it adds 4 slew violations to the start's 2.

## Burnish on run V, judged

`make vu-judge` (five threads, beside other judges) on the second run, 4 h 26 min with the via probe (6,897 s),
its check (1,797 s) and the kit's DRC deck on the result (3,640 s; the start's came from the cache):

    judge vu: release pass
      density                      pass     0 window and whole-block violations on the routing layers
      timing                       pass     setup TNS 0.0000 ns against 0.0000 ns at the start (noise 0.0 ps); 0 new hold, 0 new slew, 0 new capacitance violations
      antenna                      pass     0 nets by check_antennas, 0 markers of the kit's deck (82 of its stricter copy, reported only)
      router_drc                   pass     0 router markers, 0 more than the start
      lvs                          pass     signoff lvs pass
      equivalence                  pass     47884 points proven, 0 unproven
      vias                         pass     188552 doubled of 202278 doubled or fittable (93.2%, at least 80%)
      kit_drc                      pass     0 markers more than the start, in 0 rules
      probe: 0 blocked only by start markers (start sessions 4, start markers 66); rate with those fittable 0.9321

Setup WNS falls from +0.208 ns to +0.028 ns with TNS 0. Of the 300 blocked verdicts drawn, 295 are confirmed by
both the kit's deck and the router's checker in a box and 5 by the box alone, and the 300 fittable verdicts pass
both.

## Burnish on load-store run 7, judged

`make lsu-judge` (five threads, beside other judges and a CI trial) on the run above, 2 h 39 min with the via probe
(5,458 s), its check (1,631 s) and the kit's DRC deck (2,411 s):

    judge lsu: release pass
      density                      pass     0 window and whole-block violations on the routing layers
      timing                       pass     setup TNS 0.0000 ns against 0.0000 ns at the start (noise 0.0 ps); 0 new hold, 0 new slew, 0 new capacitance violations
      antenna                      pass     0 nets by check_antennas, 0 markers of the kit's deck (0 of its stricter copy, reported only)
      router_drc                   pass     0 router markers, 0 more than the start
      signoff_routing_placement    pass     signoff routing pass, placement pass
      lvs                          pass     signoff lvs pass
      equivalence                  pass     36112 points proven, 0 unproven
      vias                         pass     151429 doubled of 162999 doubled or fittable (92.9%, at least 80%)
      kit_drc                      pass     0 markers more than the start, in 0 rules
      probe: 0 blocked only by start markers (start sessions 4, start markers 46); rate with those fittable 0.929

Setup WNS falls from +0.283 ns to +0.094 ns with TNS 0, and hold stays at +0.129 ns. The lowest 800 um window of
Metal1 to Metal5 is 31.43% (Metal1). Of the 300 blocked verdicts drawn, 296 are confirmed by both the kit's deck and
the router's checker in a box, 1 by the deck alone and 3 by the box alone, and the 300 fittable verdicts pass both.

## The drop's fifth run

The fourth run was made again on commit dcec467 (the slew path through inputs with a timing arc, and the same
engine) in `build/vu-drop/burnish5`. Round 1 fails on `_32915_` as before and writes the same feedback, and round 2
plans a change list and fill DEF identical to the fourth run's by SHA-256 (`302a45b6...` and `335650b5...`).
Round 2 passes with `_32915_` at -5.81 ps grounded, and the run ends in 1,926 s. Its `final.def` is identical to the
fourth run's, so the judge below stands for both:

    burnish: round 2: pass, 0 failed verdicts (plan 308.545 s, apply 111.126 s, verify 337.688 s)

## Burnish on the drop, judged

`make vu-drop-judge` (six threads, beside other judges and CI trials) on the fourth run, 2 h 48 min with the via
probe (7,218 s), its check (1,215 s) and the kit's DRC deck on the result (1,468 s; the start's came from the cache):

    judge vu-drop: release pass
      density                      pass     0 window and whole-block violations on the routing layers
      timing                       pass     setup TNS 0.0000 ns against 0.0000 ns at the start (noise 0.0 ps); 0 new hold, 0 new slew, 0 new capacitance violations
      antenna                      pass     0 nets by check_antennas, 0 markers of the kit's deck (66 of its stricter copy, reported only)
      router_drc                   pass     0 router markers, 0 more than the start
      signoff_routing_placement    pass     signoff routing pass, placement pass
      lvs                          pass     signoff lvs pass
      equivalence                  pass     48137 points proven, 0 unproven
      vias                         pass     190149 doubled of 203862 doubled or fittable (93.3%, at least 80%)
      kit_drc                      pass     0 markers more than the start, in 0 rules
      probe: 0 blocked only by start markers (start sessions 4, start markers 57); rate with those fittable 0.9327

Setup WNS falls from +0.263 ns to +0.226 ns with TNS 0, and the start's two slew violations stay the only ones.
Metal1 to Metal5 stand at 36.00% and the lowest window at 26.00% (Metal4 and Metal5). Of the 300 blocked verdicts
drawn, 293 are confirmed by both the kit's deck and the router's checker in a box, 2 by the deck alone and 5 by the
box alone, and the 300 fittable verdicts pass both.

## Not run or not finished

- No earlier layout of these blocks was reached by an ECO or a metal patch, so no such script is kept. The hook of
  run 6 that removed the rebuffer chains was never committed, and only its log line (`rebuffer chains: 71 cells
  removed`) and this record remain.
- The square block at release 1.0's sources was not rebuilt, and `make release` was not run.
- Run V's and run 7's Burnish were not run again after commits 52019b5 and 13003c8, which change only the feedback
  of a failed round; both passed round 1.
