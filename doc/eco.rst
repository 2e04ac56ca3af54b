Kit-update ECO
==============

The kit update bans the full adder, the majority cells, every AOI and OAI cell with three
input groups (``O2A1O1I`` and ``A2O1A1I`` included) and every ``xp33`` size, and raises the
capacitance of the wires. It is taken as an ECO on the frozen routed database, whose RTL and
flow stay as they are. Every banned instance is replaced in place, by a cell of the same
footprint where the kit has one and otherwise by a split into two or three allowed cells.
Macros, pins and the outline stay fixed.

Replacements
------------

The table below is printed by ``eco/replacement_table.py`` from the final netlist of the
frozen database (83,027 cells, 37,038 of them banned) and the SS Liberty of the kit at RVT. The
script checks every replacement, alternatives included, against the Liberty function of the
banned cell over its whole truth table before it prints. Width and area are the change per
instance, and the input capacitance is the change of the largest load that one input of the
banned cell puts on its net (tied pins summed). Stages are the cells between an input and the
output, from the fastest to the slowest input. In the replacement column, ``a`` and ``b``
stand for the outputs of the extra cells, which take the banned instance's name with
``_eco_a`` and ``_eco_b`` appended, while the first cell keeps the name.

=============== ====== ======================================================================= ========== ============== ====== ===========
Banned cell     Count  Replacement                                                             Width (um) Input cap (fF) Stages Added (um2)
=============== ====== ======================================================================= ========== ============== ====== ===========
``OAI22xp33``   10,854 OAI22xp5(A1=A1,A2=A2,B1=B1,B2=B2)                                       +0.000     +0.124         1      0.0
``INVxp33``     5,553  INVxp67(A=A)                                                            +0.000     +0.154         1      0.0
``NOR2xp33``    4,131  AOI21xp5(A1=A,A2=A,B=B)                                                 +0.054     +0.624         1      60.2
``NAND2xp33``   2,378  NAND2xp5(A=A,B=B)                                                       +0.000     +0.163         1      0.0
``AOI22xp33``   2,260  AOI22xp5(A1=A1,A2=A2,B1=B1,B2=B2)                                       +0.000     +0.147         1      0.0
``FAx1``        1,815  AOI22xp5(A1=A,A2=B,B1=CI,B2=a) + XOR2xp5(A=A,B=B) + XNOR2xp5(A=a,B=CI)  +0.540     -0.415         1 to 2 264.6
``AOI221xp5``   1,642  AOI21xp5(A1=A1,A2=A2,B=a) + AO21x1(A1=B1,A2=B2,B=C)                     +0.216     +0.047         1 to 2 95.8
``AOI21xp33``   1,478  AOI21xp5(A1=A1,A2=A2,B=B)                                               +0.000     +0.099         1      0.0
``OAI221xp5``   1,154  OAI21xp5(A1=A1,A2=A2,B=a) + OA21x2(A1=B1,A2=B2,B=C)                     +0.270     +0.065         1 to 2 84.1
``OAI21xp33``   787    OAI21xp5(A1=A1,A2=A2,B=B)                                               +0.000     +0.147         1      0.0
``NOR3xp33``    723    NOR4xp25(A=A,B=B,C=C,D=C)                                               +0.054     +0.397         1      10.5
``NAND3xp33``   652    NAND4xp25(A=A,B=B,C=C,D=C)                                              +0.054     +0.395         1      9.5
``OAI32xp33``   650    OAI22xp5(A1=A1,A2=a,B1=B1,B2=B2) + OR2x2(A=A2,B=A3)                     +0.270     +0.061         1 to 2 47.4
``OAI322xp33``  477    OAI21xp5(A1=C1,A2=C2,B=a) + OA33x2(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B2) +0.324     +0.524         1 to 2 41.7
``AOI211xp5``   359    AOI21xp5(A1=A1,A2=A2,B=a) + OR2x2(A=B,B=C)                              +0.270     +0.006         1 to 2 26.2
``AOI322xp5``   352    AOI21xp5(A1=C1,A2=C2,B=a) + AO32x1(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2)       +0.216     -0.015         1 to 2 20.5
``MAJIxp5``     316    OAI21xp5(A1=A,A2=B,B=a) + AO21x1(A1=A,A2=B,B=C)                         +0.216     +0.032         2      18.4
``OAI31xp33``   268    OAI21xp5(A1=A1,A2=a,B=B) + OR2x2(A=A2,B=A3)                             +0.270     +0.055         1 to 2 19.5
``OAI211xp5``   234    OAI21xp5(A1=A1,A2=A2,B=a) + AND2x2(A=B,B=C)                             +0.270     +0.062         1 to 2 17.1
``O2A1O1Ixp33`` 219    AOI21xp5(A1=a,A2=B,B=C) + OR2x2(A=A1,B=A2)                              +0.270     +0.001         1 to 2 16.0
``AOI31xp33``   157    AOI21xp5(A1=A1,A2=a,B=B) + AND2x2(A=A2,B=A3)                            +0.270     +0.054         1 to 2 11.4
``A2O1A1Ixp33`` 142    OAI21xp5(A1=a,A2=B,B=C) + AND2x2(A=A1,B=A2)                             +0.270     +0.016         1 to 2 10.4
``OAI311xp33``  75     NAND4xp25(A=a,B=B1,C=C1,D=C1) + OR3x1(A=A1,B=A2,C=A3)                   +0.270     +0.363         1 to 2 5.5
``AOI321xp33``  65     AOI21xp5(A1=a,A2=a,B=C) + AO32x1(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2)         +0.270     +0.013         1 to 2 4.7
``MAJx2``       62     OA21x2(A1=A,A2=B,B=a) + AO21x1(A1=A,A2=B,B=C)                           +0.216     +0.025         2      3.6
``AOI311xp33``  54     NOR4xp25(A=a,B=B,C=C,D=C) + AND3x1(A=A1,B=A2,C=A3)                      +0.270     +0.369         1 to 2 3.9
``OAI321xp33``  45     NAND2xp5(A=a,B=C) + OA33x2(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B2)         +0.324     +0.530         1 to 2 3.9
``AOI32xp33``   44     AOI22xp5(A1=A1,A2=a,B1=B1,B2=B2) + AND2x2(A=A2,B=A3)                    +0.270     +0.085         1 to 2 3.2
``OAI331xp33``  26     NAND2xp5(A=a,B=C1) + OA33x2(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B3)        +0.270     -0.020         1 to 2 1.9
``OAI33xp33``   23     OAI21xp5(A1=A1,A2=a,B=b) + OR2x2(A=A2,B=A3) + OR3x1(A=B1,B=B2,C=B3)     +0.486     +0.080         1 to 2 3.0
``AOI331xp33``  16     AOI21xp5(A1=a,A2=a,B=C1) + AO33x2(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B3)  +0.324     -0.049         1 to 2 1.4
``AOI221x1``    8      AOI21x1(A1=A1,A2=A2,B=a) + AO21x2(A1=B1,A2=B2,B=C)                      +0.054     +0.207         1 to 2 0.1
``OAI332xp33``  6      OAI21xp5(A1=C1,A2=C2,B=a) + OA33x2(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B3) +0.270     -0.005         1 to 2 0.4
``AOI33xp33``   5      AOI21xp5(A1=A1,A2=a,B=b) + AND2x2(A=A2,B=A3) + AND3x1(A=B1,B=B2,C=B3)   +0.486     +0.082         1 to 2 0.7
``AOI332xp33``  5      AOI21xp5(A1=C1,A2=C2,B=a) + AO33x2(A1=A1,A2=A2,A3=A3,B1=B1,B2=B2,B3=B3) +0.270     -0.057         1 to 2 0.4
``O2A1O1Ixp5``  3      AOI21xp5(A1=a,A2=B,B=C) + OR2x2(A=A1,B=A2)                              +0.162     -0.310         1 to 2 0.1
Total           37,038                                                                                                          786.3
=============== ====== ======================================================================= ========== ============== ====== ===========

Area is the binding limit, so each replacement is the least-area allowed form:

- ``INV``, ``NAND2``, ``AOI21``, ``AOI22``, ``OAI21`` and ``OAI22`` have an ``xp5`` or
  ``xp67`` size of the same width.
- ``NOR2`` has no narrower size than ``NOR2xp67`` (0.324 um). An ``AOI21xp5`` (0.270 um)
  with both A pins on one net gives the NOR at half that growth, and takes the later input on
  its B pin. ``NAND3`` and ``NOR3``, whose only allowed size is ``x1`` at 0.594 um, become
  ``NAND4xp25`` and ``NOR4xp25`` (0.324 um) with one input on two pins.
- A cell with three input groups is split so that one input group stays in the inverting
  stage and the others are gathered by an AND, OR, AO or OA cell on its last input.
- The full adder becomes ``p = XOR2(A, B)``, ``SN = XNOR2(p, CI)`` and
  ``CON = AOI22(A, B, CI, p)``, which is ``!(A B + CI (A ^ B))``. The half adder
  ``HAxp5`` gives ``!(A B)`` and ``!(A ^ B)`` but no ``CON`` in one more cell. A full
  adder whose ``SN`` has no load becomes the majority form ``OAI21(A, B, AO21(A, B, CI))``
  and one whose ``CON`` has no load the two XOR cells.
- ``MAJIxp5`` becomes ``OAI21(A, B, AO21(A, B, C))`` and ``MAJx2`` ``OA21(A, B, AO21(A, B, C))``.

The inputs of a symmetric cell are matched to the pins of its replacement by slack: the input
with the least setup slack goes to the inverting stage. Where a larger form keeps that input in
one stage and the least-area form does not, the larger form is taken only when the slack is
below the critical limit of the ECO settings. The larger forms are ``NOR2xp67``, ``NAND3x1``
and ``NOR3x1``, ``NOR2(B, AO21(A1, A2, C))`` for ``AOI211``, ``NAND2(B, OA21(A1, A2, C))``
for ``OAI211``, ``NOR2(C, AO22(...))`` for ``AOI221`` and ``NAND2(C, OA22(...))`` for
``OAI221``.

The replacements add 786.3 um2 of cell area, 1.46 points of utilization. The frozen flow sizes
its core for 51.75 % (``layout_utilization``), the lower half of the 52 % target, and the
die-area limit of sign-off is set at the outline where the frozen design reads about 51.5 %, so
the die cannot grow to take the replacements. The frozen database reads 51.6 % (``make
check-final``), and the swap stage reports the swapped database at 53.07 %, 305 um2 above the
52.5 % limit, so the ECO must take that much back from the frozen cells. Downsizing cells with
large slack recovers little (2,358 cells for 39.1 um2 in the repair stage). The rest comes from
buffers that the frozen flow put in and that the ECO no longer needs: hold buffers padded to
the frozen flow's 20 ps placement margin, and setup repair buffers on paths with ample slack
(see Area).

Flow
----

``make eco`` runs the stages below from ``ECO_START`` (by default the frozen flow's
``final`` folder) into ``build/eco``. Each stage saves a database and reruns only when the
contents of its inputs change. The updated kit comes from ``make kit``, and every stage reads
its dont-use list and raised RC.

=============== ================================== ==============================================
Target          Output                             Work
=============== ================================== ==============================================
``eco-swap``    ``swap.odb``, ``replaced.txt``     fill removed, pin slack on the frozen wires
                                                   extracted with the raised rules, replacement,
                                                   legalization of the new cells
``eco-repair``  ``repair.odb``                     limits, setup and hold repair on global-route
                                                   estimates, area recovery, legalization of the
                                                   new and changed cells
``eco-route``   ``route.odb``                      global and detailed routing of every signal
                                                   net, marker repair, a repair on extracted
                                                   wires, removal of spare buffers on extracted
                                                   wires and routing of the nets they leave,
                                                   a last repair on extracted wires
``eco-finish``  ``final/nitre_ldpc.{odb,def,v,     fill, extraction with the raised rules
                spef}``
``eco-gds``     ``final/nitre_ldpc.gds``           GDS merge
``eco-reports`` ``final/reports``                  setup and hold in both modes at SS and FF,
                                                   one corner a session
=============== ================================== ==============================================

``make eco-trial`` routes, extracts and times the swapped database without repair (into
``build/eco/trial``). ``make eco-equivalence`` and ``make eco-final-equivalence`` prove the
swapped and the final netlist equal to the frozen one, register by register, and ``make eco``
runs the second. ``make eco-power`` and ``make eco-trial-signoff`` run sign-off's power and
drop checks on a scratch copy of the sign-off configuration under ``build/eco``, taken from
the commit ``ECO_SIGNOFF_REV`` where the feed points of the working copy no longer match the
grid of ``ECO_START``. ``make eco-equivalence-test`` shows that the proof fails on
a copy of the swapped netlist in which one NAND became a NOR.

The verilog netlists leave out taps and fill, as the flow's own do. ``replaced.txt`` has one
line for each banned instance: its name and old master, then the name and master of each cell
that replaces it. The final stage rewrites it with the masters that the repairs left.

Swap
----

The swap times the frozen database at SS in the functional mode with ``scan_en`` free, on its
own wires extracted with the raised rules, and records the setup slack of every input of every
banned instance. Each banned instance is then replaced by its least-area form, with the inputs
matched to the pins by slack (see Replacements). A chain of replaced cells can fail where each
cell had slack alone, because each split adds up to one stage on its late inputs. The swap
therefore times the result on placement estimates, and every replacement whose output has less
than the critical slack takes the form that is fastest for its most critical input. This
repeats until no new replacement fails, at most three rounds.

Same-footprint replacements take the new master in place. Splits and wider forms are built at
the origin of the banned cell, and the detailed placer moves them into the free sites beside
it while every other cell is locked.

Routing
-------

The ECO routes every signal net anew from fresh global routes, the clock nets included. The
flow's route of the whole block takes under a minute, so an incremental route that keeps the
untouched wires would save little and brings the pin-access stops that such routes have met
on this kit. Fill is removed by the swap, and the old wires just before the global route.

Area
----

The ECO recovers area in two places, each only while the database is above
``utilization_goal``, a little inside the 52.5 % limit so that routing and repair can add
a few cells.

In the repair stage, every cell with more setup slack than ``recover_slack`` goes one size
down, to the next smaller cell of the same function and threshold that the updated kit allows.
Clock-tree cells, flops, hold buffers and clock gates keep their size, and the repairs then run
once more. Each such cell counts as resized.

In the route stage, after the routed repair, the wires are extracted with the raised rules and
timed at SS and FF in one session, with ``scan_en`` free so that the shift paths count too.
Two kinds of buffer are then removed, the most slack first, until the goal is reached or no
candidate is left, and the nets they leave are routed again:

- Hold buffers (``hold*``). The frozen flow repaired hold to 20 ps on placement estimates, and
  the raised RC slows the padded paths further, so many buffers are spare. One goes only where
  the worst hold path through it keeps at least ``spare_hold_slack`` at SS and at FF once its
  own delay is taken off, and ``spare_macro_hold_extra`` more where that path ends at an SRAM
  pin, because sign-off has read hold into the SRAMs about 4 ps below the layout program and
  elsewhere about 1.5 ps below (``runs/eco_area.rst``).
- Setup repair buffers of the frozen flow (``rebuffer*``) whose input and output nets have at
  most ``spare_buffer_fanout`` loads and no port, and whose output net spans at most
  ``spare_buffer_span`` (half the perimeter of the box round its pins' cells), where every
  path through them has at least ``spare_setup_slack`` at SS and the hold that remains without
  them is as above. Without the span bound, removals left drivers with long wires, and the
  cells that the repair then sized up to mend setup cut the hold slack into an SRAM
  (``runs/eco_area.rst``).

Timing is updated after each removal, so buffers of one chain share the slack once. The
merged net keeps only the driver's part of its extracted wires until it is routed again, so
the estimate is not exact. After the last round the routed repair runs once more, with a hold
margin of ``eco_routed_hold_margin``, and mends what a removal broke. Each removed buffer
counts as removed.

Change count
------------

Every stage from the swap on prints the change count against the frozen cells. A frozen cell
counts as removed when its name is gone, resized when its master differs (a threshold swap
included), and moved when its origin or orientation differs, and every cell whose name the
frozen database does not have counts as added. The banned instances and the cells that replace
them (the banned name and the names with ``_eco_`` after it) are left out. The base is the
frozen cell count without taps, endcaps and fill (83,027), and the limit is 15 % of it.

Settings
--------

The ECO's settings are in ``eco/settings.tcl``; the layout settings of the flow apply
unchanged.

============================ ========= ==================================================================
Setting                      Value     Use
============================ ========= ==================================================================
``critical_slack``           15 ps     below it a replacement takes its fastest form
``swap_rounds``              3         rounds of that check on placement estimates
``eco_setup_margin``         0 ps      setup margin of the repairs
``eco_hold_margin``          5 ps      hold margin of the repairs, as the flow keeps after routing
``eco_limit_margin``         10 %      slew and load margin of the repairs
``recover_slack``            150 ps    least setup slack of a cell that is downsized for area
``spare_hold_slack``         8 ps      least hold slack at SS and FF that a path keeps when a buffer
                                       on it is removed for area
``spare_macro_hold_extra``   6 ps      more hold slack kept on paths that end at an SRAM pin
``spare_setup_slack``        60 ps     least setup slack at SS of a setup repair buffer that is
                                       removed for area
``spare_buffer_fanout``      4         most loads on the input and output net of such a buffer
``spare_buffer_span``        30 um     longest output net of such a buffer
``trim_rounds``              2         rounds of buffer removal, each routed and extracted
``eco_routed_hold_margin``   9 ps      hold margin of the routed repair after the buffer removal
``utilization_limit``        52.5 %    the limit of the ECO checks
``utilization_goal``         52.2 %    utilization down to which the ECO recovers area
============================ ========= ==================================================================

Results
-------

``make eco-checks`` finds no banned cell in the ECO's netlist or layout and reads 52.3 %
utilization. The change report that ``make eco-changes`` writes (``build/eco/change_report.txt``)
counts 9,100 frozen cells changed beyond the replacements, 10.96 % of the base:

========================== ======
Change                     Cells
========================== ======
added                      28
removed                    6,715
resized                    2,356
moved                      2
changed, each counted once 9,100
========================== ======

In its two rounds the route stage removed 6,263 spare hold buffers (367.8 um2) and 470 spare
setup repair buffers (27.7 um2). ``runs/eco_area.rst`` gives the runs that set the margins of the
removal. The sign-off figures of the ECO (setup, hold, static drop and power) are in the
README's table of targets.
