Grid and outline for the kit-update ECO
=======================================

Route 10 signed off with a static drop of 2.95 % on VDD against the 3 % limit, and at 52.0 %
utilization inside an outline that the ECO must keep. The ECO replaces 37,500 banned cells by
wider ones and raises wire capacitance, so both figures rise on the ECO database. The ECO trial
on route 10 (see "ECO trial") read 3.003 % on VDD before any repair, and the replacement table
of the ECO's documentation adds 783.5 um2 of cells, 1.46 points of utilization.

Cause of the drop
-----------------

The drop of route 10 was split by its parts: the sign-off command's own drop script was rerun
on the route 10 database with the resistance of one part of the grid set to zero at a time
(0.1 milliohm a square or a cut). The worst point lies in the lane array at the west edge of the
layer-buffer column, 11 um from a VDD bump.

========================================= ================= ====================
Part with no resistance                   Worst VDD drop    Share of the 20.6 mV
========================================= ================= ====================
None (route 10)                           20.6 mV, 2.95 %   none
M1 and M2 rails, V1                       14.1 mV, 2.02 %   6.5 mV
M5 core straps                            15.1 mV, 2.16 %   5.5 mV
Stacks M2 to M5 and M5 to M8 (V2 to V7)   12.8 mV, 1.83 %   7.8 mV
M8/M9 mesh and V8                         10.9 mV, 1.55 %   9.7 mV
========================================= ================= ====================

The M8/M9 mesh carries the largest part. At a 10.8 um pitch for each net, a 16 um bump lies
over one or two straps of its net, and the mesh meets each M5 strap at one stack in 10.8 um.

Fix
---

Commit ce5247f halves the mesh pitch to 5.4 um. Each bump then lies over three straps, and the
M5-to-M8 stacks double. M8 and M9 carry no signals, so the cost in signal tracks is only the
added stacks through M6 and M7. The feed points are now printed from the final DEF by
``scripts/feed_points.py`` (16 um bumps, 50 um apart on each rail, VSS columns 25 um from the
VDD ones), which gives exactly the 64 points of route 10 on its DEF, and ``make feed-points``
fails when the sign-off configuration's points no longer match the grid.

Three variants were taken to GDS at the new outline and compared by the same drop script with
route 10's instance power (about 92 % of the instances kept their names, so the figures are
low by a few percent), and by global-route resources:

=================================== ============ ============== ===========================
Variant                             Feed points  Drop VDD       Global-route resource
=================================== ============ ============== ===========================
Outline only, mesh at 10.8 um       64           2.62 %         6,752,459 (base)
Mesh at 5.4 um                      128          1.35 %         6,731,691 (-0.3 %)
Mesh and M5 straps at 5.4 um        128          0.77 %         6,594,836 (-2.3 %)
=================================== ============ ============== ===========================

The mesh alone leaves far more than the 0.4 points of room that the ECO needs, at 0.3 % of the
tracks, so the M5 straps stay at 10.8 um. ``signoff run --only power,ir`` on the mesh variant
read 1.49 % on VDD and 1.38 % on VSS.

Outline
-------

The core is now sized for 51.75 % (``layout_utilization``), and its height is rounded to the
nearest row pair rather than up, since rounding up gave an outline of 288.1 x 196.6 um that the
floorplan check rejected as not 3:2. The routed design reads 51.7 % by the specification's
measure, inside the target's precision and 0.18 points above its lower edge. The die is
290.736 x 194.400 um, 56,519 um2 against the locked ceiling of 56,800 um2. A width one step
narrower would read 51.8 %, and one step wider about 51.5 %, too close to the edge for the
spread of routed cell area between layouts (up to 130 um2 in the variants above).

The ECO adds more than the target's precision allows at any outline within the ceiling: the
replacements alone take 51.7 % to about 53.1 %, and the lowest outline that the ceiling allows
(51.4 % for this design) would end near 52.9 %. The ECO's records give its measured figure.

Results
-------

``signoff run --only placement,macros,grid,routing,power,ir,slack,electrical,clocks`` on the
layout of commit ce5247f (build ``make gds``, four threads):

================================= ================= ===================
Figure                            Route 10          Commit ce5247f
================================= ================= ===================
Die (um)                          289.440 x 194.400 290.736 x 194.400
Utilization, plan's measure       52.0 %            51.7 %
Placed cells (sign-off)           83,075            82,319
Worst setup SS (ps)               +50.3             +105
Worst hold FF (ps)                +13.9             +14
Static drop VDD / VSS             2.95 % / 2.36 %   1.68 % / 1.34 %
Power (mW, TT, workload)          91.7              91.3
Global-route overflow             5 tracks          3 tracks
================================= ================= ===================

.. code-block:: text

   PASS  power        4 of 4 items passed, 1065 s
   PASS  slack        42 of 42 items passed, 1157 s
   PASS  ir           2 of 2 items passed, 1555 s
   PASS  routing      6 of 6 items passed, 2346 s
   drop/VDD: 1.6777 % (at most 3), 11.7 mV at _075467_ (161.433, 34.83)
   drop/VSS: 1.3447 % (at most 3), 9.41 mV at sram_clkbuf_1 (31.374, 191.7)

The drop and the SRAM paths rest on typical-only SRAM views and power figures, so they are
estimates. DRC, LVS and the function checks were not part of this run; the whole sign-off of
the frozen database is recorded in the README's table.
