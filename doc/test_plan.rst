=========
Test plan
=========

The engine is tested as a black box through its command line. Each Cargo
integration test in ``engine/tests`` writes a snapshot into the build folder,
runs ``burnish-engine`` on it and checks the outputs against the
specification with checkers of its own. Those checkers (fill legality,
density, the LEF antenna model, the snapshot digest and the change-list
replay) do not share code with the engine, and ``checker_self_test`` shows
each of them failing on a hand-made fault. The Tcl layer is tested in
``openroad`` on the reduced vector unit's routed start by ``tests/tcl/run.sh``.

Snapshots
=========

The snapshots in ``tests/cases/snapshots`` are written by hand. Each case is
the shared technology and library section (``tech.snap``) followed by one
``.part`` file. Layer pitches, widths, spacing tables, via geometries and
antenna rules are the technology LEF's figures, fill and density limits are
the kit deck's, and cell pins and metal fractions come from the standard-cell
LEF and GDS. Coupling capacitance and drive resistance are round test
figures.

========================  ================  ==============================================================
case                      die (um)          content
========================  ================  ==============================================================
``floors``                200 x 200         cells, rails and the TopMetal grid, every layer under its floor
``block``                 860 x 820         SRAM with halo, clock, dont_touch and shielded nets, block pins,
                                            three blockages, Metal5 blocked outside the SRAM column
``timing``                100 x 100         a zero-budget path among untimed feedthroughs at an 8 um pitch
``vias``                  40 x 40           a free, a boxed-in and a dont_touch Via2
``antenna``               120 x 200         a fixable and an unfixable cumulative Metal3 violation
``eol``                   40 x 40           one Via2 boxed in by other nets inside the end-of-line space
                                            only, with test values for the rule
``via_enclosure``         20 x 20           a Via1_YX over a Metal1 stub 0.005 um past its cut, with every
                                            two-cut candidate but Via1_DC2L blocked by other nets
``windows_*``             five dies         die records only, for the window lists
``keepout_clock``         56 x 56           a Metal3 clock every 8 um, shielded by VSS 0.4 um away
``keepout_protected``     60 x 60           dont_touch and shielded Metal3 wires alternating every 6 um
``keepout_macro``         416.64 x 129.78   SRAM flush with three die edges, pins and halo on the fourth
``keepout_halo``          446.64 x 118.78   SRAM whose halo fills a 30 um strip along its pinless edge
``keepout_failed``        60 x 60           a timed signal net on Metal3 every 12 um, with a large slack
``keepout_over_limit``    40 x 36           a timed signal net on Metal3 every 12 um from x = 6 um to
                                            34 um, with the slew or capacitance slack set by each test
``keepout_rows``          40 x 28.3         a timed signal net across the die on Metal3, whose gaps of
                                            11 um and 6 um leave rows 1 um high beyond its margins, with
                                            Metal2 and Metal4 blocked in the 11 um gap
``diode_r0``              120 x 200         a cumulative Metal3 violation with four filler sites beside the
                                            gate in an N row
``diode_mx``              120 x 200         the same with the gate and fillers in an FS row
``feedback_slew``         20.16 x 45.36     one Metal2 net through the middle, bound by 2 ps of slew slack
``feedback_cap``          20.16 x 45.36     the same net bound by 0.4 fF of capacitance slack
``shared_gap``            120 x 200         two cumulative Metal3 violations, jumpers blocked by straps,
                                            with both gates beside one three-site filler run
``antenna_lower``         120 x 200         a cumulative Metal3 violation, 170 of its 250 from Metal2, whose
                                            gate joins the middle of a Metal3 trunk in rows packed with logic
``ns_metal``              20 x 20           a Via1_YY and a Via2_YX placed as those of ``net18888`` in run
                                            O, other nets blocking every Via2 candidate but DC1R and DC2R,
                                            and a second net with a thin joint 2.3 um west of its via
``antenna_multigate``     250 x 170         two buffer inputs over the Metal3 limit, each through its own
                                            Metal1, joined by a Metal2 riser and a Metal3 trunk, with no
                                            filler near them
``via_reasons``           60 x 40           a Via1 and a Via2 on each of eleven nets that differ in use and
                                            flags, and a Via2 boxed in by other nets
``diode_narrow``          120 x 200         the ``diode_r0`` net with a 0.15 um Metal2 tab nearest the
                                            filler gap
``fill_far_layers``       60 x 50           a 40 um Metal3 wire with 0.05 fF of capacitance slack, open on
                                            every other layer above and below, a neighbour 0.22 um away
                                            over 15 um, Metal2 drops through its lower band, and Metal1
                                            and Metal5 blocked outside a 25 um strip around it
``clock_band_closed``     100 x 100         three Metal3 clock wires 30 um apart, joined by a Metal2 spine
                                            with three Via2
``clock_band_open``       100 x 100         ten Metal3 clock wires every 7 um over the lower two thirds,
                                            the upper third free
``clock_band_short``      100 x 100         Metal3 clock wires every 6 um across the whole die
``clock_band_protected``  100 x 100         the open case with its seventh wire on ``clk_failed``, and
                                            ``dt_net`` and the timed ``failed_net`` 2.3 um above the
                                            second and fourth wires
``clock_band_timing``     100 x 100         seven Metal2 clock wires every 7 um over the left half, joined
                                            by a Metal3 strap, and the zero-budget Metal2 net ``crit`` at
                                            x = 75 um
``report_columns``        860 x 820         die records only, to which the test adds 240 Metal3 nets of
                                            2.29 um, each with a Via2_YX at both ends and no Metal2 wire
``clock_hold_band``       100 x 100         the rows of ``clock_band_open`` on one clock net, whose flop
                                            captures a path with 5.002 ps of fast hold slack
``clock_hold_share``      100 x 100         the same rows on three levels of a clock tree, with a flop below
                                            the middle level and one below the leaf
``clock_hold_unlimited``  100 x 100         the same rows on a clock net without a hold record, and a
                                            capture clock with 5.002 ps along the top edge
``clock_hold_fast``       100 x 100         one Metal3 clock wire across the middle, Metal3 blocked beyond
                                            10 um of it and every other layer within 10 um
``grid_stub``             120 x 200         the ``diode_narrow`` net with a 0.155 um Metal2 tab, whose
                                            middle lies half a DBU off the grid
``grid_offgrid``          40 x 40           a Via2 corner on the grid, another moved 2 DBU off it in x and
                                            y, and a Metal3 wire 1 DBU off it
``swap_antenna_room``     120 x 200         two ladder nets, each a Metal2 trunk from a buffer input
                                            joined by eight Metal3 rungs to a Metal4 spine down to the
                                            driver, one gate at 192.55 and one at 115.07 of the cumulative
                                            Metal3 limit of 200
``swap_antenna_over``     120 x 200         the ``ant_bad`` net of ``antenna`` with no filler cell, its
                                            gate at 211.28 of 200
``swap_slew``             20 x 45           a Metal2 net from a buffer to an inverter input, a two-cut Via1
                                            on the driver and a Via1_YX on the load, whose candidates fit
                                            only to the left, with the slew slack set by each test
``jumper_metal5``         260 x 15.12       a buffer input that a stack of single vias joins to 240 um of
                                            Metal5 from a Metal5 block pin, with no filler or decap on the
                                            die
``jumper_metal2``         40 x 240          a buffer input under 234 um of Metal2 from a Metal2 block pin,
                                            with no filler or decap on the die
``jumper_far``            40 x 190          a buffer input under 181 um of Metal2 that leaves for Metal3
                                            through a Via2 at its far end, a 16-bit Metal3 bus over the
                                            gate's Via1, and no filler or decap on the die
``jumper_far_room``       40 x 190          the same with four bus tracks left out, 2.2 um to 3.5 um above
                                            the gate's Via1
``jumper_far_branch``     40 x 190          the ``jumper_far`` net with a second Via2 halfway up the trunk
                                            and a Metal3 branch to a second buffer input
``jumper_far_over``       40 x 210          the ``jumper_far`` net with 11.34 um more trunk, at 212.95 of
                                            200, two fillers beside the gate and a setup budget of 9 ps
``jumper_far_open``       40 x 210          the same without the fillers and with a budget of 295 ps
========================  ================  ==============================================================

The four keep-out cases are built so that the layers above and below the
protected wires, and Metal2 below the SRAM pins, hold less free area than the
whole-block floor needs once the margin is widened. With the full clock margin
of 3 um on Metal2 and Metal4, 22.5% of the die is free against a floor of 35%,
and with the full dont_touch margin of 2 um, 30% is free. Outside a 10 um pin
corridor the SRAM case leaves 417 um2 of Metal2, where the floor needs 614 um2.
A planner that keeps the stated margins must therefore place fill in the band
between the stated margin and the wider one, and the tests check that it does.
In the failed-net case, 15% of the die lies beyond 5 um of the net and 56.7%
beyond 2.5 um. Metal3 therefore cannot reach its floor once the net has
failed twice, and must take fill within 5 um of the net after a single
failure.
Each test recomputes this premise from its snapshot before it looks at the
plan.

The over-limit case gives the net no room once a slack is negative, so the
budget refuses every fill shape beside its wires. Fill wholly beyond the ends
of the wires and off their rows has no parallel run and reaches no fringe
band, so the budget does not charge it. The two 6 um strips beyond the ends
hold 432 um2 of Metal3, under the 487 um2 that the floor needs above the
net's metal, so a plan bound by the budget alone has reason to fill them up
to the ends. Beyond 5 um of the net the die holds 341 um2 of Metal3, so a
net with room must take Metal3 fill within 5 um. In the rows case the Metal3
row holds 40 um2 and the Metal2 and Metal4 rows 80 um2 each, against floors
that need 364 um2 and 396 um2. Each row is 1 um high, the least side of a
fill shape, so fill in a row touches the margins on both sides.

The clock band cases need Metal3 fill up to 36%, the planned floor. In the
open case the clock wires are 7 um apart, so the metal farther than 3 um from
two wires is a row only 0.8 um high, below the 1 um side of a fill shape.
Outside the full margin only the upper 30.4 um of the die can take Metal3
fill, against the 34% that the floor needs above the clock's 2%. With the
band open every gap holds a 2.8 um row, and whole 5 um shapes in those rows
and in the 1.4 um row at the bottom give 24% of the die. In the short case
the wires are 6 um apart, and the band's 1.8 um rows give at most 28.8%
beside the clock's 3.4%, under the 35% floor. In the protected case
``dt_net`` and ``failed_net`` lie 2.3 um above a clock wire, so a band row
that a planner could fill lies inside their margins, and ``clk_failed`` has
band rows on both sides. The timing case needs Metal2 fill up to 36% beside
1.6% of routed metal. Beyond the 3 um clock margin, whole shapes of the
right half give 42.75% of the die, so the band stays closed before the
linear program. ``crit`` has 2 ps of setup slack against the 5 ps guard and
therefore no budget, and a 1 um shape at 10 um still charges it 0.0016 fF.
Beyond that reach only 31.20% of the die is left, filled solid, so the
floor can be met only once the band opens after the top-up. The premise
tests recompute these figures from the snapshots. In the report columns case
every swap adds Metal2 beside a pad that has no Metal2 wire, and the 480
swaps of the current engine raise Metal2 by about 0.006 points in each
window.

Each clock net of the capture-hold cases is driven by an ``sg13g2_buf_1``
(5.8 ps/fF slow, 3.1 ps/fF fast) and has a ``net_timing`` record whose
slacks no check reaches, so only the ``clock_path`` records bound it. The
budgets below take the 5 ps guard.

========================  ==============================================================
case                      capture-hold budget
========================  ==============================================================
``clock_hold_band``       0.002 ps on ``clk``, whose setup record leaves 4995 ps
``clock_hold_share``      ``clk_root`` 0.4 ps and ``clk_mid`` 0.1 ps from the 0.5 ps of
                          ``u_ff2`` (weights 200 and 50), ``clk_leaf`` 0.0159 ps from the
                          2 ps of ``u_ff`` (weights 200, 50 and 2)
``clock_hold_unlimited``  0.002 ps on ``clk_a``, none on ``clk_b``
``clock_hold_fast``       2 ps on ``clk``
========================  ==============================================================

The cheapest charge that the model can put on a clock net of these cases,
1 um of Metal3 run at 10 um or 1 um of fringe on a layer two or more away,
costs 0.0039 ps or 0.0116 ps at the fast corner. A net with a budget of
0.002 ps can therefore take no charged fill, and Metal3 of the band case,
free only in the upper 23.4 um beyond 10 um of ``clk``, stays under its
floor. Six rows of Metal3 fill at 2 um and the fringe at its full ramp on
every other layer bound all the fill beside the 20 sides of ``clk`` at
319.5 fF, or 1872 ps at the slow corner, so the setup budget alone would
take the whole band. In the unlimited case the rows beyond 3 um of ``clk_b``
and 10 um of ``clk_a`` hold 19.3% of the die against the 33.8% that the
floor needs, and the band of ``clk_b`` holds 27.6%.

The fast case offers more than twice its budget. Charging ``clk`` at the
slow drive, or at the fast drive without the 0.88 / 1.12 scale, caps its
fill at 0.54 or 0.79 of the budget, so the test requires more than 0.85 of
it. Each test charges fill by the model of ``fill_far_layers`` with the
fringe at its floor of one half, a lower bound that holds whatever the
distance ``d``.

The expected window lists (``windows_*.expected``) are generated by
``deck_windows.py``, which draws each die as a prBoundary (189/0) on an empty
GDS, runs the kit's ``run_drc.py --density_only`` on it and reads every
M1Fil.h window from the report. An empty die violates the window floor
everywhere, so the report lists every window that the deck checks. The
script stops when the report holds no M1.j marker, because then the Metal1
rules did not run.

The deck's list differs from a plain stepped grid. Windows that do not lie
wholly inside the die are dropped, and a base grid of a single window is
dropped as well. The 860 um x 820 um die therefore has three windows and the
800 um x 800 um die has none.

Engine tests
============

======================================================================  ==========================================================  ================
test                                                                    checks                                                      rule or finding
======================================================================  ==========================================================  ================
``density_floors::snapshot_starts_under_every_whole_block_floor``       the floors case starts under all seven floors               R1
``density_floors::fill_lifts_every_layer_into_its_whole_block_limits``  drawn metal, cell metal and fill within each layer's         R1
                                                                        whole-block floor and ceiling
``density_floors::top_metal_layers_get_fill``                           TopMetal1 and TopMetal2 receive fill                        R1
``density_floors::block_windows_and_layers_meet_limits_where_fill...``  every deck window and whole-block limit of Metal1 to        R1, R9
                                                                        Metal4 and TopMetal on the block
``windows::die_1258_by_1258_matches_deck`` and four other dies          ``windows`` equals the deck's list on Metal1 to Metal5,     R9
                                                                        in the specified line format and order
``windows::block_snapshot_uses_the_same_windows``                       the block's list equals the 860 um x 820 um deck list       R9
``windows::top_metal_has_no_window``                                    TopMetal prints no window                                   Fill
``fill_rules::*_fill_is_legal`` (nine cases)                            fill side limits, fill-to-fill and fill-to-metal space,     R8, Fill
                                                                        spacing table, die edge, standard-cell footprints, macro
                                                                        footprint on obstructed layers, pin corridor, blockages,
                                                                        block pins, clock,
                                                                        dont_touch and shielded margins, against the metal after
                                                                        the plan's own swaps, jumpers and diodes
``fill_rules::block_fill_reaches_metal5_over_the_sram``                 Metal5 over the SRAM takes fill                             R7
``timing_budget::zero_budget_nets_get_no_fill_coupling``                no fill within 3 um beside, or over or under, a wire of a   R3
                                                                        net with a zero budget
``timing_budget::denied_metal_is_placed_beside_untimed_wires_instead``  fill sits beside the untimed feedthroughs                   R3
``timing_budget::die_still_meets_its_floors``                           every floor of the timing die is met                        R1, R3
``timing_budget::no_edit_on_a_zero_budget_net_adds_metal``              no jumper or diode on the zero-budget nets                  R3
``digest::digest_is_sha256_of_the_design_records``                      ``digest`` equals an independent SHA-256                    R11, Digest
``digest::digest_is_stable_for_the_same_file``                          two runs agree                                              R11
``digest::moving_a_wire_changes_the_digest``, ``..._an_instance_...``   a moved wire or instance changes it                         R11
``digest::timing_and_rule_records_leave_the_digest_alone``              a new slack, path or rc record leaves it unchanged          R11
``digest::plan_outputs_carry_the_digest``                               change list, fill DEF and report carry it                   R11
``bad_input::*`` (eight cases)                                          exit code 2, ``error:`` with file and line, OUT left empty  Data exchange
``bad_input::digest_refuses_a_broken_snapshot_too``                     ``digest`` stops the same way                               Data exchange
``via_doubling::free_via_is_doubled_legally``                           one swap to a Via2 two-cut definition, legal against        Via doubling
                                                                        every other net
``via_doubling::boxed_via_is_left_single_with_a_reason_per_candidate``  no swap, and all eight candidates listed with a rule and    Via doubling, R6
                                                                        the blocking neighbour
``via_doubling::dont_touch_via_is_left_alone``                          no change on the dont_touch net                             Via doubling
``end_of_line::*`` (four tests)                                         every Via2 candidate of the eol case meets the spacing      Rule checker,
                                                                        table but leaves a line end under 0.3 um within 0.3 um of   Via doubling
                                                                        another net, no ``via_swap`` leaves such a line end, the
                                                                        report gives the rule and neighbour for each candidate,
                                                                        and the case without its ``eol`` records doubles the via
``via_enclosure::case_leaves_only_dc2l_clear_of_other_nets``            every Via1 candidate but Via1_DC2L breaks the spacing       test checkers
                                                                        table against another net, with either stub
``via_enclosure::short_stub_keeps_dc2l_off_the_via``                    no swap to Via1_DC2L over the short stub, a via left        Rule checker,
                                                                        single lists Via1_DC2L with a rule                          Via doubling
``via_enclosure::short_stub_swaps_keep_every_cut_enclosed``             every cut of every swapped via is enclosed as the           Rule checker
                                                                        ``enclosure`` record asks by the new via, the net's wires
                                                                        and its other vias, never by the replaced via
``via_enclosure::long_stub_lets_dc2l_double_the_via``                   with the stub 0.01 um past the cut, one swap to             Via doubling
                                                                        Via1_DC2L, enclosed and clear of other nets
``via_enclosure::checker_flags_a_cut_short_of_its_enclosure``           the enclosure check flags Via1_DC2L on the short stub       test checkers
                                                                        on Metal1 and passes it over the long one
``antenna::model_sees_both_violations_on_the_unedited_snapshot``        the test's own LEF model finds both violations              Antenna repair
``antenna::antenna_command_lists_the_two_gates_only``                   ``antenna`` lists both gates and not the clean net          Antenna repair
``antenna::plan_clears_the_fixable_gate``                               the jumper or diode clears every layer of u_g1 when the     Antenna repair
                                                                        change list is replayed, the diode replaces fillers in
                                                                        its row within 30 um
``antenna::plan_leaves_no_new_violation_on_any_net``                    no net but the unfixable one violates after the plan        Antenna repair
``antenna::unfixable_gate_is_reported_with_ratio_and_reason``           no jumper or diode on ant_bad, and a report entry with its  Antenna repair
                                                                        ratio and a reason
``antenna_lower::case_violates_on_metal3_through_its_metal2``           Metal3 over its limit, Metal2 under its own and largest     Antenna repair
                                                                        partial, and a Metal3 cut on either side leaves it over
``antenna_lower::plan_bridges_the_metal2_beside_the_gate``              one jumper for ant_lower, cut on Metal2, bridged on Metal3  Antenna repair
                                                                        by two Via2, with no diode and no reroute
``antenna_lower::jumper_clears_every_ratio_and_keeps_the_net_whole``    replayed, every ratio is under its limit, the gate, driver  Antenna repair
                                                                        and block pin stay joined, no new spacing violation
``antenna_lower::report_and_antenna_listing_leave_the_net_clean``       the report names the jumper, and ``antenna`` lists nothing  Antenna repair
                                                                        for the net on the rewired snapshot
``ns_metal::case_pads_of_the_swaps_meet_in_a_thin_joint``               with Via1_DC1B and Via2_DC1R in place, the test's own       test checkers
                                                                        model finds a 0.175 um by 0.040 um thin joint on Metal2,
                                                                        neither swap alone makes one, and other nets block every
                                                                        other candidate but Via1_DC2B and Via2_DC2R
``ns_metal::plan_leaves_no_thin_joint``                                 replayed, no net has a thin joint within 1 um of a swap     Rule checker,
                                                                        that the unedited snapshot lacks                            Via doubling
``ns_metal::refused_candidate_is_reported_with_its_joint``              one of the two swaps is not planned, and its via is left    Rule checker
                                                                        single with the candidate listed under ``non-sufficient
                                                                        metal`` and a joint that the swap adds
``ns_metal::full_joint_is_planned``                                     with the Via2 side moved by 0.015 um and -0.080 um the      Rule checker
                                                                        pads meet in 0.160 um by 0.120 um and both swaps are
                                                                        planned, and moved by -0.079 um they are not
``ns_metal::bridging_rectangle_lets_both_swaps_through``                a Metal2 patch that contains the common box and meets both  Rule checker
                                                                        pads over the width lets both swaps through, while the
                                                                        case without it refuses one
``ns_metal::joint_beyond_one_micron_of_the_swap_is_not_examined``       ``ns_far`` takes Via1_DC1L although it adds a thin joint    Rule checker
                                                                        2.3 um west of its pad, and not once the joint lies 0.8 um
                                                                        away
``ns_metal::checker_flags_a_thin_joint_and_passes_a_bridged_one``       the test's model on hand-made shapes: run O's pads, a       test checkers
                                                                        bridge, a corner, the width exactly and 1 DBU under it,
                                                                        two pins, a pin against a wire and a narrow rectangle
``antenna_multigate::case_has_two_gates_over_their_limit``              both gates over the Metal3 limit, the largest partial of    Antenna repair
                                                                        u_g1 on Metal2 and of u_g2 on Metal1, figures ordering
                                                                        Metal1, Metal2, Metal3, no Metal1 shared, and the Metal3
                                                                        partial alone enough to clear both
``antenna_multigate::layers_are_tried_in_order_of_their_figure``        with the Metal1 of u_g2 widened to 0.28 um no jumper is     Antenna repair
                                                                        planned, and the reason gives the layers in the order of
                                                                        the figures of the test's own model
``antenna_multigate::jumper_cuts_the_shared_metal2_above_both_gates``   one jumper, cut on the Metal2 riser above the Via1 of both  Antenna repair
                                                                        gates and within 5 um of one, bridged on Metal3 by two
                                                                        Via2
``antenna_multigate::jumper_clears_both_gates``                         replayed, every ratio under its limit, each gate's Metal2   Antenna repair
                                                                        partial under 10 and Metal3 ratio under 160, the net
                                                                        joined to the driver, no new spacing violation
``antenna_multigate::report_and_antenna_listing_leave_the_net_clean``   the report entries of both gates name the jumper, and       Antenna repair
                                                                        ``antenna`` lists nothing for the net on the rewired
                                                                        snapshot
``jumper_bridge::metal5_case_carries_the_kit_figures_and_violates``     TopMetal1 1.64 um and Metal5 0.20 um wide, TopVia1EWNS as   test checkers
                                                                        the technology LEF gives it, the gate over the Metal5
                                                                        limit with its largest partial on Metal5, and no filler or
                                                                        decap
``jumper_bridge::metal5_jumper_bridges_on_topmetal1``                   one jumper and no other fix for jb_top, cut on Metal5,      Antenna repair
                                                                        with one TopMetal1 rectangle and two TopVia1
``jumper_bridge::topmetal1_bridge_is_the_layer_width_and_no_shorter``   the bridge's shorter side is 1.64 um and its longer side    Antenna repair
                                                                        no shorter, which fails on the engine before commit
                                                                        2d93dd5
``jumper_bridge::topmetal1_bridge_holds_both_vias_on_the_grid``         the cut of each TopVia1 inside the bridge, one via on each  Antenna repair,
                                                                        side of the Metal5 cut, and every via and every edge on     Rule checker
                                                                        the grid
``jumper_bridge::topmetal1_bridge_covers_both_via_pads``                the TopMetal1 pads of both TopVia1EWNS, narrower than the   Antenna repair
                                                                        layer's 1.64 um, inside the bridge, and the bridge 1.64 um
                                                                        across and no shorter along, which fails on the engine of
                                                                        commit 2d93dd5
``jumper_bridge::metal5_cut_lies_within_5um_of_the_via4``               the cut lies across the Metal5 short of both its ends and   Antenna repair
                                                                        within 5 um of the Via4 pad at the gate
``jumper_bridge::metal5_jumper_clears_the_gate_and_keeps_...``          replayed, every ratio under its limit, the block pin        Antenna repair
                                                                        joined to the gate, no new spacing violation
``jumper_bridge::metal2_case_violates_on_metal2``                       Metal3 0.20 um wide, the gate over the Metal2 limit with    test checkers
                                                                        its largest partial on Metal2, and no filler or decap
``jumper_bridge::metal2_jumper_bridges_on_metal3_at_its_width``         one jumper for jb_low, cut on Metal2 within 5 um of the     Antenna repair
                                                                        Via1, one Metal3 bridge 0.20 um wide and no shorter, and
                                                                        two Via2 on the grid with their cuts inside it
``jumper_bridge::metal3_bridge_covers_only_narrow_via_pads``            no Via2 of the kit with a Metal3 pad under 0.20 um across,  Antenna repair
                                                                        any narrower pad of jb_low inside the bridge, and the
                                                                        bridge 0.20 um across and no shorter along. A wider pad
                                                                        may stand out of the bridge, as Via2_YX does on the
                                                                        engines of commits 2d93dd5 and 7930c03, where it passes
``jumper_bridge::metal2_jumper_clears_the_gate_and_keeps_...``          the same replay checks for jb_low                           Antenna repair
``jumper_far_end::far_case_is_just_over_and_crowded_by_the_gate``       u_g1 at 200.40 of 200 on Metal2 and under every other       test checkers
                                                                        limit, the same figure as the ``antenna`` listing, every
                                                                        Metal3 track over the trunk within 5 um of the gate's Via1
                                                                        taken by the bus and its spacing, no filler or decap, and
                                                                        a cut 0.28 um short of the far Via2 clearing the gate
``jumper_far_end::far_jumper_cuts_within_5um_of_the_far_via2``          one jumper and no other fix for jf_net, cut across the      Antenna repair
                                                                        trunk short of both ends within 5 um of the far Via2 pad
                                                                        and not within 5 um of the gate's Via1, one Metal3 bridge
                                                                        and a Via2 each side of the cut
``jumper_far_end::far_jumper_stays_clear_of_the_bus``                   no shape of the jumper touches a bus wire, and the jumper   Antenna repair
                                                                        adds no spacing violation
``jumper_far_end::far_jumper_clears_the_gate_and_keeps_the_net_whole``  replayed, every ratio under its limit and the driver        Antenna repair
                                                                        joined to the gate, and the report names the jumper with
                                                                        no reason
``jumper_far_end::room_by_the_gate_keeps_the_jumper_beside_the_gate``   with free Metal3 by the gate and a far cut that would also  Antenna repair
                                                                        clear it, the cut lies within 5 um of the gate's Via1 and
                                                                        not within 5 um of the far Via2, clear of the bus, and the
                                                                        replay checks pass
``jumper_far_end::via2_nearest_the_gate_is_tried_first``                with a cut beside either Via2 clearing u_g1, the cut lies   Antenna repair
                                                                        within 5 um of the middle Via2, clear of the bus, and the
                                                                        replay checks pass with u_g2 and the driver joined
``jumper_far_end::ratio_past_a_far_cut_falls_back_to_the_diode``        the trunk cut 6 um short of the far Via2 still over, the    Antenna repair
                                                                        budget under 10 ps, then one diode and no jumper, and the
                                                                        replay checks and the report entry as above
``jumper_far_end::ratio_past_a_far_cut_without_a_diode_goes_to_...``    no jumper or diode, a ``reroute`` record from Metal3, and   Antenna repair,
                                                                        a report reason that gives ``on Metal2:``                   Reroute stage
``determinism::*_plans_are_byte_identical``                             all four outputs identical over two plans                   Change list
``report::report_has_every_key``                                        every engine key of the report                              Report
``report::report_lists_every_lef_rule_left_unapplied``                  every ``lef_rule`` record appears                           R11
``report::every_window_and_layer_has_a_density_entry``                  an entry per layer and deck window, and per layer           Report
``report::every_window_left_outside_its_limits_has_a_reason``           each Metal5 window under its floor carries a reason         Report
``keepouts::clock_keeps_fill_3um_away_on_its_layer_and_...``            no fill within 3 um of the clock on Metal3 or within 1.5    Fill
                                                                        um on Metal2 and Metal4, and fill on all three layers
``keepouts::clock_lets_fill_between_1_5um_and_3um_above_and_below``     Metal2 and Metal4 meet their floor and take fill between    Fill
                                                                        1.5 um and 3 um from the clock
``keepouts::dont_touch_and_shielded_keep_fill_2um_away_...``            the same with 2 um and 1 um for both nets                   Fill
``keepouts::dont_touch_and_shielded_let_fill_between_1um_and_2um_...``  the same band check between 1 um and 2 um                   Fill
``keepouts::block_keeps_the_net_margins_on_every_layer``                the clock, dont_touch and shielded margins on the block     Fill
``keepouts::net_failed_twice_keeps_fill_5um_away_on_its_layer_...``     with two feedback files of ``net_budget failed_net 0.5``,   Fill
                                                                        no fill within 5 um of the net on Metal3 or within 2.5 um
                                                                        on Metal2 and Metal4, and fill on all three layers
``keepouts::net_failed_twice_lets_fill_between_2_5um_and_5um_...``      with the same feedback, Metal2 and Metal4 meet their floor  Fill
                                                                        and take fill between 2.5 um and 5 um from the net
``keepouts::net_failed_once_takes_fill_within_5um_on_its_layer``        with one such file (product 0.5), Metal3 meets its floor    Fill
                                                                        and takes fill within 5 um of the net
``keepouts::macro_keeps_fill_off_its_footprint_on_every_...``           no fill over the SRAM on Metal1 to Metal4                   Fill
``keepouts::macro_footprint_takes_fill_on_a_layer_that_it_...``         Metal5 fill over the SRAM                                   Fill
``keepouts::macro_keeps_fill_out_of_the_5um_corridor_along_...``        no Metal2 fill within 5 um below the pin edge               Fill
``keepouts::macro_lets_fill_between_5um_and_10um_from_its_pin_edge``    Metal2 meets its floor and takes fill 5 um to 10 um below   Fill
                                                                        the pin edge
``keepouts::macro_halo_takes_fill``                                     Metal2 meets its floor with fill in the halo                Fill
``keepouts::macro_case_has_its_pins_on_the_bottom_edge_only``           the premise of the corridor case                            test checkers
``keepouts::checker_*``                                                 the margin check and the free-area sum on hand-made input   test checkers
``diode_stub::r0_diode_stub_via_stands_inside_one_pin_rectangle``       the Metal1 pad of the stub's first via lies wholly inside   Antenna repair
                                                                        one placed rectangle of the R0 diode's pin
``diode_stub::mx_diode_stub_via_stands_inside_one_pin_rectangle``       the same for the diode in MX                                Antenna repair
``diode_stub::r0_diode_plan_is_legal``                                  the R0 case clears its violation, and the stub and fill     Antenna repair,
                                                                        keep their spacing and fill rules                           Fill
``diode_stub::mx_diode_plan_is_legal``                                  the same for the MX case                                    Antenna repair,
                                                                                                                                    Fill
``diode_stub::checker_rejects_a_pad_over_the_narrow_bar_edge``          the pad check fails on a pad across the bar's edge          test checkers
``net_budget::net_budget_scales_the_slew_room``                         ``net_budget fb_net 0.1`` lowers the fill capacitance on    Feedback
                                                                        the slew-bound net, to within a tenth of its slew slack
``net_budget::net_budget_scales_the_capacitance_room``                  the same on the capacitance-bound net, to within a tenth    Feedback
                                                                        of its capacitance slack
``net_budget::net_budget_of_one_leaves_the_fill_alone``                 ``net_budget fb_net 1`` leaves the fill capacitance as it   Feedback
                                                                        is
``net_budget::coupling_model_on_hand_made_fill``                        the test's coupling model on hand-computed shapes, and a    test checkers
                                                                        hugging shape that breaks the scaled room
``fill_far_layers::case_leaves_the_wire_open_above_and_below``          no other net, blockage or cell in the wire's bands on       Timing budget
                                                                        Metal1, Metal4, Metal5 and TopMetal, ``nb_net`` 0.22 um
                                                                        below it over 15 um, a setup budget over 100 times the
                                                                        delay change of the whole room, and one 5 um Metal5
                                                                        shape across the wire charged beyond the room
``fill_far_layers::fill_over_and_under_the_wire_stays_...``             the fill of the plan, charged to ``sig_net`` by the         Timing budget
                                                                        test's model of the timing budget after the plan's own
                                                                        swaps, stays within the 0.05 fF room
``fill_far_layers::large_room_puts_fill_over_and_under_...``            with the capacitance slack at 1000000 the plan puts         Timing budget
                                                                        Metal5 and Metal1 fill in the wire's bands, charged
                                                                        through the wire beyond 0.05 fF
``fill_far_layers::charge_model_on_hand_made_fill``                     the test's model on hand-computed shapes across the wire,   test checkers
                                                                        beside ``nb_net``, in the band, on and 1 DBU inside its
                                                                        edge, under the Metal2 drop and beside the wire on Metal3
``shared_gap::both_gates_violate_and_share_one_diode_gap``              both gates violate on Metal3, and the free filler width     S3
                                                                        near them holds one diode but not two
``shared_gap::one_gate_takes_the_gap_and_the_other_goes_to_the_...``    exactly one of the two nets gets a diode, the other a       S3
                                                                        jumper or a ``reroute`` record, and no filler is removed
                                                                        by two diodes
``shared_gap::the_diode_clears_its_gate``                               the net with the diode no longer violates after replay      S3
``via_reasons::case_has_a_single_cut_via_pair_on_every_kind_of_net``    the case has single-cut Via1 and Via2 on tried nets and on  test checkers
                                                                        nets of each protected reason
``via_reasons::every_via_left_single_is_listed_once_with_its_reason``   every single-cut via that is not swapped is listed once     Via doubling
                                                                        under ``vias.left_single``, a protected one with the first
                                                                        reason of the table that applies to its net and no
                                                                        candidates, a tried one with a reason of a tried via, and
                                                                        the boxed Via2 with ``no candidate fits``
``via_reasons::layer_counts_add_up_to_the_vias_left_single``            each cut layer's figures equal the test's own count from    Via doubling,
                                                                        the snapshot and change list, its reasons add up to         Report
                                                                        ``left_single`` plus ``protected`` and to its entries, and
                                                                        ``vias.reasons`` is the sum over the layers
``via_reasons::report_txt_gives_the_same_counts``                       ``report.txt`` has a via table line for each cut layer and  Report
                                                                        a reason line for each count, per layer and for ``all``
``report_tables::density_and_via_tables_are_aligned_under_...``         on the ``via_reasons`` and ``block`` cases every row of     Report
                                                                        the density, via and reason tables is as long as its
                                                                        heading line, each name begins under its heading and each
                                                                        number ends under its heading
``report_tables::column_reader_*``, ``checker_flags_*``                 the column reader and the alignment check on hand-made      test checkers
                                                                        tables
``diode_narrow::case_puts_a_narrow_tab_nearest_the_filler_gap``         the flat and the upright tab are the net's nearest Metal2   test checkers
                                                                        to the filler gap, and the gate violates
``diode_narrow::flat_tab_lets_the_plan_finish``, ``upright_...``        the plan exits with 0, and either the diode's last stub     Antenna repair
                                                                        rectangle overlaps the net's Metal2 with one end of its
                                                                        centre line on the middle of the tab across its width, or
                                                                        the report gives a reason
``clock_band::closed_case_leaves_most_of_each_layer_beyond_...``        more than twice the planned floor of each of Metal1 to      test checkers
                                                                        Metal4 lies beyond the full clock margins
``clock_band::closed_band_keeps_fill_3um_from_the_clock_...``           no fill within 3 um of the clock on Metal2 and Metal3 or    Fill
                                                                        within 1.5 um above and below, and fill on Metal1 to
                                                                        Metal4
``clock_band::closed_band_reports_no_band_fill_on_any_layer``           ``clock_band`` is 0 on every layer                          Clock band,
                                                                                                                                    Report
``clock_band::open_case_needs_the_band_and_holds_far_more_...``         the Metal3 rows beyond 3 um of the clock that are 1 um      test checkers
                                                                        high or more hold less than the planned floor needs,
                                                                        filled solid, and whole 5 um shapes in the band rows hold
                                                                        more than twice the shortfall
``clock_band::open_band_lifts_metal3_to_its_planned_floor``             Metal3 at 36% or more                                       Clock band
``clock_band::open_band_puts_fill_between_2um_and_3um_...``             no fill within 2 um of the clock or within 1 um above and   Clock band
                                                                        below, and Metal3 fill between 2 um and 3 um
``clock_band::open_band_takes_only_what_the_floor_needs``               Metal3 ends within 1 point of its planned floor, where the  Clock band
                                                                        plan's other fill with the whole band would put it more
                                                                        than 3 points over
``clock_band::open_band_is_reported_as_clock_band``                     each layer's ``clock_band`` equals its fill inside the      Clock band,
                                                                        full clock margins in percent of the die, within 0.001,     Report
                                                                        and that of Metal3 is above 0
``clock_band::short_case_stays_under_the_floor_with_the_...``           no Metal3 row beyond 3 um of the clock holds a fill shape,  test checkers
                                                                        and the rows beyond 2 um, filled solid, stay under 35%
``clock_band::short_layer_keeps_its_reason_and_uses_the_band``          Metal3 keeps ``fillable area exhausted``, takes fill        Clock band
                                                                        between 2 um and 3 um and none nearer, and reports it as
                                                                        ``clock_band``
``clock_band::protected_case_puts_band_rows_inside_each_...``           a row of the open band 1 um high or more lies within 2 um   test checkers
                                                                        of ``dt_net`` and within 5 um of ``failed_net`` and
                                                                        ``clk_failed``
``clock_band::dont_touch_keeps_2um_when_the_band_opens``                Metal3 reaches its planned floor with fill in the band,     Clock band,
                                                                        and no fill lies within 2 um of ``dt_net`` or within 1 um   Fill
                                                                        above and below
``clock_band::failed_nets_keep_5um_when_the_band_opens``                with two feedback files of ``net_budget 0.5`` for           Clock band,
                                                                        ``failed_net`` and ``clk_failed``, the same, and no fill    Fill
                                                                        within 5 um of either or within 2.5 um above and below
``clock_band::timing_case_fills_metal2_outside_the_clock_...``          whole Metal2 shapes beyond the full clock margins hold      test checkers
                                                                        more than the planned floor needs, a 1 um shape 10 um
                                                                        from ``crit`` exceeds its setup budget of 0, and the rows
                                                                        beyond 10 um of ``crit``, filled solid, hold less
``clock_band::timing_refusals_open_the_band_and_lift_metal2_...``       Metal2 at 36% or more with fill between 2 um and 3 um of    Clock band,
                                                                        the clock, none within 2 um or within 1 um above and        Fill, Report
                                                                        below, ``clock_band`` above 0 and equal to that fill, and
                                                                        every fill shape at least 0.42 um from every other on its
                                                                        layer
``clock_band::timing_case_reports_metal2_fill_refused_by_timing``       Metal2 ``fill_refused_by_timing`` above 0                   Report
``clock_band::columns_case_swaps_add_metal2_in_every_window``           at least 400 via swaps, which add more than 0.004 points    test checkers
                                                                        of Metal2 in each window and in the whole die
``clock_band::report_json_gives_before_edits_and_after_...``            ``before``, ``edits`` and ``after`` of every layer and      Report
                                                                        window equal, within 0.001, the test's density of the
                                                                        input, of the input with the change list replayed, and of
                                                                        that with the fill
``clock_band::report_txt_density_table_has_the_band_...``               the layer table of the columns case and the open case has   Report
                                                                        the headings layer, before, edits, after, min, max, shapes
                                                                        and band, each row aligned under them, with the test's
                                                                        densities within 0.0056, the deck's limits, the fill count
                                                                        and ``clock_band``
``clock_band::checker_*``                                               free rows and columns, band fill, crowded fill and table    test checkers
                                                                        cells on hand-made input
``clock_hold::band_case_needs_the_band_on_metal3``                      the Metal3 rows beyond 3 um of ``clk`` hold less than the   test checkers
                                                                        planned floor needs, and those beyond 10 um less than 0.8
                                                                        of it
``clock_hold::band_case_setup_budget_allows_every_shape_...``           all the fill that the case can take fits the setup          test checkers
                                                                        budget, and the cheapest charge exceeds the capture-hold
                                                                        budget
``clock_hold::setup_budget_alone_lets_band_fill_beside_clk``            without the hold record, Metal3 fill lies between 2 um      Clock band
                                                                        and 3 um of ``clk``
``clock_hold::capture_hold_keeps_fill_off_clk``                         no fill shape that the model charges to ``clk``             Timing budget,
                                                                                                                                    Clock band
``clock_hold::band_case_reports_metal3_short_of_its_floor``             Metal3 ends under 35% with a reason                         Report
``clock_hold::share_case_budgets_follow_the_records``                   the stated budgets equal the least shares of the records    test checkers
``clock_hold::each_clock_net_keeps_fill_within_its_...``                the fast-corner delay of the fill on each of the three      Timing budget
                                                                        nets is within its budget
``clock_hold::clk_root_keeps_more_than_the_least_share_...``            the fill on ``clk_root`` costs more than the budget of      Timing budget
                                                                        ``clk_leaf``
``clock_hold::unlimited_case_is_short_beyond_the_...``                  the rows beyond the clocks hold less than the floor needs,  test checkers
                                                                        and the band of ``clk_b`` more than 1.25 times the
                                                                        shortfall
``clock_hold::clock_without_hold_record_takes_band_...``                Metal3 reaches its planned floor with fill between 2 um     Timing budget,
                                                                        and 3 um of ``clk_b``, and no fill is charged to            Clock band
                                                                        ``clk_a``
``clock_hold::fast_case_offers_about_twice_the_budget``                 without the hold record, the fill on ``clk`` costs more     test checkers
                                                                        than 4 ps at the fast corner
``clock_hold::fast_case_charges_clk_at_the_fast_drive_...``             the fill on ``clk`` costs more than 1.7 ps and at most      Timing budget
                                                                        2 ps at the fast corner
``clock_hold::net_budget_halves_the_capture_hold_budget``               with ``net_budget clk 0.5`` the fill costs at most 1 ps     Feedback
                                                                        and adds less than without it
``clock_hold::well_formed_clock_path_records_are_read``                 the band case plans with exit code 0                        Data exchange
``clock_hold::clock_path_*``                                            a record with the check ``capture``, an unknown net, no     Data exchange
                                                                        net, no slack and an unparsed slack each exit with 2,
                                                                        name the file and line and write nothing
``clock_hold::checker_charges_fill_by_the_budget_model``                the charge beside and through the fringe, and both          test checkers
                                                                        delays, on hand-made input
``grid_snap::shared_technology_sets_the_kit_grid``                      ``tech.snap`` carries one ``grid`` record, of 5 DBU         test checkers
``grid_snap::stub_case_puts_the_middle_of_its_tab_off_...``             the tab is 155 DBU wide, narrower than a stub, and lies on  test checkers
                                                                        the grid
``grid_snap::diode_stub_on_an_odd_tab_lies_on_the_grid``                a diode on ``ant_net``, and every edge of every shape that  Rule checker
                                                                        the change list adds on the 5 DBU grid
``grid_snap::diode_stub_on_an_odd_tab_still_connects``                  replayed, the diode pin and the driver are joined to the    Rule checker,
                                                                        gate, and every ratio is under its limit                    Antenna repair
``grid_snap::via_swaps_lie_on_the_grid``                                ``v_on`` doubled, and every shape of every swap on the      Rule checker,
                                                                        grid                                                        Via doubling
``grid_snap::off_grid_via_is_left_single_by_the_checker``               no change on ``v_off``, which is listed with ``no           Rule checker,
                                                                        candidate fits`` and all eight candidates                   Via doubling
``grid_snap::fill_lies_on_the_grid``                                    every edge of the fill of the off-grid and stub cases on    Rule checker
                                                                        the grid
``grid_snap::fill_beside_off_grid_metal_keeps_its_spacing``             the fill legality checks on the off-grid case, after its    Fill
                                                                        swaps
``grid_snap::snapshot_without_grid_record_is_refused``                  exit code 2, ``error:`` with the file and the word          Rule checker,
                                                                        ``grid``, OUT left empty                                    Data exchange
``swap_antenna::room_case_puts_the_tight_gate_just_under_...``          u_t1 between 95% and 98% of its Metal3 limit, each raising  test checkers
                                                                        via fits alone but not all together, u_r1 under 60%
``swap_antenna::tight_gate_stays_within_the_margin``                    replayed, no ratio of either gate is above 98% of a limit   Via doubling
                                                                        that it met before the plan
``swap_antenna::tight_net_stops_and_lists_the_rest_...``                some raising vias of ``tight_net`` doubled and some not,    Via doubling, R6
                                                                        and each of those listed with ``antenna ratio``
``swap_antenna::each_refused_via_would_take_the_tight_...``             each via listed with ``antenna ratio`` has a candidate      Via doubling
                                                                        that takes u_t1 past the margin on top of the whole plan
``swap_antenna::roomy_net_keeps_every_swap``                            every raising via of ``roomy_net`` doubled                  Via doubling
``swap_antenna::report_counts_the_antenna_reason_by_cut_...``           ``vias.layers`` and ``vias.reasons`` count the entries      Via doubling,
                                                                        with ``antenna ratio``                                      Report
``swap_antenna::over_case_breaks_the_limit_before_any_swap``            u_g2 over its Metal3 limit, with at least three raising     test checkers
                                                                        vias
``swap_antenna::no_swap_raises_a_gate_over_its_limit``                  no jumper or diode on ``over_net``, and no ratio of u_g2    Via doubling
                                                                        that broke its limit higher after the plan
``swap_slew::net_over_its_slew_limit_takes_no_swap``                    no swap at -3 ps of slew slack, and the via listed with     Timing budget,
                                                                        ``timing budget``                                           Via doubling
``swap_slew::net_with_ample_slew_room_takes_the_swap``                  the Via1_YX doubled at 200 ps of slew slack                 Timing budget
``swap_slew::slew_room_either_side_of_twice_the_swap_delay``            refused at half the least plate charge of any candidate,    Timing budget
                                                                        taken at 1.25 times the largest full-pad charge
``failed_net_keepout::over_slew_limit_net_failed_once_keeps_...``       with -2 ps of slew slack and ``net_budget over_net 0.5``    Fill
                                                                        once, no fill within 5 um of the net on Metal3 or within
                                                                        2.5 um on Metal2 and Metal4, and fill on all three layers
``failed_net_keepout::over_capacitance_limit_net_failed_...``           the same with -0.2 fF of capacitance slack                  Fill
``failed_net_keepout::over_limit_net_keeps_2_5um_exactly_...``          in the slew plan, Metal2 and Metal4 fill in line with a     Fill
                                                                        wire end and exactly 2.5 um from it
``failed_net_keepout::over_limit_net_without_feedback_takes_...``       with -2 ps of slew slack and no feedback, Metal3 fill       Fill,
                                                                        within 5 um of the net                                      Timing budget
``failed_net_keepout::net_within_its_slew_limit_failed_once_...``       with 100 ps of slew slack and one record of 0.5, Metal3     Fill
                                                                        meets its floor and takes fill within 5 um of the net
``failed_net_keepout::net_within_its_capacitance_limit_...``            the same with 50 fF of capacitance slack                    Fill
``failed_net_keepout::rows_case_leaves_one_fill_height_...``            one Metal3 row and two Metal2 and Metal4 rows beyond the    test checkers
                                                                        margins, each 1 um high, which hold less than the floors
                                                                        need
``failed_net_keepout::factor_of_0_25_in_one_record_gives_...``          with ``net_budget rows_net 0.25``, no fill within the       Fill,
                                                                        margins of the net, and fill on all three layers            Feedback
``failed_net_keepout::two_records_of_0_5_in_one_file_give_...``         the same with two records of 0.5 in one feedback file       Fill,
                                                                                                                                    Feedback
``failed_net_keepout::records_of_0_5_in_two_files_give_the_...``        the same with one record of 0.5 in each of two files        Fill,
                                                                                                                                    Feedback
``failed_net_keepout::one_record_of_0_5_leaves_fill_within_5um``        with one record of 0.5, Metal3 fill within 5 um of the net  Fill
``failed_net_keepout::fill_touches_the_keepout_edge_on_...``            with 0.25, the nearest fill exactly 5 um from the net on    Fill
                                                                        Metal3 and 2.5 um on Metal2 and Metal4
``failed_net_keepout::checker_*``                                       margins, nearest fill, rows, fill in line with an end and   test checkers
                                                                        the sampled free area on hand-made input
``checker_self_test::*``                                                the checkers above flag hand-made faults                    test checkers
======================================================================  ==========================================================  ================

The fill checks apply keep-out margins as a box grown by the margin (half
the margin on the layers above and below a net), and spacing rules as the
Euclidean edge distance. The ``keepouts`` tests measure net margins as the
Euclidean edge distance. The pin corridor is checked on the pin layer only,
because the specification does not name its layers and every reading of it
includes the pin layer. Coupling to a zero-budget net
is counted only within 3 um, which is looser than the specification's model,
where coupling is charged out to 10 um. Density is computed as drawn metal
outside the instances, plus each instance's metal fraction of its area, plus
fill.

The diode cases place the gate beside four free filler sites, one case in an
N row and one in an FS row, so the diode is placed in R0 and in MX. The pin
check places the three Metal1 rectangles of the diode's pin ``A`` by the
diode's orientation and requires every Metal1 shape of the stub's first via
to lie inside one of them. The narrow bar is the largest of the three, but a
pad placed on it must still fit within its 0.25 um width.

The feedback cases put the whole die within 10 um of ``fb_net`` on Metal2, so
the whole-block floor cannot be met without fill that is charged to the net.
Each test plans once without feedback and once with a ``net_budget`` record,
and sums the capacitance that the fill adds to the net by the coupling model
of the timing budget, with the ``rc`` records as written. Pins are left out
of that sum and via metal is included. Setup slack of 600 ps leaves a scaled
delay budget of 59.5 ps, far above what the fill can add, so only the slew or
capacitance room can cut the fill back, and each test checks this premise
from its plan. The specification gives no slew model, so the slew change is
taken as at least the fast-corner delay change of the budget model
(``R_fast * dC + R_wire * dC / 2``), which is looser than any usual slew
estimate.

The ``fill_far_layers`` tests charge fill to ``sig_net`` by the whole model
of the timing budget. Fill on a layer of the net is charged beside its wires
and via pads within 10 um, and fill on every other routing layer through the
bands of the long sides of its wires, via pads and pin shapes. Where the
specification leaves a choice, the test takes the following readings. Sides
of the net that face the same way on one layer are charged once for each
fill shape, at the largest figure, so a via pad on a wire's side is not
counted twice. The distance ``d`` is measured straight out from each point of
the side to the nearest metal of that layer that does not touch the shape.
A fill shape is charged on a side when it overlaps the band or the shape with
a positive area, so a shape that ends on the band's outer edge is not charged.
All four sides of a square shape count as long. Pins enter the band charge but
not the charge beside, as in the ``net_budget`` model. The blockages on
Metal1 and Metal5 leave those layers little room away from the wire, so
that their floor draws fill towards it when the room allows.

The via swap cases are judged by a model of Antenna repair in
``swap_antenna`` itself. On each layer, in process order, it takes the metal
that reaches the gate through that layer and the layers below it and leaves
out the area on the net's pin shapes. The partial ratios of the routing
layers add up to the cumulative ratio, and a cut layer is judged by its
partial ratio. The model reads 211.28 for the gate of ``swap_antenna_over``,
the figure that the engine of fcb816b reports. The plan is replayed on the snapshot,
and every ratio of a limit that the gate met before must then stay at or
under 98% of that limit. A via counts as raising when every one of its
candidates raises a ratio of the gate. The rise of the cumulative Metal3
ratio of ``u_t1`` for a single swap is:

==============================  ====  ====  ====  =====  ====  ====  ====  =====
via                             DC1B  DC1T  DC1L  DC1R   DC2B  DC2T  DC2L  DC2R
==============================  ====  ====  ====  =====  ====  ====  ====  =====
Via1_XY at the gate             0.46  0.92  0.99  0.99   0.76  1.17  1.19  1.09
Via2_YX on the trunk (eight)    0.60  0.60  0.58  1.03   0.70  0.70  0.97  1.28
Via3_YX on the spine (eight)    0.48  0.48  0.39  -0.07  0.48  0.48  0.62  -0.07
==============================  ====  ====  ====  =====  ====  ====  ====  =====

The gate starts at 192.55, which leaves 3.45 points under the margin of 196.
Of the 18 raising vias, the Via3 of the driver's stack raises the Metal4
ratio alone. The least rises of the other 17 add up to 4.54, so some of them
must stay single whatever the order of the swaps and the candidate taken. DC1R
and DC2R of a Via3 lower the Metal3 ratio, because the single via's Metal3
pad stands 45 nm out of the rung on both sides and theirs does not. They
raise only the Metal4 ratio, against a limit of 14172 once the driver's
diffusion is reached. The gate of ``roomy_net`` starts at 115.07, and all
its swaps together stay under 132.

Tcl tests
=========

The Tcl tests run on the routed start of the reduced vector unit
(``make vu-small-start``), whose folder ``BURNISH_TEST_BLOCK`` names. They
were first written against the gcd design of the ORFS ihp-sg13g2 platform,
which CI does not build. The
specification does not say how a block is loaded and timed before
``burnish::export``, so the tests use the package's own ``load_block`` and
``extract``. ``tests/tcl/run.sh`` builds the engine, exports, plans and
applies the unedited start once (``helpers/prepare.tcl``), and then runs each
``test_*.tcl`` in a fresh ``openroad``. It prints one line per test and closes
with ``N passed, N failed, N failed as listed``. A missing ``openroad``, routed
block or engine build, or a failed preparation, fails every test. A test
listed as ``tcl/NAME`` in ``tests/known_misses.txt`` may fail without failing
the suite, and fails it once it passes.
With ``BURNISH_TEST_STOP=first``, which the planted faults set, the run
ends at the first failure that is not listed. The tests still running are
then stopped, and every test that did not finish fails.

Faults in verify are planted from outside. A wrapper placed in front of
``PATH`` runs the real tool and then removes the SPEF files that it wrote, or
cuts each density report that it wrote (``-rd report=``) to half its length.
The wrapper leaves a marker, and a test whose wrapper never ran fails,
because its fault was never planted.

The tests read the tool's text files as words split at single spaces, as the
specification's Data exchange section gives them, and compare a net name as
it is written. OpenDB escapes the brackets of a name with backslashes
(``link.sync_core_acknowledge.stage\[2\]``). A Tcl list parse of the line
drops them, and a glob or a regular expression takes them as pattern syntax,
so the name would no longer match the tool's other files or the database.

================================  ===========================================================  ================
test                              checks                                                       rule or finding
================================  ===========================================================  ================
``export_stock_lef``              export accepts the stock technology LEF and lists            R11
                                  MINIMUMCUT and MAXWIDTH as ``lef_rule`` records
``export_paths``                  with a guard of 1000 ps and a margin of 300 ps, every        R3
                                  setup and hold endpoint that the timer puts under 1300 ps
                                  has a ``path`` record, and none lies above it
``apply_stale_changes``           apply stops on the digest when the start's plan meets a      R11
                                  copy with one filler moved by a site, writes no database
                                  and adds no fill
``replay_drop``                   the reduced block's change list and fill DEF, applied to     R11
                                  the reduced block with the netlist drop, stop on the digest
                                  (``stale change list``), write nothing into the output
                                  folder, add no fill and leave the database's SHA-256 as it
                                  was (suite ``vu-small-drop-replay``, outside
                                  ``tests/tcl/run.sh``); given the undropped block, where
                                  apply accepts the plan, it fails
``apply_unknown_via``             apply stops on a via swap where the net has no via and on    Bad input
                                  one to an undefined via, before writing, and the loaded
                                  block keeps its instances and has no fill
``apply_antenna_edits``           a jumper across a routed segment and a diode with its        Change list
                                  Metal2 stub, drawn on the start and applied, keep both nets
                                  annotated in full after extraction, and the stub's via is
                                  in the diode net's wire
``verify_clean``                  verify runs to the end on the unedited candidate, writes     R10
                                  its results, blames no SPEF or deck report and finds every
                                  net as fully annotated as at the start
``verify_open``                   verify fails, naming the net as open, when a 400 nm piece    Operation
                                  is cut out of one two-pin net of the candidate
``verify_annotation_report``      the reader of ``report_parasitic_annotation`` takes a        Operation
                                  well-formed report and stops on an unknown line, a count
                                  that disagrees with the list, a missing section, a partial
                                  driver without loads and an empty report
``verify_missing_spef``           verify fails, naming the SPEF, when its SPEF files vanish    R10
``verify_truncated_deck_report``  verify fails, naming the report, when the density deck's     R10
                                  report is cut in half
``verify_cut_wire``               verify fails, naming the net, on a candidate in which one    Operation
                                  via between two wire segments of a signal net is removed
``apply_rewire``                  apply stops before writing on a rewire whose ``OLD`` tokens  S1
                                  differ from the block, and accepts twenty nets rewired to
                                  their own wiring with the start's fill DEF, so the replayed
                                  records give the start's digest
``reroute_only``                  on the reroute case, ``check_antennas`` finds nothing on     R2
                                  the case net in ``final.odb``, its report entry has the fix
                                  ``reroute``, no fill shape lies within the fill-to-metal
                                  space of the net's new wires and vias, every via swap that
                                  the kept round planned on the net is in ``final.odb``, and
                                  every round's change list holds the stage's rewires and no
                                  ``reroute`` record that ``reroutes.txt`` does not set aside
``reroute_replay``                the kept change list carries the digest that the engine      S1
                                  gives a fresh export of the case, its ``rewire`` records
                                  come first, and apply takes it on the case database in a
                                  fresh process, giving every rewired net the wiring that it
                                  has in ``final.odb``
``reroute_timing``                on the timing case, the first attempt passes the router's    S4
                                  rules and is discarded because nets lose setup slack past
                                  their budget, the reason gives their count and the first
                                  of them, every net whose setup slack in the stage's own
                                  measure files falls by more than 0.5 ps to below the guard
                                  is named with those figures, the retry locks the moved
                                  nets that are protected or lost slack (or else every other
                                  moved net) and holds them, and the net ends either cleared
                                  by the kept retry or unfixable with ``failed after 2
                                  attempts`` and the retry's reason
``reroute_retry``                 on the retry case, the first attempt is discarded because    S3, S4
                                  the router moved the ``dont_touch`` net, the retry locks
                                  exactly that net and holds it, no net is tried more than
                                  twice, the given-up net's ``reroute`` field carries its
                                  last attempt's reason, ``reroutes`` lists every attempt,
                                  and a kept attempt moved no protected net, left no marker
                                  and lost no slack
``reroute_sdc_dont_touch``        on the retry case with the strip's owner marked only by      Reroute stage
                                  ``set_dont_touch`` in a copy of the SDC,
                                  ``attempt1/route.txt`` lists the owner as moved with
                                  ``dont_touch``, and attempt 1 is discarded with a reason
                                  that names the owner and ``dont_touch``
``reroute_route_names``           ``read_route`` gives the ``net`` line's name and every       Reroute stage
                                  ``moved`` net exactly as written, for a plain name, a
                                  port's bus bit (``cmd_word[1]``) and two names with
                                  escaped brackets (``request_fifo.write_word\[12\]``)
``finish_output_folder``          ``burnish_run.tcl`` exits with 2 on a folder that holds      Tcl commands
                                  only a hidden file, on one that holds an earlier run's
                                  files and on a plain file given as the folder, with an
                                  error that names the path (``is not empty`` for the
                                  folders). Entries, sizes and times stay as they were, no
                                  ``rcx/`` or ``snapshot.txt`` appears and the input's
                                  SHA-256 is unchanged. The shared run of the reroute case
                                  writes into a folder made empty before it
``finish_filled_block``           the start with one Metal3 ``dbFill`` and the prepared        Tcl commands
                                  candidate exit with 2 and ``already holds N fill shapes``
                                  (1 and the ``FILLS`` count of the start plan), no output
                                  folder or ``extract.log`` is written, and each input's
                                  SHA-256 is unchanged
``finish_repeated_plan``          with an engine wrapper that drops the feedback and empties   Operation
                                  the fill DEF, round 1 is applied and fails verify on
                                  density, round 2's change list and fill DEF equal round
                                  1's byte for byte, round 2 has no database and no
                                  ``verify/``, no ``round3`` is made, the log has the line
                                  for round 2 against round 1, and ``burnish_run.tcl`` exits
                                  with 1 and keeps round 1 (``final.odb``, its plan as the
                                  output's ``changes.txt`` and ``fill.def``, and one entry
                                  under ``rounds``)
``apply_existing_odb``            after a plain ``read_db`` of a copy of the start, apply      Tcl commands
                                  with that copy as ``-out_odb`` raises ``already exists``
                                  and leaves the file and the loaded block unchanged, and the
                                  same call to a new path writes it
``verify_jobs``                   ``BURNISH_VERIFY_JOBS`` of ``0`` and ``x`` make              Operation
                                  ``burnish_run.tcl`` exit with 2 without ``rcx/``, and with
                                  ``openroad``, ``klayout`` and Python replaced by wrappers
                                  that log their start and end, verify runs its five jobs one
                                  at a time at 1 and two or three at once when the variable
                                  is unset
``apply_stub_paths``              a diode drawn by hand on the start, whose stub ends at the   Change list
                                  end of an upright Metal2 wire of its net with its flat
                                  rectangle reaching the wire's far edge, is written as
                                  Metal2 segments between the stub's centre-line points with
                                  half the width as extension, and the net is annotated in
                                  full after extraction
``apply_patch_join``              a diode drawn by hand on the start, whose Metal2 stub        Change list
                                  reaches its net only through a router patch, gets a Metal2
                                  segment from the stub's end in the patch to the point that
                                  the patch hangs from, with extensions of half the width and
                                  0, the net's Metal2 covers the same area as the start's
                                  metal and the stub, and the net's driver is annotated in
                                  full after extraction
``export_clock_paths``            two exports give the same ``clock_path`` records, sorted by  Snapshot
                                  sink, each chain runs from the net of a clock source to the
                                  sink's net through a cell that drives each net from the one
                                  before, every net is a clock net, and the register file
                                  with the worst hold path, the flop with the worst and the
                                  sink that launches the worst setup path have records equal
                                  to the timer's slacks within 0.011 ps
``verify_clock_hold``             fill beside the capture clock of the hold path with the      Operation,
                                  least slack breaks its hold, verify gives ``clock NET fail   Feedback
                                  capture hold A to B ps`` with A the start's slack and B
                                  below zero and more than 0.5 ps below A, writes the record
                                  ``net_budget NET 0.5``,
                                  and round 2 with that record puts less fill beside the
                                  clock net than round 1
``verify_slew_path``              with the design's max transition at the 70th percentile of   Operation
                                  the driver slews, a timing-only measure has one
                                  ``slew_path`` line for exactly the nets of negative slew
                                  slack by the timer, each path follows the rule of
                                  Operation through inputs with a timing arc to the driving
                                  pin, and six faults planted in the lines are caught
``verify_slew_feedback``          verify on written measures gives every net the               Operation,
                                  ``net_budget`` factor of the slew-path rule, and feedback    Feedback
                                  without slew failures is as it was before
================================  ===========================================================  ================

``reroute_only``, ``reroute_replay`` and ``finish_output_folder`` share one
finishing run of the reroute case, which is written into an output folder
made empty before the run. The first of them to start takes a lock in the work folder,
builds the case with ``tests/cases/reroute/antenna_case.tcl`` from the
reduced block's ``6_final.odb`` and runs ``tcl/burnish_run.tcl`` on it with
one round and a guard of 0 ps. The others wait for their result marker and
fails if the building test ends without one. The run takes about nine
minutes.

``reroute_retry`` and ``reroute_timing`` each make their own run, with the
same round and guard, on a case built by
``tests/cases/reroute/neighbour_case.tcl``. It builds the reroute case and
then draws a Metal2 strip of a nearby net half a spacing from the Via1
landing on the case net's gate pin. The router can clear that marker only by
moving the strip's net, so the first attempt moves a net other than the case
net and a retry is due when it is discarded. On the reduced block from the
mended RTL the case net is ``net3672`` and the strip belongs to
``link.sync_core_acknowledge.stage\[2\]``.

The retry case (``tests/cases/reroute/retry_case.tcl``) gives the strip's
net ``dont_touch``, so its first attempt is discarded by the router's rule
before any timing.

The timing case leaves the strip's net free and is finished against a copy
of ``6_final.sdc`` in which the setup uncertainty of each clock is raised by
the longest clock period (6.65 ns on the reduced block). Every clocked path
then fails, so a net whose setup slack falls by more than 0.5 ps is past its
budget, and the first attempt reaches compose and is discarded for the slack
that the stage's own extraction and timing show lost. Both attempts gave
the same routes under the block's own SDC, in a run of the stage alone, and
under the raised one.

``reroute_sdc_dont_touch`` builds the retry case, clears the owner's flag in
the database in a second ``openroad`` (``helpers/clear_dont_touch.tcl``) and
adds ``set_dont_touch`` for the owner to a copy of the SDC, so that only the
SDC protects it.

The wrappers of ``verify_jobs`` exit with 1 after 2 s without running the
tool, so verify fails every job, which the test does not check. The start's
cache is pointed at the test's folder, so the start is measured as well and
verify starts five jobs. The test reads the most jobs that ran at once from
the wrappers' log of start and end times.

``finish_repeated_plan`` names a wrapper script as ``BURNISH_ENGINE``. The
wrapper runs the engine's ``plan`` without its ``--feedback`` arguments and
then replaces the ``FILLS`` section of the fill DEF by ``FILLS 0 ;`` and
``END FILLS``, so every round plans the same and fails on density, because
the reduced start lies below the floor of every layer. It logs its calls, and
the test requires one plan call with ``--feedback``, which shows that round
1's feedback reached round 2 and was dropped. The run uses ``6_final.odb``,
three rounds and a guard of 0 ps.

``apply_stub_paths`` places the diode in the first filler run that holds it,
as ``apply_antenna_edits`` does, and takes the nearest end of an upright
Metal2 segment of a signal net with an input pin that no other Metal2 wire
of the net continues. The stub is a Via1 on the largest rectangle of the
diode's pin, an upright rectangle to the height of that end and a flat one
to the end, which stops half a width past the end's centre line, on the
wire's far edge. The test follows the net's wire through its vias and
junctions, and a point without an extension is taken at half the width.

``apply_patch_join`` reads the Metal2 patches of the signal nets from their
wires, each placed from the last path point before its ``RECT`` step. The
join's end is taken half a width inside the far end of the patch, in line
with that point, and only where the patch covers the band of wire width back
to it. Filler runs that hold a diode are split into disjoint runs, and each
end is paired with its five nearest runs in the surrounding 20 um bins. The
shortest pair is used whose stub touches no Metal1 or Metal2 of the net
other than the patch. The stub is a Via1 on the largest rectangle of the
diode's pin and an L of Metal2 whose last leg meets the join at a right
angle. The area check compares the net's Metal2 after apply with the start's
Metal2 of the net and the stub's Metal2, in both directions.

The case script hangs a 1.3 um wide Metal3 plate on the case net. Apply now
draws every added rectangle as a wire of the layer's default width, so the
script draws the plate as overlapping strips of that width. Drawn as a single
rectangle it came out 0.2 um wide and left the net without a violation.

``verify_cut_wire`` takes the first signal net, by name, whose driver the
start's extraction annotates in full, that no failing line of verify on the
uncut candidate names, and whose wire holds a single via above Via1 between a
segment on each of its layers. It removes that via from the prepared
candidate and writes a new database. The cut only counts once
``report_parasitic_annotation`` on the cut database's extraction lists the
net's driver, so a via that the wiring does not need fails the test instead of
passing it.

``verify_clock_hold`` takes the fast hold path of the start with the least
slack above 1 ps that a register launches and whose capture sink hangs below
a clock net that the launch path does not pass. On the reduced block this is
``lane[1].unit.register_file/A_DIN[18]`` at 104.45 ps, captured below
``clknet_1_1_0_clk_core``. The capture clock alone runs through that net,
``clknet_0_clk_core`` and the seven ``delaynet`` nets above it. The test
adds hold uncertainty to every clock in a copy of the SDC until the endpoint
is left 0.6 ps, and exports and plans round 1 under it with a guard of 0 ps.
The fill comes from a plan of a copy of the snapshot in which the capture
nets are untimed signal nets and every whole-block floor lies 3 points under
its ceiling, so the engine packs legal fill up to their fill-to-metal space.
Of that fill, the 842 shapes are kept that the model charges to a capture net
and to no net of the hold path, because fill beside the launch clock or the
data delays the data as well. They are applied to the start under the real
digest with an empty change list, and verify runs in a fresh ``openroad``
that loads the copy of the SDC. Round 2 plans with the three heading lines of
the feedback and the clock net's record only, since its other records
(density targets, other nets, rejected fill) would move the fill on their
own. The fill beside the clock net is weighed by the model of the engine
tests.

In a first trial the test kept every packed shape charged to
``clknet_1_1_0_clk_core`` (677 shapes, 39.98 fF by the model). The grounded
extraction added 15.4 fF to the net and delayed the clock pin by 3.2 ps at
the fast corner, but the register file's hold time fell by 1.2 ps with the
slower clock edge and the data arrived 1.6 ps later, so the endpoint kept
0.1 ps. With the shapes beside the hold path left out and those beside the
upper capture nets added, the endpoint ends at -3.89 ps.

``verify_slew_path`` loads and extracts the reduced start, sets the max
transition of the design to the 70th percentile of the driver slews rounded
to 1 ps, and writes a measure with ``burnish::verify_measure -timing_only``.
A net's slew slack is the least over its pins in ``report_check_types
-max_slew``, and a pin's slew is its ``slew_max`` property, the largest over
both corners and edges. A net within 0.005 ps of zero would be left out of
the comparison. The test follows each line step by step. At each driver it
considers only the input pins that have a timing arc to the pin driving the
previous net. An arc is read from the timing arc sets of the instance's
Liberty cell, and the timer's graph edges between the same two pins
(``get_timing_edges -from PIN -to PIN``) must agree with it. A step through
an input without an arc is reported with the pin's name. Input pins within
0.01 ps of the largest slew count as a tie, and the path may take the net of
any of them. The specification names no end for a driver whose inputs all
lack an arc, and the test lets it end the path, as a driver without inputs
does. The specification does not say whether the
failed net counts as on its own path, so the test lets it either end the
path or stand on it once. The first five planted faults are a reversed path,
a path cut by one net, a net repeated at the end, a removed line and a line
for the net of least slack at or above zero, all made from the longest path
that stops short of 16 nets. The sixth takes the first path in the measure
with a driver whose input without an arc has the largest slew of its inputs
(a flop's ``D``), cuts it at that driver and ends it with the net on that
input. The check must name the missing arc.

``verify_slew_feedback`` places a script named ``openroad`` in front of
``PATH``, which copies a written ``measure.txt`` into each measure job's
folder by the folder's name (``start``, ``candidate`` or ``grounded``). The
start's cache lies in the test's folder. Verify runs with the start database
as the candidate and a GDS that does not exist, so density fails and adds no
feedback. The measures hold ``net``, ``slew_path``, ``clock``, ``antenna``
and ``parasitics`` records only.

=====================  ===================================  ===================================
net                    start to candidate (slew slack, ps)  expected record
=====================  ===================================  ===================================
``over``               -3.00 to -4.00                       0.5, and 0.25 for its path
``within``             1.00 to -1.00                        0.5, and 0.5 for its path
``edge``               0.00 to -2.00                        0.5, and 0.5 for its path
``setup_only``         -2.00 to -2.25, setup fails          0.5, nothing for its path
``hold_only``          -1.00 to -1.25, hold fails           0.5, nothing for its path
``steady``             -5.00 to -5.25                       none, nothing for its path
=====================  ===================================  ===================================

The written path of ``over`` holds nets whose slew slack fell by 2 ps, by
0.75 ps, by exactly 0.5 ps and rose, and ``k1``, which loses 2 ps in the
grounded timing only. Its grounded path holds ``g1``, which no written path
names, and the start's path holds ``s1``, which neither of the candidate's
paths names. ``shared`` lies on the paths of ``over`` and ``within``,
``twice`` on those of ``within`` and ``edge``, and ``double``, which fails
on its capacitance, on the path of ``over``. Each must have one record with
the least factor. A net without a slew limit and a net named
``bus\[3\]`` lie on the path of ``within``. A second case without slew
failures (setup, hold, capacitance and a clock's capture hold, with slew
paths whose nets fell by 3 ps) must give ``feedback.txt`` exactly as the
Tcl layer wrote it before slew paths: the heading lines and one
``net_budget NET 0.5`` per failed net, sorted.

Results
=======

Both suites were first run on the engine and Tcl layer as committed at the
time of writing, the engine tests with ``cargo test`` in ``engine`` and the
Tcl tests with ``tests/tcl/run.sh`` on gcd. The figures of later runs are in
the README.

=========================  ======  ======
suite                      passed  failed
=========================  ======  ======
engine integration tests   63      0
Tcl tests                  6       0
=========================  ======  ======

On that first run the unedited gcd candidate of ``verify_clean`` did not
pass verify. Its verdict held Metal1 at 29.43% against the 35% floor by the
kit's deck, and Metal1 and Metal2 spacing markers from the router's checker.
No test here requires a passing verdict. The passing verdict on the reduced
vector unit is required by the suite ``vu-small-verdict`` of ``make test``.

The ``keepouts`` tests, the four keep-out cases of ``fill_rules`` and
``verify_cut_wire`` were written after the specification halved the net
margins on the layers above and below, narrowed the pin corridor to 5 um and
added the connectivity check to verify. They were first run on the engine and
Tcl layer as committed before those changes, the engine tests with ``cargo
test --release --locked --test keepouts`` and the Tcl tests with
``tests/tcl/run.sh`` on the reduced vector unit. Every other new test passed.

======================================================================  ============================================================
failed test                                                             cause
======================================================================  ============================================================
``keepouts::clock_lets_fill_between_1_5um_and_3um_above_and_below``     Metal2 at 17.69% against the 35% floor, because the engine
                                                                        keeps 3 um from the clock on Metal2 and Metal4
``keepouts::dont_touch_and_shielded_let_fill_between_1um_and_2um_...``  Metal2 at 24.75%, because the engine keeps 2 um on Metal2
                                                                        and Metal4
``keepouts::macro_lets_fill_between_5um_and_10um_from_its_pin_edge``    Metal2 at 33.86% with no Metal2 fill, because the engine
                                                                        keeps a 10 um corridor below the pins
``verify_cut_wire``                                                     verify passed the candidate whose net ``_00004_`` had lost
                                                                        its Via2 at (607.2, 208.32) um, because it checks no
                                                                        connectivity, while the extraction left the net's driver
                                                                        partially annotated
======================================================================  ============================================================

The ``failed_net_keepout`` tests were written from the specification, and
the fill code was not read. They were run with ``cargo test --release
--locked --test failed_net_keepout -- --test-threads=2`` on the engine of
commit 95938b7, which keeps fill 5 um from a net only when its factors
multiply to 0.25 or less, and on that of commit 62e284b, which also does so
after one failure of a net over its slew or capacitance limit. The 13 tests
take under 0.4 s on either engine once built. The whole engine suite of
62e284b with the new tests takes 2 min 17 s on two cores with the build of
its test binaries, and passes.

=============================================  ==================================================  =================
test                                           result on 95938b7                                   result on 62e284b
=============================================  ==================================================  =================
``over_slew_limit_net_failed_once_keeps_...``  fails with 18 problems, Metal3 fill 1049 DBU from   passes
                                               a wire end and Metal2 and Metal4 fill 790 DBU from
                                               one
``over_capacitance_limit_net_failed_...``      fails with the same 18 problems                     passes
``over_limit_net_keeps_2_5um_exactly_...``     fails with the same 18 problems, and no Metal2 or   passes
                                               Metal4 fill lies 2.5 um in line with an end
the other ten tests                            pass                                                pass
=============================================  ==================================================  =================

On 95938b7 the plans of the over-limit case with one record of 0.5 have the
same fill as the plan without feedback. Metal3 takes eight shapes in the
strips beyond the ends (9.49%) and Metal2 and Metal4 take 26 each (32.04%).
On 62e284b Metal3 takes four shapes, in the rows midway between the wires and
5 um from them in y (2.83%), and Metal2 and Metal4 take 16 each (14.97%),
cut 2.5 um short of each end. In the rows case both engines put 1 um high
shapes into every row, edge to edge with the margins.

The ``diode_stub`` and ``net_budget`` tests were written after the
specification required the stub's via to stand inside one pin rectangle and
let ``net_budget`` scale the slew and capacitance room. They were run with
``cargo test --release --locked`` on the engine as committed with that
change, where all nine pass, and on the engine as committed just before it,
where these four fail and the other five pass:

======================================================================  ============================================================
failed test                                                             cause
======================================================================  ============================================================
``diode_stub::r0_diode_stub_via_stands_inside_one_pin_rectangle``       the Via1_XY pad (8040 13140 8330 13350) overhangs both sides
                                                                        of the 0.25 um bar and ends 0.07 um below the upper
                                                                        rectangle
``diode_stub::mx_diode_stub_via_stands_inside_one_pin_rectangle``       the same pad, mirrored (8040 9330 8330 9540)
``net_budget::net_budget_scales_the_slew_room``                         the fill capacitance on ``fb_net`` stayed at 0.1321 fF with
                                                                        the record, which scaled no slew room
``net_budget::net_budget_scales_the_capacitance_room``                  the same on the capacitance case, with no capacitance room
                                                                        scaled
======================================================================  ============================================================

On the engine with the change, the fill adds 0.1321 fF to ``fb_net`` without
feedback in both cases. With ``net_budget fb_net 0.1`` it adds 0 fF in the
slew case and 0.0104 fF in the capacitance case, against rooms of 0.2 ps and
0.04 fF. Metal2 then stays under its whole-block floor (10.4% and 17.8%), and
the report gives the fill refused by the net's budget as the reason.
``diode_stub::*_plan_is_legal`` check spacing to other nets only, so they
passed on the earlier engine as well, although its pad left a notch against
the diode's own pin.

The ``shared_gap`` and reroute tests were written after the reroute stage
was built and were run on the engine and Tcl layer as committed with it,
``shared_gap`` with ``cargo test --release --locked --test shared_gap`` and
the Tcl tests with ``tests/tcl/run.sh reroute_only reroute_replay
reroute_timing`` on the reduced vector unit.

==================  ======  ==============================================================
test                result  figures
==================  ======  ==============================================================
``shared_gap``      pass    ``ant_east`` takes the diode in place of ``fill_g`` and
                            ``fill_h``, ``ant_west`` gets ``reroute r1 ant_west Metal4
                            Metal4``
``reroute_only``    pass    ``net2739`` rerouted on Metal4 and Metal5 at the first attempt,
                            20 via swaps on it all in ``final.odb``, the closest of 27,395
                            fill shapes 0.42 um from its Metal3, exactly the space
``reroute_replay``  pass    one ``rewire`` record ahead of every other change, digests
                            equal, replayed wiring equal to ``final.odb``
``reroute_timing``  fail    one attempt, kept, so nothing reached the discard or the retry
==================  ======  ==============================================================

``run.sh`` closed with ``2 passed, 0 failed, 1 failed as listed``. With the
preparation it took 11.5 minutes, of which the finishing run of the case took
7.5. The whole engine suite passed with ``shared_gap`` added.

Each check was also seen to fail on a damaged input. ``shared_gap`` failed
both its premise and its plan check when a second filler run of four sites
was placed in the row below the gates, where both nets took a diode.
``reroute_only`` failed when the case database stood in for ``final.odb``
(one violation on ``net2739``), when one via swap on the case net was
changed to another two-cut via in the kept change list, and when a 1 um
Metal3 fill square was added 0.1 um from the net's wire in ``final.odb``.
``reroute_replay`` failed when the digest line of the kept change list was
altered, when the ``rewire`` record was moved behind the first via swap, and
when one of the net's two-cut vias in ``final.odb`` was turned back into its
single-cut via. ``reroute_timing`` failed its rule check when a ``critical``
line was added to the kept attempt's ``compose.txt``. The check of later
rounds and the retry rule were not seen to fail, because the run has a single
round and no retry.

The three ``failed`` tests of ``keepouts`` were written after the
specification added the keep-out of a net failed by verify twice, and run
with ``cargo test --release --locked --test keepouts`` on the engine as
committed with that row, where all 16 tests of the suite pass. Two failed
rounds leave Metal3 at 12.67% with the reason that the fillable area is
exhausted, while Metal2 and Metal4 reach 36.67%. One failed round brings
Metal3 to 36.47%. Each new test was also run once on a copy of the engine
altered outside the repository:

======================================================================  ============================================================
altered engine                                                          failed test and cause
======================================================================  ============================================================
row disabled                                                            ``net_failed_twice_keeps_fill_5um_away_...``, 125 fill
                                                                        shapes inside the margins, Metal3 fill 0.69 um from the net
row applied from a product of 0.5                                       ``net_failed_once_takes_fill_within_5um_...``, Metal3 at
                                                                        12.67% against the 35% floor
full 5 um kept on the layers above and below                            ``net_failed_twice_lets_fill_between_2_5um_and_5um_...``,
                                                                        Metal2 at 11.00% against the 35% floor
======================================================================  ============================================================

The ``via_enclosure`` tests were written after the specification stopped
the pads of a replaced via from enclosing the cuts of its replacement. The
Via1_DC2L Metal1 pad lies 0.005 um outside its first cut, where the Via1
record asks for 0.01 um on one axis and 0.05 um on the other. The Via1_YX
pad reaches 0.01 um, so an engine that counts it passes the swap. The case
stub is moved 5 DBU west for the long-stub test. The tests were run with
``cargo test --release --locked --test via_enclosure`` on the engine as
committed with that change, where all five pass and the short stub leaves
the via single with ``enclosure`` and ``cut at 9905 9905 on Metal1`` for
Via1_DC2L, and on the engine as committed just before it:

===============================================================  ==================================================================
failed test                                                      cause
===============================================================  ==================================================================
``via_enclosure::short_stub_keeps_dc2l_off_the_via``             ``via_swap s1 enc_via 10000 10000 Via1_YX Via1_DC2L``
``via_enclosure::short_stub_swaps_keep_every_cut_enclosed``      the Via1_DC2L cut (9905 9905 10095 10095) not enclosed by 10 and
                                                                 50 on Metal1
===============================================================  ==================================================================

``reroute_retry`` was written from the specification after the reroute stage
and run with ``tests/tcl/run.sh reroute_only reroute_replay reroute_timing
reroute_retry`` on the reduced vector unit (commit 15131f5): three passed and
``reroute_timing`` failed as listed. On the retry case the strip belongs to
``net2919``. The first attempt on ``net2739`` was discarded because the
router moved ``net2919``, the retry held it and was discarded for one Metal2
spacing marker between the two nets, and the net was given up with that
reason. No attempt was kept, so the test's check of a kept attempt found
nothing to check.

The test was seen to fail on damaged copies of a finished run's output: on
the first case's output (the first attempt kept), with the retry's locked
list emptied, with the reason cut from ``report.json``, and with a
non-protected net added to the first attempt's moved nets.

``reroute_timing`` was rewritten for the timing case and run with
``tests/tcl/run.sh reroute_timing reroute_retry`` on the reduced vector unit
(commit 02d6cdf, ``BURNISH_VERIFY_JOBS=1``, both tests on three cores), and
once more beside the run on the planted stage below. It passed both times
with the same figures, and ``reroute_retry`` failed (see Known misses).

=====================================  ==========================================================
item                                   timing case, commit 02d6cdf
=====================================  ==========================================================
nets moved by the first attempt        ``net2739``, ``_06041_`` and ``net2919``, none protected
                                       and no marker left
nets past their budget (compose.txt)   277, all by setup slack, the first and worst ``_00619_``
                                       at -5502.78 ps before and -5507.70 ps after
moved nets among them                  none (``net2739`` gains 38.4 ps, ``_06041_`` 1.84 ps and
                                       ``net2919`` 1.27 ps)
retry                                  ``_06041_`` and ``net2919`` locked and held, discarded for
                                       one Metal2 spacing marker between ``net2739`` and
                                       ``net2919``
result                                 ``net2739`` unfixable, ``failed after 2 attempts`` with
                                       the retry's reason
finishing run                          874 s beside ``reroute_retry``, 572 s beside a second run
=====================================  ==========================================================

The worst loss comes from the new wiring, not from the SDC. In the
extraction of the first attempt the net ``_06061_``, driven by ``_12594_``
on the path of ``_00619_``, has 1.91 fF of coupling to ``net2739`` against
1.54 fF at the start, and 4.38 fF in all against 4.07 fF. The same first
attempt under the block's own SDC, run as the stage alone with a guard of
999,999 ps, lost the same 4.92 ps (1147.22 ps to 1142.30 ps) on the same 277
nets. The run of the Tcl tests on commit 3f75aa7 routed the first attempt of
the retry case on the same block differently, with only ``net2739`` and
``net2919`` moved. That route, replayed on the timing case with
``burnish::reroute_compose``, also loses slack on 280 nets, ``_00619_`` by the
same 4.92 ps, so the case does not rest on one route of the router.

The test was seen to fail on a stage that keeps every attempt that passes
the router's rules (a scratch copy of the Tcl layer with the slack-loss
discard in ``reroute_compose`` turned off). There the first attempt was kept
with 277 ``critical`` lines in its ``compose.txt``, and the test stopped with
``the first attempt of net2739 was kept``. It also failed on damaged copies
of a finished run's output: with the first attempt marked kept, with the
retry's locked list emptied or cut to ``net2919``, with the ``critical``
line of ``_00619_`` removed, with the after-figure of ``_00619_`` in the
attempt's measure file raised above its start, with the count in the reason
changed, with ``failed after 2 attempts`` cut from ``report.json``, and with
the retry removed from ``attempts.json``.

Since the reroute stage's router loads the block with its SDC (commit
711868e) and the later changes to the Tcl layer and the engine, the first
attempt on ``net2739`` moves ``_06041_`` as well as ``net2919``. It was seen
so in two runs on different commits (a CI trial on a clean clone of commit
de91b3b, and a Tcl run of commit 975c78c's reroute case). That attempt is
discarded on the router's result and so is neither extracted nor timed, and
the test fails with ``attempt 1 of net2739 has no compose.txt, so the slack
that _06041_ lost, which decides the retry's lock, is not known``. The test
stays in as a listed miss until a discarded attempt is timed (README, Open).

The ``antenna_lower`` tests were written after the specification let a
jumper on a lower routing layer clear a cumulative ratio. They were run with
``cargo test --release --locked --test antenna_lower`` on the engine with
that change (commit 8498bd2), where all four pass, and on the engine as
committed just before it (commit 316afce), where the premise test passes and
the other three fail:

======================================================================  ============================================================
failed test                                                             cause
======================================================================  ============================================================
``antenna_lower::plan_bridges_the_metal2_beside_the_gate``              ``reroute r1 ant_lower Metal4 Metal4`` in place of a jumper
``antenna_lower::jumper_clears_every_ratio_and_keeps_the_net_whole``    no jumper for ``ant_lower``
``antenna_lower::report_and_antenna_listing_leave_the_net_clean``       the report entry has the fix ``none``, with no free filler
                                                                        gap and a Metal3 jumper leaving the ratio at 215.0
======================================================================  ============================================================

On the engine with the change the plan writes ``jumper j1 ant_lower
Metal2:83900,13580,84100,13800 @Via2_YX:84000,13435
Metal3:83900,13290,84100,14090 @Via2_YX:84000,13945``. By the test's own
model the gate's Metal2 partial ratio falls from 170.0 to 0.9 and its
cumulative Metal3 ratio from 250.4 to 83.3, against 200. The model counts the
wire that lies on the gate's Metal1 pin, which the engine leaves out, so it
reads 0.7 above the engine's 249.7 before the plan. The tests were also seen
to fail on damaged copies of the case. With the bridge's Metal3 removed from
the change list, the connectivity check found the driver and the block pin
cut off. A shorter trunk failed the premise that a Metal3 cut cannot clear
the gate (177.5), and 47 um more Metal2 failed the premise that Metal2 is
under its own limit (222.4). The whole engine suite passed with the new
tests.

The ``jumper_far_end`` tests were written from the specification after it
let a jumper cut a wire beside a via by which the net leaves for the layer
above. They were run with ``cargo test --release --locked --test
jumper_far_end`` on the engine of commit 6c7ca45, which brought in that rule,
where all eight pass, and with the same tests and cases in a scratch worktree
of its parent 39b743e. There the premise test, the room test and both
fallback tests pass, and the other four fail:

======================================================================  ============================================================
failed test                                                             cause
======================================================================  ============================================================
``jumper_far_end::far_jumper_cuts_within_5um_of_the_far_via2``          ``reroute r1 jf_net Metal3 Metal3`` in place of a jumper
``jumper_far_end::far_jumper_stays_clear_of_the_bus``                   the same
``jumper_far_end::far_jumper_clears_the_gate_and_keeps_the_net_whole``  replayed, u_g1 at 200.4 of 200 on Metal2, and the report
                                                                        entry has the fix ``none``, with no free filler gap and a
                                                                        jumper leaving the ratio at 200.4
``jumper_far_end::via2_nearest_the_gate_is_tried_first``                ``reroute r1 jf_net Metal3 Metal3`` in place of a jumper
======================================================================  ============================================================

On 6c7ca45 the plan of ``jumper_far`` writes ``jumper j1 jf_net
Metal2:19580,185305,19780,185525 @Via2_YX:19680,185160
Metal3:19580,185015,19780,185815 @Via2_YX:19680,185670``, whose cut ends
0.96 um short of the far Via2's Metal2 pad and leaves u_g1 at 198.8 by the
test's model. The branch case cuts 0.96 um above the middle Via2's pad, on
the side away from the gate, and the room case cuts 2.4 um above the gate's
Via1 pad. The room test and both fallback tests were each seen to fail on a
copy of the engine of 6c7ca45 altered in the scratch worktree:

======================================================================  ============================================================
altered engine                                                          failed test and cause
======================================================================  ============================================================
vias up tried before the entries                                        ``room_by_the_gate_keeps_the_jumper_beside_the_gate``, the
                                                                        cut lies 179.3 um from the gate's Via1 and beside the far
                                                                        Via2
vias up tried farthest first                                            ``via2_nearest_the_gate_is_tried_first``, the cut lies
                                                                        88.6 um from the middle Via2
ratio check skipped beside a via up                                     ``ratio_past_a_far_cut_falls_back_to_the_diode`` and
                                                                        ``ratio_past_a_far_cut_without_a_diode_goes_to_reroute``,
                                                                        a jumper beside the far Via2 in place of the diode or the
                                                                        reroute
======================================================================  ============================================================

The premise test was seen to fail on damaged copies of ``jumper_far``: with
``bus_8`` taken out (Metal3 free from 8.85 um to 9.07 um), with a filler
beside the gate, and with a 1.2 um Metal2 spur on the trunk (201.73).

The shared ratio model of the tests counts the gate's own Metal1 pin, which
the specification leaves out, and reads 0.72 above the engine for u_g1. That
is more than the margin of these cases, so the tests take the pin's share
back out of every cumulative ratio, which holds while no gate reaches another
pin through Metal1. The corrected figure was compared with the ``antenna``
listing on the unedited ``jumper_far`` case only. The whole engine suite
passed with the new tests (46 unit and 230 integration tests).

The room test cannot tell the stated order (entries first, then the vias up)
from one list of entries and vias up sorted by distance, because the gate's
own Via1 is also the point nearest the gate. A case where an entry lies
farther from the gate than a via up, and a cut beside either clears the
gate, was not built. On a straight trunk such an entry can only come down
from a Metal1 jog of the net, because another pin below would add gate area
or diffusion. The order of the vias up is by straight-line distance to the
gate pin, and a wire that folds back on itself, where a via up near the gate
lies far along the wire, was not tested. When no jumper
clears a net, the engine's reason gives the last candidate tried. On
``jumper_far_open`` that is a cut of the driver's own Metal2 stub, which the
gate does not reach on Metal2 (``jumper leaves Metal2 ratio 212.9 against
200.0 remains``), so the reason does not show that the best cut beside the
far Via2 leaves about 206.8. The test asks only for ``on Metal2:``, because
the specification does not fix the wording.

The ``ns_metal`` and ``antenna_multigate`` tests were written from the
specification after it added the NS_Metal rule and took the jumper's layers
from every violating gate. They were run with ``cargo test --release --locked
--test ns_metal --test antenna_multigate`` on the engine with both rules
(commit 5518c7f, unchanged since), where all twelve pass, and with the same
tests and cases on the engine as committed just before them (commit 3f75aa7).
There the three tests that do not run the engine
(``ns_metal::case_pads_of_the_swaps_meet_in_a_thin_joint``,
``ns_metal::checker_flags_a_thin_joint_and_passes_a_bridged_one`` and
``antenna_multigate::case_has_two_gates_over_their_limit``) pass, and the
other nine fail:

======================================================================  ============================================================
failed test                                                             cause
======================================================================  ============================================================
``ns_metal::plan_leaves_no_thin_joint``                                 Via1_DC1B and Via2_DC1R both planned, with the joints
                                                                        (10365 11495 10540 11535) and (10365 11500 10540 11535) on
                                                                        Metal2
``ns_metal::refused_candidate_is_reported_with_its_joint``              both swaps planned
``ns_metal::full_joint_is_planned``                                     both swaps planned with the pads meeting in 0.160 um by
                                                                        0.119 um
``ns_metal::bridging_rectangle_lets_both_swaps_through``                both swaps planned on the case without the patch
``ns_metal::joint_beyond_one_micron_of_the_swap_is_not_examined``       Via1_DC1L planned with its joint 0.8 um from its pad
``antenna_multigate::layers_are_tried_in_order_of_their_figure``        the reason gives Metal2, then Metal1, the layers of the
                                                                        first violation listed (u_g2 on Metal2), and no Metal3
``antenna_multigate::jumper_cuts_the_shared_metal2_above_both_gates``   ``jumper j1 mg_net Metal3:130145,159100,130365,159300``,
                                                                        beside the Via2 on top of the riser
``antenna_multigate::jumper_clears_both_gates``                         replayed, u_g1 at 211.7 and u_g2 at 237.2 on Metal3
``antenna_multigate::report_and_antenna_listing_leave_the_net_clean``   ``antenna`` still lists both gates on the rewired snapshot
======================================================================  ============================================================

The last two fail for a reason of their own. In the plan of 3f75aa7 the
Via2_YX on top of the riser is swapped to Via2_DC1L, whose Metal3 pad runs
from x = 129.845 um to 130.565 um and so joins the trunk again across the
jumper's cut (130.145 um to 130.365 um). On the current engine the case
cuts Metal2, where no swapped pad reaches the cut.

On the current engine the plan of ``ns_metal`` swaps Via1_YY to Via1_DC1B
and leaves Via2_YX single, listing Via2_DC1R and Via2_DC2R with
``non-sufficient metal`` and ``joint of net ns_net on Metal2 at 10365 11495
10540 11535``. ``ns_far`` takes Via1_DC1L, and Via1_DC1R once the joint
lies within 1 um. The plan of ``antenna_multigate`` writes ``jumper j1
mg_net Metal2:129900,9860,130100,10080 @Via2_YX:130000,9715
Metal3:129900,9570,130100,10370 @Via2_YX:130000,10225``. By the test's own
model the gates' partial ratios are 75.6 and 101.1 on Metal1, 85.0 on
Metal2 and 49.9 on Metal3, which gives figures of 0.67, 0.76 and 0.93 for
Metal1, Metal2 and Metal3. The widened case reports ``on Metal1``, ``on
Metal2`` and ``on Metal3`` in that order. The whole engine suite passed with
the new tests (40 unit and 120 integration tests).

The tests of the finishing fixes were written from the specification and
run on the engine and Tcl layer of commit 711868e, the engine tests with
``cargo test --release --locked --test via_reasons --test report_tables
--test diode_narrow`` and the Tcl tests with ``tests/tcl/run.sh`` on the
reduced vector unit, ``BURNISH_TEST_JOBS=3`` and ``BURNISH_VERIFY_JOBS=1``.
All ten engine tests and all six new Tcl tests pass, and ``reroute_only``
and ``reroute_replay`` still pass on the shared run, which now writes into an
empty existing folder. ``finish_output_folder``, ``finish_filled_block`` and
``apply_stub_paths`` passed in a second run of their final version after the
first run had found two faults of the tests (the Tcl error channel and the
arguments of ``dbFill_create``). The whole engine suite and the other Tcl
tests were not run again.

Each test was then run on the code before its fix, in a scratch worktree
with the new tests copied in. The fixes of the Tcl layer and the engine
report came with the merge 711868e, whose base is commit c722479. The stub
fix of the engine (commit 3b6daea) has c722479 as its parent as well, and
the path encoding of apply (commit 87b7cac) has 7e98cda.

======================================================================  =======  ============================================================
test                                                                    code     result on the code before the fix
======================================================================  =======  ============================================================
``via_reasons::every_via_left_single_is_listed_once_with_its_reason``   c722479  fails, 18 protected vias are not listed and the tried ones
                                                                                 have no reason
``via_reasons::layer_counts_add_up_to_the_vias_left_single``            c722479  fails, no ``protected`` count
``via_reasons::report_txt_gives_the_same_counts``                       c722479  fails, no ``protected`` count
``report_tables::density_and_via_tables_are_aligned_under_...``         c722479  fails, ``shapes`` and the via counts are written
                                                                                 without padding (``Via1       3 2 1``) and there is no
                                                                                 reason table
``diode_narrow::flat_tab_lets_the_plan_finish``                         c722479  fails, the engine panics in ``repair.rs`` with
                                                                                 ``min > max. min = 13400, max = 13350``
``diode_narrow::upright_tab_lets_the_plan_finish``                      c722479  fails, ``min > max. min = 8500, max = 8450``
``reroute_sdc_dont_touch``                                              c722479  fails, attempt 1 is kept with ``moved net2919 -``
                                                                                 in ``route.txt``, and apply then stops on the rewire of the
                                                                                 ``dont_touch`` net, so the run exits with 2
``finish_output_folder``                                                c722479  fails, the run into the folder with a hidden file
                                                                                 finishes and exits with 0
``finish_filled_block``                                                 c722479  fails, the output folder is created for the block
                                                                                 with one fill shape
``apply_existing_odb``                                                  c722479  fails, apply writes over the database that
                                                                                 ``read_db`` loaded
``verify_jobs``                                                         c722479  fails, ``BURNISH_VERIFY_JOBS=0`` runs to the end
                                                                                 and exits with 0
``apply_stub_paths``                                                    7e98cda  fails, the stub is written from edge to edge with
                                                                                 no extension (``18265 20705 0`` to ``18265 40840 0``)
======================================================================  =======  ============================================================

The premise tests (``case_has_*``, ``case_puts_*``) and the checks of the
test checkers pass on both. On 7e98cda the extraction of ``apply_stub_paths``
annotated the diode net in full, so on the reduced block only the path check
shows the old encoding, and the open that OpenRCX left in a finishing run of
the square vector unit is not reproduced.

``apply_patch_join`` was written from the specification after the join to a
router patch was added to it. It passes on commit 57e0073 with
``tests/tcl/run.sh apply_patch_join``, ``BURNISH_TEST_JOBS=2`` and
``BURNISH_VERIFY_JOBS=1``. On the reduced block all 11,173 Metal2 patches of
signal nets cover the band of their join, and 11,116 of them lie on a net
with an input pin. The test picks the patch of ``_00353_`` from (372960
338520), which spans 372860 338155 to 373060 338520, and ends the stub at
(372960 338255). The same test was run, in scratch copies of that commit, on
the Tcl layer before the rule (``tcl/apply.tcl`` of 7d7c642's parent) and
with a planted fault that gives the join a whole width of extension at the
stub's end.

===========================  ======================================================================
Tcl layer                    result of ``apply_patch_join``
===========================  ======================================================================
57e0073                      passes, and no driver is partly annotated
before the rule              fails, ``_11057_/X`` is partly annotated with ``burnish_diode_1/A``
                             not reached, and no Metal2 segment joins (372960 338255) to (372960
                             338520)
join extension of 200 DBU    fails, the join has extension 200 at the end, and the Metal2 shape
                             372860 338055 373060 338520 reaches beyond the start's metal and
                             the stub
===========================  ======================================================================

Unlike ``apply_stub_paths``, this test reproduces on the reduced block the
open that OpenRCX left in a finishing run of the square vector unit. The
other Tcl tests were not run again.

The ``fill_far_layers`` tests were written from the specification after it
charged fill through each wire's fringe band on every other routing layer.
They were run with ``cargo test --release --locked --test fill_far_layers``
on the engine of commit 4e996df, the merge that brought in that model
(commit c102e08), where all four pass. They were also run with the same case
on the engine of commit 7e98cda, which charges fill by its overlap area on
the two adjacent layers only and whose fill code is that of the parent of
c102e08. There the case and model checks pass, and so does the variant
without a limit, whose fill is charged the same as with the limit.
``fill_over_and_under_the_wire_stays_within_the_room`` fails with ``fill adds
5.57189 fF to sig_net against a room of 0.05 fF``.
The engine's report of that plan gives a worst predicted delay change of
0.1174 ps, about 0.020 fF at the driver's 5.8 ps/fF.

=============================  ==========  ==================  ==================
fill charged through Metal3    7e98cda     4e996df, 0.05 fF    4e996df, no limit
=============================  ==========  ==================  ==================
Metal1 fill (under)            1.15584 fF  0                   1.01522 fF
Metal2 and Metal4 fill         1.12500 fF  0                   0
Metal5 fill (over)             1.20272 fF  0                   0.55519 fF
TopMetal1 and TopMetal2 fill   0.35532 fF  0                   0
all fill, every net layer      5.57189 fF  0.00982 fF          2.06821 fF
=============================  ==========  ==================  ==================

With the room, the only charged fill on 4e996df is Metal1 fill beside the
Via1 pads (0.00457 fF) and in the bands of the net's Metal2 (0.00525 fF). The
report's worst predicted delay change of 0.1778 ps is about 0.030 fF, which
includes the four via swaps. Without a limit it is 12.58 ps, about 2.15 fF
against the 2.07 fF of the model. The report does not give the fill's share,
so the engine's own fill charge is not compared with the model. The whole engine suite passed with the new tests (40
unit and 134 integration tests, commit edde26b).

The ``clock_band`` tests were written from the specification and run with
``cargo test --release --locked --test clock_band`` on the engine of commit
c2d9952, which brought in the band and the ``edits`` and ``band`` columns.
All 18 pass there. The open case ends Metal3 at 36.08% with 9.21% from the
band, the protected case at 36.03% with 8.77%, and the short case at 29.90%,
all of its 26.50% of fill from the band. The whole engine suite passed with
the new tests (40 unit and 152 integration tests, commit 4274a3d).

The same tests, the shared test module and the cases were then copied into a
scratch worktree of commit 9037119, the parent of c2d9952, where they build
and run. The premise and checker tests pass there, and so does
``closed_band_keeps_fill_3um_from_the_clock_and_1_5um_above_and_below``,
because that engine kept the full margin on every layer. The other ten fail.

============================================================  ============================================================
test                                                          result on 9037119
============================================================  ============================================================
``closed_band_reports_no_band_fill_on_any_layer``             fails, the layer entries have no ``clock_band``
``open_band_lifts_metal3_to_its_planned_floor``               fails, Metal3 stops at 26.864% with ``fillable area
                                                              exhausted``
``open_band_puts_fill_between_2um_and_3um_and_none_nearer``   fails, no Metal3 fill between 2 um and 3 um of the clock
``open_band_takes_only_what_the_floor_needs``                 fails, no Metal3 fill in the band
``open_band_is_reported_as_clock_band``                       fails, no ``clock_band``
``short_layer_keeps_its_reason_and_uses_the_band``            fails, the reason is given, but Metal3 takes no fill and
                                                              stays at 3.40%
``dont_touch_keeps_2um_when_the_band_opens``                  fails, the band does not open and Metal3 stops at 27.26%
``failed_nets_keep_5um_when_the_band_opens``                  fails, the band does not open
``report_json_gives_before_edits_and_after_...``              fails, no ``edits``, and the Metal2 ``before`` of each
                                                              window is 0.011 against 0.0046 for the input, because it
                                                              includes the plan's via swaps
``report_txt_density_table_has_the_band_columns_aligned``     fails, the headings are layer, before, after, min, max and
                                                              shapes
============================================================  ============================================================

The three ``clock_band`` tests of the timing case and the checker of free
columns and crowded fill were written from the specification and run on the
engine of commit c3e344d, where all four pass. The plan ends Metal2 at
36.055% with 9.591% from the band, 198 fill shapes and 120 refused by
timing. The whole engine suite passed with them (40 unit and 156
integration tests, commit 691a211). The tests, the shared test module and the clock band
cases were then copied into a scratch worktree of commit c2d9952, where the
band opens only before the linear program.

=====================================================================  ============================================================
test                                                                   result on c2d9952
=====================================================================  ============================================================
``timing_case_fills_metal2_outside_the_clock_but_not_beyond_...``      passes, it reads the snapshot only
``timing_refusals_open_the_band_and_lift_metal2_to_its_floor``         fails, Metal2 stops at 26.464% with ``fillable area
                                                                       exhausted``, no fill between 2 um and 3 um of the clock and
                                                                       ``clock_band`` 0
``timing_case_reports_metal2_fill_refused_by_timing``                  passes, 78 shapes refused
``checker_finds_free_columns_and_crowded_fill``                        passes
=====================================================================  ============================================================

``finish_repeated_plan`` was written from the specification and run in a
fresh ``openroad`` on the reduced vector unit, first with the Tcl layer of
commit 945b78e, where it passes. Round 1 failed on seven layers below their
density floor (Metal1 at 26.01% against 35%), and the run printed::

    burnish: round 1: fail, 7 failed verdicts (plan 16.071 s, apply 17.305 s, verify 51.23 s)
    burnish: round 2: the plan equals that of round 1, so it is not applied and the run ends
    burnish: finish: no round passed; round 1 has the fewest failures (7), outputs in OUT (132.406 s)

The same test was then run with ``BURNISH_ROOT`` set to a scratch folder
outside the repository. It holds a copy of ``tcl/`` whose ``finish.tcl`` is
that of the parent of 945b78e, and a link to the checkout's ``flow/``,
because verify reads ``flow/judge/fill_to_swire.tcl`` beside the package.

===================  ========================================================================
Tcl layer            result of ``finish_repeated_plan``
===================  ========================================================================
945b78e              passes, the run exits with 1 after 132 s
parent of 945b78e    fails with 5 problems: round 2 is applied and verified although its plan
                     equals round 1's, round 3 runs as well, the log has no line for round 2,
                     and ``report.json`` has 3 entries under ``rounds``. The run exits with 1
                     after 305 s
===================  ========================================================================

The whole Tcl suite was then run on commit f85e268 with ``tests/tcl/run.sh``
and ``BURNISH_TEST_JOBS=3``. It took 17 minutes and closed with ``23 passed,
0 failed, 1 failed as listed``. The listed test is ``reroute_retry``, which
failed on its known problem (attempt 1 of ``net2739`` has no
``compose.txt``). ``finish_repeated_plan`` passed there as well, with a run
of 141 s.

The ``clock_hold`` tests were written from the specification of commit
47ef92c and run with ``cargo test --release --locked --test clock_hold`` on
the engine of commit 47ef92c, which reads no ``clock_path`` record. The four
premise tests and the checker pass. The other 15 fail:

======================================================================  ============================================================
failed test                                                             cause
======================================================================  ============================================================
the nine tests that read a plan                                         the plan exits with 2 at the first ``clock_path`` record,
                                                                        as an unknown record
``well_formed_clock_path_records_are_read``                             the same
the five ``clock_path_*`` tests                                         exit code 2, but the message names line 495, the setup
                                                                        record before the malformed line 496
======================================================================  ============================================================

A scratch copy of the tests, kept outside the repository, turned each clock
net's least budget from its records into the ``net_timing`` setup slack that
gives the same limit at the slow corner, and dropped the records. On the same
engine it passed every test except the five ``clock_path_*`` tests and
``share_case_budgets_follow_the_records``, which read the records. The fast
case used 1.976 ps of its 2 ps budget, and 0.976 ps of 1 ps with
``net_budget clk 0.5``. With the records dropped and nothing in their place,
the plan charges ``clk`` of the fast case 4.58 ps, and ``clk_root``,
``clk_mid`` and ``clk_leaf`` 33.1, 25.7 and 27.7 ps. It puts 448 charged
shapes beside ``clk`` of the band case and 138 beside ``clk_a``, so those
tests fail on their own checks, while
``clk_root_keeps_more_than_the_least_share_of_the_path`` passes.

``export_clock_paths`` and ``verify_clock_hold`` were run with
``tests/tcl/run.sh export_clock_paths verify_clock_hold`` on the reduced
vector unit, with the Tcl layer and engine of commit 47ef92c. Both fail and
are listed in ``tests/known_misses.txt``. The run took 2 min 52 s with the
preparation.

=========================  ===================================================================
test                       result on 47ef92c
=========================  ===================================================================
``export_clock_paths``     fails, the snapshot holds no ``clock_path`` record
``verify_clock_hold``      fails, the endpoint ends at -3.89 ps with a new hold violation, but
                           the verdict has no clock line for ``clknet_1_1_0_clk_core`` and the
                           feedback no record for it, so round 2 is not planned
=========================  ===================================================================

A scratch copy of ``verify_clock_hold`` that planned round 2 with the
record supplied by hand found 3.0298 fF of fill beside the clock net in both
rounds, because this engine gives the net no capture-hold budget. By the
snapshot the register file's record of 0.60 ps is shared among ten capture
nets whose wire capacitances plus one sum to 106.25 fF, so
``clknet_1_1_0_clk_core`` (36.15 fF, 294.6 ohm, a ``sg13g2_buf_16`` of
0.114 ps/fF) keeps 0.21 ps, which is 1.02 fF by the model. Round 1 of an
engine that keeps it therefore places less than the 3.03 fF, and round 2
half of the budget.

A scratch copy of ``export_clock_paths`` appended to both exports 1820
records computed from the timer by the specification's rules and passed. It
failed with the matching problem when the first record's chain was reversed,
when the records were put out of order, when the hold slack of
``lane[1].unit.register_file/A_CLK`` was raised by 0.05 ps or its record
removed, and when the second export had one record more.

``verify_slew_path`` and ``verify_slew_feedback`` were written from the
specification before the Tcl code of the slew paths was read. They were run
with ``tests/tcl/run.sh verify_slew_path verify_slew_feedback`` and
``BURNISH_TEST_JOBS=2`` on two cores on the reduced vector unit, once on the
Tcl layer of commit 3f081ad, before slew paths, and once on that of commit
52019b5, which brought them in. Each run took about 80 s with the engine
build and the preparation.

========================  ===========================================  ==============================================
test                      result on 3f081ad                            result on 52019b5
========================  ===========================================  ==============================================
``verify_slew_path``      fails with 6157 problems, the measure        passes in 19 s, 3078 lines, of which 2801
                          holds no ``slew_path`` line, so each of      paths end at a net without a driving
                          the 3078 nets of negative slew slack lacks   instance, 270 at 16 nets and 7 at a clock
                          one by the timer and by its net record,      net, and one path is empty
                          and no path is left to plant faults in
``verify_slew_feedback``  fails with 10 problems, the nine path nets   passes in 1 s
                          that expect a record have none and
                          ``double`` has 0.5 where 0.25 is expected,
                          while the case without slew failures passes
========================  ===========================================  ==============================================

A first version of ``verify_slew_path`` set the limit at the 98th
percentile (0.365 ns). It passed on 52019b5 with 206 lines and failed on
3f081ad in the same way, but every path ended at a net without a driving
instance or at 16 nets, so the limit was lowered to reach the other ends.

The rule of Operation was later amended so that a path steps only through
inputs with a timing arc to the driving pin, and ``verify_slew_path`` was
amended to it before the Tcl code of the amendment was read. It was run with
``tests/tcl/run.sh verify_slew_path`` on two cores on the reduced vector
unit, on the Tcl layer of commit f87471e (the rule without arcs) and on that
of commit f5ef76d (the rule with arcs). The limit came out at 0.145 ns in
both runs, with 3078 nets of negative slew slack and 3078 lines.

========================================  ==========================  ==========================
figure                                    f87471e                     f5ef76d
========================================  ==========================  ==========================
result                                    fails with 310 problems     passes
steps through an input without an arc     373 on 310 paths            none
paths ending at a net without a driver    2560                        2567
paths ending at 16 nets                   201                         201
paths ending at a clock net               7                           310
paths through a flop's set or clear arc   2931                        2741
paths ending at ``rst_core_n``            2458                        2465
paths ending at ``rst_mem_n``             79                          79
six planted faults                        caught                      caught
========================================  ==========================  ==========================

On f87471e the first problem was ``the slew path of _00181_ goes from
load_fifo.write_binary\[0\] to _00263_ through
load_fifo.write_binary[0]$_SDFFE_PP0P_/D, which has no timing arc to
load_fifo.write_binary[0]$_SDFFE_PP0P_/Q``. Each of the 310 problems was a
step through an input without an arc. On f5ef76d 62 paths are empty, and
path lengths run from 0 to 16 nets. Of the 310 paths that end at a clock
net, 298 stop at a flop (``sg13g2_dfrbpq_1`` or ``_2``) and 12 at a register
file, where the clock pin has the largest slew of the inputs with an arc.
The test took 26 s on each commit, and each run took 130 s to 160 s with
the engine build and the preparation, on a machine shared with other runs.

The cross-check of the Liberty arcs against the timer's edges was seen to
fail once, in a scratch copy of the test that looked the arc up with its
two ports swapped. That copy failed with 10357 problems, the first being
``sg13g2_o21ai_1 has no arc from A2 to Y, but the timer has an edge from
_10281_/A2 to _10281_/Y``.

``reroute_timing``, ``reroute_sdc_dont_touch`` and ``reroute_retry`` were
listed on the reduced block from the mended RTL and were run again with
``tests/tcl/run.sh reroute_timing reroute_sdc_dont_touch reroute_retry`` on
commit 52019b5, three tests at once on two cores. Each built its case on
``net3672``, whose strip belongs to ``link.sync_core_acknowledge.stage\[2\]``.
The stage writes ``route.txt`` and ``attempts.json`` from one list, and both
name the owner with the backslashes that OpenDB puts in the name:

::

   moved net3672 -
   moved link.sync_core_acknowledge.stage\[2\] dont_touch
   "moved": ["net3672", "link.sync_core_acknowledge.stage\\[2\\]"]

The tests read each line of ``route.txt`` as a Tcl list, which turns the name
into ``link.sync_core_acknowledge.stage[2]``. It then differed from
``attempts.json``, from the retry's locked net and from the name that the
case script printed, and every check that compares them failed. The tool and
the cases were not at fault. Attempt 1 of the retry case moved the owner
alone beside the case net and was discarded for it, also when only the SDC
marked it, and attempt 1 of the timing case passed the router's rules and
was discarded for lost setup slack. The tests now split the lines of
``route.txt``, ``compose.txt`` and ``snapshot.txt`` at single spaces, and what
they assert is unchanged.

============================  ==============================================  ==============================================
test                          on 52019b5                                      with the tests reading words
============================  ==============================================  ==============================================
``reroute_timing``            fails with 2 problems, attempt 1 of             passes in 1648 s, attempt 1 of ``net3672``
                              ``net3672`` disagrees between the files, and    discarded because 2 nets lose setup slack
                              the retry locked ``stage\[2\]`` where the       (most 0.60 ps, on
                              test wanted ``stage[2]``                        ``link.sync_core_request.stage\[0\]``), the
                                                                              retry locks the owner and is discarded for
                                                                              2 Metal2 spacing markers
``reroute_sdc_dont_touch``    fails, attempt 1 did not move the owner         passes in 1341 s, attempt 1 discarded because
                                                                              the router moved the owner (``dont_touch``)
``reroute_retry``             fails with 3 problems, the two files            passes in 1361 s, 2 attempts, none kept,
                              disagree, the owner is not moved and the        ``net3672`` unfixable with the retry's reason
                              retry's lock differs
============================  ==============================================  ==============================================

The first attempt of the retry case moves no unprotected net, so the
untimed ``_06041_`` of the earlier block does not arise there. Under the
raised SDC the timing case has a second candidate, ``net3236``, which is
tried first. Its first attempt moved two clock nets and its retry lost
setup slack on 35 nets, so the finishing run made four attempts and took
1375 s, and the test used 1648 s of its 1800 s limit. Each Tcl test
now has 3600 s, and the three reroute tests start first. The word split was
also tried outside the tests on attempt 1 of the retry run. It agrees with
``attempts.json`` where the list parse does not, and it disagrees once the
owner's ``moved`` line is removed. The tests were not run on damaged output.

The whole Tcl suite was then run on commit ce9148e with
``BURNISH_TEST_JOBS=2`` on two cores. It took 44.5 minutes and closed with
``25 passed, 0 failed, 1 failed as listed``, the listed test being
``export_clock_paths``. ``reroute_timing`` took 1171 s there,
``reroute_retry`` 652 s and ``reroute_sdc_dont_touch`` 622 s.

A reason that quotes a router marker prints its net list in braces when a
name holds a backslash
(``{link.sync_core_acknowledge.stage\[2\],net3672}``), because the marker is
kept as a Tcl list. ``attempts.json`` and ``report.json`` carry the same text,
so no test is affected, and it was left.

The list parse was left in ``reroute_replay``, in the helper
``change_records`` that ``reroute_only`` uses, in ``apply_unknown_via`` and in
``export_paths``. ``verify_open`` matched the net name as a glob and
``verify_cut_wire`` as a regular expression, where the backslashes escape the
brackets. All six now read words and compare the name as written, and
``reroute_only`` looks the case net up with ``lsearch -exact``. The reroute
case rewires only plain names (``net3274`` and two more on the reduced
block), so the fault was shown in ``tclsh`` outside the suite. The input was
the kept round's change list of the reroute case, cut to its format and
digest lines, the first ``rewire`` line with its net renamed to
``link.sync_core_acknowledge.stage\[2\]`` and the first ``via_swap`` line of
``core_request_data\[0\]``. The verdict line was written by hand.

=========================================================  ========================  ==========================
check                                                      list parse, glob, regexp  words, names as written
=========================================================  ========================  ==========================
net of the ``via_swap`` record                             ``core_request_data[0]``  ``core_request_data\[0\]``
net of the ``rewire`` record                               ``...stage[2]``           ``...stage\[2\]``
``reroute_replay`` finds the rewired net                   no                        yes
``reroute_only`` finds the swap's net                      yes, by glob              yes, by ``-exact``
``verify_open`` finds ``net ...stage\[2\] fail open``      no                        yes
``verify_cut_wire`` finds ``...stage\[2\]`` in that line   no                        yes
=========================================================  ========================  ==========================

The glob lookup of ``reroute_only`` found the stripped name only because
``\[`` in the pattern stands for a bracket. On the words it finds nothing, so
it was made exact. With the word parse alone, ``reroute_replay``,
``reroute_only``, ``apply_unknown_via`` and ``export_paths`` passed, four at
once in 10.1 minutes.

The seven tests that each defined their own list of problems and ``problem``
proc now take both from ``tests/tcl/common.tcl``. The whole Tcl suite was run
on commit b787154 with ``BURNISH_TEST_JOBS=4``. It took 834 s and closed with
``27 passed, 0 failed, 1 failed as listed``, the listed test being
``export_clock_paths``. ``reroute_timing`` took 568 s, ``reroute_retry``
377 s and ``reroute_sdc_dont_touch`` 368 s. The output of the seven tests,
without the tool's ``burnish:`` lines, OpenROAD's messages and run times,
is the same as in the run on ce9148e, and for ``verify_slew_path`` and
``verify_slew_feedback``, which that run did not have, as in a run of both on
a90d6d7. ``export_clock_paths`` gives the same two problems as before.

The ``jumper_bridge`` tests were written from the specification after it
made a jumper's bridge a wire of its layer's width and at least as long as
that width. They were run with ``cargo test --release --locked --test
jumper_bridge`` on the engine of commit 2d93dd5, where all nine pass, and on
the same engine with ``engine/src/repair.rs`` of its parent commit 26dcfbf.
There eight pass, and
``jumper_bridge::topmetal1_bridge_is_the_layer_width_and_no_shorter`` fails
with ``the TopMetal1 bridge is 1.460 um by 1.640 um, and its shorter side is
not the layer width of 1.640 um``. The plans of the two engines for
``jb_top`` are:

=======  =====================  ===================  =============
engine   Metal5 cut (DBU)       TopVia1EWNS x (DBU)  bridge (um)
=======  =====================  ===================  =============
26dcfbf  20410 5775 20630 5975  20100, 20940         1.460 x 1.640
2d93dd5  20410 5775 20810 5975  20100, 21120         1.640 x 1.640
=======  =====================  ===================  =============

The parent engine leaves 0.22 um between the 0.62 um Metal5 pads of the two
TopVia1, which puts them 0.84 um apart and gives the 1.46 um bridge of round
1 of drop W on ``mem_load_data[128]``. Both engines bridge ``jb_low`` alike, with the cut
``Metal2:19580,6020,19780,6240``, two Via2_YX 0.51 um apart and a Metal3
bridge of 0.20 um by 0.80 um.

The other checks were seen to fail on damaged copies of the jumper of
2d93dd5 in a scratch test that was not kept. They flagged a bridge via moved
2 DBU (off the grid), moved 1 um (its cut outside the bridge) or moved to the
same side of the cut, a cut moved 5.2 um east (5.785 um from the Via4 pad) or
10 DBU short of the wire's edge, a bridge on Metal5 with a Via4 via, and a
bridge 10 DBU short of 1.64 um across the wire or 5 DBU short along it. With the Metal5 cut
moved 230 um east the replay found the gate at 262.5 on Metal5. With the
Metal3 rectangle taken out of the ``jb_low`` jumper the replay found the
block pin cut off from the gate. The whole engine suite then passed with
the new tests (46 unit and 220 integration tests).

The specification then required the bridge to cover both vias' pads on its
own layer. Two tests were added that asked every rectangle of each bridge via
on the bridge's layer to lie inside the bridge and repeated the width and
length checks. On the engine of commit c9a4082 all eleven tests passed, and
with ``engine/src/repair.rs`` of commit 2d93dd5 both new tests failed, each
with two pads outside the bridge. The whole engine suite then passed on
c9a4082 (46 unit and 222 integration tests).

The rule was later limited to via pads narrower than the layer's width,
because a pad at least that wide is a legal shape alone and may reach past the
bridge. The Metal3 pad of Via2_YX is 0.29 um by 0.20 um, so it counts as wide
on a 0.20 um Metal3 bridge, while the 1.50 um TopMetal1 pad of TopVia1EWNS is
narrow against 1.64 um. The Metal3 test was renamed
``jumper_bridge::metal3_bridge_covers_only_narrow_via_pads``. It first asserts
that no Via2 of the kit has a Metal3 pad under 0.20 um across, and
``jumper_bridge::topmetal1_bridge_covers_both_via_pads`` asserts that both
TopVia1EWNS pads of the plan are narrow, so only the TopMetal1 case has pads
that must lie inside the bridge. The tests of the earlier wording, run with
``cargo test --release --locked --test jumper_bridge`` on the engine of commit
7930c03, fail ``metal3_bridge_covers_both_via_pads`` with both Via2_YX pads
0.045 um out of the bridge.

The revised file was run the same way on the engine of 7930c03 and with
``engine/src/repair.rs`` of commits 2d93dd5 and c9a4082 in its place:

=======  ======  =============================================
engine   passed  failed
=======  ======  =============================================
2d93dd5  10      ``topmetal1_bridge_covers_both_via_pads``
c9a4082  11      none
7930c03  11      none
=======  ======  =============================================

On 2d93dd5 the test names both TopMetal1 pads as narrower than the layer and
outside the bridge. The bridges and their vias' pads on the bridge layer, as
boxes in um, are:

=======  ======  ===========  =========================  ==================================================
engine   net     vias         bridge                     pads
=======  ======  ===========  =========================  ==================================================
2d93dd5  jb_top  TopVia1EWNS  19.790 5.055 21.430 6.695  19.350 5.125 20.850 6.625, 20.370 5.125 21.870 6.625
c9a4082  jb_top  TopVia1EWNS  19.350 5.055 21.690 6.695  19.350 5.125 20.850 6.625, 20.190 5.125 21.690 6.625
7930c03  jb_top  TopVia1EWNS  19.350 5.055 21.690 6.695  19.350 5.125 20.850 6.625, 20.190 5.125 21.690 6.625
2d93dd5  jb_low  Via2_YX      19.580 5.730 19.780 6.530  19.535 5.775 19.825 5.975, 19.535 6.285 19.825 6.485
c9a4082  jb_low  Via2_XY      19.580 6.210 19.780 6.930  19.580 6.210 19.780 6.500, 19.580 6.640 19.780 6.930
7930c03  jb_low  Via2_YX      19.580 5.730 19.780 6.530  19.535 5.775 19.825 5.975, 19.535 6.285 19.825 6.485
=======  ======  ===========  =========================  ==================================================

On 2d93dd5 the TopMetal1 pads reach 0.44 um past both ends of the 1.64 um
square bridge. On c9a4082 and 7930c03 the TopMetal1 bridge is 2.34 um long
and ends at the outer edges of the pads, with the vias 0.84 um apart and the
Metal5 cut at ``Metal5:20410,5775,20630,5975``. For ``jb_low`` the engines of
2d93dd5 and 7930c03 take Via2_YX, whose Metal3 pads stand 0.045 um out of
both sides of the bridge, with the cut ``Metal2:19580,6020,19780,6240`` and a
bridge 0.80 um long. The engine of c9a4082 takes Via2_XY, whose Metal3 pad is
0.20 um across and 0.29 um along the bridge, with the cut
``Metal2:19580,6460,19780,6680`` and a bridge 0.72 um long.

The pad check was seen to fail in a scratch test that was not kept. With the
Metal3 width of the parsed snapshot raised to 0.30 um it named both Via2_YX
pads of 7930c03 as narrow and outside the bridge, with the TopMetal1 bridge of
7930c03 cut 10 DBU short it named the TopVia1EWNS pad at its end, and with a
bridge via of the 2d93dd5 plan replaced by Via4_XY it found no TopMetal1 pad.
With the Metal3 pad of Via2_YX narrowed to 0.19 um in the technology section
the Metal3 test stopped on its assertion about the kit. The whole engine suite
then passed on 7930c03 with the revised tests (46 unit and 222 integration
tests).

``reroute_route_names`` writes its own ``route.txt`` files and needs no
routed block, but ``tests/tcl/run.sh`` prepares the reduced block's start
before any test and fails every test without it. With no start built, the
test was run in ``openroad`` as the runner starts one test, on the Tcl layer
of commit 6d170e2 and on a copy of it outside the repository with
``tcl/reroute.tcl`` of the parent commit cab38ff. It passes on 6d170e2. On
the parent it fails with one problem for each name that holds a bracket:

::

   problem: port_bit: net line gives "{cmd_word[1]}", not "cmd_word[1]"
   problem: escaped: net line gives "{request_fifo.write_word\[12\]}", not "request_fifo.write_word\[12\]"
   problem: nested: net line gives "{link.sync_core_acknowledge.stage\[2\]}", not "link.sync_core_acknowledge.stage\[2\]"

The plain name passes on both, and both read the ``moved`` lines as words.
The ``moved`` check was seen to fail on a further copy whose reader kept
the name of a ``moved`` line as a list (``lrange $words 1 end-1``). The whole
suite was not run.

Known misses
============

None of the engine tests is ignored.

The replay check of the ``jumper_metal5`` case cannot tell a missing bridge.
The TopMetal1 pads of TopVia1EWNS are 1.5 um squares, so two of them 0.84 um
apart (1.02 um on the engine of commit 2d93dd5) overlap and join the net
across the cut without the bridge. On 2d93dd5 the test's model found the block
pin joined to the gate with the TopMetal1 rectangle taken out, and this was
not repeated on c9a4082 or 7930c03. The pad tests hold only pads narrower than
the layer's width inside the bridge. Every Via2 of the kit has a Metal3 pad at
least 0.20 um across, so
``jumper_bridge::metal3_bridge_covers_only_narrow_via_pads`` never finds a
narrow pad and shows only that a wider one may stand out of the bridge. The
rule is exercised on TopMetal1 alone, where it fails on the engine of commit
2d93dd5. A Metal3 pad wider than the bridge was seen only with Via2_YX. The
kit's DRC deck was not run on either bridge, so whether the Via2_YX pads may
stand 0.045 um out of both sides of the bridge is not shown. The 5 um reach of
the cut is measured from the edge of the Via4 pad, since the specification
does not say from which point of a via it is taken. Apply was not run on
either bridge, so whether the Tcl layer accepts the TopMetal1 rectangle as a
wire is not shown by these tests. Neither case has another net near the
bridge, so a bridge that the checker refuses is not tested.

The keep-out of a net over its limit is seen only beyond the ends of its
wires, because the budget refuses every shape beside them. Its 5 um edge on
Metal3 is not checked, since the fill that the budget allows there lies off
the rows of the wires, where a grown box and a round margin differ. The
2.5 um edge above and below is checked on fill in line with an end, which
the case does not force, so an engine that leaves a gap before that edge
fails the test, although the specification does not require fill there. The
edges of the factor rule are checked beside wires that cross the die, where
the box and the Euclidean distance agree. The over-limit tests plan with one
record of 0.5 only. A record of 0.25 or 1 on such a net, a slack of exactly
0, a negative setup or hold slack alone, and a net with vias or wires on
several layers are not tested. The tests take two records of one net in one
feedback file to multiply, as the Feedback table scales the budgets by each
record, and read the least-factor rule of Operation as one for verify, which
writes each net once in a round.

The clock band tests measure margins as the Euclidean edge distance. Every
clock wire of the open, short and protected cases crosses the die, so that
distance and the grown box agree there, and the band beside a wire's end or
corner is not tested. No case opens the band on a layer above or below a
clock (1 um to 1.5 um), because Metal2 and Metal4 meet their floors outside
1.5 um in every case. No band case has windows, so a band opened for one
window alone has not run. The open case checks that Metal3 ends within 1
point of its planned floor, four 5 um shapes on its die, and not that the
band takes the least area that the other tiers leave. The columns case has
via swaps but no antenna fix, so ``edits`` is not seen to include a jumper
or a diode.

The refusal count of the timing case is above 0 on the engine before the
band opened after top-up as well, so that test does not tell the two
engines apart. The fill-to-fill check of the timing case finds nothing on
c2d9952, whose plan has no band fill, and it has been seen to fail on
hand-made shapes only. The timing case holds one critical net on one layer
and no windows, and the band is not seen to open after top-up on a layer
above or below a clock.

The specification does not give the precision of the report's figures. The
tests take three decimals in ``report.json``. ``report.txt`` prints the
rounded figure again to two decimals, so a density of 26.0054% shows as
26.00, and the test allows 0.0056 against the exact density.

``reroute_retry`` failed in the run of commit 02d6cdf and in a CI trial of
commit de91b3b on the block before the mended RTL. Its first attempt moved
``_06041_`` beside ``net2919``, as in the timing case. An attempt that the
router's rule discards has no ``compose.txt``, so the test cannot tell
whether ``_06041_`` lost slack and fails with that problem. The case database was byte-identical to the one
that the script wrote before it was split. The run of commit 3f75aa7 on the
same block, whose router step did not yet load the SDC, moved only
``net2919`` and passed. Why the routes differ is not known, and
``reroute_retry`` passes or fails with the route. On the other route the
first attempt of the timing case is still discarded for lost slack, but its
retry has not been run. On the block from the mended RTL the first attempt
moves only the protected net, and the test passes.

The timing case locks the other moved nets because none of them lost slack.
No case locks a moved net for slack that it lost itself, so that branch of
the retry rule has not been seen to run.

No plan exercises the exemption of joints between pin shapes, which only
the test's model covers. An edit that adds metal cannot make a new joint of
two maximal rectangles that lie inside pins, because both were maximal before
it and met in the same box. Only the metal that a via swap removes could
change that, and the kit's two-cut vias remove at most 0.045 um strips of a
single-cut pad, so no case was found in which the exemption changes a plan.

A via swap is checked against the metal that earlier edits leave, but not
against the cut of an earlier jumper. A two-cut pad that spans the cut joins
the wire again and undoes the jumper, as the plan of ``antenna_multigate``
on commit 3f75aa7 shows. No case has been built that puts such a via beside
a jumper of the current engine, so whether it can still happen is not known.

``shared_gap`` shows the joint plan at the engine only. That the gate which
loses the gap then ends fixed by a reroute, and that an unfixable net carries
a failed attempt, is checked in ``openroad`` only on the reroute case, which
holds a single violating net. The two full-size nets of flow run L
(``net22842`` and ``net24143``) have not been through the reroute stage.

Under ``openroad``, ``burnish_run.tcl`` writes its errors to standard output,
because ``openroad`` sends the Tcl error channel there, while the
specification says standard error. The new tests read both.

With the 0.05 fF room the plan of ``fill_far_layers`` leaves Metal1 at 21.89%
and Metal5 at 19.93% against the 35% floor, with the reason ``fillable area
exhausted`` and 30 shapes on each layer refused by net timing budgets. The
plan's fill lies on a grid of 5 um shapes at a 5.42 um pitch. No Metal5 fill
lies between y = 17.92 um, where a row of that grid begins, and the band's
edge at 22.38 um, although a shape 4.46 um high there would be charged
nothing. The test checks the room only and not the floor.

The ``net_budget`` tests still charge fill above and below a net by its
overlap area on the adjacent layers, the model before the fringe band. Their
bound on the capacitance room is therefore not the specification's model, and
they have not been rewritten. The ``fill_far_layers`` room is far from tight
(0.0098 fF of 0.05 fF), so the test shows the bound and not how closely the
engine uses the room, and it covers a Metal3 wire only.

``verify_jobs`` counts the jobs of wrappers that do not run the tools, so the
limit is seen on verify's own scheduling only. ``finish_output_folder``
accepts any error that names the path for a file given as the folder (the
current text is ``is a file``). ``diode_narrow`` places the tab where the
engine of 3b6daea clamps it. A stub that reaches the tab along its length
ends on the tab's middle only across its width.

``apply_patch_join`` covers one join, from the end of a stub's last leg that
meets the join at a right angle. An end in a patch but out of line with the
patch's point, an end on that point, a jumper's bridge and a rectangle drawn
along the patch are not tested. No patch of the reduced block is narrower
than the band of its join, so the case that apply does not check, a join that
adds metal beside a narrow or off-centre patch, has not been seen. Apply
keeps no current point after a junction step, so a ``RECT`` step right after
one would stop it with a Tcl error. A script run once on the reduced start,
which is not kept, found all 14,668 ``RECT`` steps that the wire replay reads
right after a point (nets with a non-default rule cannot be replayed and were
left out), so that case has not run.

``finish_repeated_plan`` makes the repeat with a wrapper around the engine,
so it shows the comparison of the Tcl layer and not a repeat that the engine
makes from real feedback. Only round 2 against round 1 has run. A round 3
that repeats round 1 after a different round 2, and two plans that differ in
one file only, are not tested, and the test does not read the verdict line of
``report.txt``. The Tcl layer compares one SHA-256 of the change list and the
fill DEF read one after the other, so two plans that differ only in where the
change list ends and the fill DEF begins would count as equal. Every fill DEF
begins with its ``# burnish-fill`` line, so that needs a change list that ends
with the lines of a fill DEF.

The ``clock_hold`` tests charge fill by a lower bound of the model, so they
can show that a plan spends too much of a budget, but an engine that spends
too little passes every test except the fast case's use of more than 0.85 of
its budget and the share case's check of ``clk_root``. The fast case also
assumes that the greedy placement uses that much, as it did with 98.8% in
the scratch copy. A share taken in proportion to the wire capacitance without the
added one is not told apart, and the charge of a via swap on a clock net is
not tested, because no via of a clock net is a candidate for a swap. The
``clock_path_*`` tests pass on any engine that refuses the malformed line
with its number, and they failed on 47ef92c only because it refuses an
earlier line.

The specification gives no order for the ``clock_path`` records and no form
for ``SINK``. ``export_clock_paths`` requires the records sorted by sink and
a sink written as instance and pin, as ``path`` records write endpoints. It
times three sinks only, and a wrong slack on another sink passes, as the
scratch copy showed. ``verify_clock_hold`` judges the clock line and the
record of ``clknet_1_1_0_clk_core`` alone, not those of the other capture
nets, and its round 2 uses that record alone. Its comparison of the rounds
holds only where the net's budget binds round 1, as it does on the reduced
block.

The ``grid_snap`` and ``swap_antenna`` tests were written from the
specification after it added the ``grid`` record and the antenna rule of via
swaps. They were run with ``cargo test --release --locked --no-fail-fast`` on
the engine of commit fcb816b, which has neither. That engine stops on the
``grid`` record of ``tech.snap`` (``snapshot.txt:342: unknown record
'grid'``), so every test that plans fails there. Of the 176 earlier
integration tests, 130 fail for that reason alone and 46 pass, and the 44
unit tests pass. Of the new tests, the four premise tests pass and the other
13 fail, 12 on the record and ``snapshot_without_grid_record_is_refused``
because the plan exits with 0. To see what the new tests find beyond the record,
the whole suite was also run on a scratch copy with the ``grid`` line taken
out of ``tech.snap`` and the grid of the tests taken as 5 DBU. There all 176
earlier tests pass, and eight new tests fail:

=================================================================  =================================================================
failed test                                                        cause
=================================================================  =================================================================
``grid_snap::diode_stub_on_an_odd_tab_lies_on_the_grid``           the stub ends on the middle of the tab at y = 13377, so it adds
                                                                   ``Metal2 8305 13277 8600 13477`` and a leg up to 13477
``grid_snap::via_swaps_lie_on_the_grid``                           ``v_off`` becomes a Via2_DC1R with its Metal2 pad at 29447 19897
                                                                   30147 20107
``grid_snap::off_grid_via_is_left_single_by_the_checker``          ``v_off`` is swapped
``grid_snap::snapshot_without_grid_record_is_refused``             the plan exits with 0
``swap_antenna::tight_gate_stays_within_the_margin``               every raising via is doubled, and u_t1 ends at 201.96 on Metal3
``swap_antenna::tight_net_stops_and_lists_the_rest_...``           every raising via is doubled
``swap_antenna::report_counts_the_antenna_reason_by_cut_...``      no via is left single for ``antenna ratio``
``swap_antenna::no_swap_raises_a_gate_over_its_limit``             the Via1 and Via2 at the gate and the Via3 at the end of the
                                                                   Metal3 are doubled, and u_g2 rises from 211.28 to 213.33
=================================================================  =================================================================

``fill_lies_on_the_grid``, ``fill_beside_off_grid_metal_keeps_its_spacing``,
``diode_stub_on_an_odd_tab_still_connects``, ``roomy_net_keeps_every_swap``
and ``each_refused_via_would_take_the_tight_gate_past_the_margin`` pass
there. The fill of that engine lies on the grid in both cases, beside the
wire 1 DBU off it too, so the fill check has not been seen to fail on an
engine. The check of refused vias passes because no via is refused. In the
scratch copy it was run on that plan cut after the first k swaps of
``tight_net``, with the raising vias left over taken as refused. It flags
vias that still fit for every k up to 4 (u_t1 at 195.27, where every Via3
still fits) and none from k = 5 (195.85). The connectivity check of the stub
found the diode cut off when both Metal2 rectangles of the stub were taken
out of the change list, and the roomy check flagged the Via2 at (70.08,
55.00) um when its swap was taken out.

The tests do not show which candidate of a refused via the engine tried.
The specification takes the least-area candidate that passes the checker,
and it does not say whether a candidate that the antenna ratio refuses hands
over to the next one. The check of refused vias therefore asks only that
some candidate crosses the margin, so an engine that refuses a via whose
least-area candidate still fits passes it while another candidate would
cross. The grid tests cover a diode stub and via swaps. A jumper's bridge,
which also runs on the middle of the wire that it crosses, is not tested on
a wire of odd width. The off-grid case assumes that the engine plans a
snapshot with shapes off the grid, since the specification refuses only a
snapshot without the record.

On the reduced block at 0.145 ns, no step of the measure of f5ef76d goes
through an input without a timing arc, but most paths still run up the reset
tree. A flop's ``RESET_B`` has a set or clear arc to ``Q`` and often a
larger slew than its ``CLK``, so 2741 of the 3078 paths step through such an
arc, and 2465 end at the reset port ``rst_core_n`` and 79 at ``rst_mem_n``.
The rule takes the input of largest slew among those with an arc and does
not ask which arc gives the output its slew. Whether the timer's slew at
those flops' ``Q`` comes from the set or clear arc or from the clock arc was
not checked, so a slew failure may still give budgets to reset nets whose
slew does not reach the failed net. No path of the block ends at a net
already on the path, at a power or ground net, at a driver without inputs
or at a driver whose inputs all lack an arc, so those ends are checked by
the test's own walk but have not been seen in the measure. Every net of
negative slew slack has a net record there, so a net that no timed path
crosses has not been seen either.

The specification does not say whether a net exactly at its slew limit at
the start is over it. ``verify_slew_feedback`` takes a start slack of 0.00 ps
as within the limit (0.5 for its path), as the keep-out row of Fill speaks of
a slack that is already negative, and 52019b5 does the same. The feedback
test drives verify with written measures, so the merge of the written and the
grounded path is seen on those files only. The specification gives no order
for feedback records, and the test requires the sorted order of the Tcl layer
before slew paths, which is also the start's net order because the
``net_timing`` records are sorted by name.

The Tcl code of 52019b5 was read after the tests had run. It writes a
``slew_path`` line only for a net with a ``net`` record, and it decides from
the record's two decimals, so a net that no timed path crosses and a net
between -0.005 and 0 ps get no line. On the reduced block neither occurs,
and ``verify_slew_path`` would fail on the first and leaves the second out.
The test reads a pin's slew with the same ``slew_max`` property as the Tcl
layer and a net's slew slack from the same ``report_check_types`` table, so
a wrong choice of either figure would pass it.

The Tcl code of f5ef76d was read after the amended test had run. It decides
an arc with ``get_timing_edges`` between the two pins, which the test reads
only as a cross-check of the Liberty arcs, and the two readings agreed on
every pin pair that the test looked up. Neither the code nor the test looks
at whether an arc is disabled (``set_disable_timing``) or conditional. The
start's SDC disables no arc. The code skips power and ground inputs and
takes the first driving pin of a net, where the test keeps every input and
the last driving pin. A probe of the block outside the repository found no
net with two driving pins and no power or ground net on an input of any
driver along the paths, so neither difference was exercised.
