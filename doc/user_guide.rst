==================
Burnish user guide
==================

Burnish is the last step on a routed IHP SG13G2 block, after detailed routing
and filler-cell placement and before sign-off extraction. It doubles
single-cut signal vias, repairs antenna violations and inserts metal fill, and
it charges each edit against the timing budget of the nets that it touches, so
that the block keeps its setup slack. One ``openroad`` process exports the
block, reroutes the antenna nets that nothing else can clear, and then plans,
applies and verifies in up to three rounds. The engine (``burnish-engine``)
plans from a text snapshot of the block. The input database is not written,
and all results are placed in one output folder.

Formats, rules and the reasons behind them are given in the Burnish
specification (``doc/specification.rst``), which this guide does not repeat.

The examples below come from a run on the reduced vector unit, made on a
fresh clone of commit 3f75aa7 with the commands of this guide and 4 cores. It
is called the trial run.

Installation
============

Burnish runs from its own checkout. The tools below must be on the ``PATH``.
The versions are those of the machine on which Burnish is tested.

=================================  ===============  ================================================
tool                               version          used for
=================================  ===============  ================================================
OpenROAD (``openroad``)            26Q2             the Tcl layer, timing, extraction, the router
KLayout (``klayout``)              0.30.8           density deck, GDS streaming
Python, ``klayout`` module         3.11.7, 0.30.12  cell metal fractions, fill count, deck figures
Tcllib                             2.0              the ``json`` package of the Tcl layer
Rust (``cargo``, ``rustc``)        1.95.0           the engine
OpenROAD-flow-scripts              as installed     the platform ``ihp-sg13g2`` under ``$FLOW_HOME``
IHP SG13G2 PDK                     as installed     rule decks and SRAM views under ``$PDK_ROOT``
=================================  ===============  ================================================

These variables must be set:

================  ===================================================================
variable          content
================  ===================================================================
``FLOW_HOME``     the ``flow`` folder of OpenROAD-flow-scripts, whose
                  ``platforms/ihp-sg13g2`` and ``util`` give the technology LEF,
                  cell views, extraction rules and streaming scripts
``PDK_ROOT``      the folder that contains ``ihp-sg13g2``, whose KLayout rule decks
                  and SRAM views (``libs.ref/sg13g2_sram``) are read
``PYTHON_EXE``    a Python that imports ``klayout`` (``python3`` when unset)
================  ===================================================================

The engine is built once in each checkout::

    make engine

This runs ``cargo build --release --locked`` and places the binary at
``build/engine-target/release/burnish-engine``, where the Tcl layer looks for
it. Cargo takes the crates of ``engine/Cargo.lock`` from its local cache or
from the registry that it is configured for. In the trial run the build took 19 s with
``CARGO_BUILD_JOBS=4``.

Yosys and signoff are needed only to build the test blocks and to judge a
result (``doc/judge.rst``).

Inputs
======

A block is finished from two files:

- the routed database (``.odb``), written after detailed routing and filler
  placement and holding no metal fill. In OpenROAD-flow-scripts this is
  ``6_final.odb`` of a run with ``USE_FILL=0``. Post-route antenna repair can
  be left off (``SKIP_ANTENNA_REPAIR_POST_DRT=1``).
- the SDC of the block, in OpenROAD-flow-scripts ``6_final.sdc``. Burnish sets
  propagated clocks and a 5% early and late derate after it reads the SDC.

The block must also meet these conditions, each of which stops the run with
an error when it is not met:

- The technology is IHP SG13G2, with Metal1 to TopMetal2 and their cut layers,
  and it has no non-default routing rule.
- Signal wires are Manhattan and use the vias of the technology LEF only.
- Every macro is an SRAM of the PDK. Its slow and fast Liberty, LEF and GDS are
  found in ``libs.ref/sg13g2_sram`` by the master name.
- No fill shape (``dbFill``) is present.

Antenna diodes are placed where filler or decap cells stand, so a gate with no
free filler sites within 30 um gets a jumper or a reroute instead. Clock nets
are recognized by their signal type ``CLOCK``, which clock tree synthesis sets.

Finishing a block
=================

One command finishes a block::

    BURNISH_ODB=routed.odb BURNISH_SDC=block.sdc BURNISH_OUT=out \
      openroad -no_init -exit /path/to/burnish/tcl/burnish_run.tcl > finish.log 2>&1

The script can be started from any folder, and relative paths count from
that folder. The output folder must be empty or absent. A folder that holds
any file is refused before the block is extracted, so the files of an earlier
run are never mixed with those of a new one. Each step prints a line that
begins ``burnish:``. The trial run printed these lines (its output folder
shortened to ``OUT``)::

    burnish: snapshot written to OUT/snapshot.txt in 14.181 s
    burnish: round 1: pass, 0 failed verdicts (plan 17.9 s, apply 23.386 s, verify 66.893 s)
    burnish: finish: round 1 passes every check, outputs in OUT (144.466 s)

===========  ====================================================================
exit status  meaning
===========  ====================================================================
0            a round passed all checks of verify, and its result was kept
1            no round passed, so the round with the fewest failed verdicts was
             kept, and ``report.txt`` says so
2            the run stopped on an error (see Errors), and the folder holds no
             result
===========  ====================================================================

The main process uses one thread. Verify runs up to three tool processes at
once, each on one thread, and ``BURNISH_VERIFY_JOBS`` sets another limit.
Each reroute attempt runs OpenROAD on four threads. On the full-size vector unit (46,047 cells) a run of three rounds
took 1,849 s (run O in ``runs/burnish/README.md``), and the reroute stage
alone took 1,971 s in run N.

The same run can be made from an OpenROAD session:

.. code-block:: tcl

    lappend auto_path /path/to/burnish/tcl
    package require burnish
    burnish::load_block -odb routed.odb -sdc block.sdc
    burnish::finish -out out -rounds 3 -guard 0

In a session an error is raised as a Tcl error with the error code
``BURNISH``.

The reduced vector unit of the repository makes a quick first run. In the
trial run its start took 344 s and finishing 145 s::

    make engine
    VU_SMALL_CORES=4 make vu-small-start
    BURNISH_ODB=build/vu-small/results/ihp-sg13g2/vu/start/6_final.odb \
      BURNISH_SDC=build/vu-small/results/ihp-sg13g2/vu/start/6_final.sdc \
      BURNISH_OUT=build/vu-small/finish \
      openroad -no_init -exit tcl/burnish_run.tcl > finish.log 2>&1

``make vu-small-burnish`` does the same into ``build/vu-small/burnish/out``.
A second run of these commands, on a clone of commit 0669cda, took 485 s for
the start and 122 s for finishing, and its change list, fill DEF and
``final.odb`` were byte for byte equal to those of the trial run.

Settings
--------

======================================  ==========================  ============================================
setting                                 default                     effect
======================================  ==========================  ============================================
``BURNISH_ODB``, ``BURNISH_SDC``        required                    routed database and SDC
``BURNISH_OUT``                         required                    output folder
``BURNISH_ROUNDS`` (``-rounds``)        3                           most plan, apply and verify rounds
``BURNISH_GUARD`` (``-guard``)          0 ps                        slack that each path must keep (a path's
                                                                    budget is its slack less the guard)
``-path_margin`` (Tcl only)             200 ps                      paths are exported down to a slack of the
                                                                    guard plus this margin
``BURNISH_ENGINE``                      ``build/engine-target/``    engine binary
                                        ``release/burnish-engine``
``BURNISH_CACHE``                       ``build/burnish-cache``     cache of the start's timing and of cell
                                                                    metal fractions
``BURNISH_SLOW_LIB_FILES``,             the platform's              standard-cell Liberty of each corner, to
``BURNISH_FAST_LIB_FILES``              ``slow_1p08V_125C`` and     which the SRAM Liberty is added by master
                                                                    name
                                        ``fast_1p32V_m40C`` files
``BURNISH_RCX_RULES``                   the platform's              OpenRCX rules of both corners
                                        ``IHP_rcx_patterns.rules``
``BURNISH_VERIFY_JOBS``                 3                           most tool processes that verify runs at
                                                                    once (a positive integer)
``TECH_LEF``                            the platform's              technology LEF, read only if the file
                                        ``sg13g2_tech.lef``         exists
``GDS_FILES``, ``ADDITIONAL_GDS``       unset                       further GDS files for cell metal fractions
``TMPDIR``                              ``/tmp``                    scratch files of export and apply
======================================  ==========================  ============================================

The ``build/`` paths are relative to the checkout, so a read-only checkout
needs ``BURNISH_ENGINE`` and ``BURNISH_CACHE`` set elsewhere. The cache is
keyed by the SHA-256 of the database, the SDC and the Tcl layer, and it does
not need to be cleared by hand.

Layers are not a setting. Fill is placed on Metal1 to Metal5, TopMetal1 and
TopMetal2 to the density limits of the PDK's deck, vias are doubled on every
cut layer that carries signal vias, and a reroute uses the layers from the
one above the violating layer up to the highest signal layer. The corners,
derates, keep-out margins and the density margin of 1 point are fixed and
given in the specification.

Protected nets
--------------

A net is protected by a flag in the database or by ``set_dont_touch`` in the
SDC. Every step reads the SDC, the router of the reroute stage included, so
both ways have the same effect.

==============  ==============================  ==============================================
kind            marked by                       treatment
==============  ==============================  ==============================================
``dont_touch``  ``set_dont_touch`` on the net   no via swap, antenna fix or reroute, and fill
                                                keeps 2 um away on its layers and 1 um on the
                                                layers above and below
shielded        a special wire that shields it  no via swap or reroute, fill as for
                                                ``dont_touch``, jumpers and diodes allowed
clock           signal type ``CLOCK``           no via swap or reroute, and fill keeps 3 um
                                                and 1.5 um away
special         a special net (power, ground)   no via swap and no antenna fix
==============  ==============================  ==============================================

Outputs
=======

=========================  ================================================================
file                       content
=========================  ================================================================
``final.odb``              the finished database, with fill as ``dbFill``
``final.def``              the finished block as DEF
``final.gds``              the finished block as GDS, fill on the PDK's filler datatype
``changes.txt``            change list of the kept round (rewires, jumpers, diodes, via
                           swaps)
``fill.def``               fill of the kept round
``report.txt``             summary of the kept round's plan, the verdict and the reroutes
``report.json``            each window, layer, antenna and via left single with its
                           reason, the plan's timing and the verify figures of each round
``snapshot.txt``           the exported block that the plans were made from
``roundN/``                plan, candidate database and verify results of round ``N``
``reroute/``               plans and attempts of the reroute stage
``rcx/``                   the start's SPEF at both corners
=========================  ================================================================

Reading the report
==================

``report.txt`` gives the kept round's plan by layer. The reduced vector
unit's run in ``make test`` on a clean clone of commit 68430e1 begins::

    density by layer (percent)
    layer        before    edits    after    min    max   shapes   band
    Metal1        25.84    26.01    36.00   35.0   60.0     2237   0.00
    Metal2        14.70    15.35    36.00   35.0   60.0     7505   0.00
    ...
    TopMetal2     10.58    10.58    26.02   25.0   70.0      650   0.00

    windows checked 0, left outside limits 0

A run of commit a352932 on the start of the trial run, with 3 cores, went on::

    antenna violations 0, left open 0

    vias by cut layer
    cut          single  doubled  left single  protected
    Via1          27248    15803        11445       1398
    Via2          23336    21689         1647       1340
    Via3           2597     2506           91        116
    Via4           1547     1529           18         22

    vias left single by reason
    cut        reason                  count
    Via1       clock net                1398
    Via1       no candidate fits       11445
    ...
    all        clock net                2876
    all        no candidate fits       13201

    timing: guard 0.0 ps, worst predicted delay change 42.8322 ps, nets cut back 0

    verify: round 1 passes every check

The density figures are the engine's plan. ``before`` is the input block,
``edits`` adds the plan's diodes, jumpers and via swaps, and ``after`` adds
its fill. ``band`` is the fill placed in the clock band, in percent of the
die, which opens only on a layer that cannot reach its floor outside the
clock-net keep-out. The PDK deck's figures are in
``roundN/verify/verdict.txt``. The planned floor lies 1 point above the deck's
floor. A layer or window left outside its limits is listed below the window
count with its reason. The deck keeps only windows that lie wholly inside the
die, so a die under 800 um on a side has no window and is judged by the
whole-block limits alone, as in the trial run.

Each antenna violation is one gate pin and layer. A violation left open is
listed below the count as ``NET INST/PIN LAYER: reason``, and ``report.json``
gives its ratios and, under ``reroute``, the last reroute attempt. Run O
fixed all of its 8 violations (``antenna violations 8, left open 0``) with
jumpers and diodes. The reroute stage adds one line for each attempt, as in
run N::

    reroute net22063 attempt 2: discarded, the router left 1 markers on moved nets, the first Metal_Spacing Metal2 1012.9900 387.5350 1013.1800 387.5950 _32186_,net19468

In the via table, ``single``, ``doubled`` and ``left single`` count the
single-cut vias of signal nets without a protection flag, which are the ones
tried, and ``protected`` counts those of the other nets. The table below it
counts every via left single by reason, for each cut layer and for all layers
together (``all``). The reasons are listed in the specification. Each via left
single is listed in ``report.json`` under ``vias.left_single`` with its
reason, and a via that was tried also names the rule and the neighbour that
refused each of its eight two-cut candidates. Two entries of the run of
commit a352932, the first shortened::

    {"net": "_00007_", "via": "Via1_YY", "x": 673440, "y": 305340,
     "reason": "no candidate fits", "candidates": [
      {"candidate": "Via1_DC1B", "rule": "spacing",
       "neighbour": "special wire of net VSS on Metal1 at 8260 305960 1054460 306400"},
      {"candidate": "Via1_DC1L", "rule": "short",
       "neighbour": "pin of _10324_ on net VSS on Metal1 at 673930 305245 674190 306400"}, ...
    {"net": "clk_core", "via": "Via1_XY", "x": 541440, "y": 191100,
     "reason": "clock net", "candidates": []}

A candidate that fits but would take the net past its budget is refused with
the rule ``timing budget``. A candidate that fits but would raise a gate of
the net to within 2% of an antenna limit, or past it, is refused with the rule
``antenna ratio``, which names the gate pin, layer, ratio and limit. Either
reason leaves the via single for good, while a via refused by the checker is
tried again after the next pass of swaps. The timing line gives the worst delay change that
the plan predicts on one net and the number of nets whose edits were cut
back to keep their budget. Those nets are named in ``report.json`` under
``timing``.

Verify verdicts
---------------

``roundN/verify/verdict.txt`` holds one line for each check of the round, and
the last line is the verdict. A net fails when its setup slack falls by more
than 0.5 ps to below the guard, or when its hold, slew or capacitance slack
falls by more than 0.5 ps (0.0005 fF) to below zero. A clock net is also
judged by its capture hold, the worst fast-corner hold slack of the paths
that the flops and macros below it capture. When that falls by more than
0.5 ps to below zero, the round fails with the line ``clock NET fail capture
hold A to B ps``, where A is the start's figure and B the candidate's. WNS
and TNS count only negative endpoints, so 0.00 means that no endpoint fails.
Round 1 of run O failed on these lines::

    net _24180_ fail slew slack 3.46 to -1.61 ps
    drc fail NS_Metal on Metal2 (565.3650 516.4950) (565.5400 516.5350)
    verdict fail 2 failures

A failed round writes ``roundN/verify/feedback.txt`` (here ``net_budget
_24180_ 0.5``, and ``reject_via`` and ``reject_fill`` records at the
markers), and the next round plans again with it. A clock net that fails on
capture hold also gets ``net_budget NET 0.5``, which halves its budgets,
the capture-hold budget among them, and the next round places less fill
beside it. When the feedback leaves the plan unchanged, the next round is not
applied and the run ends, because it would verify the same candidate. When no
round passes, the failed verdicts of the kept round name what must be fixed
by hand.

Replaying the change list
=========================

The change list and the fill DEF replay on the database that they were
planned from, and give the same database as ``final.odb``:

.. code-block:: tcl

    lappend auto_path /path/to/burnish/tcl
    package require burnish
    burnish::load_block -odb routed.odb -sdc block.sdc
    burnish::apply -changes out/changes.txt -fill out/fill.def \
      -out_odb replay/final.odb -out_def replay/final.def -out_gds replay/final.gds

The script is run with ``openroad -no_init -exit replay.tcl``. Apply checks the digests and
the precondition of each change before it writes anything, and it refuses an
``-out_odb`` that already exists, so a replay is written to a new path. In the trial run
the replay took 22 s, and its database and DEF were byte for byte equal to
``final.odb`` and ``final.def``. The GDS differed only in its time stamps
(KLayout's ``LayoutDiff`` found the layouts equal).

Errors
======

A run that stops on an error prints the message on standard error and exits
with 2. The input database is not modified by any error or by a finished run,
because the Tcl layer writes only into the output folder, the cache and
``TMPDIR``. Extraction runs on a copy in the output folder, and apply writes
only its ``-out_odb``. The files that an error leaves in the output folder
are not a result. In the trial run the input database had the same SHA-256
before and after finishing, replay and the two errors below. In the run of
commit a352932 the start kept its SHA-256 through finishing and through a
second run that was refused for its non-empty folder, which kept every file
with its size and time stamp. Its ``final.odb`` kept its SHA-256 through the
fill error, and no output folder was made.

=================================================  ===================================================
message (after ``burnish:``)                       meaning
=================================================  ===================================================
``environment variable PDK_ROOT is not set``       the installation is incomplete (also ``FLOW_HOME``)
``database not found``, ``SDC not found``          an input path is wrong
``engine ... not found``                           ``make engine`` was not run, or ``BURNISH_ENGINE``
                                                   names no binary
``BURNISH_VERIFY_JOBS must be ...``                the setting is not a positive integer
``output folder ... is not empty``                 the folder holds files, such as those of an
                                                   earlier run, which must be moved or removed
``-out_odb ... already exists``                    apply writes only a new database (replay only)
``technology is not IHP SG13G2``                   a layer of the PDK is missing from the database
``the technology has no MANUFACTURINGGRID``        the technology LEF gives no manufacturing grid,
                                                   which new shapes must lie on
``block ... already holds N fill shapes``          the input has fill, such as a finished database or
                                                   a flow run with ``USE_FILL=1``
``net ... uses a generated via``                   a signal net uses a via that the router generated
``net ... has a non-Manhattan segment``            a signal wire is not Manhattan
``non-default rule ... is not modeled``            the technology has a non-default routing rule
``slow Liberty of macro ... not found``            the macro is not an SRAM of the PDK
``layer ...: LEF rule ... is not modeled``         the technology LEF has a rule that the engine does
                                                   not model
``rule ... is not used by ...``                    the PDK's deck differs from the one that Burnish
                                                   reads
``extraction failed``                              OpenRCX failed, and the message names its log
``timing of the start failed``                     the reroute stage could not time the start
``engine plan of ... failed: error:``              the engine refused the snapshot at the file and
                                                   line that the message names
``apply failed:``                                  a change broke its precondition, which
                                                   ``roundN/apply.log`` names with its line
``stale change list``                              the change list was planned from another block
                                                   (replay only)
=================================================  ===================================================

A missing ``BURNISH_ODB``, ``BURNISH_SDC`` or ``BURNISH_OUT`` is reported as
``burnish_run: BURNISH_ODB is not set``.

Given its own ``final.odb``, the run of commit a352932 stopped with the fill
error after 0.6 s, before any extraction (the trial run, whose Tcl layer
extracted first, took 7 s)::

    burnish: block vu already holds 27396 fill shapes; finish the block before density fill

A replay on the database before filler placement (``5_2_route.odb``) gave::

    burnish: stale change list out/changes.txt: its digest fceb618d... does not match the loaded block (a50fd1ab...)

A failed round of verify is not an error. It gives exit status 1 when no
later round passes.

Rerunning after new routing
===========================

After a netlist change the block is routed again in the stock flow, without
fill, and finished from the new database into an empty output folder. The
earlier change list and fill DEF carry the digest of the old routing, so apply
refuses them on the new block, and they cannot be carried over. Feedback of
earlier runs is not reused either, since each run starts from its own
snapshot. The timing cache is keyed by the content of the database and SDC,
so a new routing is always measured afresh. In CI the reduced block's change
list and fill DEF are applied to the reduced block after a netlist drop
(``make vu-small-drop-replay``), which apply refuses by digest without writing
anything. A finished database is not a valid input, because it holds fill.
After an ECO on a finished block, its fill must be removed before Burnish runs
again (specification, section Tcl commands).

Limits and known issues
=======================

The README's Open table gives the state of each open point of the project.

- Vias of clock nets are not doubled, and the report lists them with the
  reason ``clock net``. On the full-size vector unit the judge found 8,726
  fittable vias left single on clock nets (run O).
- One jumper serves a whole net, so a net whose violating gates need cuts on
  separate branches gets no jumper and goes to a diode or a reroute.
- A reroute that the router's result already discards is not extracted or
  timed, so its retry cannot lock a net that lost slack. A reroute discarded
  for lost slack has been seen only on a test case whose SDC makes every
  clocked path fail. There none of the nets that lost slack had moved, so
  the retry locked every other moved net.
- The reduced vector unit's die holds no density window, so CI judges only
  whole-block density. Windows are judged on the square full-size vector
  unit and tested on hand-written dies.
- LEF rules that no edit can break (``MINIMUMCUT``, ``MAXWIDTH``, the LEF's
  density rules) are read but not applied, and ``report.json`` lists them
  under ``lef_rules``.
- An error leaves the partial outputs of the run in the output folder, which
  must be emptied before the block is finished into it again.
