Kit update
==========

The updated kit is built from the installed one by ``eco/kit_update.py`` into
``build/kit``. It bans 168 cells over the three thresholds (42 kinds): the full adder
``FAx1``, the majority cells ``MAJIxp5``, ``MAJx2`` and ``MAJx3``, every inverting
and-or or or-and cell with three input groups by the digits of its name (``AOI211`` to
``AOI333``, ``OAI211`` to ``OAI333``, ``A2O1A1I`` and ``O2A1O1I``), and every ``xp33`` size.
The non-inverting ``AO`` and ``OA`` cells and ``A2O1A1O1I``, which has four groups, stay
allowed. Capacitance per unit length rises 12 % on M1 to M3 and 6 % on M4 to M7 in the
layer values of the placement RC and in every pattern table of a scaled copy of
``rcx_patterns.rules``, with resistance unchanged. The layer-free estimates of the
placement RC rise 8 % for signals (the mean over M2 to M7) and 6 % for clocks (M4 to M7).

Two timings were made on the RTL of commit 6fbc20f. The first times the placement of the
first-placement record with the updated RC and no other change. The second is a trial
through the whole flow with the ban in synthesis and repair and the updated RC
throughout, so that the pipelining can be chosen with the update in view. The trial's
outline was sized from its own synthesis (293.760 x 194.400 um core), where the ECO will
keep the frozen one.

============================== =========== ============== =============
Figure                         Base        Updated RC     Trial
============================== =========== ============== =============
WNS ``dec_clk``                +113.4 ps   +96.8 ps       +54.4 ps
WNS ``fab_clk``                +255.0 ps   +213.1 ps      +305.2 ps
TNS                            0 / 0       0 / 0          0 / 0
Synthesized cells              66,912      66,912         73,232
Placed cells                   71,883      71,883         78,034
Standard-cell area (um2)       10,223      10,223         10,863
Banned instances               37,741      37,741         0
============================== =========== ============== =============

Slack by unit of the endpoint on ``dec_clk`` (ps):

=========================== ====== =========== ======
Unit                        Base   Updated RC  Trial
=========================== ====== =========== ======
``u_core.u_lanes``          113.4  96.8        54.4
``u_core.u_syndrome``       152.8  136.4       63.0
``u_core.u_check_state``    136.1  123.0       139.8
``u_finish.u_counter``      132.7  127.7       148.9
``u_core.u_sequencer``      144.9  123.5       163.1
``u_core.u_write_path``     145.0  138.6       195.1
``u_parser``                151.8  140.1       229.3
=========================== ====== =========== ======

The updated RC alone takes 5 to 21 ps from the worst slack of every unit on ``dec_clk``. The longest
loss on ``fab_clk`` (42 ps) is the synchronized reset ``u_fab_reset_sync.stage2`` into
``u_fabric.u_input.discard``, whose net spans the die. With the ban as well, the two
paths that lengthen most are the select of the old check message from the layer
sequencer into every lane (``u_core.u_sequencer.old_position[5]`` to
``u_core.u_lanes.g_lane[19].u_lane.r_old[2]``, 54.4 ps) and the change vector of the
write path into the syndrome parities (``u_core.u_write_path.previous[25]`` to
``u_core.u_syndrome.parity[1][54]``, 63.0 ps). Both still meet timing at placement.

Note that over half of the placed cells of the base design (37,741 of 71,883) are banned:
11,192 OAI22xp33, 5,414 INVxp33, 4,306 NOR2xp33, 2,527 AOI22xp33, 2,253 NAND2xp33, 1,829
FAx1 and 1,573 AOI221xp5 lead. Replacing them is the bulk of the ECO and lies outside its
15 % limit on other changes. Neither run has a clock tree, hold repair or routing, so the
figures are placement estimates.