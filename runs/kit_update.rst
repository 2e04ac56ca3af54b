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
WNS ``dec_clk``                +55.3 ps    +48.2 ps       +54.4 ps
WNS ``fab_clk``                +297.3 ps   +293.9 ps      +305.2 ps
TNS                            0 / 0       0 / 0          0 / 0
Synthesized cells              66,912      66,912         73,232
Placed cells                   72,129      72,129         78,034
Standard-cell area (um2)       10,246      10,246         10,863
Banned instances               38,344      38,344         0
============================== =========== ============== =============

Slack by unit of the endpoint on ``dec_clk`` (ps), with names under ``u_decoder``:

=========================== ====== =========== ======
Unit                        Base   Updated RC  Trial
=========================== ====== =========== ======
``u_core.u_write_path``     55.3   48.2        195.1
``u_core.u_lanes``          64.3   53.2        54.4
``u_finish.u_counter``      85.1   77.2        148.9
``u_core.u_sequencer``      86.3   61.9        163.1
``u_finish.u_update``       102.4  97.0        176.0
``u_core.u_check_state``    121.2  94.7        139.8
``u_core.u_syndrome``       256.0  239.8       63.0
=========================== ====== =========== ======

The updated RC alone takes 5 to 27 ps from the worst slack of each unit on ``dec_clk``.
The layer sequencer (24 ps) and the check-node state (27 ps) lose most, because their
nets reach across the lane channel to every lane. In the trial, where synthesis and
repair work without the banned cells, the two units that come out worst are the lane
array, on the select of the old check message
(``u_core.u_sequencer.old_position[5]`` to ``u_core.u_lanes.g_lane[19].u_lane.r_old[2]``,
54.4 ps), and the syndrome, on the change vector of the write path into the row parities
(``u_core.u_write_path.previous[25]`` to ``u_core.u_syndrome.parity[1][54]``, 63.0 ps).
The syndrome is the unit that the ban hurts most, from 256.0 ps in the base to 63.0 ps.
All of these still meet timing at placement. Placements of this block vary by up to
about 60 ps from seed to seed (first-placement record), so only the syndrome's loss
stands out from that noise.

Note that over half of the placed cells of the base design (38,344 of 72,129) are banned:
11,343 OAI22xp33, 5,410 INVxp33, 4,267 NOR2xp33, 2,466 NAND2xp33, 2,335 AOI21xp33, 2,009
AOI22xp33 and 1,831 FAx1 lead. Replacing them is the bulk of the ECO and lies outside its
15 % limit on other changes. Neither run has a clock tree, hold repair or routing, so the
figures are placement estimates.