ECO area recovery
=================

The ECO database of 3b2e534 passed sign-off but read 53.05 % utilization by the
specification's measure, over the 52.5 % bound of the 52 % target: the replacements add
786.7 um2 and downsizing with 150 ps of setup slack took back only 45 um2. The frozen
database cannot start lower than 51.5 % inside the locked die-area ceiling, so the ECO had to
take back about 300 um2 of frozen cells.

Where the area is
-----------------

The ECO netlist of 3b2e534 was read by master (standard cells without fill): 13,873
``SDFHx1`` (5,057 um2), the replacement cells, and 10,998 ``HB`` cells (715 um2), of which
9,870 are hold buffers (``hold*``) and 1,004 setup repair buffers of the frozen flow
(``rebuffer*``), beside about 2,000 ``BUF`` setup repair buffers. The frozen flow repairs hold
to 20 ps on placement estimates (``hold_margin`` in ``flow/settings.tcl``), and after routing
its worst hold is +14.5 ps at FF. The layout program, timing that database alone at FF on its
extracted wires, found 6,405 ``HB1xp67`` whose removal would leave more than 10 ps of hold on
every path through them, 428 um2 in all, counting each buffer alone. Downsizing reaches little
because the cells left with large slack are already at their smallest allowed size, and the
replacement table is already the least-area allowed form of each banned cell.

Runs
----

Each row is one ``make eco`` on the frozen database rebuilt from ce5247f, 4 threads, with the
layout program's own timing on wires extracted with the raised rules (setup at SS, hold at FF,
both modes). Utilization is the specification's measure, changes are those beyond the
replacements.

=== ============================================ ======= ======= ======= ==========================
Run Change                                       Util.   Setup   Hold    Result
=== ============================================ ======= ======= ======= ==========================
A   hold buffers removed in the repair stage,    52.74 % +34.2   +6.6    estimates on global
    15 ps left on global-route estimates                                 routes were 8 ps off
B   removal moved after routing, on extracted    52.52 % +37.1   +5.9    not enough area
    wires, 10 ps left, two rounds
C   B with downsizing from 60 ps of setup slack  52.50 % +10.7   +5.3    11 um2 more for 25 ps of
                                                                         setup; dropped
D   B with setup repair buffers removed at       52.43 % +10.7   +5.4    commit 8ae7707; sign-off
    100 ps of setup slack, fanout 4                                      hold +1.5 ps (below)
E   D with 6 ps more kept on paths into SRAMs    52.45 % +13.4   +5.5    repair after removal sized
                                                                         up a driver into an SRAM
F   E with setup buffers only on nets of 20 um   52.51 % +37.1   +11.2   not enough area
    or less, routed repair to 9 ps of hold
G   F at 60 ps of setup slack and 30 um          52.48 % +37.1   +11.1   9 um2 inside the bound
H   G with hold buffers down to 8 ps left        52.40 % +37.1   +9.2    commit adb21e3, kept
=== ============================================ ======= ======= ======= ==========================

Run A removed 2,786 hold buffers (164.8 um2) on global-route estimates, and after routing the
layout program read hold at +6.6 ps on a scan path whose estimate had left 15 ps, so the
removal moved to the route stage, on extracted wires. In run B the first round removed 4,792
hold buffers (282.8 um2) and the second 27.

Sign-off of run D (``signoff run signoff/nitre_ldpc-eco.toml``, full, in the working copy)
passed every check but ``rebuilt`` (the views were not yet committed) and ``record`` (the
figures had moved): setup +32.9 ps at SS, hold +1.49 ps at FF, drop 1.77 %, 92.9 mW. The worst
hold paths all ended at SRAM data pins (layer buffer 0 +1.5 ps, read bins 0 +3.9 ps, APP bank 0
+4.1 ps), where the layout program had read +5.4 ps; on flip-flops the two differed by about
1.5 ps. Runs E to H therefore keep 6 ps more on paths into SRAM pins.

In run E the setup buffers that were removed left some drivers with long wires: setup fell to
-86.9 ps before the routed repair, and the cells that the repair sized up (an ``OAI21x1`` at
SLVT driving 20.8 fF into the check-node state RAM) took hold there to +5.5 ps. Runs F to H
take a setup buffer only where its output net spans at most 20 um, then 30 um, and end with a
routed repair that keeps 9 ps of hold.

Run H
-----

``make eco`` at adb21e3: round 1 removed 5,370 of 6,188 candidate hold buffers (315.6 um2) and
567 setup buffers (33.9 um2), round 2 another 31 hold buffers; the routed repair then added 2
hold buffers. The change report counts 86,529 standard cells (11,408.3 um2 without taps,
against 11,022.0 um2 frozen) and 10.39 % of the frozen cells changed beyond the replacements
(16 added, 5,959 removed, 2,576 resized). ``make eco-checks``
and ``make eco-checks-test`` pass.

.. code-block:: text

   repair: 5370 of 6188 spare hold buffers removed for 315.6 um2
   repair: 567 of 612 spare setup buffers removed for 33.9 um2
   utilization 52.40 % (cells and taps 11639.0 um2, macros 16558.5 um2, core less keep-out 53817.0 um2), 56.4 um2 below the 52.5 % limit
   changes beyond replacements: 8551 of 82319 (10.39 %, limit 15 %): added 16, removed 5959, resized 2576, moved 0

``signoff run signoff/nitre_ldpc-eco.toml --only slack,electrical,clocks`` on it, in the
working copy: setup +60.0 ps at SS, hold +7.4 ps at FF (``app_wdata[475]`` and the sign RAM),
slew, load and clock checks pass. The full sign-off of this database is the release run
(``release_1_0.rst``).
