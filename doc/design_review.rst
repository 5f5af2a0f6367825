=============
Design review
=============

The plan of Burnish was read against the requirements, looking for inputs on
which its method gives a wrong or illegal result, and its budgets were
recomputed. Each row gives the failing case, its severity, the change made to
the plan, and the test or run that must show the fix. A row whose cover is
marked *open* has no passing test or run yet, and is listed as a known issue
in the README.

Plan faults
===========

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The fill program had window rows only. The deck also has whole-block
       floors (35% on Metal1 to Metal5, 25% on TopMetal1 and TopMetal2), and
       TopMetal has no window rule. With about 3% to 8% of grid metal on
       TopMetal, the cheapest answer (no TopMetal fill) fails the deck.
     - high
     - Every whole-block floor and ceiling is a row of the program, with the
       deck's chip area, and a whole-block miss is fed back.
     - engine tests ``density_floors``; release 1.0 (Metal1 to Metal5 at
       36.00%, TopMetal1 and TopMetal2 at 26.01% and 26.00% by the kit's
       deck); the load-store unit's second run (Metal2 at 36.00%, with the
       clock band)
   * - R2
     - Reroutes ran in apply after fill and via swaps had been planned, so
       the router moved wires into planned fill and dropped swaps, and the
       next round repeated the reroute.
     - high
     - Reroutes form a stage of their own ahead of planning. No later round
       reroutes. A moved clock or ``dont_touch`` net discards the reroute
       (row S4).
     - ``runs/burnish`` (reroute case of the reduced block); Tcl test
       ``reroute_only``
   * - R3
     - Only paths under the guard were exported, so every exported net had a
       negative budget and near-critical paths were unbudgeted.
     - high
     - Every endpoint's worst path is exported down to the guard plus the
       most delay one path can gain. Budgets share ``max(0, slack - guard)``,
       and each edit is charged by its delay change.
     - engine tests ``timing_budget``; Tcl test ``export_paths``
   * - R4
     - With a start at a negative slack, every antenna fix on a failing path
       had to be dropped, and a deterministic rerun gives zero noise, so the
       bar is exact.
     - high
     - The start's worst setup slack lies between 0 and +3% of the period.
       The noise is the largest TNS change over three unedited reruns.
     - run record of the vector unit (``runs/vu``, periods and start slack);
       noise run (``runs/judge/noise.md``, zero on the reduced block)
   * - R5
     - Start and baseline were weaker than the stock flow (no antenna repair
       after global routing, post-route repair after filler cells, decap
       cells in the filler list).
     - high
     - The start keeps the global-routing antenna repair and drops only the
       post-route repair and density fill. The baseline adds the post-route
       repair in the stock order and ``density_fill``. Filler cells only.
     - run record of the vector unit (``runs/vu``, start and baseline
       settings and figures); ``flow/vu.mk``
   * - R6
     - The via probe tested only the engine's chosen candidate, so a false
       rejection removed a via from the denominator.
     - high
     - The probe tries all eight two-cut candidates and needs a verdict for
       every via left single. It checks in bands of four tile rows, because
       the router's checker over the whole die missed about half of the
       markers.
     - judge tests of the probe (``tests/judge/test_judge.py``: batches,
       markers, a missing verdict fails, every check in bands or boxes); the
       full-size probe of run O's result (verdicts for all 81,684 vias left
       single, 93.5%); the probe of release 1.0's result with the enclosure
       check (93.8%)
   * - R7
     - With the SRAM halos kept free of fill, Metal1 reaches at best about 34%
       against the 35% floor.
     - high
     - A macro keeps out fill over its footprint on its obstructed layers and
       along its pin edge. The halo takes fill.
     - ``runs/burnish``: Metal1 at 36.0% by the kit's deck in verify on the
       reduced and the full-size block, and by the judge on run M2; release
       1.0 (Metal1 at 36.00% by the judge)
   * - R8
     - Verify could not see what the judge fails on: the deck limits each
       filler polygon to a 5 um square (10 um on TopMetal), verify's density
       came from the database, and verify timed a fill-blind extraction.
     - high
     - Fill shapes fit the deck's square. Verify runs the density deck and
       the judge's extraction model.
     - engine tests ``fill_rules`` (side limits on five cases); release 1.0
       and the load-store unit's second run (no density rule broken and no
       marker of the kit's DRC deck with its extra rules)
   * - R9
     - Quarter-window tiles did not align with the deck's extra windows along
       the top and right edges of a die that is not a multiple of the step.
     - medium
     - The deck's window list is computed first, and tiles are cut at the
       union of all window edges.
     - engine tests ``windows`` against the deck's own list for five dies,
       1258 um x 1258 um among them
   * - R10
     - Verify wrote records only for failures, so a crashed extraction gave
       an empty, clean-looking round.
     - medium
     - Verify returns a verdict for every net, window, layer and corner.
       Missing or truncated output fails the round.
     - Tcl tests ``verify_missing_spef`` and ``verify_truncated_deck_report``
   * - R11
     - The stock LEF carries rules that a strict reader would reject, and a
       plan from before a netlist drop would apply to the new routing.
     - medium
     - Rules not applied are listed with reasons. Plans carry the snapshot
       digest, and apply refuses on a mismatch.
     - engine tests ``digest``; Tcl tests ``apply_stale_changes`` and
       ``export_stock_lef``
   * - R12
     - A two-lane reduced block carries all of the shared logic, so it is at
       least a quarter of the full block.
     - medium
     - The reduced block is set by parameters, and its size and CI budget
       follow from synthesized counts.
     - run record of the vector unit (``runs/vu``, cell counts and run
       times of both sizes)

Cases from the second reading
=============================

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A change list planned on the rerouted copy carries its digest, so apply
       on the input database refuses it, and a swap on a moved net names a
       via that the input does not have.
     - high
     - The list carries the input's digest, and moved nets travel as
       ``rewire`` records that apply replays in memory before it checks the
       later preconditions.
     - Tcl tests ``apply_rewire`` and ``reroute_replay``; ``runs/burnish``
       (reroute case of the reduced block)
   * - S2
     - The via probe ran on the finished block, so a fittable via blocked by
       the tool's own second cut on a neighbour counted as unfittable.
     - high
     - The probe runs on the start's geometry, before any edit.
     - the judge probes the start's geometry (``doc/judge.rst``)
   * - S3
     - Two gates compete for one filler gap. The reroute stage listed only
       gates that neither fix could clear, so the loser of the gap was left
       unfixable although a reroute would clear it.
     - high
     - Reroute candidates come from a joint plan of every jumper and diode,
       and an unfixable net must carry a failed reroute attempt.
     - engine tests ``antenna::gate_that_only_a_reroute_can_fix_becomes_a_reroute_candidate``
       and ``shared_gap``; Tcl test ``reroute_retry`` for the failed attempts
       of an unfixable net
   * - S4
     - A reroute that moves a critical neighbour loses slack that no later
       round can recover, and a moved clock net stopped the whole run.
     - high
     - Each reroute is timed on a scratch copy and discarded if it loses
       slack or moves a protected net, then retried with those nets locked.
     - Tcl test ``reroute_retry`` for the discard of a reroute that moved a
       protected net and the retry with that net locked (it fails on a case
       whose first attempt also moves a net whose slack is not timed,
       *open*); Tcl test
       ``reroute_timing`` for the discard of a reroute that lost setup slack
       and the retry with the other moved nets locked. No case locks a moved
       net for slack that it lost itself.
   * - S5
     - A via swap that lowers resistance on a hold-critical data path was
       credited as a gain, and a grounded-fill model hid the resulting hold
       miss.
     - high
     - Earlier arrival is charged against hold slack at the fast corner.
       Hold is judged with grounded fill and without fill, and the worse
       result counts.
     - engine tests ``timing_budget``; judge test
       ``test_worse_of_grounded_and_plain``

Cases from the reading of the full-size result
==============================================

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The kit's density deck keeps only 800 um windows that lie wholly inside
       the die, and neither die of the vector unit was 800 um high, so only
       the whole-block rules judged it. The hard case, metal denied beside a
       critical net while the overlapping windows around register-file
       keep-outs need it, never arose at full size.
     - high
     - The full-size block is floorplanned square (1,302 um a side), so the
       deck has nine windows a layer, and the judge reports the kit deck's
       density of every window. The reduced block cannot hold a window, so
       CI judges whole-block density only.
     - ``runs/vu`` (run P: 36 windows under the floor at the start);
       ``runs/burnish`` (runs R and T); release 1.0 (every window of
       Metal1 to Metal5 at 26.00% or more); judge window tests
   * - T2
     - The baseline filled with the platform's rules (2 x 5 um shapes,
       1.2 um apart, 1.0 um from other metal) and left Metal1 to Metal5
       under the 35% floor, so it was weaker than a block owner's stock fill.
     - medium
     - The vector unit has its own fill rules for ``density_fill``, written
       from the kit's fill rules, and that fill is the baseline. The
       platform's fill of the same routing is kept as a second baseline.
     - ``runs/vu`` (fill tries on run M, both baselines of run P); suite
       ``vu-fill-rules``; release 1.0 (both baselines judged beside
       Burnish)
   * - T3
     - The via bar rested on about 68,000 "blocked" verdicts of the router's
       checker alone, and the bar had moved from 79.1% to 93.5% when the
       probe changed from whole-die checks to bands.
     - high
     - The judge checks a sample of 300 blocked and 300 fittable verdicts
       with the kit's main deck on clips and with the router's checker in a
       box that is not one of the probe's bands.
     - ``runs/judge/probe-check.md`` (run O: no blocked verdict unconfirmed,
       28 of 300 fittable verdicts shorted under both checks, which the split
       at the router checker's marker limit removed); run T (no blocked
       verdict unconfirmed, no fittable verdict shorted); release 1.0 (the
       same table as run T)
   * - T4
     - The probe's fittable verdicts rested on the router's checker, which
       passes the kit's Via1_DC2L where nothing else covers the left side of
       its cut (0.005 um of Metal1 beyond the cut, against 0.01 um in the
       LEF's enclosure rule and the deck's V1.c), so 570 of run T's 12,669
       fittable verdicts were vias that cannot be doubled. The bar figure
       was lower than it should have been.
     - low
     - The probe checks the enclosure of every cut of a candidate against
       the LEF's ENCLOSURE rules, taking the candidate's own metal and the
       net's wires, special wires and pins, and blocks a candidate that
       falls short.
     - ``runs/judge/probe-check.md`` (Via1_DC2L); judge tests
       ``ProbeEnclosure``; the probe with the check on release 1.0's result
       (93.8%, no fittable verdict blocked by the deck in its check)

Load-store unit specification
=============================

The load-store unit's specification was read before its RTL, models and
testbench were written, and cases were worked through it cycle by cycle
against the vector unit's memory port and RTL. Each fix is written into the
section of the specification that the row names. Row L7 was found by the
Murphi model ``lsu_order`` (section Verification). The covering tests of
``lsu_tb`` pass against the behavioural stand-in and against the RTL of
commit 80aa76b (``make lsu-tb``, 14 runs), which is in CI. Row L1 stays open,
because the RTL keeps freed entries DONE, so removing its rule from a copy of
the RTL fails no run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A row was offered once its entries were DONE, while ``load_send``
       steps over one DONE entry per cycle. Lane 0 of row r is held READY by
       a stalled memory, and the rest of row r and rows r + 1 to r + 3 are
       completed by forwarding. With equal clocks and a memory that answers
       in the next cycle, lane 0 is DONE twelve ``clk_vu`` cycles after its
       push, and row r + 2 is delivered at the edge at which ``load_send``
       reaches it. An entry leaves DONE when its row is delivered, so
       ``load_send`` then stands at a freed entry. G later fills the freed
       slots, and a load of a new row that waits on an older store stops
       ``load_send``, while that store waits for ``load_send`` to reach its
       mark, 32 entries ahead. Nothing moves again until a reset.
     - high
     - A row is offered only once ``load_send`` has left it, so
       ``load_head`` never passes ``load_send`` (section Queues).
     - model ``lsu_order`` check ``send pointer`` passes, and fails with
       the old rule (planted fault O1); lsu_tb test ``done_rows``, which
       catches this case planted in the stand-in and passes on the RTL
       (*open*: the RTL without the rule passes too)
   * - L2
     - A core reset of the vector unit drops its link, and its memory side
       then lowers ``vu_req_valid`` without a transfer. The specification
       allowed this only for a reset of this block. With lanes 0 to 2 of a
       load request handled, G waited at lane 3 and went on with lane 3 of
       the next request. A next load got the withdrawn request's data in
       lanes 0 to 2, and a next store lost its lanes 0 to 2 and left the
       load row with three entries, so every later row mixed two requests.
     - high
     - G ends a withdrawn request at the lane it has reached. The rest of a
       load row is written as masked-off lanes, and the row is freed without
       being offered. Store lanes already queued are written. The next
       request starts at lane 0 (section Address generation). This adds five
       flops.
     - lsu_tb test ``withdraw``, which catches this case planted in the
       stand-in, and passes on the RTL
   * - L3
     - At the first edge at which the memory side sees the link down after
       ``rst_vu_n``, the response of busy tag T is taken. Both "every busy
       tag becomes stale" and "a response frees its tag" applied. If the
       stale rule won, T waited for a second response that never comes.
       Each such reset lost a tag until the next ``rst_mem_n``, and after
       sixteen no load could leave the request FIFO.
     - high
     - While the link is down, a response with a busy tag frees the tag and
       is dropped, and only busy tags not answered at that edge become stale
       (section Tags and responses).
     - lsu_tb test ``reset_tags`` and the tag count at the end of every
       test, which catch this case planted in the stand-in, and pass on the
       RTL. ``lsu_order`` cannot show it, because its steps are
       atomic.
   * - L4
     - In the joined design, ``rst_mem_n`` asserts while a load of the
       vector unit is at the memory. Its lanes become DONE with the fault bit
       set and the row is offered. The vector unit has no fault input, so it
       wrote the undefined data into its registers and answered the LOAD
       without ``rsp_error``. The specification said that its rows never
       fault.
     - high
     - The vector unit's ``rst_mem_n`` and this block's ``rst_vu_n`` are one
       signal, which is also low while ``rst_mem_n`` is low. The load then
       ends with ``rsp_error``, and the load queue is emptied before a
       faulted row can be offered (section Ports).
     - lsu_tb test ``joined_reset``, which catches the joined design
       without this rule, and passes on the RTL
   * - L5
     - ``rst_vu_n`` asserts with a store in the request FIFO. The reset table
       called it lost and the text below it called it written, and the
       memory side in fact reads the FIFO for two to three ``clk_mem``
       cycles until the reset request has crossed, so it may be written.
       After ``rst_mem_n`` the vector-unit side likewise reads the response
       FIFO for two to three ``clk_vu`` cycles, so a load whose response is
       in it can return data where the table promised a fault. A bench built
       on either sentence fails a correct design.
     - medium
     - Each item in flight is stated as lost, written or open, with the
       window of two to three cycles (section Clocks and resets). The
       bench's load check follows from the ports (section Verification).
     - lsu_tb tests ``vu_reset`` and ``mem_reset``, which pass on the RTL
   * - L6
     - TAGS and LOAD_DEPTH were derived from one element per ``clk_mem``
       cycle. The request FIFO carries far fewer, because a slot is free
       again only after both pointers have crossed four flops.
     - low
     - The rate is stated under Parameters. The parameters are kept, and
       sixteen tags then cover a memory that answers within the time given
       there (section Parameters).
     - lsu_tb test ``stream``, which counts 395 elements in 1,000 cycles on
       commit 4e907ed
   * - L7
     - After ``rst_mem_n`` asserts, a store request is taken and its store
       is pushed into the request FIFO before the vector-unit side sees the
       reset, which then discards the FIFO. The store is lost, as the reset
       table states, but the bench marked a store unknown only if a reset
       asserted between its request and its write, so it expected the store
       in the memory and a later load of its bytes to return its data. The
       bench would fail a correct design.
     - medium
     - A store whose request is taken within three ``clk_vu`` cycles after
       ``rst_mem_n`` asserts is also unknown in the reference (section
       Verification).
     - model ``lsu_order`` check ``memory under no queued store`` passes
       with the rule and fails without it (planted fault O5); lsu_tb test
       ``mem_reset_store``, which passes on the stand-in and on its variant
       that pushes up to the third ``clk_vu`` edge, and fails on that variant
       with a copy of the bench that has no window for stores, and passes on
       the RTL

Clock band
==========

The clock band lets fill come as close to a clock net as to a
``dont_touch`` net on a layer that cannot otherwise reach its floor. It
changes the plan's rule that clock nets take no fill within their keep-out,
so it was read as the plan was, before the load-store unit's run that uses
it was judged. Cases were worked on hand-written snapshots and on the plans
of the load-store unit and the square vector unit, without extraction.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The band opened only when the free area outside the clock keep-out
       fell short of a floor. On a 100 um die with a Metal2 clock comb at a
       7 um pitch and one critical net, the free area was enough, timing
       budgets refused 78 shapes near the critical net, and Metal2 stopped at
       26.46% against the 35% floor. Feedback raised the target, so rounds 2
       and 3 planned the same fill.
     - medium
     - The band also opens after placement and top-up when a floor is still
       short, and the top-up goes on in it. The case then reaches 36.05%.
     - engine test ``clock_band::timing_refusals_open_the_band_and_lift_metal2_to_its_floor``
       (case ``clock_band_timing``), which fails on the engine before the
       fix
   * - C2
     - A band shape delays the capture clock of every flop under its clock
       net, which costs hold at the fast corner. Fill is charged against
       setup only, a clock net's exported slack covers the paths that its
       flops launch, and a new hold violation in verify writes no feedback
       for the clock net, so rounds 2 and 3 would repeat it. On the
       load-store unit the largest band delay on a leaf is 0.16 ps at the
       fast corner by the engine's model, against a hold WNS of 113 ps.
     - low
     - Every clock sink is exported with the hold slack of the paths that it
       captures and the setup slack of the paths that it launches
       (``clock_path``). A clock net gets a capture-hold budget, and fill on
       it is charged at the fast corner against that budget as well as
       against setup. Verify judges each clock net by the capture hold of its
       sinks and writes ``net_budget`` feedback for it.
     - engine tests ``clock_hold`` (20, of which 15 fail on the engine
       before the change); Tcl tests ``export_clock_paths`` and
       ``verify_clock_hold``, which fail on the Tcl layer before it and in
       which the clock net's feedback lowers round 2's fill beside it; the
       load-store unit's third run, whose judge passes every bar
   * - C3
     - The specification gave 28.31% as the band's Metal2 capacity on the
       load-store unit. That figure came from a fresh packing with a 2 um
       margin. The band is packed after the other shapes and keeps its
       space to them, which gives 24.59% plus 2.33%, so the layer has
       1.15 points to spare, not 2.54.
     - low
     - The specification gives the measured figures.
     - specification, section Clock band

Reading of release 1.0
======================

Release 1.0's record, README and documents were read against what the
repository holds and what its runs measured.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The README and the release record said that commit f7d968d was
       tagged ``v1.0``, but the repository held no tag.
     - low
     - A release is named by its commit, and a tag is claimed only where the
       repository holds it.
     - README and ``runs/release-1.0.md``
   * - F2
     - Row R1 still called Metal2's whole-block floor at full size *open*
       after release 1.0 met it at 36.00%, and other rows did not name the
       release's figures.
     - low
     - The covered-by column of every row names the latest run or test that
       covers it.
     - this document
   * - F3
     - The router's checker showed the start with 36 markers in one session
       and 49 in two others. A start marker that appears only beside a
       candidate is counted as new, and the false blocked verdict shrinks the
       via bar's denominator.
     - medium
     - The probe checks the start in three sessions at its tile and reports
       beside the bar the rate with every blocked verdict that rests only on
       start markers counted as fittable. The bar itself is unchanged.
     - judge tests of the start-marker count and of the start sessions; no
       full-size probe has run with them (*open*)
   * - F4
     - 9,309 fittable vias on clock nets were left single by a rule that the
       specification did not explain.
     - low
     - The specification gives the reason: a swap moves the clock of the
       sinks behind it by about 0.01 ps per femtofarad, unevenly, and the
       budgets do not model an earlier clock. The via bar keeps counting
       these vias.
     - specification, section Via doubling
   * - F5
     - The user guide named the host of a package registry.
     - low
     - It says that Cargo takes the crates from the registry that it is
       configured for.
     - user guide, section on building the engine
   * - F6
     - The release record said that the release's layouts equal those of run
       P and run T by SHA-256 but gave no digest, so a rebuild could not be
       compared with it.
     - medium
     - ``runs/release-1.0.sha256`` holds the digests of the start's
       ``6_final.def``, ``changes.txt`` and ``fill.def``, and ``make
       release`` compares its rebuild of the square vector unit with them.
     - ``flow/release.sh``; not yet run (*open*)
   * - F7
     - CI took 1,458 s on a clean clone, against an aim of 20 minutes.
     - low
     - CI is timed on a clean clone of each release commit.
     - README, CI time (1,504 s on a clean clone of commit 3f5df63 beside
       other runs, *open*)

Netlist drop
============

The first run of Burnish on the vector unit after its netlist drop passed no
round. Each failure was traced to its cause in the plan, and the rows give
the change and its cover.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A diode stub that ends at the middle of a wire whose width is an odd
       number of DBU had edges off the 5 nm manufacturing grid, which the
       router's checker marks as Off_Grid. The engine knew no grid, and the
       feedback of verify, which rejects fill and vias at a marker, cannot
       mend a stub, so every round repeated it.
     - high
     - A ``grid`` record carries the manufacturing grid. Derived shapes are
       widened outward to it, and the checker refuses a new shape off it.
     - engine tests ``grid_snap``; of the 17 tests of ``grid_snap`` and
       ``swap_antenna``, 8 fail on the engine before both changes for what
       it plans, with the record left out of the case; the drop's third run
       (verify, no router marker)
   * - D2
     - 33 via swaps on one net added lower metal under a gate that stood
       just under its cumulative antenna limit, and ``check_antennas`` then
       gave 200.92 against 200, a new violation. Via doubling did not look
       at antenna ratios.
     - high
     - A swap is taken only where every gate of the net stays within 98% of
       each limit that it met, and the via is left single with the reason
       ``antenna ratio`` otherwise.
     - engine tests ``swap_antenna`` (see row D1); the drop's third run
       (verify, no new antenna violation)
   * - D3
     - A gate whose cumulative ratio comes mostly from the layers below the
       violating one can be cleared only by a diode. Its diode stub was
       blocked by another net's wire, a jumper leaves it over the limit, and
       its reroute still broke the rule.
     - medium
     - None yet. A diode at another position beside the gate is not tried.
     - *open*

Blocks after the RTL mends
==========================

The vector unit, its netlist drop and the load-store unit were laid out again
after the mends of their RTL and constraints (``runs/relayout.md``). Two first
runs of Burnish passed no round, and each repeated its plan in round 2.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A diode's ``Via1_XX`` pad was 45 nm wider than its stub, and the
       stub's next leg ran 145 nm above the pad, a notch between two of the
       edit's own shapes that the router marked as Metal2 spacing. The
       checker compared new shapes with the net's existing metal only, and
       the feedback rejected fill in the marker's box, where there was none.
     - high
     - The same-net spacing rule also holds between the new shapes of one
       edit.
     - engine tests ``edit_notch`` (2, both fail on the engine before);
       run V's second run (verify, no router marker)
   * - E2
     - A net over its slew limit at the start took 8 via swaps, whose pads
       load its driver. Swaps were held against setup and capacitance room
       only, and the net's budget feedback is never read by swaps.
     - medium
     - A swap's pad capacitance is held against the net's slew room,
       without the resistance gain. The drop's second run shows that the
       swaps were not what failed that net (row E4).
     - engine tests ``swap_slew`` (3, two of which fail on the engine
       before)
   * - E3
     - A start with negative setup slack leaves no budget on its failing
       paths, and verify failed 642 nets there that lost 1 to 15 ps.
     - medium
     - None in the tool. Such a start breaks the start rule, and the
       load-store unit's start was rebuilt at 9.5 ns.
     - load-store unit runs 5 and 7
   * - E4
     - The drop's net ``_32915_``, over its slew limit at the start
       (-5.58 ps), fell to -7.48 ps in verify's grounded copy only, with or
       without its via swaps, so fill that the model charges nothing for
       loads it. Its room was zero, the ``net_budget`` feedback could take
       nothing from it, round 2 planned the same, and the run ended before
       the second failure that opens the 5 um keep-out.
     - high
     - A net over its slew or capacitance limit at the start takes the
       5 um keep-out after one failure. The drop's third run still failed
       the net (-7.41 ps). Its own load had not changed: the slew at its
       driver's input rose by 17 ps, and those of the nets ahead by 6 to
       23 ps each, all within their own room. Verify now writes each
       violating net's slew path, and a slew failure passes
       ``net_budget`` to the path's nets whose slew fell, 0.25 (the
       keep-out at once) where the failed net had no room at the start.
     - the drop's fourth run passes round 2 (-5.81 ps grounded against
       -5.58 ps), and its judge every bar; Tcl tests ``verify_slew_path`` and
       ``verify_slew_feedback`` (both fail on the Tcl layer before); no
       engine test was written for the keep-out after one failure
   * - E5
     - A jumper's bridge on TopMetal1 over Metal5 was drawn from the
       vias' Metal5 pads and Metal5's spacing alone. On drop W it came out
       1.46 um long against TopMetal1's width of 1.64 um, and apply refused
       it. Once lengthened to that width, the vias' 1.50 um TopMetal1 pads,
       narrower than the layer's width, reached past both ends and verify's
       router check found Min_Width there.
     - high
     - A bridge is at least its layer's width long, and it runs over every
       via pad on its layer that is narrower than the width. Bridges whose
       pads are legal shapes alone are drawn as before.
     - engine tests ``jumper_bridge`` (11, which fail on the engines before
       the two rules); drop W's fourth run passes round 1; run W's round 1
       plans byte for byte as before
