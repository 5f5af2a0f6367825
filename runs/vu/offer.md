# Vector unit laid out again after the command-taking mend

The issue logic is cleared by `clear_n`, which follows a core reset two or three `clk_core` edges after it asserts.
Up to commit 9a74b29 it started the command on offer in those edges although `cmd_ready`, gated by `running`, was
already low, so a MOVI offered as the reset asserted wrote its register at the second edge, and after the reset a
READ returned data that no taken command had written. The random reset runs missed it, because the driver keeps an
untaken command on offer through the reset and the same MOVI is taken again after it. Commit 9a74b29 adds one flop,
`port_took`, which samples `cmd_valid && cmd_ready` at the edge that starts a command and gates the register file's
write enables, never its address (Vector unit, Clocks and resets).

The directed run `offer_reset` (Vector unit, Verification) offers a MOVI as the reset asserts and withdraws it in
the reset, in 96 trials over the assertion's phase and the withdrawal edge. On the RTL before the mend, at full size
and on the drop:

    ERROR at 10176.8 ns: op 4 of register 244 answered 00001d08, expected 6a79d155
    ERROR at 10278.3 ns: MOVI of 1d08 to register 244 mask 00011100, core reset at +0.003 ns, withdrawn after
      edge 0, read back lane 2 00001d08 for 6a79d155 lane 3 00001d08 for fd221d01 lane 4 00001d08 for e3733c67
    BENCH FAIL

On commit 39b743e `make vu-bench` passes every run: signoff's twelve at full size and on the drop, `offer_reset` at
both sizes, and the thirteen reduced runs. `write-drivers` passes with 69 flops in the fan-in of the full-size
block's 32 register-file control pins (68 before), none with an asynchronous reset or set or taking a reset as data.

The netlists of the vector unit and of its netlist drop change, so both were taken through the stock flow again
from synthesis, with the settings, periods and seeds of run W, as run X and drop X.

## Start

`make vu-place` and `make vu-drop-place` on commit 9a74b29, side by side with six cores each, then the start and both
baselines of each block on three cores each. Figures from `signoff run signoff/vu.toml -D size=square -D work=...
[-D drop=_drop] --only timing,antenna,routing,placement` and ORFS's final report:

| figure | run W | run X | drop W | drop X |
| --- | --- | --- | --- | --- |
| die | 1,326.49 um square | 1,326.285 um square | 1,326.49 um square | 1,326.49 um square |
| placed cells (without filler cells and register files) | 48,323 | 48,379 | 48,702 | 48,848 |
| utilization (cells and register files over the core) | 65.2% | 65.3% | 65.4% | 65.5% |
| setup WNS at the slow corner, TNS | +0.169 ns (2.4%), 0 | +0.096 ns (1.4%), 0 | +0.086 ns (1.2%), 0 | +0.102 ns (1.5%), 0 |
| hold WNS at the fast corner | +0.061 ns | +0.045 ns | +0.022 ns | +0.048 ns |
| slew, capacitance | 5 slew violations | 1 slew violation, `lane[2].unit.register_file/A_DIN[1]` 0.607 ns against 0.595 | 1 capacitance violation | 4 slew violations, worst `place16627/A` 0.823 ns against 0.8 |
| nets over an antenna ratio | 24 | 19 (worst net20598, 842.74 against 200) | 16 | 23 (worst net20408, 811.23) |
| router markers, routing, placement | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |

The square floorplan sizes its die from the synthesized area (967,080 um2), so run X's die is 0.2 um smaller a side
than run W's. The drop keeps run W's die and core. Both worst setup paths are register-file reads into a lane's
operand or element flop (`lane[2]`, `A_DOUT[8]` to `operand_b[8]`; drop `lane[3]`, `A_DOUT[29]` to `element[29]`).
Both starts meet the start rule. The slew violations are left by the flow and are not part of the rule; a violation
that Burnish or a baseline adds is new against them.

The picture `vu-square-placement.png` is ORFS's `final_placement.webp.png` of run X, reduced with `convert -resize
900x -colors 32 -strip`. The picture `vu-drop-placement.png` marks lane 3 of drop X in red
(`flow/placement_picture.py --mark 'lane\[3\].' --width 700`).

## Burnish

`make vu-burnish` and `make vu-drop-burnish` on commit 50b21c5 (engine of c133696), three verify jobs each, side by
side with each other, the baselines and their judges.

Drop X passes round 2. Round 1 failed verify on two nets that were over their slew limit at the start:

    net _28219_ fail slew slack -22.93 to -24.50 ps
    net _29304_ fail slew slack -19.64 to -20.26 ps
    burnish: round 2: pass, 0 failed verdicts (plan 348.521 s, apply 110.532 s, verify 360.507 s)
    burnish: finish: round 2 passes every check, outputs in .../vu-drop/burnish/out (2052.121 s)

Round 1's feedback gave `net_budget` to 20 nets on their slew paths, as the specification's rule for slew failures
has it. All 25 antenna violations, on 23 nets, are repaired (11 nets by diodes and 12 by jumpers), every layer
from Metal1 to Metal5 is at 36.00% and both TopMetal layers at 26.00%, with no window outside its limits, and 190,697
of 258,421 single-cut vias are doubled.

Run X passed no round:

    burnish: reroute of net16815, attempt 1: discard, the router moved clknet_5_13_0_clk_core_regs (clock)
    burnish: reroute of net16815, attempt 2: discard, net net16815 still breaks 1 antenna rules
    burnish: round 1: fail, 1 failed verdicts (plan 258.009 s, apply 101.987 s, verify 323.869 s)
    burnish: finish: no round passed; round 1 has the fewest failures (1), outputs in .../vu-square/burnish/out

net16815 reaches the input `_43587_/B2` through a Metal2 wire of 242 um, at a ratio of 200.35 against 200. The
engine tried a jumper only within 5 um of the vias and pins by which the net enters Metal2, which here meant next to
the gate, where every Metal3 bridge met another net's wire. The last diode candidate's stub was blocked by another
net's Metal2 (the report keeps only the last reason), and the reroute stage gave the net up, so the violation stayed
open. Commit 6c7ca45 lets the jumper also cut a wire
beside the via by which it leaves for the layer above, after all the entries of before (Burnish specification,
Antenna repair). Cut there, the wire loses a few microns on the gate's side. The engine tests `jumper_far_end` (8,
written from the specification by another hand) pass on it, and four of them fail on the engine before.

On run X's snapshot the new engine plans net16815's jumper beside its far Via2 (cut at y 718.555 to 718.775 um, Metal3
bridge 0.8 um long), and every other change is the same as before but for its number. It plans drop X's rounds 1 and
2 byte for byte, `changes.txt` and `fill.def` alike, so drop X's result stands for it, and load-store run 7's
round 1 too.

The second run on run X (commit 6c7ca45) passes round 1:

    burnish: round 1: pass, 0 failed verdicts (plan 291.365 s, apply 117.637 s, verify 371.275 s)
    burnish: finish: round 1 passes every check, outputs in .../vu-square/burnish/out (1165.725 s)

All 19 antenna violations are repaired (6 by diodes, 13 by jumpers), every layer from Metal1 to Metal5 is at 36.00%
and both TopMetal layers at 26.00%, with no window outside its limits, and 189,069 of 255,876 single-cut vias are
doubled.

## Coverage, mutants and gate-level runs

signoff's `coverage`, `mutants` and `gatesim` checks were run on run X (`signoff run signoff/vu.toml --only
coverage,mutants,gatesim -D size=square -D work=build/vu-square -j 2`) and on drop X (the same with `-D
work=build/vu-drop -D drop=_drop`), each with its own `--out`, beside the baselines' judges. All three pass on both:

| check | run X | drop X |
| --- | --- | --- |
| coverage | lines 252 of 252, branches 129 of 129 | lines 266 of 266, branches 136 of 136 |
| mutants, all modules | 29 of 30 caught (3 others proved equivalent) | 29 of 30 caught (3 others proved equivalent) |
| mutants, control logic | 18 of 20 caught (2 others proved equivalent) | 18 of 20 caught (2 others proved equivalent) |
| gatesim | 24 of 24 runs (12 on each netlist) pass from all four starts | 24 of 24 |
| seconds | 111, 411, 235 | 90, 405, 232 |

The three survivors are those of run W and drop W (`vu_link.sv:40`, `vu_link.sv:58` and `vu_mem_side.sv:40`). These
checks take the twelve runs of `design.json`, so `offer_reset`, which runs outside signoff, is in none of them.

## Judges

The baselines' judges ran from 14:36 beside the Burnish runs, and the Burnish judges from 15:03 (drop X, 8 threads)
and 15:32 (run X, 7 threads), beside a CI trial. From about 15:39 to 15:49 the machine ran out of memory, and the
kernel stopped six KLayout runs of the kit's DRC deck, in the three baseline judges then running it, and two
OpenROAD runs, one of them the signoff routing check of drop X's Burnish judge. The CI trial was stopped, and so was
the drop's kit-rules baseline judge, which was then run again whole. The other lost steps report "not measured" in
their judges and were run again in folders of their own. From 16:43 a script logged free memory every 20 s and would
have stopped the drop's signoff rerun below 3 GB; free memory stayed above 10 GB.

| judge | folder | steps |
| --- | --- | --- |
| run X, Burnish | `build/vu-square/judge` | every step, `release pass` |
| run X, kit-rules baseline | `build/vu-square/judge-baseline`, `judge-baseline-drc` | every step; the kit DRC deck again with `--only kit_drc` |
| run X, platform-rules baseline | `build/vu-square/judge-baseline-platform`, `judge-baseline-platform-drc` | the same |
| drop X, Burnish | `build/vu-drop/judge`, `judge-signoff` | every step; `--only signoff,timing,antenna,router,lvs` again |
| drop X, kit-rules baseline | `build/vu-drop/judge-baseline` | every step, run again from the start |
| drop X, platform-rules baseline | `build/vu-drop/judge-baseline-platform`, `judge-baseline-platform-drc` | every step; the kit DRC deck again with `--only kit_drc` |

The first judge of run X's first Burnish run, whose round 1 had left net16815 open, was stopped after 6 minutes,
when the second run was started.

Results, from the judge folders above (the kit DRC deck with its extra rules, 862 rules):

| figure | run X, Burnish | run X, kit-rules baseline | run X, platform-rules baseline | drop X, Burnish | drop X, kit-rules baseline | drop X, platform-rules baseline |
| --- | --- | --- | --- | --- | --- | --- |
| density | pass (lowest window 26.00%) | pass (lowest window 35.69%) | 23 violations (windows down to 17.38%) | pass (lowest window 26.00%) | pass (lowest window 35.65%) | 23 violations (windows down to 17.14%) |
| setup WNS, TNS (start +0.096 ns and +0.102 ns) | +0.086 ns, 0 | +0.052 ns, 0 | +0.076 ns, 0 | +0.096 ns, 0 | -0.030 ns, -0.030 ns | +0.027 ns, 0 |
| new hold, slew, capacitance violations | 0, 0, 0 | 0, 3, 0 | 0, 0, 0 | 0, 0, 0 | 0, 3, 0 | 0, 0, 0 |
| antennas (markers of the stricter deck, reported only) | 0 (50) | 0 (50) | 0 (50) | 0 (88) | 0 (80) | 0 (80) |
| router DRC, LVS, equivalence | pass, pass, 47,898 points | pass, pass, 47,898 | pass, pass, 47,898 | pass, pass, 48,385 | pass, pass, 48,385 | pass, pass, 48,385 |
| kit DRC deck | 0 on start and result | 0 on start and baseline | 0 on start and baseline | 0 on start and result | 0 on start and baseline | 0 on start and baseline |
| vias doubled | 189,069 of 202,825 doubled or fittable (93.2%) | 0 | 0 | 190,697 of 204,351 (93.3%) | 0 | 0 |

The kit-rules baseline of drop X loses 0.131 ns of setup slack and ends at -0.030 ns, as drop W's did, so the kit's
own fill breaks timing on the drop. Run X's kit-rules baseline adds 3 slew violations.

Run X's Burnish judge gives `release pass` in one run:

    vias  pass  189069 doubled of 202825 doubled or fittable (93.2%, at least 80%)
    probe: 13756 of 83384 left single are fittable; bar rate 0.9322, raw rate 0.694; 108 checks in 5275.3 s
    probe: 0 blocked only by start markers (start sessions 4, start markers 60); rate with those fittable 0.9322
    probe check: 300 blocked and 300 fittable verdicts drawn, 12 disagree

Of its 300 blocked verdicts, 288 are confirmed by both the kit's deck and the router's box, 4 by the deck alone and 8
by the box alone, and all 300 fittable verdicts pass both. Every bar of drop X's Burnish passes over its two judge
runs, though no one `judge.json` gives `release pass`. The rerun of its signoff steps gives router DRC, signoff
routing and placement and LVS pass and the same timing as the first. Its via probe:

    vias  pass  190697 doubled of 204351 doubled or fittable (93.3%, at least 80%)
    probe: 13654 of 84190 left single are fittable; bar rate 0.9332, raw rate 0.6937; 115 checks in 4604.5 s
    probe: 0 blocked only by start markers (start sessions 4, start markers 67); rate with those fittable 0.9332
    probe check: 300 blocked and 300 fittable verdicts drawn, 9 disagree

Of its 300 blocked verdicts, 291 are confirmed by both, 1 by the deck alone and 8 by the box alone, and all 300
fittable verdicts pass both.
