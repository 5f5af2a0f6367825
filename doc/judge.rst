=====
Judge
=====

The judge measures a finished block against its start. It runs in fresh
processes on the written outputs (the start and final databases, the final
GDS, the SDC and the block's signoff configuration) and never reads a figure
of Burnish's own report. Every bar of the requirements is computed by a tool
other than Burnish: the kit's KLayout decks, signoff, OpenROAD's router
checker and Yosys. A figure that cannot be produced is listed as not measured
and makes the judge exit with 1, so a missing tool, file or report section
is never read as a pass.

Invocation
==========

::

    flow/judge/judge LABEL --start START.odb --final FINAL.odb --final-gds FINAL.gds \
        --sdc SDC --signoff signoff/BLOCK.toml --out DIR [options]

The script runs ``flow/judge/judge.py`` with ``$PYTHON_EXE`` (or
``/usr/bin/python3``). It may be started from any folder and runs signoff from the
repository root, so relative paths in the signoff configuration keep their
meaning.

==============================  ================================================================
option                          meaning
==============================  ================================================================
``--start``                     routed start database (the router's vias are counted here)
``--final``                     finished database
``--final-gds``                 GDS streamed from the finished database, fill included
``--start-gds``                 GDS of the start; with it the kit's DRC deck is run on both and
                                only new markers fail the bar
``--sdc``                       constraints of the main mode
``--signoff``                   the block's signoff configuration, from which the judge derives
                                one configuration for each judged layout
``-D NAME=VALUE``               an entry of that configuration's ``[vars]``, passed to signoff
``--noise FILE``                the record written by ``noise.sh``
``--threads N``                 cores of the judge, shared out as in Steps (default 3)
``--skip-drc``                  leave out the kit's DRC deck; its bar is then ``not run`` and the
                                release judgement fails
``--no-extra-rules``            run signoff's ``drc`` without the deck's extra rules; the bar then
                                gives those figures but stands as ``not run``
``--probe-distance UM``         least distance between two vias probed in one check (default 2)
``--probe-tile UM``             tile of the router's checker in the probe (default 22)
``--probe-start-sessions N``    sessions in which the start is checked at the probe's tile
                                (default 3, see Markers of the start)
``--probe-check``               check a sample of the probe's verdicts (see Probe check); needs
                                ``--start-gds``
``--only LIST``                 run only the named steps, for test runs
==============================  ================================================================

The judge writes ``DIR/judge.json`` and ``DIR/judge.txt``. Tool logs, derived
configurations and scratch databases are kept under ``DIR/work``.

================  ===============================================================================
key               content
================  ===============================================================================
``format``        ``burnish-judge 1``
``inputs``        path and SHA-256 of every input
``figures``       every figure below, by group
``bars``          one entry for each bar, with ``status`` ``pass``, ``fail`` or ``not run``
``failures``      every figure that could not be produced, with the reason
``seconds``       run time of each step
``release``       ``pass`` only when every bar passes and nothing is missing
================  ===============================================================================

The exit code is 0 when every figure was produced, whatever the bars say, and
1 otherwise. Bars are reported, not enforced.

Steps
=====

The via listing is made first. The via probe then runs beside the other
figures, which follow one another: density, the antenna decks, the signoff
runs, timing, antenna, legality, LVS and equivalence. While they run side by
side, the probe takes two thirds of ``--threads`` and the other figures the
remaining third, each at least one. The kit's DRC deck runs last on every
thread. ``judge.json`` lists failures and run times in this order, whatever
the order in which the steps ended.

Bars
====

===============================  ========================================================  =======================
bar                              passes when                                               measured by
===============================  ========================================================  =======================
``density``                      no window or whole-block violation on Metal1 to           kit's ``density.drc``
                                 TopMetal2
``antenna``                      no net over the LEF's antenna rules and no marker of      signoff ``antenna``,
                                 the kit's antenna deck                                    kit's ``antenna.drc``
``timing``                       final setup TNS no worse than the start's beyond the      signoff ``timing``
                                 noise, and no new hold, slew or capacitance violation
``vias``                         doubled / (doubled + fittable left single) ≥ 80%          OpenROAD, ``check_drc``
``router_drc``                   no router marker beyond the start's, rule by rule         signoff ``routing``
``signoff_routing_placement``    signoff's routing and placement checks pass               signoff
``kit_drc``                      no marker of the kit's DRC deck (beyond the start's       signoff ``drc``
                                 when its GDS is given)
``lvs``                          signoff's LVS passes                                      signoff ``lvs``
``equivalence``                  every point of the final netlist proven equal to the      Yosys ``equiv_*``
                                 start's
===============================  ========================================================  =======================

Density
=======

The kit's ``rule_decks/density.drc`` runs directly under ``klayout -b`` on a
prepared copy of the final GDS, with the kit's rule values
(``sg13g2_tech_mod.json`` over ``sg13g2_tech_default.json``) and the judge's
thread count. ``run_drc.py --density_only`` runs the same deck, but the
judge calls it itself to keep the report and log paths in hand.

The copy differs from the GDS in two ways. The deck takes its chip area from
a ``prBoundary`` drawing shape (189/0) and otherwise from the extent of all
shapes. ORFS writes the boundary on 189/4, which the deck does not read, so
the judge draws the die of the final database on 189/0. Pin shapes (datatype
2) that are not also drawn (datatype 0) are copied to datatype 0, because the
deck reads only drawing and filler shapes. On the flow's GDS every pin is
also drawn, and the judge reports the area copied per layer (zero on gcd and
on the reduced vector unit).

The deck must log ``density table completed`` and must have executed every
rule of the bar. Its report is counted by category:

==========================================  ==========================================
rules in the bar                            rules reported outside the tool's scope
==========================================  ==========================================
``M1.j``, ``M1.k`` to ``M5.j``, ``M5.k``    ``AFil.g``, ``AFil.g1``, ``AFil.g2``,
(whole block, 35% to 60%)                   ``AFil.g3`` (Activ)
``M1Fil.h``, ``M1Fil.k`` to ``M5Fil.h``,    ``GFil.g`` (GatPoly)
``M5Fil.k`` (800 um windows, 25% to 75%)    ``LBE.i`` (LBE)
``TM1.c``, ``TM1.d``, ``TM2.c``, ``TM2.d``  ``Slt.i_M1`` to ``Slt.i_TM2`` (slits, which
(whole block, 25% to 70%)                   no fill shape of at most 10 um can need)
==========================================  ==========================================

A category that the judge does not know fails the figure. The density of
every layer is read from the deck's own density table.

Windows
-------

The density figure also gives the deck's density of every window on every
routing layer (``figures.density.windows``). A second run of the deck on the
same prepared GDS produces them. Its deck is a copy of the kit's
``density.drc``, written at run time to
``work/density_windows/density_windows.drc`` with one block added after the
MFil rules. For each routing layer the block calls the deck's
``with_density_backup`` with the window size, step, boundary and chip box of
the MFil rules and the range 0 to 1, which returns every window. It logs the
number of distinct windows and passes all of them to the deck's own marker
writer, ``output_local_density_violations``, under the category
``window.LAYER``. The box and density of each window are therefore the ones
that the deck gives a violating window, with the density to three decimals of
a percent. The copy is written only if the kit's text contains each piece that
the block relies on exactly once: the marker writer and its density formula,
the window calls of MFil.h and MFil.k and the report of MFil.h, the
derivation of TopMetal1 and TopMetal2, and the ``metal1.forget`` line before
which the block goes.

The window list fails the figure unless all of the following hold:

- the copy's log shows the end of the deck, the block's closing line and one
  window count for each of the seven layers,
- apart from its ``window.`` categories, the copy's report holds the same
  categories and marker counts as the kit deck's report,
- every layer has as many window markers as its count, each with a box and a
  density, 800 um square and inside the die,
- every ``MnFil.h`` and ``MnFil.k`` marker is a listed window with the same
  density, and every window more than 0.0005 points past the floor or the
  ceiling carries that marker.

Each layer's entry contains:

==================  ==================================================================
key                 content
==================  ==================================================================
``windows``         number of windows
``rule``            ``MnFil`` on Metal1 to Metal5, ``null`` on TopMetal1 and TopMetal2
``floor_pct``       floor of the window rule (25% from the kit's rule values)
``ceiling_pct``     ceiling of the window rule (75%)
``lowest``          lowest density and the window's box in um (x1, y1, x2, y2)
``highest``         highest density and its box
``under_floor``     every window marked by ``MnFil.h``, with density and box
``over_ceiling``    every window marked by ``MnFil.k``
``all``             every window as x1, y1, x2, y2 and density in percent
==================  ==================================================================

The figure also records ``window_um`` and the run time of the copy
(``seconds``). ``judge.txt`` gives one line per layer with the number of
windows, the worst window (the one nearest to or furthest past its floor or
ceiling) with its density and box, the limits, and the number of windows
under the floor and over the ceiling.

The density bar still counts the kit deck's own markers. A window list that
cannot be made is listed as a failure of the ``density`` figure, so the
release fails while the bar keeps its verdict. A layer is never reported with
an empty list in place of a missing one.

The deck has no window rule on TopMetal1 and TopMetal2, only the whole-block
rules ``TM1.c`` to ``TM2.d``. The block gives them the window of the MFil
rules (``MFil_h_w``, 800 um), and their densities are reported without a
floor or ceiling.

The deck keeps only windows that lie wholly inside the die, and it adds no
window for a stepped pass of one window in both axes (KLayout 0.30.8 returns
nothing for such a call). The windows of a die therefore follow from its size:

=====================================  ==========================================
die                                    windows on each layer
=====================================  ==========================================
1302 um x 1302 um (test die)           9, at x and y of 0, 400 and 502 um
860 um x 820 um (test die)             3, the lower-left window is missing
800 um or less on a side               none
=====================================  ==========================================

The reduced vector unit (1062.8 um x 374.2 um with the settings of run M) and
the full-size start of run M (2185.6 um x 744.7 um) cannot hold a window.
CI therefore judges only whole-block density on the reduced block. The
engine forms the same windows itself, and its tests in
``engine/tests/windows.rs`` compare them with the kit deck's own markers on
empty dies (``die_1258_by_1258_matches_deck``, ``die_1650_by_930_matches_deck``,
``die_860_by_820_matches_deck``, ``die_800_by_800_has_no_window``,
``die_620_by_450_has_no_window``, ``block_snapshot_uses_the_same_windows`` and
``top_metal_has_no_window``). The unit tests in ``engine/src/windows.rs``
cover an off-origin die, a tall narrow die and a die of 1600 um.

Antenna
=======

signoff's ``antenna`` check runs ``check_antennas`` on the start and the
final database. The judge reads its verdict, ``N nets break an antenna
rule``, and takes the nets from its ``antenna.rpt``. The count of nets in the
report must equal signoff's.

The kit's ``antenna.drc`` runs on the prepared GDS, and so does a stricter
copy written at run time by the substitutions that signoff's notes on
ihp-sg13g2 give (a diode no longer exempts a gate, and a driver joined only by
a higher metal no longer counts). The deck prints no closing line, so the log
must show its last rule, ``Ant.i``. Each marker is named by the instances of
the final database under it and the nets on their inputs. The bar counts the
LEF check and the kit's deck. The stricter copy is reported only, because
ratios up to 220 against the limit of 200 may stand there.

Timing
======

Timing comes from signoff's ``timing`` group: OpenRCX with the kit's rules,
scaled by 1.12 and 0.88 for the slow and fast corners, and OpenSTA at each of
the kit's corners with clocks propagated. The judge derives a configuration
from the block's own for each layout, with ``[files]`` pointing at that
layout and the given SDC as the main mode. If the SDC holds no
``set_timing_derate``, the judge wraps it with 5% early and late derates and
says so in ``figures.timing.derates``.

OpenRCX does not read ``dbFill`` (see Extraction of fill). The judged final
timing therefore comes from a scratch copy in which ``fill_to_swire.tcl`` has
turned every fill shape into a special wire of VSS. Grounded fill overstates
the coupling of floating fill, which errs on the safe side for setup. For
hold, every endpoint takes the worse of the grounded copy and the layout as
written. The start is judged the same way when it holds fill.

Three signoff runs are made: the final (timing, antenna, routing, placement
and LVS), the grounded final (timing) and the start (timing, antenna, routing
and placement). A fourth times the grounded start when the start holds
fill. From each
run's ``timing/MODE/CORNER/sta.tsv`` the judge reads the slack of every
endpoint: setup (every ``max`` check) at the corner whose role is slow, and
hold (every ``min`` check) at the fast one. WNS is the least slack and TNS the
sum of the negative ones. Slew, capacitance and fanout violators are the pins
marked ``VIOLATED`` in ``max_slew.rpt``, ``max_capacitance.rpt`` and
``max_fanout.rpt`` of every corner. A missing file, an unread line or a check
that did not run fails the figure.

The timing bar compares the judged final with the judged start:

- setup TNS at the slow corner may be worse by at most the noise,
- no endpoint fails hold at the fast corner that passed at the start,
- no pin violates a slew or capacitance limit that met it at the start.

Fanout violations are reported, not barred. signoff's own figures of the final
(``final_signoff_own``) and of the grounded copy stand beside the judged ones.

Noise
-----

``flow/judge/noise.sh ODB SDC CONFIG OUT [-D NAME=VALUE]..`` times the routed
block as it is, then three times loads it with ``burnish::load_block``,
extracts, runs ``burnish::export``, writes an empty change list and fill DEF
with the snapshot's digest, runs ``burnish::apply``, reroutes a fixed set of
20 signal nets incrementally (the first 20 by name, with
``global_route -start_incremental``, their wires destroyed, and
``detailed_route`` on Metal2 to Metal5) and times the result with signoff as
above. Variables that the SDC reads from the environment (``VU_PERIODS`` for
the vector unit) must be set when the script is called. ``OUT/noise.txt`` gives
the TNS of the routed block and of each rerun, the spread among the reruns
(``spread_tns_ps``), the largest change from the routed block
(``noise_tns_ps``), which ``--noise`` passes to the judge, and the worst
setup slack of each timing (``setup_wns_ns``). Without it the bar
is judged exact. A step that fails writes ``noise_failed`` with the reason and
exits with 1.

On gcd the three reruns gave the same TNS to the picosecond (−32.413 ns),
277 ps better than the routed block (−32.690 ns). The change comes from the
reroute of the 20 nets, which the router draws differently from the first
detailed route but the same way every time. On the reduced vector unit every
TNS was zero, because the start has positive slack everywhere, so its timing
bar is exact. The run took 19 minutes there and 6 on gcd.

Vias
====

``vias.tcl`` walks the ``dbWire`` of every net that is neither special nor a
supply net and lists each via with its net, origin, definition, cut layer and
number of cuts. A via is single-cut when its definition holds one cut box. A
via of the final is matched to the start by net, cut layer and origin.

=========================  ===================================================================
figure                     meaning
=========================  ===================================================================
``start_single_signal``    single-cut vias of the start, ``dont_touch`` nets excluded
``doubled``                of those, vias that are multi-cut in the final
``left_single``            of those, vias that are still single in the final
``gone_in_final``          of those, vias with no via at the same place and net in the final
``dont_touch_excluded``    single-cut vias of the start on ``dont_touch`` nets
``new_single_in_final``    single-cut vias of the final that the start does not have
``by_cut_layer``           single, multi-cut and doubled counts by cut layer, start and final
=========================  ===================================================================

Via probe
---------

Every via left single is tried on a scratch copy of the start, not of the
final, so that the tool's own edits cannot hide a fittable via. Each of the
eight two-cut vias of its cut layer (``ViaN_DC1B``, ``DC1T``, ``DC1L``,
``DC1R``, ``DC2B``, ``DC2T``, ``DC2L``, ``DC2R``) replaces the via in the
net's wire in turn, and OpenROAD's ``drt::check_drc`` checks the layout. Only
markers that the unchanged start does not have and that touch the bounding
box of the inserted via count. A via is fittable if any candidate draws no
such marker and encloses its cuts (see Cut enclosure). A via whose cut layer
has no two-cut via (TopVia1, TopVia2) is not fittable.

Vias are tried in batches whose members lie at least 2 um apart. The longest
spacing rule of the technology LEF is 0.60 um (wide metal) and a candidate
reaches 0.565 um from its origin, so two inserted vias of a batch stay
0.87 um apart and no marker can touch both. Each via tries its candidates in
the order above until one fits. The probe runs in waves: a wave forms the
batches of every via still to try, each with its next candidate, and checks
the fullest batches in bands across the die (one batch for each thread) and
every smaller batch whose vias occupy few enough tiles to be checked in boxes
around them. Band checks are thus never spent on a handful of vias. When a
wave has fewer checks than threads, the vias of its checks also try their
next candidate, in batches of their own formed the same way, and then the
one after, until the wave has one check for each thread or no via has a
candidate left. A via takes its results in candidate order and stops at the
first that fits, so its verdict is the one that a wave for each candidate
would give, and a later candidate's result is dropped once an earlier one
fits.

A band is four tile rows of the checker high (88 um with the default tile),
with 2 um of margin above and below, and only bands that hold a candidate
are checked. The unchanged start is checked in every band for the markers
that it already has, in several sessions (see Markers of the start).

The router's checker keeps at most 10,000 markers of one violation type from
one call (``getMaxMarkers`` of the marker category that it fills) and drops
the rest without a message, and its report file lists only those that it
kept. It works through its tiles column by column from the west, so the
markers that it drops are those at the east end of the box. A box in which
any violation type reaches the limit is therefore checked again as two
halves, split across its longer side, until no type reaches it. A box no
larger than one tile that still reaches the limit fails the check.

The limit was found on run O of the vector unit. Three checks of its probe
reached 10,000 shorts in three bands each, and 1,202 signal vias that the
engine had found shorted to another net's wire, pin or cell obstruction were
called fittable there. The same limit is why a whole-die check reported about
half of the markers of a band check (17 of the 103 whole-die checks of run O
stopped at 10,000 markers of one type).

The router's checker reads the database once, at its first call in a
session, and does not see wires changed after that. Each batch is therefore
checked in a fresh ``openroad`` (``via_probe.tcl``), and up to ``--threads``
of them run at once. Filler cells whose metal lies wholly on the rails are
removed from the scratch copy first, since the power grid draws the same
metal. Decap cells stay, although with them the check of gcd took ten times
longer (40 s against 4 s on one core). The checker can report false markers where a tile edge parts a via from
its wire, so a candidate that is blocked only by markers within 0.1 um of a
tile edge is tried again with tiles 1.3 times as large, as signoff's routing
check does.

Every via left single must get a verdict, and a check that ends early, reads
fewer markers than the checker reports, places fewer vias than it was given
or leaves the enclosure of one unchecked fails the figure. The verdicts, with the rule and layer that blocked each
candidate, are written to ``work/probe/verdicts.txt``. The bar rate is
doubled / (doubled + fittable). The raw rate, doubled / start single, is
reported too.

Cut enclosure
-------------

The router's checker passes the kit's Via1_DC2L, whose Metal1 starts
0.005 um west of the cut at the via's origin, where the cut layer asks for
0.010 um. Why it does was not traced in its source. ``via_probe.tcl``
therefore checks the cut enclosure of every candidate itself, after the
candidates of its batch are in place, and a candidate that draws no new
marker must pass it too.

Each cut of the candidate must be covered by the metal below and the metal
above out to the overhangs of the cut layer's ``ENCLOSURE`` rules, read from
the technology in the database. A rule with two overhangs asks for the first
on two opposite sides and the second on the other two, in either
orientation, and a rule without ``ABOVE`` or ``BELOW`` applies to both
metals. Where a metal has several rules, meeting one of them is enough. The
kit's technology LEF gives:

=========  =================  =================
cut        metal below (um)   metal above (um)
=========  =================  =================
Via1       0.010 and 0.05     0.005 and 0.05
Via2       0.005 and 0.05     0.005 and 0.05
Via3       0.005 and 0.05     0.005 and 0.05
Via4       0.005 and 0.05     0.005 and 0.05
=========  =================  =================

The kit's deck reads Via1's Metal1 figures the same way, with ``V1.c``
(0.01 um on every side) and the extra rule ``V1.c1`` (0.05 um on two
opposite sides at least).

The metal that counts is the union of the candidate's own shapes and the
net's metal in the start on that layer: its wires with their vias and
patches, its special wires, and the pin shapes of the instance and block
terminals that it connects. The replaced via has left the wire by then, so
its pads do not count. A candidate that falls short is blocked with the
reason ``enclosure`` and the metal (``Via1_DC2L:enclosure/Metal1`` in
``verdicts.txt``), and the via goes on to its next candidate, as after a
marker. A candidate that the router's checker blocks keeps the checker's
reason. An enclosure rule of another kind than the plain one (end of line,
end and side, or with a cut class, width, length, parallel run, extra cut,
redundant cut or concave corners), a cut layer without a rule for one of its
metals and an octilinear special wire on the net fail the figure.

Markers of the start
--------------------

The router's checker does not give the same markers of the unchanged start in
every session. The start of run O held 36 markers in the probe's check and 49
in each of two later checks of the same database, none of them among the 36.
A start marker that shows up only in a candidate's check is taken as new, and
a via blocked by it drops out of the bar's denominator, which raises the rate.

The start is checked at the probe's tile in ``--probe-start-sessions``
sessions (3 by default), each a fresh ``openroad`` over bands that cover the
die. Up to the probe's share of ``--threads`` of them run at once. When some
candidate is tried again at 1.3 times the tile, the start is checked once
more at that size. Every part of the die that a candidate check covers was
thus checked in each start session.

Only the first session at the probe's tile decides which markers of a
candidate check are new. The verdicts and the bar are therefore the same for
any number of sessions, and they match those of the judge that checked the
start once. The markers of every session are kept, and a blocked via counts
as blocked on start markers when every candidate that it tried, at either
tile size, was blocked only by markers of their union. A marker that only the
second or third session shows thus blocks its candidate for the bar, while
the via can still count here. Markers are matched by type, layer and box, as
in the probe. A candidate refused by the enclosure check never counts. These
vias keep their blocked verdict, but the rate with them counted as fittable
is reported beside the bar, and ``judge.txt`` gives both.

==================================  ==================================================================
key in ``figures.via_probe``        content
==================================  ==================================================================
``start_sessions``                  tile (``tile_um``) and marker count of each session on the start,
                                    those at the probe's tile first
``start_markers_union``             distinct markers of the start over those checks
``blocked_on_start_markers``        blocked vias whose every candidate drew only markers of the union
``rate_start_markers_fittable``     doubled / (doubled + fittable + ``blocked_on_start_markers``)
``blocked_on_start``                ``work/probe/blocked_on_start.txt``, those vias and their reasons
==================================  ==================================================================

The probe check's own checks of the start, in 10 um boxes, run after the probe
and take no part in the union.

Probe check
-----------

The probe check tests a sample of the probe's verdicts with the kit's
KLayout deck, and with the router's checker in boxes other than the probe's
bands. It draws 300 blocked and 300 fittable
verdicts from ``work/probe/verdicts.txt`` with a fixed seed (1), or all of a
kind when there are fewer. A fittable via is tried with the candidate that the
probe found, and a blocked via with each of the candidates that the probe
tried.

The first checker is the kit's main deck, ``ihp-sg13g2.drc``, as signoff's
back-end run uses it (flat mode, ``no_feol``). ``probe_clips.py`` reads the
start GDS, replaces the router's via cell (``VIA_Via1_YY`` and the like) at
the via's origin with the candidate drawn from the technology LEF, and copies
a 10 x 10 um clip around every drawn via, flattened, into one small layout.
The unedited start is clipped the same way, and only markers that the start's
clips do not have count. A new marker within 1 um of the candidate blocks it.
The deck has no rule against a short, since two nets' metal merely merges, so
the same script also traces the old via's net through the metals and cuts of
the start's clip. A candidate shape that touches a shape of its layer outside
that net is a short (``short/Metal1`` and the like).

The second checker is the router's own, run by ``via_probe.tcl`` on the
start database, but in a 10 x 10 um box centred on each via instead of the
probe's bands. The unedited start is checked in the same boxes, and a new
marker that touches the candidate blocks it, as in the probe. The probe's
enclosure check is left out of this verdict, so a via that the probe blocks
for enclosure alone shows as fittable in the router's box.

A via is blocked by a checker when every candidate tried is blocked. Many
candidates share one edited copy and one deck run: no via appears twice in a
copy, and any two vias of a copy lie at least 20 um apart, so that neither a
clip nor a marker reaches another candidate. The result is the table
``figures.probe_check.table`` (probe verdict, KLayout verdict, router-box
verdict, number of vias), the rules of the markers by candidate, and every
via on which a checker disagrees with the probe, with each candidate's
markers.

The check fails when a via of the sample is missing from the start, a
router's via cell is not found at the via's origin, a candidate is not a
LEF via, a clip layout is empty or incomplete, the deck does not log its
closing line (``KLayout DRC run for tables 'main' completed``), a report or a
verdict line cannot be read, or a candidate was not placed or traced.

``flow/judge/probe_check.py`` runs the check on the work folder of an
earlier judge (``--probe``, ``--vias``, ``--start``, ``--start-gds``,
``--out``), and the judge runs it after the probe with ``--probe-check``.

On run O the sample of 600 vias gave 2,700 candidates in 25 edited copies,
and the check took 22 minutes on 3 cores: 4 minutes for the clips, 16 s for
each deck run, and 0.75 s for each box of the router's checker, which holds
most of the time (3,300 boxes). The time grows with the number of candidates
through the boxes, and with the number of copies through the deck runs.

On run O, 293 of the 300 blocked verdicts were blocked by both checkers and
7 by the router's box alone. On those 7 the LEF's spacing of 0.29 um between
a cut and three adjacent cuts applies, which the main deck does not check. No
blocked verdict was passed by both. Of the 300 fittable verdicts, 28 were
shorted by both checkers, all at x ≥ 1,750 um, and 11 drew ``V1.c`` from the
deck alone. Those 11 are Via1_DC2L, whose Metal1 in the kit's LEF encloses
the cut by 0.005 um. On run T the deck was shown right on such vias (see
Limits).

Legality
========

``router_drc`` and ``signoff_routing_placement`` come from signoff's
``routing`` and ``placement`` checks on the start and the final. signoff runs
the router's checker afresh at three tile sizes and keeps only markers seen at
all of them. The judge counts its ``rules/RULE/LAYER`` items and fails the
router bar on any rule whose count rose from the start.

The kit's DRC deck is signoff's ``drc`` check on each GDS and its database,
run with ``[decks] extra_rules = true`` in the derived configuration, so
that the deck's extra rules (its maximal rule set) run as well. signoff
holds the GDS to the database first (``gds/wires``, ``gds/cells``), splits
the deck into parts that run side by side, runs distance checks in tiles on
a large die, and does not look inside the kit's register files, which it
takes as black boxes. The start and the final run side by side, each on half
of ``--threads``. Each ``rule/RULE`` item gives its marker count, and any
other failed item of the check counts as one marker under its own name. A
check that did not run, a missing ``deck`` item or a count that cannot be
read leaves the figure unmeasured, and so does an item of the check that
could not run. The bar fails on any rule whose count rose
from the start. The figures of each layout are cached under the SHA-256 of
its database and GDS, the signoff configuration and its includes, signoff's
version and the judge's code that runs signoff and reads its report, so a start judged once is not run
again. ``--skip-drc`` leaves the deck out, and ``--no-extra-rules`` runs it
without the extra rules and reports the bar as not run. Note that signoff
runs the extra rules on a block of 10,000 cells or fewer whatever the
setting.

The judge first ran the kit's ``run_drc.py`` itself. Its maximal rule set
runs in one KLayout process, and on run M's start it had not ended after 90
minutes in the kit's deep mode (nor after two and a half hours on run L's
start). signoff's check with the extra rules took 47 minutes on six cores
for the same start and ran 862 rules.

LVS is signoff's ``lvs`` check on the final GDS and database.

For equivalence, ``netlist.tcl`` writes the netlist of each database with
every cell that drives no signal left out (fillers, decaps, taps and antenna
diodes), so an added diode does not change the logic. Yosys reads both with
the kit's cells and the macros as black boxes from their Liberty, flattens
them and proves them equal with ``equiv_make``, ``equiv_simple`` and
``equiv_status``. An unproven point fails the bar.

Extraction of fill
==================

OpenRCX with the flow's rules does not see ``dbFill``. On ORFS gcd, 17 fill
rectangles placed 0.5 um beside a 65.7 um run of Metal3 left every net's
capacitance unchanged, and so did the 3305 shapes of the stock
``density_fill``. As grounded special wires the 17 shapes added 2.33 fF to the
net, 2% below the 2.38 fF that the rule file's Metal3 table gives for that
spacing, and the stock fill added 8.5% to the block's wire capacitance. This
is a limit of the extractor, and signoff's own timing of a filled block is the
timing of the block without its fill. The judge's grounded copy is an upper
bound of the coupling. Fill above or below a net was not measured.

Run times
=========

The times below were measured with 3 cores on a machine shared with other
runs. On gcd the final held 1356 doubled vias and the stock fill, and on the
reduced vector unit the start was judged against itself, so that every via of
the router was probed.

=====================================  ==========  ====================
step                                   gcd         vector unit, 2 lanes
=====================================  ==========  ====================
via listing                            1 s         5 s
density deck                           11 s        95 s
antenna deck and its stricter copy     30 s        336 s
signoff, three runs                    62 s        228 s
equivalence                            1 s         6 s
via probe                              391 s       2548 s
kit DRC deck (final, and start)        108 s       2917 s (both, by ``run_drc.py``)
=====================================  ==========  ====================

The window copy was timed with the judge of commit 90f4c25 on 2 cores. On the
start GDS of run M (2185.6 um x 744.7 um, no window) the kit's deck took 129 s
and the window part 157 s. On a GDS of that start placed twice, one copy
above the other (2185.6 um x 1489.4 um, 15 windows on each layer), the deck
took 358 s and the window part 758 s. About six minutes of that went to the
deck's marker writer, which clips the whole layer to each of the 105 windows.
On the 1302 um test die the window part took 2.6 s.

The probe of the reduced block tried 56834 vias in 176 checks, at about 45 s
for one check of the whole die on one core. 62 of those checks were second
looks at markers near tile edges. With the second look narrowed to markers
within 0.1 um of an edge, the same probe took 142 checks and 2070 s and gave
the same verdict for every via. On a finished block only the vias left
single are probed, so the probe shrinks with the tool's success.

These times were taken with one session on the start. With the default three
sessions and the probe's two threads of the default three, the start takes
two whole-die checks of wall time instead of one, which adds about 45 s on
the reduced block. That figure is derived from the time of one check and was
not measured.

Waves that check later candidates on idle threads came with commit fd25f85.
In ``.ci/run`` the probe gets two thirds of the judge's 12 threads (8), and
its first waves already hold nine checks, so there only the waves after the
start at the retry tile check later candidates. On the reduced block, the CI
runs of commits 533a188 and 4d85a9d gave 16 and 13 waves, with the same 100
checks and the same ``verdicts.txt`` byte for byte. Run alone with all 12
threads, the probe of that block took 536 s in 10 waves. A via that fits at its first
candidate still costs the checks of its later candidates in that wave, so a
probe can make more checks than before.

Tests
=====

``tests/judge/run.sh`` runs the judge's own tests and closes with ``N passed,
N failed``. Every reader is fed a truncated, missing or unreadable input and
must fail. The extraction test repeats the calibration above on a hand-built
net, the probe test checks a via in open space (fittable) and a via walled in
on both metals (blocked for all eight candidates), and the equivalence test
must fail on a netlist with one changed connection. The band tests run the
probe on 306 vias spread over a 1000 x 700 um die with a stand-in for the
router's checker. Every check, the start's included, must have boxes, none
taller than four tile rows and its margins or outside the die, the start's
bands must cover the die, and every tried via must lie inside a box of its
check. Three of them fail on the judge that checked the whole die.

The limit tests run the probe and the router's checker on blocks that
``tests/judge/limit_block.tcl`` draws at test time from the kit's technology
LEF. Each wire of a grid lies on its own net, so every crossing is a short.

=============================  ================================================================
block                          expected
=============================  ================================================================
band, 66 x 88 um               101 x 100 crossing Metal2 wires west of x = 44 um and two vias
                               in the third tile column, which the judge checks in one band.
                               One via (``_05245_``, ``Via1_XY``) and its neighbour's Metal2
                               wire (``net22740``) are placed relative to each other as in
                               run O, and ``Via1_DC1L`` is the only candidate offered. That
                               candidate is blocked by ``Short`` on Metal2 and the other via
                               fits. The start's check keeps all 10,100 shorts, and both
                               checks log the split of the band.
tile, 22 x 22 um               51 x 50 crossing wires on each of Metal2 to Metal5 give 10,200
                               shorts in one tile. The ``via_probe`` figure fails and the log
                               names the tile.
=============================  ================================================================

Four of the six limit tests fail on the probe without the split: the
shorted candidate is called fittable, the start keeps only 10,000 shorts, no
split is logged and the one-tile block gets a figure.

The enclosure tests probe a block that ``tests/judge/enclosure_block.tcl``
draws at test time from the platform's LEF, on a die of 48 x 20 um. Each
cut layer offers only its DC2L and DC2R candidates, so that no earlier
candidate fits first. Every Via1 via is a Via1_YY with its Metal1 wire to
the east.

=================================================  ==========================================
via                                                expected
=================================================  ==========================================
``bare``, no metal of its net west of the cut      Via1_DC2L blocked for enclosure on Metal1
                                                   (the refused cut is logged), fittable with
                                                   Via1_DC2R
``boxed``, as ``bare`` with another net's Metal1   blocked, ``Via1_DC2L:enclosure/Metal1``
0.4 um to the west                                 and ``Via1_DC2R:Short/Metal1``
``patched``, ``strapped``, ``pinned``, where a     fittable with Via1_DC2L
patch of the net's wire, a special wire of the
net or input A of a mirrored ``sg13g2_inv_1``
covers the west side
``deep``, Via2_XX in open space                    fittable with Via2_DC2L
=================================================  ==========================================

Three variants of the block change a rule in its database. With Via1's
Metal1 rule set to 0.005 and 0.05 um, ``bare`` fits with Via1_DC2L. With
Via2's rule set to 0.06 um on every side, ``deep`` is blocked for enclosure
on Metal2 with both candidates. Without Via1's Metal1 rule the figure fails
and the log names the missing rule. Five of the ten enclosure tests fail on
the probe without the check (judge of commit c031dbf). The covered cases and
the 0.005 um variant pass there too, because that probe calls every
candidate in open space fittable.

The step tests put a stand-in in place of every step and show that the
probe meets density while both run, that each step comes after its inputs,
that the threads are shared as given in Steps and that the report keeps its
order. Two of them fail on a judge that runs its steps one after another.

The start-marker tests count blocked verdicts on hand-made marker sets. A
verdict whose only new marker lies in the union counts, one with a marker
outside it does not, and a verdict blocked by several candidates counts only
when every candidate's markers lie in the union. A stand-in checker whose
start markers change with the tile size shows that both start sessions are
kept, that the second tile's tries take part, and that ``judge.json`` and
``judge.txt`` carry the count and both rates. All seven tests fail on the
judge of commit 47ef92c, which has no count. Four copies of the judge with
the count, each with one change, fail between one and four of them, and every
test fails on at least one copy. The changes take the union from the first
session alone, count a verdict when any candidate rests on the union, count a
candidate when any of its markers lies in the union, or leave out the tries
at the second tile size.

A second stand-in checker gives the start different markers in each of three
sessions at the probe's tile. A via blocked only by a marker of the second or
third session must stay blocked and count as blocked on start markers, and a
via whose marker the first session shows must fit. The verdicts and the bar
must equal those of a single session, the first two sessions must run at
once on two threads, and a probe with no session (or
``--probe-start-sessions 0`` on the command line) must fail. Four of these five tests fail on the judge of commit a9a2a52, which
checks the start once at each tile. The one that passes there is the test
of unchanged verdicts. A copy of the judge that takes the new markers against
the union of all sessions fails two of the start-marker tests, and a copy
that keeps only the first session in the union fails four.

The probe check's tests read verdicts, deck reports and logs that are short or
malformed, and each must fail. On a drawn layout with three Via2 vias, a
candidate that reaches another net's Metal2 must be a short, and the deck
must report ``M2.b`` near a candidate that comes within 0.035 um of another
net, and nothing elsewhere. A missing via cell and a stand-in deck without
its closing line must fail.

The window tests run the judge's density step on dies drawn by
``tests/cases/density_windows/dies.py``, which writes them to a scratch folder
at test time. Every layer is drawn as stripes at a 2 um pitch, so each window
holds whole stripes:

==========================  ===============================================================
die                         expected
==========================  ===============================================================
``grid``, 1302 x 1302 um    9 windows on each layer. Metal3 at 30% with its lower-left
                            400 um square empty gives one window under the floor (22.5%),
                            and Metal4 at 68% with its upper-right square solid gives one
                            window over the ceiling (76%). Every window's density equals
                            the drawn metal in its box, to 0.01 points.
``narrow``, 860 x 820 um    the 3 windows of ``windows_860x820.expected``, which the kit's
                            ``run_drc.py`` reported on an empty die, on every layer
``short``, 1200 x 640 um    no window on any of the seven layers, each listed
==========================  ===============================================================

On the ``grid`` die's own output the judge must fail when the log lacks one
layer's window count, and a stand-in for the kit's deck with one changed window
call must fail the ``density`` figure while the bar keeps its verdict. Unit
tests feed the reader a window without a density, a missing window, a deck
marker on a window that the copy lists above the floor, a low window without
its marker, markers that differ from the kit deck's, an unfinished copy and a
window outside the die, and each must fail. The copy, with its block taken
out again, must equal the kit's deck. ``JUDGE_TESTS=unit`` leaves out the
tests that run the tools.

Limits
======

- The router's checker passes Via1_DC2L where no other Metal1 of the net
  covers the west side of its origin's cut, although the cut is then
  enclosed by 0.005 um against the 0.010 um of ``V1.c`` and the LEF's
  ``ENCLOSURE BELOW``. The probe now blocks such candidates by its own
  enclosure check (see Cut enclosure). Run T's probe ran without that check
  and called 570 of its 12,669 fittable verdicts fittable this way, and the
  bar without them is 93.8% against the 93.5% reported. The judge of
  commit 9037119 probed release 1.0's result again with the check and found
  12,098 fittable, 571 fewer, for 93.8%, in 2,872 s on eight threads
  (``runs/release-1.0.md``).
- The enclosure check asks for the whole rectangle around a cut to be
  covered, corners included, while the kit's deck measures the enclosure as
  a Euclidean distance. Where the net's metal has a notch at a corner of the
  cut, the probe can therefore block a candidate that the deck passes. Pin
  shapes are placed by the instance's orientation in the script's own code,
  and the tests place a cell only in orientation MY.
- The probe checks a candidate in the start, where the tool's other edits
  (diodes, jumpers, fill) are absent. A via that only the tool's own fill
  blocks therefore counts as fittable.
- The union of the start's markers holds only the probe's own checks of the
  start, three at the probe's tile by default and one at the retry tile. A
  start marker that none of them showed is still new, so the count of vias
  blocked on start markers remains a lower bound. How many sessions it takes
  before the union stops growing is not known. On run O the markers of one
  session shared none with those of two others. The probes of run W's and
  drop W's Burnish results gave 52 and 47 markers in each of their three
  sessions at the probe's tile and 63 and 74 in the union, and no via was
  blocked on start markers alone, but no probe has compared more sessions.
- Markers of the router's checker that do not touch the inserted via are not
  charged to it, even when the via caused them.
- The tests see a wave only through the checks that a stand-in checker
  receives, in cases built so that the waves are fixed, and through one test
  whose checks must meet at a barrier. A judge that split the same checks
  into waves in another way could pass two of them. That a later candidate's
  result is dropped after an earlier one fits cannot be seen from the
  verdicts or the blocked attempts.
- Bands of four tile rows were compared with one and eight rows on one batch
  of the vector unit only. A small batch is checked in boxes around its vias,
  which are not clipped to the die and differ from the start's bands, so a
  marker of the start that the checker draws differently in a smaller box
  counts as new. No test has such a marker. The band tests do not show that a
  small batch waits for a later wave when it would need bands.
- On run O the probe's band checks missed markers toward the east end of a
  band (28 of 61 sampled fittable vias at x ≥ 1,750 um were shorted), because
  the router's checker stops at 10,000 markers of a type. The probe now splits
  such a box. The whole probes of load-store run 7's, run W's and drop W's
  Burnish results ran with the split, and no box of theirs reached the limit,
  so no split has been seen in a whole probe.
- The probe check runs the kit's main deck without the extra rules, so the
  cut spacing of ``V1.b1`` and the like is not checked by KLayout. Its short
  check traces a net only inside the clip and above the contacts, so a net
  that leaves the clip and returns, or that joins through a cell, would show
  as a short. The clips run without the front-end rules, which no candidate
  draws on.
- The probe check samples 600 vias. It examines neither the vias that the
  probe gave no candidate nor the candidates that a fittable via tried
  before the one that fit.
- Timing is judged on the nominal extraction rules scaled by signoff. Grounded
  fill bounds the coupling from above, and no extraction with floating fill
  was available.
- The kit's antenna markers are named by instance, not by pin.
- The window copy runs the whole density deck a second time, so the density
  step takes about twice as long as the deck alone.
- Window densities are read as the deck prints them, to three decimals of a
  percent. A window within 0.0005 points of its limit is reported past it only
  when the deck marks it.
- The densities of TopMetal1 and TopMetal2 windows rest on the window of the
  MFil rules. The deck judges no window on those layers.
- Every test die of the judge lies at the origin, and the only one between
  800 um and 1200 um on both sides, where the deck drops its base grid, is
  860 um x 820 um.
