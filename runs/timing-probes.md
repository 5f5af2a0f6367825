# Timer probes on the reduced vector unit

Two questions that the README listed as open were put to the timer on the reduced vector unit that `.ci/run`
laid out on a clean clone of commit 5b14546 (RTL of commit 4e907ed), and again on the one that it laid out on a
clean clone of commit 375ed3e, where both gave the same figures to the last digit printed. Each probe was a scratch
`openroad` script, not kept in the tree, that loads the routed start as the Tcl tests do (`burnish::load_block`
with the block's SDC, then `burnish::extract`), with the Tcl layer of commit 2e535d4.

## Setup record above the worst path (`export_clock_paths`)

The listed miss: the snapshot's setup record of `issue.register_d[6]$_SDFFE_PN0P_/CLK` is 4969.17 ps, and the
worst path that the timer reports through the flop's `Q` (to `issue.sram_address[6]$_DFF_P_/D`) has 4946.32 ps.

The record and the worst path, with clock reconvergence pessimism removal on, off (`sta::set_crpr_enabled 0`) and
on again, and in `same_transition` mode:

    base: pin slack 4969.172628932483 worst path 4946.31668956913 diff 22.855939363353173
    no_crpr: pin slack 4888.803140090658 worst path 4888.804028269078 diff -0.0008881784197001252
    crpr_again: pin slack 4969.172628932483 worst path 4946.31668956913 diff 22.855939363353173
    same_transition: pin slack 4969.172628932483 worst path 4946.31668956913 diff 22.855939363353173

The worst path takes 0.058 ns of credit (`report_checks -format full_clock_expanded`); the pin's figure takes
80.37 ps. The arrivals that the timer holds at the slow corner (`path_iterator` of each vertex, tag number,
slack, arrival and required time in ps), along the worst path, condensed from the probe's output:

    issue.register_d[6]/Q  fall tag 3963 slack 4969.17 arr 1428.93 req 6398.10
    _10111_/Y              rise tag 3962 slack 4969.17 arr 1550.05 req 6519.22
    _10119_/Y              fall tag 4243 slack 4010.24 ...    fall tag 4275 slack 3968.30 ...
    issue.sram_address[6]/D fall tag 4323 slack 3517.52 arr 3849.24 req 7366.75

Tags 3962 and 3963 (launch below `clkbuf_leaf_71_clk_core_regs`) reach the inverter `_10111_` but not the output
of the `nor2` after it, where only arrivals of other launches remain. The required time at `Q` (6398.10 ps) is
22.86 ps later than the worst path's (7.344 ns required at the endpoint less the path's 0.969 ns from `Q`). The
snapshot's records are the timer's pin slacks, as the specification gives (Snapshot); the test asks for the slack
of the worst path. Why the timer drops those arrivals was not read in its source.

## Which arc sets a flop's output slew (slew paths up the reset tree)

For every flop whose `RESET_B` has a slew of at least 5 ps (436 flops; the rest have it tied), the output slews
that `report_dcalc -corner slow -digits 6` gives for the arcs `CLK ^ -> Q ^`, `CLK ^ -> Q v` and
`RESET_B v -> Q v`. Three lines of 436:

    lane\[0\].unit.addend\[0\]$_DFF_PN0_ reset_slew 0.381571 ... {CLK ^ -> Q ^} 0.074199 {CLK ^ -> Q v} 0.058973 {RESET_B v -> Q v} 0.058734
    lane\[0\].unit.addend\[10\]$_DFF_PN0_ reset_slew 0.381486 ... {CLK ^ -> Q ^} 0.076589 {CLK ^ -> Q v} 0.061987 {RESET_B v -> Q v} 0.061750
    lane\[0\].unit.addend\[11\]$_DFF_PN0_ reset_slew 0.381420 ... {CLK ^ -> Q ^} 0.078165 {CLK ^ -> Q v} 0.063245 {RESET_B v -> Q v} 0.063009

Summary over all 436: the rising clock arc gives the largest output slew at every one, 3.96 to 111.84 ps above
the reset arc's; the reset arc's slew lies above the falling clock arc's at 5. So a slew path that steps from `Q`
to `RESET_B` (the input of largest slew with an arc to `Q`) gives budgets to a reset net that does not set `Q`'s
slew. The session also reports `sta::preset_clr_arcs_enabled` 0, so the timer's path search does not pass through
those arcs.
