=====================
Burnish specification
=====================

Burnish finishes a routed IHP SG13G2 block. It doubles single-cut signal vias,
repairs antenna violations and inserts metal fill, and it makes every edit
against a timing budget so that the finished block loses no setup slack. It
runs after detailed routing and filler-cell placement and before sign-off
extraction.

The tool has two halves. The Tcl package ``burnish`` runs inside ``openroad``.
It reads the routed database, times it at the slow and fast corners, writes a
snapshot, applies the plan and checks the result. The engine
``burnish-engine`` is a Rust program that reads only the snapshot (and the
feedback of earlier rounds) and writes a change list, a fill DEF and a report.
It never opens a database, LEF, Liberty or rule deck. Everything it decides
from is in the snapshot.

The input database is never modified. A finished run leaves a new database,
the fill DEF, the change list and the report in its output folder.

Operation
=========

A finishing run exports the block, plans, applies the plan to a copy and
checks the copy. The check may add feedback records, and the next round plans
again from the same snapshot with the feedback applied. A run has at most
three rounds. A round whose change list and fill DEF equal, byte for byte,
those of an earlier round is neither applied nor verified, because its
candidate and verdict would be the same, and the run ends there with the log
line ``round N: the plan equals that of round M, so it is not applied and the
run ends``. Its plan stays in ``roundN/plan``. The last round that passes
every check is kept. If no round passes, the run keeps the round with the
fewest failures and says so in the report.

========  =====================  ================================  ==============================
step      side                   reads                             writes
========  =====================  ================================  ==============================
export    Tcl (``openroad``)     routed database, SDC, Liberty,    snapshot
                                 kit rule values, extraction
                                 coefficients, cell GDS
plan      engine                 snapshot, feedback                change list, fill DEF, report
apply     Tcl (``openroad``)     input database, change list,      candidate database, DEF, GDS
                                 fill DEF
verify    Tcl (fresh processes)  candidate database and GDS        feedback, verdict
========  =====================  ================================  ==============================

Verify extracts and times the candidate twice, once as written and once with
every fill shape turned into a grounded special wire, because OpenRCX does not
read fill. Each endpoint and each net is judged by the worse of the two
timings. The start's figures are cached under the SHA-256 of its database, its
SDC and the Tcl package, so later rounds do not measure the start again.

Verify runs its jobs as separate processes on one thread each: the start's
timing when it is not cached, the candidate's timing as written and grounded,
the density deck and the window figures. At most three run at once, or as
many as the environment variable ``BURNISH_VERIFY_JOBS`` gives. A start that
holds fill is also timed grounded, after the other jobs, on three threads or
on ``BURNISH_VERIFY_JOBS`` threads when that is fewer. A value that is not a
positive integer is an error, which ``burnish::finish`` reports before it
extracts the start.

Verify judges every net of the start by its setup, hold, slew and
capacitance slack. A net fails when its setup slack falls by more than
0.5 ps to below the guard, or when its hold, slew or capacitance slack falls
below zero and below the start's (by more than 0.5 ps, or 0.0005 fF), and the
round's feedback then scales the net's budgets by 0.5 (``net_budget NET
0.5``). A clock net is also judged by the worst capture hold of its sinks: the
least fast-corner hold slack of the paths captured by the sinks below it, as
the ``clock_path`` records of the snapshot define them. Where that falls below
zero and by more than 0.5 ps below the start's, the round has the verdict
``clock NET fail capture hold A to B ps`` and writes ``net_budget NET 0.5``
for the clock net, so that the next round plans less fill beside it.

A cell's output slew grows with its input slew, so fill that loads the nets
ahead of a net raises that net's slew too, and the engine's model charges a
net only for its own load. Each timing that verify measures therefore also
gives, for every net whose slew slack is negative in it, the net's slew path
(``slew_path NET NET1 .. NETn`` in ``measure.txt``): from the net's driving
instance to the net on its input pin of largest slew among those with a
timing arc to the driving pin (a flop's data input has none), and on from
that net's driver, nearest first, until a net without a driving instance, a clock,
power or ground net, a net already on the path, or 16 nets. When a net fails
on slew, every net on its slew path in the candidate (as written or grounded)
whose slew slack fell against the start's by more than 0.5 ps takes
``net_budget NET 0.5`` in the feedback as well, or ``net_budget NET 0.25``
where the failed net was over its slew limit at the start. Such a net has no
room, its whole loss came through the nets ahead of it, and 0.25 gives them
the keep-out of a net failed twice at once (Fill). Verify writes one
``net_budget`` record a round for each net, with the least of the factors
that the rules give it, and the engine multiplies the factors of all rounds.

Verify also checks that every edit left its net connected. The candidate's
slow-corner extraction must annotate every net that the start's extraction
annotates in full, and a net with no or partial parasitics (OpenSTA's
``report_parasitic_annotation``) fails the round, because a stub, jumper or
via that misses the net's wiring leaves an open that neither the router's DRC
nor ``check_antennas`` reports.

Each edit passes the engine's rule checker before it is written, and each
edit is charged against the timing budget of every net whose delay it
changes. Antenna fixes are planned first, via swaps second and fill last,
because each later step must be legal against the metal of the earlier ones.

Data exchange
=============

Every file that the two halves exchange is line-oriented ASCII text. The first
line names the format and its version. Each further line is one record, and
its first word names the record kind. Words are separated by single spaces.
Names never contain spaces (OpenDB escapes them). Blank lines and lines that
begin with ``#`` are ignored. An unknown record kind, a wrong word count or a
value that does not parse is an error that names the file and line, and the
reader stops.

Geometry is given in integer database units (DBU). The snapshot's ``units``
record gives the DBU per micron (1000 for the kit). A rectangle is four
integers ``x1 y1 x2 y2`` with ``x1 < x2`` and ``y1 < y2``. Times are in
picoseconds, capacitances in femtofarads and resistances in ohms, written as
decimal numbers.

Digest
------

The change list and the fill DEF carry the digest of the snapshot that they
were planned from. The digest is the SHA-256 of the snapshot's design records,
taken in file order, each line with its newline. The design records are those
of kind ``design``, ``units``, ``die``, ``row``, ``inst``, ``net``,
``iterm``, ``bterm``, ``wire``, ``via``, ``swire`` and ``blockage``. Rule,
master and timing records are not part of the digest, so a new SDC or a new
extraction does not invalidate a plan, while any change of placement or
routing does. Export writes these records in a fixed order (instances, nets
and terminals sorted by name, wires and vias of a net sorted by layer and
coordinates), so the same block always gives the same digest.

Snapshot
--------

First line: ``burnish-snapshot 1``.

Design records:

=============================================  ==========================================================
record                                         meaning
=============================================  ==========================================================
``design NAME``                                block name
``units DBU``                                  database units per micron
``die X1 Y1 X2 Y2``                            die area
``row NAME SITE X Y ORIENT COUNT STEP``        a row of ``COUNT`` sites from (``X``, ``Y``)
``inst NAME MASTER X Y ORIENT STATUS KIND``    placed instance; ``KIND`` is ``cell``, ``filler``,
                                               ``decap``, ``tap``, ``diode`` or ``macro``
``net NAME USE FLAGS``                         ``USE`` is ``signal``, ``clock``, ``power`` or
                                               ``ground``; ``FLAGS`` is ``-`` or a comma list of
                                               ``dont_touch``, ``shielded``, ``special``
``iterm NET INST PIN``                         instance pin on a net
``bterm NET PIN LAYER X1 Y1 X2 Y2``            block pin shape
``wire NET LAYER X1 Y1 X2 Y2``                 one routed wire shape of a signal or clock net
``via NET VIA X Y``                            one routed via, ``VIA`` a ``viadef`` name, placed at
                                               its origin
``swire NET LAYER X1 Y1 X2 Y2``                special wire shape (power grid, rings, stripes and
                                               special vias, one rectangle per cut or metal)
``blockage LAYER X1 Y1 X2 Y2``                 a declared keep-out; ``LAYER`` is a routing layer,
                                               ``*`` for every routing layer, or ``placement``
                                               for a hard placement blockage, which keeps cells
                                               out and takes fill
=============================================  ==========================================================

Technology records:

=================================================================  ==============================================
record                                                             meaning
=================================================================  ==============================================
``layer NAME TYPE ORDER``                                          ``TYPE`` is ``routing`` or ``cut``;
                                                                   ``ORDER`` counts up from the substrate
``routing NAME DIR PITCH WIDTH AREA``                              direction ``H`` or ``V``, default
                                                                   width, minimum area in DBU squared
``spacing NAME PRL P1 .. Pn``                                      parallel-run lengths of the spacing table
``spacing_row NAME WIDTH S1 .. Sn``                                one row of that table
``eol NAME SPACE WITHIN``                                          end-of-line spacing, if the layer has one
``cut NAME BELOW ABOVE SPACING``                                   cut layer between two routing layers
``adjacent_cuts NAME COUNT WITHIN SPACING``                        adjacent-cut rule of a cut layer
``enclosure NAME BELOW1 BELOW2 ABOVE1 ABOVE2``                     metal overhang of a cut layer's cuts on the layers
                                                                   below and above, one figure on two opposite sides
                                                                   and the other on the remaining two (DBU)
``viadef NAME CUT CUTS``                                           via definition with ``CUTS`` cuts
``viarect NAME LAYER X1 Y1 X2 Y2``                                 one shape of a via definition,
                                                                   relative to its origin
``antenna_cum_area NAME RATIO``                                    cumulative area ratio limit of a layer
``antenna_cum_diff NAME D1 R1 .. Dn Rn``                           cumulative diffusion-area ratio, piecewise
                                                                   linear in diffusion area (um2)
``antenna_area NAME RATIO``                                        partial area ratio limit (cut layers)
``antenna_diff NAME D1 R1 .. Dn Rn``                               partial diffusion-area ratio (cut layers)
``thickness NAME T``                                               layer thickness in DBU (side-wall area)
``fill_rule NAME MIN MAX SPACE_METAL SPACE_FILL``                  fill shape side limits and spacing, DBU
``density_block NAME MIN_PCT MAX_PCT``                             whole-block density limits of the deck
``density_window NAME SIZE STEP MIN_PCT MAX_PCT``                  stepped window limits of the deck
``rc NAME R_SQ C_AREA C_FRINGE C_COUPLE S_REF``                    ohm per square, fF/um2, fF/um of edge,
                                                                   coupling in fF/um at spacing ``S_REF`` (DBU)
``via_resistance NAME OHMS``                                        resistance of one cut of a cut layer
``grid DBU``                                                       manufacturing grid (``MANUFACTURINGGRID``)
``lef_rule NAME RULE REASON``                                      a LEF rule read but not applied, with reason
=================================================================  ==============================================

Library records:

======================================================  =========================================================
record                                                  meaning
======================================================  =========================================================
``site NAME WIDTH HEIGHT``                              placement site
``master NAME CLASS WIDTH HEIGHT``                      ``CLASS`` is ``core``, ``filler``, ``decap``, ``tap``,
                                                        ``diode`` or ``block``
``pin MASTER PIN DIR USE LAYER X1 Y1 X2 Y2``            one pin shape, relative to the master origin
``pin_antenna MASTER PIN GATE_AREA DIFF_AREA``          antenna gate and diffusion area in um2
``obs MASTER LAYER X1 Y1 X2 Y2``                        obstruction shape
``master_density MASTER LAYER FRACTION``                metal area fraction of the master's GDS on a layer
``drive MASTER PIN R_SLOW R_FAST``                      output drive resistance in ps/fF at each corner
``halo INST LEFT BOTTOM RIGHT TOP``                     placement halo of a macro instance, DBU
======================================================  =========================================================

Timing records, from extraction of the input block at both corners with 5%
derates. Both corners are extracted with the kit's nominal OpenRCX rules and
the technology LEF's cut resistances, and the capacitance is scaled by 1.12 at
the slow corner and by 0.88 at the fast one.

==========================================================================  ==========================================================
record                                                                      meaning
==========================================================================  ==========================================================
``timing_corner NAME ROLE``                                                 one record per corner (``ROLE`` ``slow`` or ``fast``)
``guard PS``                                                                slack that every path must keep after finishing
``net_timing NET SETUP HOLD SLEW_SLACK CAP_SLACK WIRE_R WIRE_C``            worst slow-corner setup slack and fast-corner hold slack
                                                                            of paths through the net (ps), slew slack (ps), capacitance
                                                                            slack (fF), extracted wire resistance and capacitance
``path ENDPOINT CHECK SLACK NET1 .. NETn``                                  one path, ``CHECK`` ``setup`` or ``hold``, its nets in order
``clock_path SINK CHECK SLACK NET1 .. NETn``                                one clock sink, ``CHECK`` ``hold`` or ``setup``, the clock
                                                                            nets from the clock's source to the sink in order
==========================================================================  ==========================================================

The setup and hold figures of ``net_timing`` and ``clock_path`` are the
timer's slack at the pin (the net's driver, or the sink's other pins). It
comes from the required time at the pin and not from one path, and with clock
reconvergence pessimism removal it can lie on either side of the slack of the
worst path through the pin. On two layouts of the reduced vector unit it lay
11.57 ps below the path's at one sink, whose worst path takes 68.5 ps of
credit, and 22.86 ps above it at another: there the timer holds the sink's own
launch among the arrivals at its output but no longer two gates further on,
and the required time at the output is 22.86 ps later than that of its worst
path. With the credit turned off, that record and that path agree within
0.001 ps. A budget built on a figure above the path's is larger than the
path's room by the difference. Verify's setup verdict of each corner (TNS) is
taken from the endpoints' own checks.

A net with no ``net_timing`` record is untimed (a constant, or a net that no
timed path crosses) and gets an unlimited budget. Slew and capacitance slack
are the worse of the two corners, and ``WIRE_C`` is the slow corner's. A field
that no check reaches (setup or hold on a net that only the other check
crosses, or a net without a slew or capacitance limit) holds 1000000. Every clock net is exported
with ``net USE`` ``clock``.

A clock sink is an instance pin on a clock net whose instance drives no clock
net: a flop's or a register file's clock pin. A clock buffer or inverter of
the tree is not a sink, and the nets of a sink's ``clock_path`` are the clock
nets met from the sink back through such cells to the clock's source. The
``hold`` record gives the worst fast-corner hold slack of the paths that the
sink's instance captures (the paths that end at its other input pins), and
the ``setup`` record the worst slow-corner setup slack of the paths that it
launches (the paths that start at its output pins). A sink with no such
timed path gets no record of that check. A fill shape that loads a clock net
delays the clock at every sink below the net: this costs setup slack on the
paths that those sinks launch and fast-corner hold slack on the paths that
they capture (Timing budget).

Change list
-----------

First line: ``burnish-changes 1``. Second line: ``digest HEX``. Each further
line is one change with an identifier that is unique in the file. The
precondition of a change is stated by its own fields. Apply checks every
precondition before it writes anything.

Geometry inside a change is written as tokens without spaces:
``LAYER:X1,Y1,X2,Y2`` is a rectangle and ``@VIA:X,Y`` is a via.

=======================================================================  =================================================================
record                                                                   meaning and precondition
=======================================================================  =================================================================
``via_swap ID NET X Y OLD NEW``                                          replace via ``OLD`` at (``X``, ``Y``) on ``NET`` by ``NEW``; the
                                                                         via must exist with that definition
``jumper ID NET CUT TOKEN..``                                            remove rectangle ``CUT`` (``LAYER:...``) from the net's wiring and
                                                                         add the shapes that follow; ``CUT`` must lie across one routed
                                                                         segment of the net, short of both its ends
``diode ID NET INST PIN NAME MASTER X Y ORIENT REMOVE TOKEN..``          place ``NAME`` of ``MASTER`` and connect its pin to ``NET``, in place
                                                                         of the comma-listed instances ``REMOVE`` (fillers or a decap, which
                                                                         must exist and form one run of sites in the diode's row that holds
                                                                         its footprint); add the stub shapes that follow
``reroute ID NET MIN_LAYER MAX_LAYER``                                   reroute the net between those layers (reroute stage only)
=======================================================================  =================================================================

Apply draws each added rectangle as a wire segment, because OpenRCX builds a
net's parasitics from its segments and vias and leaves out patch rectangles.
The segment runs on the rectangle's centre line, with half the rectangle's
width as end extension, so that its end points are the points that the
engine joined and lie inside the wire that the rectangle reaches. A square
rectangle is drawn edge to edge without extension. A rectangle must be
exactly as wide as its layer's default wire in one direction.
The router also leaves patch rectangles in a net's wire. Each is a ``RECT``
step placed relative to the path point before it, and the patch hangs from
that point. An end point of an added segment that lies inside a patch of the
same net on the same layer, edges included, is joined to the point that the
patch hangs from by one more segment on that layer. The join has half the
rectangle's width as extension at the end point and none at the other. It is
drawn only where the two points differ in exactly one coordinate, so that it
runs along the patch, and an end point elsewhere in the patch is left as it
is. Without the join, extraction leaves a stub unconnected when it reaches
its net only through a patch. The join adds no metal as long as the patch
covers the band of default wire width between the two points. Apply does not
check this.

Each stretch of a diode's run that the diode leaves free is filled from the
left with ``sg13g2_fill_2`` cells and, for an odd site, one ``sg13g2_fill_1``.
The cells are named after the diode (``NAME_fill_0``, ``NAME_fill_1``, ...)
and take the orientation of the cell that they replace. The same change list applied to the same input
gives the same database.

Fill DEF
--------

The fill DEF is DEF 5.8 with ``VERSION``, ``DESIGN``, ``UNITS DISTANCE
MICRONS``, ``DIEAREA`` and ``FILLS`` only. Its first line is the comment
``# burnish-fill 1 digest HEX``. Each fill shape is one ``- LAYER NAME RECT (
X1 Y1 ) ( X2 Y2 ) ;`` entry. Apply creates one ``dbFill`` for each shape, and
the GDS streams fill to the kit's filler datatype (22).

Feedback
--------

First line: ``burnish-feedback 1``. Second line: ``digest HEX``.

=================================================  ==========================================================
record                                             meaning
=================================================  ==========================================================
``round N``                                        the round that produced these records
``net_budget NET FACTOR``                          scale the net's delay budgets (a clock net's capture-hold
                                                   budget too) and its slew and capacitance room by
                                                   ``FACTOR`` (0 to 1)
``window_target LAYER X1 Y1 X2 Y2 MIN_PCT``        raise the planned floor of the window to ``MIN_PCT``
``layer_target LAYER MIN_PCT``                     raise the planned whole-block floor of a layer
``reject_via NET X Y NEW``                         never use candidate ``NEW`` at this via
``reject_fill LAYER X1 Y1 X2 Y2``                  place no fill inside this rectangle
=================================================  ==========================================================

Report
------

The engine writes ``report.json`` and ``report.txt``. The Tcl side adds the
figures of each round's verify to ``report.json`` under ``rounds``, and the
verdict and the reroute attempts to the end of ``report.txt``. In the tables
of ``report.txt`` names are left-aligned under their heading and numbers are
right-aligned under the end of theirs, so every row of a table is as long as
its heading line.

====================  =============================================================================
key                   content
====================  =============================================================================
``format``            ``"burnish-report 1"``
``digest``            snapshot digest
``lef_rules``         every LEF rule read but not applied, with its reason
``windows``           for every layer and window: layer, box, density of the input block
                      (``before``), with the plan's antenna fixes and via swaps (``edits``) and
                      with its fill as well (``after``), limits, and a reason where it is left
                      outside its limits
``layers``            whole-block density of every layer as for ``windows``, with limits, the
                      fill shapes placed and refused for timing, and the fill inside the clock
                      band in percent of the die (``clock_band``)
``antennas``          every violation found: net, gate, layer, ratios, fix taken, or the reason
                      that it is left open
``vias``              counts by cut layer and by reason, and every via left single with its
                      reason and the rule and neighbour that blocked each candidate
``timing``            per round: the budget used, the worst predicted delay change, and the nets
                      whose edits were cut back
``rounds``            verify results per round (added by the Tcl side)
====================  =============================================================================

Engine command line
===================

==============================================================  ==================================================
command                                                         function
==============================================================  ==================================================
``burnish-engine plan SNAPSHOT OUT [--feedback FILE]..``        plan and write ``changes.txt``, ``fill.def``,
                                                                ``report.json`` and ``report.txt`` into ``OUT``
``burnish-engine digest SNAPSHOT``                              print the snapshot digest
``burnish-engine windows SNAPSHOT LAYER``                       print the deck's density windows of a layer
``burnish-engine antenna SNAPSHOT``                             print every antenna violation, gate by gate
==============================================================  ==================================================

``windows`` prints one line ``window LAYER X1 Y1 X2 Y2`` (DBU) for each window,
sorted by ``X1``, then ``Y1``. A layer without a ``density_window`` record
prints nothing.

``antenna`` prints one line ``violation NET INST PIN LAYER CHECK PARTIAL
CUMULATIVE LIMIT`` for each gate pin and layer over its limit, where
``CHECK`` is ``cumulative`` or ``partial`` and the ratios have two decimals.
A clean block prints nothing.

The engine exits with 0 on success, 2 on bad or unsupported input (with a
message on standard error that begins ``error:`` and names the file, line and
problem) and 1 on an internal fault. It writes nothing into ``OUT`` unless
planning succeeds, and then writes each file under a temporary name and
renames it.

Tcl commands
============

======================================================================================  ==================================================
command                                                                                 function
======================================================================================  ==================================================
``burnish::export -out FILE [-guard PS]``                                               write the snapshot of the loaded, timed block
``burnish::apply -changes FILE -fill FILE -out_odb FILE [-out_def F] [-out_gds F]``     apply a plan to the loaded block and write a new
                                                                                        database
``burnish::verify -start ODB -candidate ODB -gds GDS -out DIR``                         check a candidate against the start and write
                                                                                        feedback and a verdict
``burnish::finish -out DIR [-rounds N] [-guard PS]``                                    run every step on the loaded block
======================================================================================  ==================================================

Bad or unsupported input stops the command before anything is written, with a
message that names the input: a missing corner or SPEF, a layer or via rule
that the engine does not model, a non-Manhattan wire, fill already present,
or a technology other than IHP SG13G2.

``burnish::finish`` checks the technology and the absence of fill in the
loaded block before it extracts the start, so that a finished database given
as input is refused at once. It then refuses an output folder that exists and
is not empty, because the files of an earlier run (``final.odb``,
``roundN/``) would otherwise stand beside those of the new run. An absent or
empty folder is accepted. ``burnish_run.tcl`` reports either error on standard
error and exits with 2, and neither the input database nor the folder is
changed.

A block that Burnish has finished, with its diodes, jumpers, multi-cut vias
and fill, is refused for its fill, and so is the same block after an ECO in
the stock flow, which leaves the fill in place. Burnish does not remove fill
itself, because it cannot tell its own fill from fill that the block owner
wants kept. Once the owner has removed the fill (``dbFill`` objects), the block
is taken as any other routed block. Its diodes are placed cells and count in
the antenna ratios like the flow's own, so a gate that a diode already
protects gets no second one. Its jumpers are plain wiring, and its multi-cut
vias are not candidates. Nothing of the earlier run is removed or planned
again, and the bars, which compare a result with the block that the run was
given, count only the new run's edits. No finishing run has been made on a
finished block with its fill removed.

``burnish::apply`` writes its database only to a new file and refuses an
``-out_odb`` that already exists. The rule holds however the block was read
(``burnish::load_block`` or a plain ``read_db``), because OpenDB does not
record the file that a block came from, so the input database is never
overwritten. Existing files at ``-out_def`` and ``-out_gds`` are replaced.

Engine
======

Rule checker
------------

One R-tree per layer holds every wire, via, pin, obstruction, special wire and
fill shape. A single checker implements the rules that an edit can break:
width, spacing by the parallel-run table, end-of-line spacing, minimum area,
cut spacing, the adjacent-cut rule, via enclosure, and the kit's fill rules.
Every shape that the engine adds passes this checker against all shapes of
other nets and all fill. Against shapes of its own net, a new shape must
either touch or overlap them or keep the spacing-table distance, and a gap
that the net's metal fills only in part counts as a notch. This holds between
the new shapes of one edit as well, such as a via pad that is wider than the
stub above it and the stub's next leg. A gap that the replaced via already
had is not charged to the swap. Distances are compared
exactly, never rounded to whole database units.

Every edge of a shape that the engine adds lies on the manufacturing grid of
the ``grid`` record (5 DBU for the kit). A diode stub that ends at the middle
of a wire whose width is an odd number of DBU ends at the nearest grid point
instead and keeps the layer's width, since apply draws it as a wire of that
width. Jumper bridges and vias are placed on the grid in the same way, and
the checker refuses a new shape with an edge off the grid. A snapshot without a ``grid``
record is refused.

Non-sufficient metal
~~~~~~~~~~~~~~~~~~~~

Shapes of one net that overlap or touch must also join in enough metal. This
is the router's NS_Metal rule (OpenROAD detailed router, design-rule checker,
the metal short check and its same-net case), which the engine applies to the
net's metal on each routing layer. That metal is the union of every shape of
the net on the layer: wires, via pads, the pins of the net's instance
terminals, its block pins and the engine's earlier edits. Fill never counts.
The union is split into maximal rectangles, the rectangles inside it that no
larger rectangle inside it contains. The minimum width ``w`` is the width of
the layer's ``routing`` record (160 DBU on Metal1, 200 DBU on Metal2 to
Metal5). The kit's LEF sets no ``MINWIDTH`` and export refuses one, so this
width is also the router's minimum width.

Two maximal rectangles ``A`` and ``B`` form a thin joint when all of these
hold:

- ``A`` and ``B`` are each at least ``w`` on both sides,
- they overlap or touch, along an edge or at a corner,
- their common box (the intersection, with a side of zero length taken as
  2 DBU) has a diagonal shorter than ``w``, and
- no third maximal rectangle ``C``, at least ``w`` on both sides, contains
  the common box and meets ``A`` and ``B`` each in a box whose diagonal is at
  least ``w``.

A joint whose ``A`` and ``B`` both lie wholly inside pin shapes (instance pins
or block pins) is not counted, because the router leaves pin metal to the
cell.

An edit that adds or removes metal of a net on a routing layer is examined in
the box that holds every shape that it adds or removes on that layer, grown
by 1 um. The net's metal before the edit includes the shapes that the edit
replaces, and after the edit it includes the new shapes instead. The edit is
refused if after it the net has a thin joint whose common box meets the
examined box and whose common box is not that of a thin joint before it.
Edits are checked in planning order, so an edit is checked against the
earlier edits of the same plan. A via left single for this rule is listed
with the rule ``non-sufficient metal`` and the neighbour ``joint of net NET
on LAYER at X1 Y1 X2 Y2``, the common box in DBU. A jumper or diode refused
by it gives the same rule and neighbour in its reason.

Only the minimum width enters this rule. The via's enclosure enters through
the shape of its pads. Minimum area is a rule of its own, which the checker
applies to the bridge of a jumper, and the kit's LEF sets no minimum step.

In round 1 of run O, the plan swapped two vias of ``net18888`` on Metal2. The
Via1_YY at (565.44, 515.97) um became a Via1_DC1B, whose Metal2 pad reaches
up to y = 516.535 um. The Via2_YX at (565.92, 516.60) um became a
Via2_DC1R, whose Metal2 pad reaches left to x = 565.365 um and down to
y = 516.495 um. The pads overlap in a box of 0.175 um by 0.040 um, whose
diagonal of 0.179 um is under the 0.20 um width, and no rectangle of the net
bridges them. The router's checker reported that box, and a second box of
0.175 um by 0.035 um where the Via2_DC1R pad and the Metal2 wire beside it
form one maximal rectangle from y = 516.50 um. By the rule above, the later
of the two swaps in planning order is refused with that candidate, and the
via takes another candidate or stays single.

The technology LEF carries rules that no edit can break. They are read and
listed in the report under ``lef_rules`` as not applied:

=============================  ===========================================================
rule                           reason
=============================  ===========================================================
``MINIMUMCUT``                 applies only to wires wider than 1.4 um, which no edit draws
``MAXWIDTH``                   no edit draws a wire wider than the default width
LEF density windows            superseded by the kit's density deck
=============================  ===========================================================

Via doubling
------------

Every single-cut via of a signal net is a candidate, except on nets with the
``dont_touch``, ``shielded`` or ``special`` flag. The replacements are the
LEF's two-cut vias of the same cut layer (``ViaN_DC1B``, ``DC1T``, ``DC1L``,
``DC1R``, ``DC2B``, ``DC2T``, ``DC2L``, ``DC2R``). The candidate that adds the
least metal area outside the net's existing shapes and passes the checker is
taken. A via that no candidate fits is left single, and the report lists for
each candidate the rule and the shape that blocked it. A swap lowers the via
resistance and adds a little metal, and it is charged against the budget like
any other edit.

A swap adds metal to the net on the two routing layers of its cut, which
raises the antenna ratios of the net's gates. A swap is taken only if every
gate of the net stays within each antenna limit that it met before the swap,
in the model of Antenna repair, with all swaps of the net taken so far and a
margin of 2% of the limit, because that model and ``check_antennas`` differ
by up to a few tenths of a ratio point. A via left single for this reason
takes the reason ``antenna ratio``. A gate that breaks a limit before any swap
is left to Antenna repair, and its net takes no swap that raises its ratio
further.

Clock nets take no swaps. The clock tree is balanced with the router's
single-cut vias, and a swap takes 10 ohm off a cut of 20 ohm (Via1, Via2 and
Via4 in the technology LEF), which moves
the clock at every sink behind the via earlier by 0.01 ps for each femtofarad
of load behind it (0.4 ps for a leaf net's 40 fF). Only the vias that fit can
be doubled, so the sinks of one net would move by different amounts, and an
earlier clock costs hold on the paths that a sink launches and setup on the
paths that it captures, the opposite of what fill costs, which the budgets do
not model. The via bar counts these vias as fittable and left single.

Every single-cut via that is not doubled is listed under ``vias.left_single``
with one reason. The vias of protected nets are not tried and take the first
reason in the table that applies to their net. The others take the reason
that ends their attempt.

=====================  ==========================================================
reason                 via left single
=====================  ==========================================================
``special``            the net has the ``special`` flag
``dont_touch``         the net has the ``dont_touch`` flag
``shielded``           the net has the ``shielded`` flag
``clock net``          the net's use is ``clock``
``power net``          the net's use is ``power``
``ground net``         the net's use is ``ground``
``no cut record``      the snapshot has no ``cut`` record for the via's cut layer
``no two-cut via``     the snapshot has no two-cut via on the cut layer
``timing budget``      a candidate passes the checker, but the net's budget
                       refuses it
``antenna ratio``      a candidate passes the checker, but it would take a gate
                       of the net past an antenna limit
``no candidate fits``  every candidate breaks a rule of the checker or was
                       rejected by verify
=====================  ==========================================================

Each entry gives ``net``, ``via``, ``x``, ``y``, ``reason`` and
``candidates``, the list of refused candidates with ``candidate``, ``rule``
and ``neighbour``, which is empty for a via that was not tried. Each entry of
``vias.layers`` gives for one cut layer:

=================  ==============================================================
field              content
=================  ==============================================================
``cut``            cut layer
``single``         single-cut vias of signal nets without a flag, which are tried
``doubled``        of those, the vias that the plan doubles
``left_single``    ``single`` less ``doubled``
``protected``      single-cut vias of the other nets, which are not tried
``reasons``        count of each reason among the vias left single, whose sum is
                   ``left_single`` plus ``protected``
=================  ==============================================================

``vias.reasons`` adds the counts of every cut layer. ``report.txt`` gives the
counts of each layer in a table and the counts by reason below it, one line
for each cut layer and reason and one for each reason over all layers.

Antenna repair
--------------

Antenna ratios are computed in process order by the technology LEF's model.
For each gate pin and each routing or cut layer, the partial ratio is the
metal area of that layer connected to the gate through lower layers only,
divided by the gate area of the connected pins. Wire area that lies on the
net's own pin shapes is not counted, as in ``check_antennas``. The cumulative ratio adds the
partial ratios of all layers up to it. Diffusion area of connected output and
diode pins selects the ratio limit by the PWL table. On the unedited block the
engine must list the same violations as OpenROAD's ``check_antennas``, pin by
pin.

Each violation is fixed by the first of these that clears it:

1. A jumper. A wire of the net is cut within 5 um of a via or pin by which
   the net enters the wire's layer, or of a via by which it leaves for the
   layer above, and bridged one layer up. The engine
   draws the bridge and its two vias where the checker passes. The bridge is
   a wire of its layer's width and at least as long as that width. A via pad
   on the bridge's layer that is narrower than the layer's width lies inside
   the bridge, because it is no legal shape alone. On TopMetal1 over Metal5
   the TopVia1 pads (1.50 um against a width of 1.64 um) reach past their
   Metal5 pads, so the bridge runs past the cut by more than the lower
   layer's spacing needs. No router
   runs, so no other net moves. The cut may lie on the violating layer or on
   a routing layer below it, because a cumulative ratio is the sum of the
   gate's partial ratios up to the violating layer. A cut below leaves that
   layer's wire without the gate when it is etched, and its partial ratio
   leaves the sum. The layers are tried in the order given below.
2. A diode. An ``sg13g2_antennanp`` replaces filler cells (or a decap cell and
   fillers) within 30 um of the gate pin, in the same or the adjacent row and
   outside every placement blockage, and a stub drawn by the engine on Metal1
   and Metal2 connects it to the net. The stub's via stands on one rectangle
   of the diode's pin with its whole Metal1 pad inside that rectangle,
   because a pad that overhangs the pin's narrow bar leaves a notch against
   the pin's other rectangles.
3. A reroute with a layer-jump guide, in the reroute stage.

One fix serves the whole net, and it must clear every ratio of the net on
every layer. On a net with several violating gates the diode is placed near
the gate that comes first in the ``antenna`` listing.

The jumper's layers are gathered from every violating gate of the net,
because the layer that clears one gate may leave another over its limit. The
candidates are each layer on which a gate violates, and below each cumulative
violation every routing layer on which that gate has a partial ratio above
zero. Each candidate layer ``L`` gets a figure, the worst ratio that would
remain if the whole partial ratio of ``L`` left every gate. For each
violation of the net the remaining ratio is its ratio less the gate's partial
ratio on ``L``, divided by its limit. The partial ratio is taken off a
cumulative violation when ``L`` is at or below the violating layer, and off a
partial violation only when ``L`` is the violating layer. The layer's figure
is the largest of these over the net's violations. Layers are tried from the
smallest figure up, and on equal figures the higher layer first. On a net
with one violating gate this puts the layer with the largest partial ratio
first, which may lie below the violating layer. On each layer the entries are
tried nearest a violating gate first, by edge distance to the closest
violating gate pin, and the vias up to the next layer after all of them, in
the same order. A cut beside such a via takes only a few microns of wire off
the gate's side, which clears a ratio just over its limit where the layer
above is crowded near the gate. The first jumper that clears every ratio of the net and
passes the checker is taken. When none does, the antenna entry's reason gives
each layer in the order tried, as ``on LAYER: REASON``, separated by commas.

For example, gate ``a`` is at 250 against a Metal3 cumulative limit of 200,
with partial ratios of 170 on Metal2 and 80 on Metal3, and gate ``b`` is at
230, with 150 on Metal1, 30 on Metal2 and 50 on Metal3. Metal3 gets
max(170, 180) / 200 = 0.9, Metal2 gets max(80, 200) / 200 = 1.0 and Metal1
gets max(250, 80) / 200 = 1.25, so the jumper is tried on Metal3, then on
Metal2, then on Metal1.

Nets whose setup budget is below 10 ps take a jumper before a diode, because a
diode adds about 1.1 fF of pin capacitance. Other nets take a diode first. A
net that no fix clears is listed as unfixable with its ratios and the reason.

Fill
----

Fill keep-outs:

===============================  ============================================================
object                           keep-out
===============================  ============================================================
any shape of another net         the layer's fill-to-metal space
macro                            its footprint on every layer that its LEF obstructs, and a
                                 5 um corridor along each edge that carries pins
macro halo                       none; the halo takes fill like any other free area
standard cell                    its footprint on every layer where its master has metal
filler cell                      only its own pin and obstruction shapes (the rails)
block pin                        2 um around the pin shape on its layer
``dont_touch``, ``shielded``     2 um on the net's layers, 1 um on the layers above and below
clock net                        3 um on the net's layers, 1.5 um on the layers above and below
net failed by verify twice       5 um on the net's layers, 2.5 um on the layers above and below,
                                 once its ``net_budget`` factors multiply to 0.25 or less, or after
                                 one failure where its slew or capacitance slack is already
                                 negative in the snapshot
declared blockage                its rectangle on the layers that it names
===============================  ============================================================

A wire couples to fill on the layers above and below mainly through the
overlap, so the margin there is half of that on the net's own layers. With the
full margin on three layers, the clock nets, the macro corridors and the
spacing around dense vertical routing left less than the whole-block floor
free on Metal2 of the vector unit. A net that verify fails a second time
keeps fill beyond the reach of the extraction (about 4.5 um among other wires),
because its model has then twice missed what fill does to it. A net over its
slew or capacitance limit at the start has no room that a smaller budget
could take from, so a second round would plan the same, and one failure is
enough. On the vector
unit, fill that the model charges nothing for still moved one net's slew by
4 ps in the grounded copy. On the vector unit after a netlist drop, a net
over its slew limit at the start lost 1.8 ps of slew slack in the grounded
copy with a 5 um keep-out around it, because the slew of its driver's input
rose by 17 ps, and the slews of the nets ahead of that by 6 to 23 ps each;
its slew path (Operation) carries the keep-out to those nets.

Clock band
~~~~~~~~~~

The clock-net keep-out holds on every layer where the fill outside it meets
the planned floor of the whole block and of every window. On a layer where it
cannot, fill may come as close to a clock shape as to a ``dont_touch`` net
(2 um on the net's layers, 1 um on the layers above and below). The fill
shapes between the two margins form the clock band. They are found after
every other shape of the layer, with the fill-to-fill space to those, and
make a tier of their own that costs more than every other tier. The band
opens before the linear program when the shapes outside it hold too little
area for a floor. The linear program then takes from the band only the area
that the rest of each window and of the block cannot give. The band also
opens after placement and top-up when a floor is still short because timing
budgets refused shapes, and the top-up then goes on in the band. A band shape is charged against the
budgets of the nets beside it like any other shape, the clock net's
included, and verify times the candidate with propagated clocks, so a skew
that the fill moves is judged with the paths that it reaches. The report
gives the band's fill for every layer. A layer that is short of its floor
with the band open keeps the reason ``fillable area exhausted``.

On the load-store unit, the full clock keep-out left 24.59% of the die
fillable on Metal2, where the floor with its margin needs 25.77% above the
block's metal. The band holds another 2.33% there, 1.15 points more than the
floor needs, and the plan takes 1.17% from it.

A band shape on a clock net is charged like every fill shape on a clock
net: against the setup budget of the paths that the net's sinks launch and
against the capture-hold budget of the paths that they capture (Timing
budget), and a new hold violation at a sink below the net writes feedback
for the net (Verify).

Every fill shape is a rectangle whose sides lie between the layer's fill
minimum and maximum (1 um to 5 um on Metal1 to Metal5, 5 um to 10 um on
TopMetal1 and TopMetal2), with the fill-to-metal space to every other shape and
the fill-to-fill space to other fill. The kit's deck limits the bounding box of
every filler polygon, so two fill shapes never touch.

Density constraints are the kit deck's own. On Metal1 to Metal5 they are the
whole-block floor and ceiling and the stepped windows, including the deck's
extra windows along the top and right edges. The deck keeps only windows that
lie wholly inside the die and drops the base grid when it holds a single
window, so a die under 800 um on a side has no window, an 800 um die has none
either, and an 860 um by 820 um die has three. On
TopMetal1 and TopMetal2 the whole-block floor and ceiling are the only
constraints. Existing density is the union of routed and special metal and
of every instance's pin shapes, plus the metal of each instance beyond its
own pins, taken from its ``master_density`` record. The rails of a cell are
therefore counted once, as special wires, and not again inside the cell. Tiles are cut
at the union of all window edges, so each tile lies wholly inside or outside
each window. A linear program sets the fill area of each tile so that every
window and every whole-block limit is met, at the least timing cost. Each
tile's free capacity is split into tiers by distance from nets with small
budgets, and a tier near such a net costs more. Metal denied near a critical
net is therefore placed in other tiles of the same windows. Shapes are placed
greedily inside each tile, cheapest tier first, until the tile's target is
reached. The planned floor carries a margin of 1 point above the deck's floor,
and the planned ceiling 1 point below the deck's ceiling.

Reroute stage
-------------

Antenna violations that neither a jumper nor a diode can clear are rerouted
before any other planning. The candidates come from a complete joint plan of
jumpers and diodes for every violation of the block, made before via swaps, so
that two gates that compete for one filler gap are both seen. A gate left
without a fix by that plan becomes a reroute candidate, written as a
``reroute`` record whose ``MIN_LAYER`` is the routing layer above the
violating one and whose ``MAX_LAYER`` is the highest layer that carries signal
wires. A clock, ``dont_touch`` or ``shielded`` net never becomes a candidate,
and its entry gives that as the reason. The joint plan is made again after
each kept reroute until no candidate remains, and every net is tried once.

Each reroute is tried on a scratch copy of the working block, which the
scratch process loads with the block's SDC as every other step does. A net
that only the SDC marks with ``set_dont_touch`` is therefore protected in the
router's result as well, and an attempt that moves it is discarded. The net's
wiring is destroyed and the global router routes the net alone between the
record's layers (``global_route -start_incremental`` and
``-end_incremental``). Every other net whose wiring's bounding box stays
more than 10 um away from the box of the net's old wiring, its pins and its
new guides is then held, and the detailed router runs. A held net keeps its shapes as special wires, so the
router neither rips it up nor moves it. Its wire ends are drawn short by half
the wire width, because the router extends a special wire by that much. The
nets near the reroute stay free, and the router may move them to clear its
own markers. The detailed router ends after its tenth iteration
(``-droute_end_iter 10``), whatever markers remain: on the full-size vector
unit the count stood at one marker from the fourth iteration to the
forty-third, at two to three minutes an iteration, so later iterations cost
time and cleared nothing. A marker left at the end discards the reroute by
the rules below.

The reroute is discarded if

- the router moved a clock, ``dont_touch`` or ``shielded`` net,
- the router left a marker that involves a moved net,
- ``check_antennas`` still finds a violation on the rerouted net, or
- any net's setup, hold, slew or capacitance slack moves past its budget by
  the rules of verify against the input block.

The first two rules are read from the router's result. Only a reroute that
passes them is written into the working copy, which is then extracted and
timed for the last two, because extraction and timing take several minutes
at full size. An attempt discarded by the router's result therefore has no
``compose.txt`` and names no net that lost slack.

A discarded reroute is tried once more with the moved nets locked (held
wherever they lie) that are protected or lost slack, or with every other moved
net if none of them is to blame, and is then given up. If the net itself was
the only net that moved, it is given up at once, since the retry would repeat
the first attempt. A net that is listed as unfixable must carry the record of
a failed reroute attempt. Its entry under ``antennas`` in ``report.json``
gets a ``reroute`` field that reads ``failed after N attempts: REASON``
with the last attempt's reason (or ``not tried``),
``reroutes`` lists every attempt, and a violation that a kept reroute cleared
is listed with the fix ``reroute``. No round after the stage reroutes
anything, so a ``reroute`` record of a later plan is set aside in the round's
``reroutes.txt``.

The final change list carries the digest of the input block, not of the
rerouted working copy. Each net that the reroute stage moved is written as a
``rewire`` record (its old and its new wiring), ahead of every other change,
and apply checks the preconditions of every later change against the input
block with those rewires applied in memory. The fill DEF carries the digest
of the working copy, and apply compares it with the digest of the input's
design records after the rewires. The list therefore stays replayable on the
input database.

===========================================  ==============================================================
record                                       meaning and precondition
===========================================  ==============================================================
``rewire ID NET OLD TOKEN.. NEW TOKEN..``    replace the net's whole wiring by the paths after ``NEW``; the
                                             tokens after ``OLD`` must equal, as a set, the net's ``wire``
                                             and ``via`` records in the input block, written as
                                             ``LAYER:X1,Y1,X2,Y2`` and ``@VIA:X,Y``
===========================================  ==============================================================

The tokens after ``NEW`` encode the wiring as the router wrote it, path by
path, with every path of wire type ``ROUTED``. A point without an extension
takes the default of half the wire width.

=====================  ====================================================================
token                  meaning
=====================  ====================================================================
``LAYER:X,Y``          begin a path on ``LAYER`` at (``X``, ``Y``)
``LAYER:X,Y,E``        the same, with the extension ``E`` at that point
``X,Y``, ``X,Y,E``     next point of the path, which shares ``X`` or ``Y`` with the last
``@VIA:X,Y``           via ``VIA`` at the current point, which must be (``X``, ``Y``); the
                       path goes on from the via's other layer
``LAYER:X1,Y1,X2,Y2``  a rectangle on the current layer of the path, which must be
                       ``LAYER``, anchored at the current point
=====================  ====================================================================

``burnish::finish`` writes the stage's files into ``OUT/reroute``:

=========================  ===================================================================
file                       content
=========================  ===================================================================
``plan0/``                 the joint plan of the input block, whose ``reroute`` records are
                           the first candidates; ``planN/`` is the plan after the ``N``-th net
``attemptN/route.txt``     the scratch reroute: the free and held nets, every moved net with
                           its protection flags, its ``rewire`` and ``shapes``, router markers
``attemptN/compose.txt``   ``antenna``, ``critical NET REASON`` lines and the ``verdict``, for
                           an attempt that passed the router's rules
``attemptN/scratch.odb``   the working copy with the reroute, and ``snapshot.txt`` when kept
``attempts.json``          every attempt: net, layers, locked and moved nets, result, reason
``rewires.txt``            the ``rewire`` records that every round's change list begins with
=========================  ===================================================================

Timing budget
-------------

A path's budget is ``max(0, slack - guard)``. It is shared among the path's
nets in proportion to each net's wire capacitance plus one. A net's budget is
the least share that it gets from any path through it. An edit's delay change
on a net is ``R_drive * dC + R_wire * dC / 2`` at the slow corner for setup,
where ``dC`` is the capacitance that the edit adds and ``R_drive`` the
driver's ``drive`` figure. A via swap lowers the wire resistance by the via
resistance that it halves. A swap that makes data arrive earlier is charged
against hold slack at the fast corner, and a gain in setup is not credited
against a hold budget. Every edit that adds capacitance, a via swap's larger
pads included, is also held against the net's slew room: twice its delay
change, without the swap's resistance gain, must fit the room that the net's
edits have left. A net over its slew limit at the start has no room, so it
takes no swap. Edits are charged in planning order (antenna fixes, via
swaps, fill), and a fill shape that would take a net past its budget is moved
to a cheaper place or dropped.

A clock net has a third budget, its capture-hold budget. Each ``clock_path``
record is shared among its nets like a path: its budget ``max(0, slack -
guard)`` goes to the nets in proportion to each net's wire capacitance plus
one. A ``setup`` record lowers each net's setup budget to its share, and a
``hold`` record sets each net's capture-hold budget to the least share that it
gets. A clock net that no ``hold`` record passes has an unlimited
capture-hold budget. Capacitance ``dC`` added to a clock net delays every sink
below it by ``R_drive * dC + R_wire * dC / 2``, taken at the slow corner
against the setup budget and at the fast corner (the ``drive`` figure of the
fast corner, and ``dC`` scaled by 0.88 / 1.12) against the capture-hold
budget. A fill shape that loads a clock net, in the clock band or outside
it, is placed only if both fit. Clock nets take no via swaps (Via
doubling). The share ignores the common part of the launch and capture clock
paths, so the charge is an upper bound where a path's two ends hang below the
same clock net.

Fill capacitance is estimated with the snapshot's ``rc`` coefficients, all
scaled to the slow corner. ``C_COUPLE`` is the rise in a wire's capacitance
that the kit's extraction table (the layer over substrate) gives for a
grounded neighbour at ``S_REF`` against none.

On the wire's own layer, a fill shape at spacing ``s`` beside a wire adds
``C_COUPLE * S_REF / s`` per micron of parallel run. Where shapes of one net
overlap on the same side of a fill shape, each part of the run is charged
once at its smallest spacing. Fill more than 10 um from a wire on the wire's
own layer is not charged. OpenRCX with the kit's rules adds nothing for a
grounded shape more than 4.5 um from a Metal3 or Metal5 wire (ten routing
pitches), so the cut-off lies at about twice the reach of the extraction
that verify times. The model does not fall to zero there, because a 5 um
shape at 10 um still adds up to 0.011 fF on Metal1 to Metal5.

On every other routing layer, above or below, fill is charged through the
wire's fringe. Each long side of a wire, via or pin shape of the net has a
fringe band 2.52 um wide, the largest spacing of the kit's extraction table
on Metal2 to Metal5. A fill shape that reaches into the band, or covers the
shape, is charged on that side for the length of the shape that it spans:

=====================================  ====================================================
layers between fill and wire           charge per micron of the side's length
=====================================  ====================================================
adjacent (Metal2 fill under Metal3)    ``C_COUPLE / 2 * min(1, max(0.5, d / 2.52 um))``
two or more apart                      a quarter of that
=====================================  ====================================================

``C_COUPLE`` is that of the wire's layer, and ``d`` is the distance from the
side to the nearest other metal on the wire's layer, taken along the side.
Each part of a side is charged once for each fill shape. Metal between the
fill and the wire on a layer in between is not credited, and neither is fill
placed before on the wire's own layer.

The table's rise for a grounded plane on the adjacent layer is at most
0.0202 fF/um on one side (Metal2 over Metal1, slow corner), below half of
Metal2's ``C_COUPLE`` (0.0244 fF/um), and a plane above and one below
together raise one side by at most 0.0427 fF/um, below the two charges. The
rise grows with the open spacing on that side and stays under the ramp
``d / 2.52 um``: 0.0039, 0.0122 and 0.0202 fF/um at 0.42, 1.26 and 2.52 um
against 0.0041, 0.0122 and 0.0244. A plane two or more layers away raises one
side by at most 0.0048 fF/um (Metal2 under Metal4), below an eighth of
``C_COUPLE``. The ramp does not fall below one half, because OpenRCX adds
more under a bus wire than its table suggests. Metal1 fill that ended 0.01 um short of
a Metal3 wire whose neighbours lay 0.22 um away added 0.0034 fF/um, where the
ramp alone charges 0.0005 fF/um and the floor of one half 0.0031 fF/um. These bounds hold for wires on
Metal1 to Metal5. On TopMetal1 the rise from a Metal5 plane is twice its
``C_COUPLE``, so the model undercharges fill under TopMetal1 signal wires.

The extractor sees fill on every layer, not only the adjacent ones. On the
square vector unit (run R, round 1) two register file outputs with 0.74 fF
and 1.09 fF of capacitance room gained 2.19 fF and 2.22 fF in the grounded
copy, while the overlap-area model of the adjacent layers charged them
0.73 fF and 1.05 fF. More than half of the gain came from Metal1, Metal5 and
TopMetal fill over and under their Metal3 wires, which that model did not
charge. OpenRCX also finds fill beyond the nearest neighbour in places, so a
single shape can add more than its charge (1.7 times at most on those two
nets with the present model). The bound holds for a net's total, not for each
shape.
