# Vector unit laid out again after the issue logic's clear

Commit 4e907ed clears the issue sequencer, its tags and the register-file controls from a copy of the core reset
that is synchronized on assertion as well (Vector unit, Clocks and resets), and a LOAD writes each beat in the cycle
after it reached the head of the load FIFO. Before it, a core reset that asserted just before an edge could reach
the register file's enable and address flops by four paths of different delay and write a register that the reset
keeps. The netlists of the vector unit and of its netlist drop change, so both were taken through the stock flow
again from synthesis, with the settings and seeds of run V, and judged by the start rule. Commit 9a74b29 later
changed the issue logic again, and both blocks were laid out once more as run X and drop X (`offer.md`).

The check of the synthesized netlist in `write-drivers` (the flops that drive `A_MEN`, `A_WEN`, `A_REN` and
`A_ADDR`, and those one stage behind them, must have no asynchronous reset and take no unsynchronized reset as
data) failed on commit c670c5d, before the mend:

    vu-full: lane[0].unit.register_file/A_MEN, driving, takes reset core_reset_n as data: sram_enable
    vu-full: lane[0].unit.register_file/A_ADDR, one stage behind, asynchronous reset or set: issue.issued[2:0]
      issue.opcode[3:0] issue.received[2:0] issue.register_a[7:0] issue.register_d[7:0] issue.state[2:0] ...
      link.core_request ... load_fifo.read_gray[2:0] load_fifo.write_gray_at_read[2:0] value[7:0]
    vu-full: 8 SRAMs, 78 flops and memories in the fan-in of 32 control pins, 70 with an asynchronous reset or set
      or taking a reset as data

and passes after it:

    vu-full: 8 SRAMs, 68 flops and memories in the fan-in of 32 control pins, 0 with an asynchronous reset or set
      or taking a reset as data

The reduced block and the drop give the same outcome (56 of 64 and 70 of 78 flops before, none after). The
first rule of the suite passes on both commits. `make vu-bench` passes its 36 runs on the mended RTL, among them
`reset_overlap` and `link_down` at full size, on the drop and reduced.

## Start

The mended RTL synthesizes to 967,392 um2 at 7.2 ns, so the square floorplan's die grows from 1,323.455 um to
1,326.49 um a side, core (17.76, 18.9) to (1308.96, 1307.88) um. Commit 06c18f9 gives the drop that die and core.
`make vu-start` on that commit, on four cores beside the drop, met every timing check but the start rule:

    pass setup/func/slow_1p08V_125C: 0.29478 ns (at least 0), lane[4].unit.register_file/A_DOUT[13] to
      lane[4].unit.element[13]$_DFFE_PN0P_/D

That is 4.1% of 7.2 ns. The worst path is a register-file read, with no logic between the SRAM output and the
operand flop, so every core path gains alike from a shorter period. Commit 1834f46 sets `clk_core` to 7.0 ns,
which places that path near the middle of the window; the memory clock stays at 5.7 ns. Neither block was run
further at 7.2 ns.

`make vu-start` and `make vu-drop-start` on commit 1834f46, each on four cores beside the other and the two
baselines. Figures from `signoff run signoff/vu.toml -D size=square -D work=... [-D drop=_drop] --only
timing,antenna,routing,placement`:

| figure | run V (7.2 ns) | run W | drop W |
| --- | --- | --- | --- |
| die | 1,323.455 um square | 1,326.49 um square | 1,326.49 um square |
| placed cells (without filler cells and register files) | 48,308 | 48,323 | 48,702 |
| utilization (cells and register files over the core) | 65.5% | 65.2% | 65.4% |
| setup WNS at the slow corner, TNS | +0.208 ns (2.9%), 0 | +0.169 ns (2.4% of 7.0 ns), 0 | +0.086 ns (1.2%), 0 |
| worst core setup path | `issue.value[0]` to `issue.rsp_data[1]` | `lane[4]` register file read into `operand_b[1]` | `lane[1]` register file read into `element[22]` |
| hold WNS at the fast corner | +0.075 ns | +0.061 ns | +0.022 ns |
| slew, capacitance | pass | 5 slew violations, worst `_40151_/B1` 0.836 ns against 0.8 | 1 capacitance violation, `lane[1].unit.register_file/A_DOUT[26]` 66.04 fF against 64 |
| nets over an antenna ratio | 21 | 24 (worst net20052, 704.99 against 200) | 16 |
| router markers, routing, placement | 0, pass, pass | 0, pass, pass | 0, pass, pass |

Both starts meet the start rule. The slew and capacitance violations are left by the flow and are not part of the
rule; a violation that Burnish or a baseline adds is new against them.

The pictures `vu-square-placement.png` and `vu-drop-placement.png` showed run W and drop W until the next layout,
and now show run X and drop X (`offer.md`).

## Burnish

`make vu-burnish` on commit 26dcfbf (three verify jobs, beside the baselines, the drop and a CI trial). Round 1
passes every verdict:

    burnish: round 1: pass, 0 failed verdicts (plan 226.215 s, apply 105.919 s, verify 390.647 s)
    burnish: finish: round 1 passes every check, outputs in .../vu-square/burnish/out (1072.383 s)

All 27 antenna violations are repaired, every layer from Metal1 to Metal5 is at 36.00% and both TopMetal layers
at 26.00%, with no window outside its limits. Of 256,157 single-cut vias, 188,850 are doubled. The engine of
commits 2d93dd5 and 7930c03 plan the same round 1, `changes.txt` and `fill.def` alike by SHA-256.

The first run on drop W (same commit) stopped in apply:

    burnish: apply failed: ... change j1 (jumper, .../round1/plan/changes.txt line 3): TopMetal1 (99230 863960)
      (100690 865600) is not a wire of the layer's width of 1640 DBU

The jumper on `mem_load_data[128]` bridged a Metal5 wire on TopMetal1. Its two TopVia1 stood 0.84 um apart, as
Metal5's pads and spacing need, so the bridge was 1.46 um long and 1.64 um wide, under TopMetal1's width in its
long direction. Apply was right to refuse it. Commit 2d93dd5 spaces the vias so that a bridge is at least as long
as its layer's width.

The second run (engine of 2d93dd5) planned a 1.64 um square bridge, and round 1 failed verify's router check on
that jumper alone:

    drc fail Min_Width on TopMetal1 (98.6100 864.0300) (99.0500 865.5300)
    drc fail Min_Width on TopMetal1 (100.6900 864.0300) (101.1300 865.5300)

The TopMetal1 pads of TopVia1EWNS are 1.50 um square, under TopMetal1's width of 1.64 um, and reached 0.44 um past
each end of the bridge. A pad that is narrower than its layer's width is no legal shape alone. Commit 7930c03 runs
the bridge over such pads to their far edge (2.34 um long here), and leaves bridges whose pads are legal shapes as
they were, so run W's round 1 plans byte for byte as before. The specification states both rules, and the engine
tests `jumper_bridge`, written from it by another hand, fail on the engines of 26dcfbf (short bridge) and 2d93dd5
(pads past the bridge) and pass on 7930c03. A third run, on the engine of c9a4082, which covered every pad, was
stopped after its snapshot, since that engine changed run W's plan.

The fourth run (engine of 7930c03) passes round 1:

    burnish: round 1: pass, 0 failed verdicts (plan 122.013 s, apply 97.497 s, verify 324.201 s)
    burnish: finish: round 1 passes every check, outputs in .../vu-drop/burnish/out (777.331 s)

All 16 antenna violations are repaired, Metal1 to Metal5 are at 36.00% to 36.07% and the TopMetal layers at 26.00%
and 26.01%, and 192,187 of 259,615 single-cut vias are doubled.

## Judges

The judges ran side by side from 05:50, with two to six threads each. At 06:53 a command of this session that
was meant to stop the drop's first Burnish judge also stopped child processes of the other judges: the via
probe of run W's Burnish judge (after 3,803 s), the kit DRC runs then under way (run W's start in its Burnish
judge, both run W baselines, drop W's platform-rules start), and the timing runs of both drop W baseline judges.
Those steps report "not measured" in their judges, and each was run again in a folder of its own:

| judge | folder | steps |
| --- | --- | --- |
| run W, Burnish | `build/vu-square/judge` | every step but the via probe and its check |
| run W, Burnish, probe | `build/vu-square/judge-probe` | `--only vias,via_probe,probe_check --probe-check` |
| run W, Burnish, kit DRC | `build/vu-square/judge-drc` | `--only kit_drc` |
| run W baselines, kit DRC | `build/vu-square/judge-baseline-drc`, `judge-baseline-platform-drc` | `--only kit_drc` |
| drop W, Burnish | `build/vu-drop/judge` | every step but the via probe and its check |
| drop W, Burnish, probe | `build/vu-drop/judge-probe` | `--only vias,via_probe,probe_check --probe-check`, run later on the same layouts |
| drop W baselines | `build/vu-drop/judge-baseline`, `judge-baseline-platform` | every step; timing not measured |
| drop W baselines, timing | `build/vu-drop/judge-baseline-timing`, `judge-baseline-platform-timing` | `--only signoff,timing,antenna,router,lvs`, and `kit_drc` for the platform-rules baseline |

The drop's Burnish judge was started again without the via probe, which takes about two hours at full size and
could not have finished in this session. The probe and its check were run later on the same start and result,
with the judge of commit 2e535d4 and 14 threads, beside only signoff's function checks of both blocks (below) for
their first ten minutes: the probe took 4,003 s and its check 869 s.

Results, from the judge folders above (the kit DRC deck with its extra rules, 862 rules, and the start's figures
taken from the judge's cache where another judge had run them):

| figure | run W, Burnish | run W, kit-rules baseline | run W, platform-rules baseline | drop W, kit-rules baseline | drop W, platform-rules baseline | drop W, Burnish |
| --- | --- | --- | --- | --- | --- | --- |
| density | pass (lowest window 26.00%) | pass (lowest window 35.39%) | 23 violations (windows down to 17.40%) | pass (lowest window 35.52%) | 23 violations (windows down to 17.28%) | pass (lowest window 26.00%) |
| setup WNS, TNS (start +0.169 ns and +0.086 ns) | +0.142 ns, 0 | +0.121 ns, 0 | +0.144 ns, 0 | -0.023 ns, -0.023 ns | +0.037 ns, 0 | +0.078 ns, 0 |
| new hold, slew, capacitance violations | 0, 0, 0 | 0, 7, 1 | 0, 0, 1 | 0, 4, 1 | 0, 0, 0 | 0, 0, 0 |
| antennas | 0 | 0 | 0 | 0 | 0 | 0 |
| router DRC, LVS, equivalence | pass, pass, 47,851 points | pass, pass, 47,851 | pass, pass, 47,851 | pass, pass, 48,273 | pass, pass, 48,273 | pass, pass, 48,273 |
| kit DRC deck | 0 on start and result | 0 on start and baseline | 0 on start and baseline | 0 on start and baseline | 0 on start and baseline | 0 on start and result |
| vias doubled | 188,850 of 202,315 doubled or fittable (93.3%) | 0 | 0 | 0 | 0 | 192,187 of 205,785 doubled or fittable (93.4%) |

Every bar of run W's Burnish passes over its three judge runs, though no one `judge.json` gives `release pass`.
The via probe of run W's result:

    vias  pass  188850 doubled of 202315 doubled or fittable (93.3%, at least 80%)
    probe: 0 blocked only by start markers (start sessions 4, start markers 63); rate with those fittable 0.9334
    probe check: 300 blocked and 300 fittable verdicts drawn, 5 disagree

Of the 300 blocked verdicts, 295 are confirmed by both the kit's deck and the router's box, 1 by the deck alone
and 4 by the box alone, and all 300 fittable verdicts pass both. Every bar of drop W's Burnish passes over its
two judge runs, again with no one `judge.json` giving `release pass`. Its via probe:

    vias  pass  192187 doubled of 205785 doubled or fittable (93.4%, at least 80%)
    probe: 13598 of 83820 left single are fittable; bar rate 0.9339, raw rate 0.6963; 113 checks in 4001.7 s
    probe: 0 blocked only by start markers (start sessions 4, start markers 74); rate with those fittable 0.9339
    probe check: 300 blocked and 300 fittable verdicts drawn, 6 disagree

Of the 300 blocked verdicts, 294 are confirmed by both the kit's deck and the router's box, 4 by the deck alone
and 2 by the box alone, and all 300 fittable verdicts pass both. The 18 new single-cut vias include the 2 TopVia1
cuts of the one TopMetal1 jumper in the change list (net `mem_load_data[128]`).

The kit-rules baseline of drop W loses 0.109 ns of setup slack and ends at -0.023 ns, so the kit's own
fill breaks timing on the drop. Timing runs of two baseline judges started again at 06:56 were first lost to the
out-of-memory killer at 06:58, with too many runs side by side, and were run once more at 07:59.

## Coverage, mutants and gate-level runs

signoff's `coverage`, `mutants` and `gatesim` checks were run on run W (`signoff run signoff/vu.toml --only
coverage,mutants,gatesim -D size=square -D work=build/vu-square`) and on drop W (the same with `-D
work=build/vu-drop -D drop=_drop`), each with its own `--out`. `gatesim` runs the twelve bench runs of the design
description on the synthesized netlist and on the routed start's netlist, from three random starts and from all
ones. All three checks pass on both:

| check | run W | drop W |
| --- | --- | --- |
| coverage | lines 249 of 249, branches 126 of 126 | lines 263 of 263, branches 133 of 133 |
| mutants, all modules | 29 of 30 caught (3 others proved equivalent) | 29 of 30 caught (3 others proved equivalent) |
| mutants, control logic | 18 of 20 caught (2 others proved equivalent) | 18 of 20 caught (2 others proved equivalent) |
| gatesim | 24 of 24 runs (12 on each netlist) pass from all four starts | 24 of 24 |
| seconds | 13, 108, 110 | 15, 122, 113 |

The three survivors, the same on both:

    survivor 0 (all): tests/cases/vu/rtl/vu_link.sv:40: '!mem_acknowledge_at_core' stuck at 1 in '!core_request && !mem_acknowledge_at_core', in the logic of link.core_waiting
    survivor 92 (control): tests/cases/vu/rtl/vu_link.sv:58: link.sync_core_request.out stuck at 0 in '!core_request_at_mem', in the logic of link.mem_live
    survivor 96 (control): tests/cases/vu/rtl/vu_mem_side.sv:40: '!(&pending)' stuck at 1, in the logic of mem_side.mem_req_valid

No bench was changed to catch them, since the test block's sources are frozen; why the benches miss them was not
examined.
