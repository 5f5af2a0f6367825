# Load-store unit through the stock flow

The load-store unit `lsu` is taken through the stock ORFS flow for ihp-sg13g2 at full size (the parameters'
defaults). The start and the baseline are defined as for the vector unit (`runs/vu/README.md`): the start runs every
repair step of the flow through detailed routing and filler cells, without post-route antenna repair and without
density fill, and the baseline routes a copy of the start's global route with antenna repair on and then fills.
The settings are the vector unit's where they apply (corners, fitted wire capacitance, tracks and layer
adjustments, tree, margins, ABC script and buffer removal). The block has no SRAM, so it has no macro placement,
halos, cut rows or macro grid.

| target | work folder | variant |
|---|---|---|
| `make lsu-start` | build/lsu | start |
| `make lsu-baseline-platform` | build/lsu | baseline, filled by the platform's fill rules |
| `make lsu-baseline` | build/lsu | baseline_kit, the same routing filled by the kit's fill rules |
| `make lsu` | build/lsu | all three, Burnish on the start and the judge of each |

The kit-rules baseline takes the vector unit's fill configuration (`tests/cases/vu/fill`), which is written from
the kit's fill rules alone and names no block. `LSU_WORK` moves the work folder and `LSU_CORES` sets the cores.
Neither is part of a stage's stamp. Runs 2 to 4 were made in build/lsu, build/lsu-3 and build/lsu-4.

## Freeze

Run 4 is the frozen start. Its RTL (`tests/cases/lsu/rtl`), SDC, flow settings and period file
(`tests/cases/lsu/flow`) and the vector unit's flow files that it reads are frozen from the commit that adds this
section, before Burnish ran on the block. The flow sets no seed. Global placement, resizing and routing repeat
exactly for the same inputs: `make lsu-start` on the files of commit 452d1b9 rebuilt run 4 in build/lsu, and its
`6_final.def` and `6_final.v` have the same SHA-256 as run 4's (`cba00939...` and `175057f6...`). The rebuild was
needed because only a comment of `config.mk` had changed since run 4, which changes the stage's stamp.

## Floorplan

The core is square and holds only standard cells. The 857 ports of the vector-unit side, `clk_vu` and `rst_vu_n`
included, are placed on the west edge, and the 181 ports of the memory side on the east edge.

ORFS sizes the core from the synthesized area with the ABC buffers still in it (403,385 um2). The flow then adds
more to this block than to the vector unit. In run 2 the cell area grew as follows.

| step | what was added or removed | cell area | over the core of run 2 |
|---|---|---|---|
| synthesis | | 403,385 um2 | 47.2% |
| floorplan | 3,214 ABC buffers removed, 4,213 tie cells added | 407,400 um2 | 47.7% |
| placement and resizing | 1,036 port buffers, 4,358 buffers for 600 nets over the fanout limit of 8 and 516 slew violations | 448,952 um2 | 52.6% |
| clock tree | | 497,586 um2 | 58.3% |
| repair after the tree and at global route | 1,757 hold buffers, 17 other buffers | 531,158 um2 | 62.2% |

The tie cells hold the reset pins of the 4,213 flops that have no reset (queue and FIFO storage). The fanout
buffers serve the queues' select and enable nets.

The routed cells are 1.317 times the synthesized area. Run 1 used CORE_UTILIZATION 58, which was already at 76%
after the clock tree, so run 2 on uses 47. That ends at 62.2%, and 49 would give about 64.5%. The change was not
made, so that runs 2 to 4 compare periods on one floorplan.

| | runs 2 to 4 |
|---|---|
| CORE_UTILIZATION, aspect ratio | 47%, 1 |
| die | 961.4 x 961.4 um |
| core | 925.9 x 922.3 um |

The kit's density deck steps 800 um windows by 400 um from the die's lower left and adds backup windows that end
on the top and right edges. The die is 961.4 um on each side, so four windows would lie wholly inside it, with their
lower left corners at (0, 0), (161.4, 0), (0, 161.4) and (161.4, 161.4) um. The deck forms no window for a stepped
pass of one window in both axes (`doc/judge.rst`, Windows), so the one at (0, 0) is not judged, and its run on the
baseline reports `Density windows Metal2: 3 of 800.0 um` for every layer. Each window covers 69% of the die, and
all three share its middle 638.6 um square.

## Clock periods

The start rule is the vector unit's: the worst slow-corner setup slack, as sign-off times it, must lie between 0
and 3% of the `clk_vu` period, with TNS zero and hold clean. `clk_mem` stays at 5.7 ns, the vector unit's memory
period. Its worst paths start at `mem_rsp_tag` and `mem_req_ready` and keep 0.3 to 0.4 ns.

On `clk_vu` every run is bound by the same path: `vu_req_indexed` through the operand select and the 32-bit lane address
adder of `lsu_address` to the address words of the load and store queues. ABC's area script maps the adder as a
carry chain of about 30 alternating nand2 and nand3 gates. At 5.7 ns and after placement:

    Startpoint: vu_req_indexed (input port clocked by clk_vu)
    Endpoint: load_queue.word[12][25]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_vu)
        1.71    1.71 ^ input external delay
        ...     6.39 ^ _26103_/Y (sg13g2_nand2_1)       end of the carry chain
        ...     7.93 v load_queue.word[12][25]$_DFFE_PP_/D
                5.27   data required time
               -2.67   slack (VIOLATED)

The path starts at an input port, whose budget is 30% of the period, so each 0.1 ns of period gives it only 70 ps.
From sign-off's +0.497 ns at 9.4 ns (run 2), a slack of +0.13 ns, the middle of the rule's window, needs
9.4 - (0.497 - 0.13) / 0.7 = 8.88 ns, so run 4 uses 8.9 ns.

The specification's target for `clk_vu` is 5.7 ns, the vector unit's memory clock, and signoff's `sdc` check fails
every run above it:

    fail target/clk_vu: 9.4 ns (at most 5.7), the shortest period of any mode, against the design's target_ns

The block therefore cannot run on the vector unit's memory clock as written. ABC's delay script does not change
this. A synthesis of the same RTL with ABC_AREA 0 at 5.7 ns, timed without wires, moved the worst `clk_vu` arrival
from 6.19 ns to 5.87 ns, still 0.59 ns short, for 4.4% more cell area. A faster adder or a register between the
port and the adder would have to come from the RTL.

## Runs

| run | periods (clk_vu, clk_mem) | CORE_UTILIZATION | end | worst setup slack (slow corner) |
|---|---|---|---|---|
| 1 | 5.7, 5.7 | 58 | stopped in post-tree repair | -2.41 ns, 3,664 endpoints failing (flow's estimate) |
| 2 | 9.4, 5.7 | 47 | routed | +0.406 ns (sign-off) |
| 3 | 8.7, 5.7 | 47 | stopped at global route | -0.025 ns after post-tree repair (flow's estimate) |
| 4 | 8.9, 5.7 | 47 | routed | +0.211 ns (sign-off), meets the rule |

**Run 1** took the vector unit's utilization, and the design area after the tree was already 525,726 um2 (76% of
the core) before setup repair. Repair stalled at -2.41 ns on the adder path above, and the run was stopped.

**Run 2** set the period from run 1's path (6.2 ns of logic after the 30% input budget) and left room for repair.
The flow's own final report gave +0.62 ns on `clk_vu` and +0.48 ns on `clk_mem`. Sign-off read 0.12 ns less on
`clk_vu`, so the start lies 4.3% of the period above zero, outside the rule.

**Run 3** took 8.7 ns from the flow's own slack before sign-off had timed run 2. Sign-off's figure predicts
+0.007 ns at 8.7 ns, too close to zero, so run 3 was stopped at global route and replaced by run 4.

### Run 2

`signoff run signoff/lsu.toml -D periods=build/lsu/periods.tcl --only timing,antenna,routing,placement
--out build/signoff-lsu-2`, with that periods file a copy at 9.4 ns:

    pass setup/func/slow_1p08V_125C: 0.4064 ns (at least 0), mem_rsp_tag[0] to response_fifo.storage[2][25]$_DFFE_PP_/D
    clk_vu group: 0.4966 ns, vu_req_indexed to load_queue.word[26][27]$_DFFE_PP_/D
    fail nets: 2 nets break an antenna rule: net15056 on Metal4 at place15052/A (ratio 201.42, at most 200.00),
      net17571 on Metal4 at place17571/A (ratio 264.72, at most 200.00)

### Run 4, the start

`signoff run signoff/lsu.toml -D work=build/lsu-4 --only timing,antenna,routing,placement
--out build/signoff-lsu-4` gave:

    pass setup/func/slow_1p08V_125C: 0.21073 ns (at least 0), vu_req_indexed to store_queue.word[2][27]$_DFFE_PP_/D
    clk_mem group: 0.3165 ns, mem_req_ready to mem_side.owner[7][3]$_DFFE_PP_/D
    pass hold/func/fast_1p32V_m40C: 0.11301 ns (at least 0), mem_rsp_data[58] to response_fifo.storage[0][58]$_DFFE_PP_/D
    fail nets: 1 nets break an antenna rule: net15490 on Metal3 at place15487/A (ratio 293.29, at most 200.00)

Its worst setup slack is 2.4% of 8.9 ns and its TNS is zero, so run 4 meets the start rule. The repair at global
route took 715 s against run 2's 252 s, since it started from -0.23 ns (TNS -31.1 ns) where run 2 started from
-0.09 ns. The antenna net is left to the finishing tool, as the start must leave it.

| figure | run 2 (9.4 ns) | run 4 (8.9 ns) |
|---|---|---|
| placed cells, cell area | 35,211, 531,158 um2 | 35,375, 536,075 um2 |
| utilization (cells over the core) | 62.2% | 62.8% |
| setup WNS, TNS at the slow corner | +0.406 ns (`clk_mem`), 0 | +0.211 ns (`clk_vu`), 0 |
| worst `clk_vu`, `clk_mem` setup slack | +0.497 ns, +0.406 ns | +0.211 ns, +0.317 ns |
| setup WNS at the fast corner | +2.453 ns | +2.404 ns |
| hold WNS at the fast corner, slow corner | +0.115 ns, +0.389 ns | +0.113 ns, +0.395 ns |
| slew, capacitance, fanout | pass (10 of 10 items) | pass (10 of 10 items) |
| nets over an antenna ratio (signoff) | 2 (worst net17571 on Metal4, 264.72 against 200) | 1 (net15490 on Metal3, 293.29 against 200) |
| router DRC markers | 0 | 0 |
| routing, placement, parasitics (signoff) | pass | pass |
| signal vias Via1, Via2, Via3, Via4 (single-cut) | 100,111, 86,623, 14,378, 3,852 | 100,545, 86,771, 14,592, 3,696 |
| clock vias Via1 to Via4 | 7,257, 6,611, 530, 78 | 7,194, 6,528, 578, 98 |
| density windows judged by the kit's deck | 3 | 3 |

The picture `lsu-placement.png` is ORFS's `final_placement.webp.png` of run 4, reduced with `convert -resize 700x
-colors 16 -strip`. The placer packs the cells to the placement density of 0.65 and leaves the north-west,
north-east and south-east corners of the core nearly empty, which every density window contains.

Setup figures are for the slow corner and hold figures for the fast one, as sign-off extracts and derates them.
Cells are the placed cells without filler cells. Vias are the router's vias from `openroad -python -exit
flow/count_vias.py` on `6_final.odb`, by cut layer, and none is multi-cut. Router DRC is the count in
`5_route_drc.rpt`.

### Run 4 by the kit's decks

The judge of commit 1baef38 with the start given as the result (`make lsu-judge-start`, two threads) measured the
start with the kit's decks, and `signoff run signoff/lsu.toml -D work=build/lsu --only lvs` passed its 8 items of
LVS in 226 s. The kit's DRC deck with its extra rules (862 rules, density left to the density deck) found 0
markers, and the kit's antenna deck 0. Its stricter copy, reported only, marks 10 (Ant.b on Metal3 to TopMetal2).

| layer | density | lowest window | windows under the floor (of 3) |
|---|---|---|---|
| Metal1 | 28.25% | 29.88% | 0 |
| Metal2 | 9.29% | 9.84% | 3 |
| Metal3 | 11.87% | 12.31% | 3 |
| Metal4 | 5.46% | 5.87% | 3 |
| Metal5 | 4.26% | 3.90% | 3 |
| TopMetal1 | 7.74% | 6.99% | no window rule |
| TopMetal2 | 7.77% | 7.01% | no window rule |

The floors are 35% for Metal1 to Metal5 and 25% for the top metals over the whole block, and 25% in every window.

## Baselines

Both baselines route a copy of run 4's global route with post-route antenna repair on. `make lsu-baseline-platform`
fills it with the platform's fill rules and `make lsu-baseline` fills the same routing again with the kit's fill
rules. The router repaired the one antenna net with one diode and left 0 DRC markers. The judge of commit 1baef38
(`make lsu-judge-baseline` and `make lsu-judge-baseline-platform`, three threads each) judged both against run 4.

The kit-rules baseline leaves Metal1 at 34.21%, under the 35% floor (`M1.j`), and meets every other density rule.
Its fill costs 0.170 ns of setup slack once the fill is grounded, since OpenRCX does not extract unconnected fill:

    start                setup WNS 0.210734 TNS 0.0  hold WNS 0.113009 TNS 0.0  slew 0 cap 0 fanout 1
    final_grounded_fill  setup WNS 0.041324 TNS 0.0  hold WNS 0.139219 TNS 0.0  slew 0 cap 0 fanout 1

Its TNS stays zero and no hold, slew or capacitance violation is new, so the timing bar passes. The kit's DRC deck
with its extra rules finds 0 markers on it (2,731 s), LVS passes and 35,000 points are proven equal to the start.
The baselines' routing took 1,359 s on three cores beside other runs, the platform's fill 9 s and the kit-rules
fill 15 s.

## Burnish, first run

Burnish of commit 5f0c6fb, unchanged, ran once on the frozen start (`make lsu-burnish`, three verify jobs) after
the freeze. No round passed, so it kept round 1, the round with the fewest failures:

    burnish: round 1: fail, 2 failed verdicts (plan 87.438 s, apply 85.607 s, verify 302.35 s)
    burnish: round 2: fail, 2 failed verdicts (plan 87.357 s, apply 90.478 s, verify 220.52 s)
    burnish: round 3: fail, 2 failed verdicts (plan 76.916 s, apply 101.588 s, verify 277.65 s)
    burnish: finish: no round passed; round 1 has the fewest failures (2), outputs in .../build/lsu/burnish/out (1499.182 s)

Every round failed on Metal2 alone, which the kit's deck measured at 34.83% against the 35% floor. The plan had
already said so:

    Metal2        10.23    34.83   35.0   60.0    23380
      layer Metal2 left outside limits: fillable area exhausted: every shape that fits the keep-outs and fill rules adds 24.59%

The engine refused no Metal2 fill shape for timing (`fill_refused_by_timing` 0), so the shortfall lies in the
fill geometry, the keep-outs and the engine's copy of the fill rules. The kit-rules baseline, with the kit's fill
rules in `density_fill`, reached 35.94% on the same layer. The clock-net keep-out takes the difference (see
Metal2 fill). Round 1's feedback raised Metal2's target to 37%, which an exhausted layer cannot meet, so rounds 2 and 3
planned exactly what round 1 had (the same digest, `bdc51da4...`) and took another 854 s. The log counts 2 failed
verdicts where `verdict.txt` lists 1 failure, because it also counted verify's closing verdict line. Both were
mended after this run: the count is now read from that line, and a round whose plan equals an earlier round's ends
the run unapplied.

Every other verdict of round 1 passed: no setup or hold violation at either corner, the one antenna net repaired by a
jumper (0 left against 1), no new router marker, no net newly unannotated, every other layer at 36.00% (26.01%
on the top metals) and every window above its floor. The plan doubled 149,220 of the 205,604 single-cut signal
vias (Via1 53,781, Via2 78,302, Via3 13,499, Via4 3,638) and left 14,398 clock vias single.

### Judged

The judge of commit 1baef38 (`make lsu-judge`, four threads, with the via probe and its check) judged the kept
round against run 4. Every bar passes but density:

    density                      fail     1 window and whole-block violations on the routing layers
    timing                       pass     setup TNS 0.0000 ns against 0.0000 ns at the start (noise 0.0 ps); 0 new hold, 0 new slew, 0 new capacitance violations
    antenna                      pass     0 nets by check_antennas, 0 markers of the kit's deck (0 of its stricter copy, reported only)
    router_drc                   pass     0 router markers, 0 more than the start
    signoff_routing_placement    pass     signoff routing pass, placement pass
    lvs                          pass     signoff lvs pass
    equivalence                  pass     35000 points proven, 0 unproven
    vias                         pass     149220 doubled of 160608 doubled or fittable (92.9%, at least 80%)
    kit_drc                      pass     0 markers more than the start, in 0 rules

The one density violation is Metal2's whole-block floor (`M2.j`). Every window of Metal1 to Metal5 is at 26.36% or
more. The setup TNS stays zero, but the worst setup slack falls from +0.211 ns to +0.043 ns once fill is
extracted or grounded, about as much as with the kit-rules baseline's fill (+0.041 ns). The plan had predicted a
worst delay change of 375 ps on a net and cut back 25 nets. The probe found 11,388 of the 70,782 vias left single
fittable, with the cut-enclosure check, and its check of 300 blocked and 300 fittable verdicts found no
disagreement with the kit's main deck or the router's checker in a box. The judge took 2 h 43 min of wall time beside
other runs, the via probe alone 6,471 s.

The start, both baselines and the first Burnish run side by side (`flow/side_by_side.py`, densities by the kit's
deck with the lowest of the three windows in brackets, setup and hold by the worse of the plain and the
grounded-fill extraction):

| figure | start | kit-rules baseline | platform-rules baseline | Burnish, first run |
| --- | --- | --- | --- | --- |
| Metal1 density (lowest window) | 28.25% (29.88%) | 34.21% (35.15%) | 28.25% (29.88%) | 36.00% (30.70%) |
| Metal2 density (lowest window) | 9.29% (9.84%) | 35.94% (33.82%) | 14.89% (13.66%) | 34.83% (29.98%) |
| Metal3 density (lowest window) | 11.87% (12.31%) | 40.20% (38.43%) | 18.08% (17.14%) | 36.00% (31.66%) |
| Metal4 density (lowest window) | 5.46% (5.87%) | 37.87% (34.18%) | 21.30% (19.40%) | 36.00% (29.29%) |
| Metal5 density (lowest window) | 4.26% (3.90%) | 44.51% (43.91%) | 26.71% (25.50%) | 36.00% (26.36%) |
| TopMetal1 density (lowest window) | 7.74% (6.99%) | 44.99% (45.47%) | 35.77% (35.80%) | 26.01% (19.38%) |
| TopMetal2 density (lowest window) | 7.77% (7.01%) | 45.02% (45.40%) | 35.80% (35.90%) | 26.01% (18.95%) |
| setup WNS, TNS (ns) | +0.211, 0.000 | +0.041, 0.000 | +0.169, 0.000 | +0.043, 0.000 |
| hold WNS (ns) | +0.113 | +0.113 | +0.113 | +0.113 |
| new hold, slew, capacitance violations |  | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| antenna nets (check_antennas) | 1 | 0 | 0 | 0 |
| kit antenna deck markers | 0 | 0 | 0 | 0 |
| multi-cut signal vias | 0 | 0 | 0 | 149220 |
| kit DRC deck markers | 0 | 0 | 0 | 0 |

### Metal2 fill

The engine copies the kit's Metal2 fill rules, and its shapes pack the free area better than `density_fill` does.
The difference to the kit-rules baseline comes from the clock-net keep-out of the specification's fill keep-outs
(3 um around clock shapes on Metal2 and 1.5 um around those on Metal1 and Metal3), which `fill.json` does not have.
The block's clock tree reaches its 4,386 flops through 40.7 mm of Metal2 clock wire in 10,943 shapes, with 7,194
Via1 and 6,528 Via2 clock vias, so this keep-out covers much of the core.

| rule or keep-out on Metal2 | kit | `fill.json` | engine |
| --- | --- | --- | --- |
| fill width (MFil.a1, MFil.a2) | 1.00 to 5.00 um | 12 fixed shapes from 5 x 5 to 1 x 1 um | any rectangle from 1 to 5 um on a 10 nm grid |
| fill to fill (MFil.b) | 0.42 um | 0.42 um | 0.42 um |
| fill to Metal2 (MFil.c) | 0.42 um | 0.42 um | 0.42 um, also to the plan's doubled vias |
| clock nets | MFil.c only | MFil.c only | 3 um on Metal2, 1.5 um from Metal1 and Metal3 |
| block pins | MFil.c only | MFil.c only | 2 um, but the block has no pin on Metal2 |
| cells | MFil.c only | MFil.c only | the footprint of a master with Metal2, which no placed cell has |

The shares below were measured on the start's routing with the plan's via swaps applied, in percent of the die
(924,338 um2). Each keep-out was left out, one at a time, of a copy of the engine with switches for the purpose,
kept outside the repository, and the capacity is the area of every Metal2 fill shape that the engine could then
place. The base case repeats the plan (23,380 shapes, 24.59%). The stock fill is that of the kit-rules baseline,
checked shape by shape against the same keep-outs. Because keep-outs overlap, a stock shape can lie in several of
them.

| keep-out | free area only it takes | stock fill inside it | stock fill only inside it | engine fill without it |
| --- | --- | --- | --- | --- |
| Metal2 of the start, grown by 0.42 um | 13.23% | 0.00% | 0.00% | |
| clock, 3 um on Metal2 | 9.11% | 8.82% | 4.79% | 30.52% |
| clock, 1.5 um from Metal1 and Metal3 | 1.57% | 4.73% | 0.79% | 25.49% |
| both clock keep-outs | 18.78% | | | 37.06% |
| new metal of the doubled vias, grown by 0.42 um | 1.57% | 0.43% | 0.24% | 25.69% |
| all of them, as planned | 34.21% left free | 9.87% | | 24.59% |

Of the stock fill's 26.65%, only 16.78% lies where the engine may place fill. In a sample of 200 stock shapes that
only the 3 um keep-out forbids, the gap to the nearest clock shape ranged from 0.42 um to 2.94 um (median 1.96 um).
For example, the 1 x 2 um stock shape at (367.72, 874.585) um lies 2.70 um from a Metal2 wire of
`clknet_leaf_197_clk_vu`. Only 12,045 of the 45,148 stock shapes touch none of the engine's keep-outs. The two
clock keep-outs cover much the same ground. Leaving out the one on Metal2 gains 5.93 points, the one from Metal1 and
Metal3 0.90 points, and both together 12.47 points. The lines that decided it, from the instrumented engine and the
area check:

    probe free span  existing 10.235% candidates 23380 area 227324 um2 24.593% (17 s)
    probe noclock,free span  existing 10.235% candidates 39135 area 342552 um2 37.059% (22 s)
    group clock_own: area 38.2524% (353582 um2), free area it alone removes 9.1059% (84169 um2),
      stock fill inside 8.8176% (81505 um2), stock fill inside it alone 4.7919% (44294 um2)
    stock fill total 26.6507% (246342 um2) inside free 16.7824% (155126 um2)

Shape choice is not the cause. Free area at least 1 um wide covers 30.40% of the die under the engine's
keep-outs, and the engine fills 81% of it. Without the clock keep-outs it covers 46.64%, and the stock fill uses
only 57% of that. The two fills by shape class:

| shape class | kit-rules baseline | Burnish |
| --- | --- | --- |
| 5 x 5 um | 8.04% | 11.67% |
| long side 5 um, short side 2 to 5 um | 8.00% | 4.07% |
| long side 5 um, short side 1 to 2 um | 3.93% | 1.19% |
| long side under 5 um, short side 2 to 5 um | 1.07% | 3.26% |
| long side under 5 um, short side 1 to 2 um | 5.61% | 4.40% |
| all (shapes) | 26.65% (45,148) | 24.59% (23,380) |

A 10 nm fill grid was not a cause (1 nm gave 24.63%), and neither were the packing gutters (packing squares twice
as wide gave 24.72%).

A smaller clock keep-out would clear the floor. The engine's capacity with the margin on Metal2 changed, and half
of it on Metal1 and Metal3:

| clock keep-out on Metal2 | engine fill | Metal2 density |
| --- | --- | --- |
| 3 um, as run | 24.59% | 34.83% |
| 2 um | 28.31% | 38.55% |
| 1.5 um | 30.45% | 40.69% |
| 1 um | 32.79% | 43.03% |
| none | 37.06% | 47.29% |

The plan's `before` column (10.23%) is not the start. It is counted after the plan's own via swaps, which add
8,718 um2 (0.94 points) of Via1 and Via2 metal on Metal2. The snapshot's Metal2 wires, vias and special wires give
85,892 um2 (9.29%), which matches the start's GDS with no area left over on either side, and the result's GDS holds
10.235% of drawn Metal2, the plan's figure. The engine's density model is therefore exact on this layer, but the
column name misleads. The doubled vias cost 1.09 points of fill capacity and add 0.94 points of metal. Without
them the start's 9.29% and 25.69% of fill would reach 34.98%, still under the floor.

The following were not checked. The stock fill lies on the baseline's own detailed route, not the start's, but
its drawn Metal2 (9.293%) matches the start's and only 2 um2 of it lies within 0.42 um of the start's Metal2. The
capacities are upper bounds. They were not passed through the engine's density solver, the timing budgets, its
rule checker or the kit's deck, and the timing cost of a smaller clock keep-out, skew included, was not
estimated. Keep-outs were grown as squares, where MFil.c is measured in Euclidean distance. M2Fil.d (1.00 um to
TRANS) is applied by neither fill and was not checked. The density windows (lowest Metal2 window 29.98%) and the
other layers were not analysed.

## Burnish, second run

The first run's cause, the 3 um clock-net keep-out on Metal2, led to the clock band (specification, Clock band,
and design review rows C1 to C3). A layer that cannot reach a planned floor outside the clock keep-out may then
take fill down to the `dont_touch` margin (2 um on the clock's layer, 1 um above and below), as a tier dearer than
every other, so the linear program takes only what the rest of the layer cannot give. The start, its snapshot
and every setting are those of the first run. Burnish of commit c2d9952 ran with `make lsu-burnish` (three verify
jobs, beside the via probe of the vector unit's release on eight threads), and round 1 passed:

    burnish: round 1: pass, 0 failed verdicts (plan 93.456 s, apply 80.596 s, verify 251.248 s)
    burnish: finish: round 1 passes every check, outputs in .../build/lsu/burnish/out (594.153 s)

    layer        before    edits    after    min    max   shapes   band
    Metal2         9.29    10.23    36.00   35.0   60.0    27369   1.17

The band opened on Metal2 alone and gave it 1.17% of the die, in 3,989 shapes. Every other layer opened no band.
Commit c3e344d, which also opens the band when budgets refuse shapes, plans byte for byte the same
`changes.txt` and `fill.def` from this snapshot, as it does for the square vector unit's release. The report's
`before` column now gives the input block (9.29% on Metal2, the kit deck's figure), and the log's count of failed
verdicts is verify's own.

The judge of commit 2a5c7cd, whose judge equals that of commit 9037119 (`make lsu-judge`, seven threads, with the
via probe and its check, 1 h 27 min beside the release's probe and a CI trial), passed every bar:

    judge lsu: release pass
    density                      pass     0 window and whole-block violations on the routing layers
    timing                       pass     setup TNS 0.0000 ns against 0.0000 ns at the start (noise 0.0 ps); 0 new hold, 0 new slew, 0 new capacitance violations
    antenna                      pass     0 nets by check_antennas, 0 markers of the kit's deck (0 of its stricter copy, reported only)
    vias                         pass     149220 doubled of 160608 doubled or fittable (92.9%, at least 80%)
    kit_drc                      pass     0 markers more than the start, in 0 rules

| figure | start | kit-rules baseline | Burnish, first run | Burnish, second run |
| --- | --- | --- | --- | --- |
| Metal1 density (lowest window) | 28.25% (29.88%) | 34.21% (35.15%) | 36.00% (30.70%) | 36.00% (30.70%) |
| Metal2 density (lowest window) | 9.29% (9.84%) | 35.94% (33.82%) | 34.83% (29.98%) | 36.00% (31.30%) |
| Metal3 density (lowest window) | 11.87% (12.31%) | 40.20% (38.43%) | 36.00% (31.66%) | 36.00% (31.66%) |
| Metal4 density (lowest window) | 5.46% (5.87%) | 37.87% (34.18%) | 36.00% (29.29%) | 36.00% (29.29%) |
| Metal5 density (lowest window) | 4.26% (3.90%) | 44.51% (43.91%) | 36.00% (26.36%) | 36.00% (26.34%) |
| TopMetal1, TopMetal2 density | 7.74%, 7.77% | 44.99%, 45.02% | 26.01%, 26.01% | 26.01%, 26.00% |
| setup WNS, TNS (ns) | +0.211, 0.000 | +0.041, 0.000 | +0.043, 0.000 | +0.043, 0.000 |
| hold WNS (ns) | +0.113 | +0.113 | +0.113 | +0.113 |
| new hold, slew, capacitance violations | | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| antenna nets, kit deck markers | 1, 0 | 0, 0 | 0, 0 | 0, 0 |
| multi-cut signal vias | 0 | 0 | 149,220 | 149,220 |
| kit DRC deck markers | 0 | 0 | 0 | 0 |

The lowest windows are the judge's figures from the kit's deck. The setup WNS is the worse of the plain and the
grounded-fill extraction, +0.042551 ns in both, and the hold WNS of the grounded copy is +0.124 ns. The via
figure equals the first run's, because the band adds fill only. The probe took 3,681 s and its check of 300
blocked and 300 fittable verdicts found no disagreement. The band's effect on hold at the capture flops is not
budgeted by the engine (row C2), and no figure here isolates it. Only the judge's timing, with propagated clocks,
covers it.

## Burnish, third run

Design review row C2 found that band fill beside a clock net was charged against setup only, while it delays the
capture clock of every flop below the net. The snapshot now gives every clock sink a `clock_path` record, with the
worst fast-corner hold of the paths that it captures and the worst slow-corner setup of the paths that it launches,
and each clock net gets a capture-hold budget (specification, Timing budget). Verify judges every clock net by the
capture hold of its sinks and writes feedback for the net. The third run is that change on the frozen start, on a
machine where run 4 was rebuilt from the freeze with the same `6_final.def` and `6_final.v` (SHA-256
cba009396a0dd1ed... and 175057f6204a13ee...). Burnish with the engine and Tcl layer of commit 9d97623 ran with `make
lsu-burnish` (three verify jobs, beside other runs), and round 1 passed:

    burnish: round 1: pass, 0 failed verdicts (plan 87.6 s, apply 78.461 s, verify 240.241 s)
    burnish: finish: round 1 passes every check, outputs in .../build/lsu/burnish/out (562.217 s)

The export wrote 8,770 `clock_path` records. The least capture hold of any sink is 115.34 ps
(`response_fifo.storage[0][58]`), so no capture-hold budget is small here. Planned again from the same snapshot
with those records left out, the engine gives the same `changes.txt`, 100,138 fill shapes against 100,373, and one
more net cut back (`_07117_`), so the records moved fill on the clock nets' sides without changing any layer's
density or the band's 1.17% on Metal2. Verify's clock verdicts passed for all 938 clock nets.

The judge of commit 00114e9 (`make lsu-judge`, four threads, with the via probe and its check, beside other runs)
passed every bar:

    judge lsu: release pass
    timing                       pass     setup TNS 0.0000 ns against 0.0000 ns at the start (noise 0.0 ps); 0 new hold, 0 new slew, 0 new capacitance violations
    vias                         pass     149220 doubled of 160608 doubled or fittable (92.9%, at least 80%)
    probe: 0 blocked only by start markers (start sessions 4, start markers 60); rate with those fittable 0.9291
    probe check: 300 blocked and 300 fittable verdicts drawn, 0 disagree

| figure | Burnish, second run | Burnish, third run |
| --- | --- | --- |
| Metal1 to Metal5, TopMetal1 and TopMetal2 | 36.00% each, 26.01%, 26.00% | 36.00% each, 26.01%, 26.01% |
| lowest window, Metal1 to Metal5 | 30.70, 31.30, 31.66, 29.29, 26.34% | 30.70, 31.30, 31.60, 29.29, 26.34% |
| setup WNS, TNS (ns) | +0.043, 0.000 | +0.050, 0.000 |
| hold WNS (ns), plain and grounded fill | +0.113, +0.124 | +0.113, +0.124 |
| new hold, slew, capacitance violations | 0, 0, 0 | 0, 0, 0 |
| antenna nets, kit deck markers | 0, 0 | 0, 0 |
| multi-cut signal vias, via bar | 149,220, 92.9% | 149,220, 92.9% |
| kit DRC deck markers more than the start | 0 | 0 |
| router DRC, LVS, equivalence | pass, pass, 35,000 points | pass, pass, 35,000 points |

The probe took 5,513 s and its check 1,125 s. The engine of commit 9660f24 also keeps via swaps within the antenna
limits (specification, Via doubling). Its plan of this snapshot with a `grid` record added, made without verify, refuses 5 swaps on
`vu_req_addr[28]` and one Via3 behind them, and moves or drops three fill shapes. That plan was not applied or
judged.

## Run times

Seconds of wall time by stage from the ORFS logs, on three cores beside other runs.

| stages | run 2 | run 4 |
|---|---|---|
| synthesis | 17 | 18 |
| floorplan | 21 | 22 |
| placement and resizing | 202 | 273 |
| clock tree and repair | 96 | 78 |
| global route, repair, antennas | 252 | 715 |
| detailed route | 866 | 902 |
| filler cells | 4 | 3 |
| final report and GDS | 92 | 95 |
| total | 1,549 | 2,107 |

## Open points

- `clk_vu` at 5.7 ns, the specification's target, is out of reach with this RTL (see Clock periods).
- The utilization ends at 62.2% (run 2) and 62.8% (run 4), under the 65% aimed at (see Floorplan).
- Burnish's first run passes no round, on Metal2's density alone (see Burnish, first run). Nothing in Burnish was
  changed for it. The second run, with the clock band, passes every bar (see Burnish, second run).
- Not run on the routed block: signoff's crossings check. The early
  sign-off run (`--early`, `build/signoff-lsu-early`) passed `sdc`, `constrained` and `exceptions` on the floorplan
  of run 1. On that of run 4 it passes `constrained` and `exceptions`, and `sdc` fails only on the `clk_vu` target
  of 5.7 ns.
