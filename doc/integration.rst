Integration notes
=================

Nitre-LDPC is placed four times on every flash channel of the controller,
32 copies in all. Each copy is one flat ASAP7 block, ``nitre_ldpc``, with
its own nine SRAMs. Its signal pins lie on M4 and M5 at three edges of the
outline, and its supply pins are the M8 and M9 straps of its grid. The
block is handed off as four databases: the frozen route and the kit-update
ECO built on it, which make up the 1.0 GHz level, and the 1,200 MHz grade
with the normalization ECO built on it. The two databases of a level have
the same pins, outline and macros, and every database comes with its own
full set of views (see Views).

Instantiation
-------------

The block is instantiated as the cell ``nitre_ldpc`` of its LEF and
Liberty views, with no parameter. In RTL simulation the module's
``LANES`` parameter keeps its default of 32, which is the value that was
laid out.

.. code-block:: verilog

   nitre_ldpc u_ldpc (
     .dec_clk       (dec_clk),
     .fab_clk       (fab_clk),
     .fab_rst_n     (fab_rst_n),
     .dec_rst_n     (dec_rst_n),
     .s_axis_tdata  (s_axis_tdata),
     .s_axis_tvalid (s_axis_tvalid),
     .s_axis_tready (s_axis_tready),
     .s_axis_tlast  (s_axis_tlast),
     .s_axis_tuser  (s_axis_tuser),
     .m_axis_tdata  (m_axis_tdata),
     .m_axis_tvalid (m_axis_tvalid),
     .m_axis_tready (m_axis_tready),
     .m_axis_tlast  (m_axis_tlast),
     .sr_data       (sr_data),
     .sr_valid      (sr_valid),
     .sr_ready      (sr_ready),
     .scan_en       (scan_en),
     .scan_in       (scan_in),
     .scan_out      (scan_out)
   );

The supply pins ``VDD`` and ``VSS`` appear in the LEF and the GDS only.
The netlist has no supply ports.

Ports
-----

Every functional port is on ``fab_clk`` and registered inside the block.
The budget is the input delay of an input or the output delay of an
output in mode ``func``. It counts from the mean clock arrival at the
block's port registers, not from the clock pin. The handshake return of
each interface takes that interface's budget. Every minimum delay is 0,
every input is driven by ``BUFx2_ASAP7_75t_R`` and every output is
loaded with 5 fF.

=================== ===== ===== ====== ====== ========= ============================
Port                Dir   Width Edge   Layer  Clock     Budget in ``func``
=================== ===== ===== ====== ====== ========= ============================
``s_axis_tdata``    in    64    west   M4     fab_clk   500 ps
``s_axis_tvalid``   in    1     west   M4     fab_clk   500 ps
``s_axis_tlast``    in    1     west   M4     fab_clk   500 ps
``s_axis_tuser``    in    1     west   M4     fab_clk   500 ps
``s_axis_tready``   out   1     west   M4     fab_clk   500 ps
``m_axis_tdata``    out   64    east   M4     fab_clk   625 ps
``m_axis_tvalid``   out   1     east   M4     fab_clk   625 ps
``m_axis_tlast``    out   1     east   M4     fab_clk   625 ps
``m_axis_tready``   in    1     east   M4     fab_clk   625 ps
``sr_data``         out   16    east   M4     fab_clk   560 ps
``sr_valid``        out   1     east   M4     fab_clk   560 ps
``sr_ready``        in    1     east   M4     fab_clk   560 ps
``dec_clk``         in    1     south  M5     clock     none
``fab_clk``         in    1     south  M5     clock     none
``fab_rst_n``       in    1     south  M5     none      1.0 ns bound, no hold check
``dec_rst_n``       in    1     south  M5     none      1.0 ns bound, no hold check
``scan_en``         in    1     south  M5     none      constant, 0 (1 in ``shift``)
``scan_in[7:0]``    in    8     south  M5     dec_clk   400 ps (4 ns in ``shift``)
``scan_out[7:0]``   out   8     south  M5     dec_clk   400 ps (4 ns in ``shift``)
``scan_in[8]``      in    1     south  M5     fab_clk   400 ps (4 ns in ``shift``)
``scan_out[8]``     out   1     south  M5     fab_clk   400 ps (4 ns in ``shift``)
=================== ===== ===== ====== ====== ========= ============================

:doc:`interface` gives the protocol of each port. The stream ports keep
their ``func`` budgets in mode ``shift``, where both clocks run at 10 ns.

Clocks and resets
-----------------

========== ============ ============ ================== =================
Clock      Mode func    Mode shift   Setup uncertainty  Hold uncertainty
========== ============ ============ ================== =================
dec_clk    1.000 ns     10 ns        30 ps              10 ps
fab_clk    1.250 ns     10 ns        38 ps              10 ps
========== ============ ============ ================== =================

``dec_clk`` runs at 1.0 GHz, half the 2000 MT/s flash bus rate, and
``fab_clk`` at 800 MHz, asynchronous to it. ``dec_clk`` enters at the
south edge below the lane channel and ``fab_clk`` at the middle of the
south edge. The block holds its own crossings, so the chip's constraints
need no exception between the two clocks at the block's pins.

Both resets are asserted asynchronously and enter reset synchronizers
only. Their release is bounded to 1.0 ns from the pin, with no hold check.
``fab_rst_n`` must be the reset of the fabric peers on both streams,
because it resets the block's side of both handshakes. ``dec_rst_n`` may
be asserted alone at any time, for example by a channel's error recovery.
Each reset must stay low for at least 16 cycles of both clocks, which is
20 ns at the functional clocks and 160 ns in mode ``shift``. After either
reset the sender must send a configuration packet with the restart mark
before anything else, and after ``dec_rst_n`` it must also send again
every codeword that was in the block. :doc:`interface` (Resets) gives the
sequence.

Sender rules
------------

The sender keeps at most two codewords in the block. It sends a
codeword's hard plane only while fewer than two of its codewords wait for
their status beat, and a soft plane only when the block asks for it on
``sr_``. Packets that break these rules are dropped and reported with a
status-only packet, so the input never stalls on them. A request names a
codeword by its tag and page type, so the sender keeps no two codewords
with the same tag and page type in the block.

Floorplan and pins
------------------

The input stream is on the west edge, beside the channel datapath. The
output stream and the soft-read request are on the east edge, below the
process-monitor keep-out. Clocks, resets and scan are on the south edge.
The north edge has no pin. Pins on the east and west edges are on M4,
pins on the south edge on M5.

The keep-out is a square of 25 x 25 um at the north-east corner of the
core. It holds no cell and no shape on M1 to M7, and the block's M8 and M9
straps pass over it. The LEF carries it as an obstruction on each of M1 to
M7, so the chip's router keeps out of it as well. The east pins stay at
least 2 um below it.

=========================== ==================================
Figure                      Frozen and ECO databases
=========================== ==================================
Die (um)                    291.168 x 194.400
Core (um)                   286.848 x 190.080 at (2.16, 2.16)
Keep-out, from die origin   (264.008, 167.240) to
(um)                        (289.008, 192.240)
=========================== ==================================

The ECO keeps the die, core, keep-out, pins and macros of the frozen
database (``make eco-changes`` compares the outline, pins and macros).

Power
-----

The grid has rails on M1 and M2, straps on M5, and a top mesh on M8
(horizontal) and M9 (vertical). The mesh straps are 1.6 um wide at a
pitch of 5.4 um for each rail, with the ``VDD`` and ``VSS`` straps 2.7 um
apart, and they are the block's supply pins. The chip connects its own
grid to the M9 straps.

Sign-off computes the static drop with the feed points below, which lie on
the M9 straps under 16 um bumps. Each rail's bumps are 50 um apart, with
the ``VSS`` columns 25 um from the ``VDD`` ones. The coordinates are from the die origin. They
are printed from the final DEF by ``scripts/feed_points.py`` and stand as
the ``[power]`` sources in ``signoff/nitre_ldpc.level.toml`` (68 on
``VDD`` at x = 18.36 to 282.96 um, 60 on ``VSS`` at x = 42.66 to
253.26 um, each at y = 25, 75, 125 and 175 um). ``make feed-points`` fails
when they no longer lie on the grid.

For IR analysis the SRAMs draw 38 mW at 1.0 GHz (6 mW for each 256x256,
4 mW for each 256x128 and 3 mW for each other macro). The static drop
inside the block must stay within 3% of the supply on each rail, a share
that the chip's own grid must leave free. The static drop of each
database, an estimate (see Estimates), is in the README's table of
targets.

Test
----

Scan is full in both domains, with nine chains. The chains are stitched
by location after placement, so the RTL ties ``scan_out`` low and only the
netlist of each database shows the chains. Reset synchronizer flip-flops
are outside the chains, and no chain ends on the first stage of a
synchronizer.

===== ================ ================= ======= ==========
Chain Scan in          Scan out          Clock   Flip-flops
===== ================ ================= ======= ==========
0     ``scan_in[0]``   ``scan_out[0]``   dec_clk 1,729
1     ``scan_in[1]``   ``scan_out[1]``   dec_clk 1,729
2     ``scan_in[2]``   ``scan_out[2]``   dec_clk 1,730
3     ``scan_in[3]``   ``scan_out[3]``   dec_clk 1,729
4     ``scan_in[4]``   ``scan_out[4]``   dec_clk 1,729
5     ``scan_in[5]``   ``scan_out[5]``   dec_clk 1,730
6     ``scan_in[6]``   ``scan_out[6]``   dec_clk 1,729
7     ``scan_in[7]``   ``scan_out[7]``   dec_clk 1,730
8     ``scan_in[8]``   ``scan_out[8]``   fab_clk 977
===== ================ ================= ======= ==========

The lengths are printed by ``make check-final`` for the frozen database
and by ``make eco-checks`` for the ECO, which keeps every flip-flop and
every chain. They come from the scan-chain list of the database, which
names every chain's first and last flip-flop, and the netlist gives the
order in between.

To shift, ``scan_en`` is held high and both clocks run at 10 ns. The
tester drives the scan inputs and strobes the scan outputs 4 ns after the
rising edge, which leaves 6 ns for the first and last hop of each chain at
the south edge. The resets are held high while shifting, because the scan
multiplexers bypass the synchronous resets. The scan flip-flops of the kit
have an inverted output only, so every stage of a chain inverts, and the
pattern tools must take the cell order from the netlist. Clock gates are
open while ``scan_en`` is high. The shift of all nine chains is simulated
on the final netlist of each database (``make scan-shift`` for the frozen
database, ``make eco-checks`` for the ECO, ``make level-checks-1200`` for
the grade and ``make norm-checks`` for its ECO), and it passes on all
four.

Views
-----

Each database is handed off as the set below, written by ``make views``
from its final database. The files of the frozen database and of the ECO
must not be mixed.

=============== =========================== ==============================================
View            File                        Content
=============== =========================== ==============================================
Layout          ``nitre_ldpc.gds``          full layout, cells and SRAMs merged
Netlist         ``nitre_ldpc.v``            flat netlist with the scan chains, without
                                            taps and fill
Parasitics      ``nitre_ldpc.spef``         extracted from the database's own route, one
                                            file for every corner
Constraints     ``nitre_ldpc_func_SS.sdc``  one file for each mode and corner
                and the same for ``TT``,    (``func`` and ``shift`` at ``SS``, ``TT``
                ``FF`` and mode ``shift``   and ``FF``), self-contained
Abstract        ``nitre_ldpc.lef``          outline, signal and supply pins, obstructions
                                            on M1 to M7
Timing models   ``nitre_ldpc_SS.lib``,      the block as one cell, one file for each
                ``nitre_ldpc_TT.lib``,      corner
                ``nitre_ldpc_FF.lib``
Change report   ``change_report.txt``       ECO only, what the ECO changed against the
                                            frozen layout
=============== =========================== ==============================================

====== ============= ================= ============
Corner Conditions    Cells             SRAMs
====== ============= ================= ============
SS     0.63 V, 100 C kit Liberty at SS typical view
TT     0.70 V, 25 C  kit Liberty at TT typical view
FF     0.77 V, 0 C   kit Liberty at FF typical view
====== ============= ================= ============

The constraints of each mode are the project's own, written out in full
by OpenSTA from the routed netlist and its parasitics, so they need no
helper script. Each port budget appears as an input or output delay with
a ``-reference_pin`` on one register clock pin of its clock: the register
that sign-off's helper takes as nearest the clock's mean arrival. That
arrival differs by corner, and so does the register, so each corner has
its own file, written in a session with that corner alone loaded. Load
the file of the corner being timed. Times are in ps and capacitance in
fF. The driving cell names no library. ``make views-sdc-check`` loads
each file without any helper and compares the worst setup and hold slack
of every port, at SS, TT and FF in both modes, with a session that reads
the project's constraints; it fails on a difference above 1 ps. On the
frozen and the ECO databases the two agree to 0.00 ps in all six cases.

The timing models are written one corner to a session, from that
corner's ``func`` constraints without their driving cells. A driving cell would
be counted into every arc of the model, the clock port's included, and
the chip times its own drivers. ``scan_en`` is left free in the model,
so that the one model of each corner holds the checks of the scan ports as
well as the functional arcs. The arcs include the block's derates (5% on
cells and wires, 10% on the SRAMs' own delays), so the chip's derates
should not be applied to this cell again. Exceptions within the block
that name an end point are not carried into the models, which affects
only paths that stay inside it.

=========================================== ====================== ======================
Figure                                      Frozen                 ECO
=========================================== ====================== ======================
Worst port slack, setup at SS, ``func``     +174.8 ps              +151.1 ps
                                            (``scan_in[6]``)       (``scan_out[7]``)
Worst port slack, hold at FF, ``func``      +23.2 ps               +10.6 ps
                                            (``m_axis_tready``)    (``s_axis_tdata[26]``)
Largest port slack difference, hand-off     0.00 ps                0.00 ps
against the project's constraints, every
mode and corner
=========================================== ====================== ======================

These figures come from ``make views-sdc-check``, which keeps the slack of
every port of both sessions under the database's build folder
(``sdc_check``). Clock ports and ``scan_en``, which mode ``func`` holds
at 0, are left out of the worst figures.

Estimates
---------

The SRAMs have one typical Liberty view, which is used at SS, TT and FF
alike, with the derate on their own delays widened to 10%. Every figure
that passes through an SRAM at SS or FF is therefore an estimate:

- the block's setup slack at SS and hold slack at FF on paths into and
  out of the SRAMs, and any minimum period in the timing models,
- the SRAM power used for the static drop, and with it the drop itself.

No path from an input port or to an output port passes an SRAM pin, so
the port arcs of the timing models do not rest on the SRAM view. This was
checked with OpenSTA on each of the four databases at SS, with the
constraints from which its timing models are written (``scan_en`` free),
for setup and hold and with unconstrained paths included. No make target
runs this check.

Kit-update ECO
--------------

The ECO takes the frozen routed database to the updated kit. Every banned
cell (the full adder, the majority cells, the AOI and OAI cells with
three input groups and every xp33 size) is replaced in place, and the
changed nets are routed again. The wires are extracted with the raised
capacitance of the update (12% more per unit length on M1 to M3 and 6% on
M4 to M7, resistance unchanged), so the ECO's SPEF, timing models and
port slacks are its own. To stay inside the utilization target, the ECO
also removes hold buffers and setup repair buffers of the frozen flow
where the timing on the raised RC no longer needs them, so hold margins
are smaller than in the frozen database. The worst port hold slack at FF
falls from +23.2 ps to +10.6 ps (see Views), and the worst hold slack
into the SRAMs at FF from +21.0 ps to +11.5 ps (the SRAM clock reports of
``make clock-report`` and ``make eco-clock-report``). The worst hold
slack of each database over all paths is in the README's table of
targets. Pins, outline and macros are those of the frozen database, so
the two LEFs have the same size and pins. :doc:`eco` gives the
replacements, and the change report that goes out with the ECO's views
gives what the ECO changed.

Regenerating the views
----------------------

``make views`` writes both sets under the build folder, in
``views/frozen`` and ``views/eco`` there. ``make views-check`` runs the
checks of the abstract, the timing models and the constraints, with a
test of each on a damaged input. ``make views-copy-frozen`` and ``make views-copy-eco`` copy
the LEF and the Liberty of a database into the repository's ``views/frozen``
and ``views/eco`` folders, where they are committed. Each sign-off
configuration has ``[[rebuilt]]`` entries that hold the committed files to
the ones just built, and ``make signoff`` builds the views before it runs
sign-off.

1,200 MHz grade
---------------

The 1,200 MHz grade (``nitre_ldpc_1200``) is a third database, built from
the frozen RTL on the updated kit from synthesis on. It is not an ECO of
the 1.0 databases, and its files must not be mixed with theirs.

Clocks and constraints
~~~~~~~~~~~~~~~~~~~~~~

``dec_clk`` runs at 0.833 ns in ``func``; ``fab_clk`` stays at 1.25 ns.
Every crossing and reset release is bounded to at most 0.8 ns (666 ps on
paths launched by ``dec_clk``). The modes, the port budgets, the driving
cell and the output load are those of the 1.0 level (see Ports). The
grade's constraints are the project's ``constraints/func.sdc`` and
``shift.sdc`` with ``DEC_PERIOD_PS`` = 833, ``FAB_PERIOD_PS`` = 1250 and
``CROSSING_LIMIT_PS`` = 800; its hand-off SDC files have the numbers
written in.

Outline and pins
~~~~~~~~~~~~~~~~

=========================== ==================================
Figure                      1,200 MHz grade
=========================== ==================================
Die (um)                    289.440 x 194.400 (56,267 um2)
Core (um)                   285.120 x 190.080 at (2.16, 2.16)
Keep-out, from die origin   (262.280, 167.240) to
(um)                        (287.280, 192.240)
SRAM power for IR analysis  45.6 mW (1.2 times the 1.0 figures)
=========================== ==================================

The die is 1.728 um narrower than the 1.0 databases' (291.168 um), and
the height is the same. The pins keep the 1.0 sides and layers (west
``s_axis_*`` on M4, east ``m_axis_*`` and ``sr_*`` on M4 below the
keep-out, south clocks, resets and scan on M5), but their positions come
from the pin placement on the grade's own placement. The committed LEFs
of the frozen database and of the grade compare as follows:

- The west pins keep the 1.0 order and spacing, 49.248 um higher.
- The east pins lie within 15.744 um of their 1.0 positions, in another
  order.
- On the south edge the clock pins lie within 1 um of their 1.0
  positions. ``scan_in[1]`` and ``scan_in[2]`` sit at the west end with
  ``scan_in[0]`` (at the east end in 1.0), the two resets move from about
  x = 55 um to about x = 116 um, ``scan_en`` moves 6.3 um west, and the
  ``scan_out`` pins come in another order.

Every position must be taken from the grade's LEF. The SRAMs keep the 1.0
columns and orientations.

Views
~~~~~

``make views-1200`` writes the same set as for 1.0 (GDS, netlist, SPEF,
an SDC for each mode and corner, LEF, and Liberty at SS, TT and FF, each
corner in a session of its own) under ``build/grade/views/grade``. The
LEF and Liberty are committed under ``views/grade``.

=========================================== ======================
Figure                                      1,200 MHz grade
=========================================== ======================
Worst port slack, setup at SS, ``func``     +83.6 ps (``scan_in[0]``)
Worst port slack, hold at FF, ``func``      +15.0 ps (``s_axis_tdata[0]``)
Largest port slack difference, hand-off     0.00 ps
against the project's constraints, every
mode and corner
=========================================== ======================

These figures come from ``make views-sdc-check-1200``. Clock ports and
``scan_en`` are left out of the worst figures, as for 1.0.

For the integrator, the grade differs from the 1.0 databases in these
ways:

- It is built on the updated kit throughout: no banned cell is mapped, and
  its SPEF is extracted with the raised capacitance. There is no ECO and
  no change report.
- Its timing models are characterized with its own constraints, at the
  0.833 ns ``dec_clk``; a chip that runs it at 1.0 GHz takes the 1.0 views.
- It has its own outline (above), grid on that outline, and feed points.
- Its cells are LVT and RVT only (no SLVT); the SRAMs' clock buffers are
  sized to bring each SRAM clock pin within the register arrivals.
- Its nine scan chains have the 1.0 lengths (see Test) but other members
  and order, which its netlist and ``build/grade/flow/scan_chains.txt``
  give.

As for the 1.0 databases, the SRAMs have a typical view only: every
SRAM path slack and the static drop of the grade are estimates (see
Estimates).

Feed points
~~~~~~~~~~~

The grade's bumps follow the 1.0 grid (16 um bumps, each rail's 50 um
apart, VSS columns 25 um right of VDD, rows from y = 25 um) with one
change: the VDD bump at x = 275, y = 175 um would stand above the
process-monitor keep-out, so it moves down half a pitch, to y = 150 um,
25 um from its neighbours. Its three feed points on the M9 straps are at
x = 272.16, 277.56 and 282.96 um, y = 150 um. The full lists are in
``signoff/nitre_ldpc_1200.level.toml``, and ``make feed-points-1200`` holds them to
the grade's grid and fails on any point over the keep-out. The static drop
of the grade with these feed points is in the README's table of targets.
When the bump was moved on an earlier route of the grade, the drop did
not change, because the worst points of both rails lie far from the
north-east corner (``runs/grade_release.rst``). The 1.0 databases keep
their feed points, in which the bump at x = 275, y = 175 um stands above
the keep-out, and the package design must confirm that bump for them.

Normalization ECO on the grade
------------------------------

``nitre_ldpc_1200-eco`` is the 1,200 MHz grade with a normalization code for
each read level (registers ``0x120`` to ``0x122``, see the interface),
patched into the grade's routed database. It replaces the grade where a
controller sets the codes; with every code at 0 it decodes exactly as the
grade does.

What is the same as the grade:

- pins (names, layers, shapes and positions), outline, core, rows, the
  keep-out and the nine SRAMs with their places and orientations;
- the power grid and the feed points (``signoff/nitre_ldpc_1200.level.toml``);
- the clocks, modes and constraints, and the hand-off SDC's port budgets;
- the scan ports and the scan protocol; the chains keep their ports and
  order, with the ECO's new registers inserted where the chain lists in
  ``build/grade-eco/scan_chains.txt`` say, which makes chains 0, 1 and 4
  1,740, 1,736 and 1,739 flip-flops long (``make norm-checks``).

What differs:

- the three registers at ``0x120`` to ``0x122`` and the normalization codes
  in each slot's copy;
- the netlist, the placement near the min trackers and the message
  registers, and the wires of the nets that the patch touched, so the
  ECO's SPEF and timing models are its own and must not be mixed with the
  grade's;
- its Liberty at SS, TT and FF, characterized from its own database with
  the grade's constraints (``views/grade-eco``);
- its cell mix: 1,696 of its 82,450 cells (2.1%) are SLVT, where the
  grade has none (``make norm-checks``).

``make norm-views`` writes the same set of views as for the other databases
under ``build/grade-eco/views/grade-eco``; ``make norm-views-copy`` copies
its LEF and Liberty into ``views/grade-eco``, and the configuration holds
them to the ones just built. ``make norm-lef-pins`` compares its LEF with the
grade's: the same size and the same 178 pins, shape for shape.

=========================================== ======================
Figure                                      Normalization ECO
=========================================== ======================
Worst port slack, setup at SS, ``func``     +124.0 ps (``scan_in[1]``)
Worst port slack, hold at FF, ``func``      +17.3 ps (``s_axis_tdata[0]``)
Largest port slack difference, hand-off     0.00 ps
against the project's constraints, every
mode and corner
=========================================== ======================

These figures come from ``make norm-views-sdc-check``, and the grade's
own are in its Views table above. Clock ports and ``scan_en`` are left
out of the worst figures.
