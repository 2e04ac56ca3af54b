First route
===========

The RTL of commit 47602a8 (32 lanes) was taken from synthesis through the clock tree, global
and detailed routing, fill and GDS, and the sign-off ran on the result. From the clock tree on
the flow times both corners (SS and FF with 5 % derates), repairs hold with a margin of 20 ps
and leaves ``scan_en`` free, so that the shift paths are repaired as well. The SRAM clock pins
are taken off the root before the tree and hung on the nearest register leaf after it.

Routing
-------

Nine trials reached detailed routing. Each row gives the router markers left at the end.

===== ========================================================== ======= ==========
Trial Change                                                     Markers Stage time
===== ========================================================== ======= ==========
1     stacked SRAMs flush                                        6       115 s
2     stacked SRAMs one M4 track apart                           5       263 s
3     two tracks apart                                           8       188 s
4     a quarter of each layer held back in global routing        0       24 s
5     port buffers and a 15 % slew and load margin at repair     4       263 s
6     a further route call where markers remain                  0       486 s
7     repair on extracted wires after the route, hold margin 20 ps 0       about 9 min
8     SRAM clock buffers, hold margin 5 ps after the route       stopped
9     grid stacks of seven rows, signals on M2 to M7             0       34 s
===== ========================================================== ======= ==========

The first trial left spacing markers at every joint between stacked SRAMs:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:_015100_ inst:u_decoder.u_core.u_layer_buf0.u_ram
           bbox = (165.8880, 48.9600) - (165.9240, 49.0080) on Layer M4

The SRAM LEFs block M4 over the whole macro, which the rules take as wide metal with 72 nm of
spacing, while the lowest pin of the upper macro lies 48 nm above its edge. With one track
between the macros the two obstructions themselves were 48 nm apart. Two tracks (96 nm) cleared
every joint, and the floorplan check now takes a macro stacked at that distance as flush.

The remaining markers of trial 3 lay at the mouth of the channel between the APP banks, where
the rotates meet the APP pins, while the die as a whole used 12 % of its tracks. Holding back a
quarter of each layer in global routing, as the kit's own flow does, spread the routes and
closed the detailed route. The first partial sign-off of trial 2 failed ``electrical`` on 30
ports without a buffer and on two repair buffers over the slew and load limits after routing,
so trial 5 buffered the ports and kept a margin of 15 % at the repair after global routing. That
route left four markers, which a second call of the router from the wires at hand closed.

Trial 7 added a repair of slew, load, setup and hold on extracted wires after the route. With
the hold margin of 20 ps of the earlier steps it put in 2,974 hold buffers, although sign-off
had read 16.6 ps of hold on trial 6, so the repair after the route keeps 5 ps. Trial 8 was
stopped in favour of trial 9 once the full sign-off of trial 6 had shown the deck's markers.

Sign-off
--------

The full sign-off ran on trial 6 and on trial 9. Timing is sign-off's own, on its extraction
and the built tree, in both modes at every corner. TNS is zero in every mode and corner of
both runs.

======================================= ====================== ======================
Figure                                  Trial 6                Trial 9
======================================= ====================== ======================
Verdict                                 FAIL (drc, clocks,     PASS
                                        electrical)
Setup ``dec_clk`` / ``fab_clk``, SS     +103.2 / +132.9 ps     +108.4 / +240.3 ps
Worst setup, FF                         +374.1 ps              +394.3 ps
Crossings and resets (set_max_delay)    +335.4 ps              +354.8 ps
Hold, FF (worst of both modes)          +16.6 ps               +15.0 ps
Hold, SS                                +38.4 ps               +41.1 ps
Clock slew at registers, TT             103.8 ps (limit 60)    25.7 ps
Clock skew / latency (sign-off)         67.6 / 310.1 ps        23.6 / 330.3 ps
Port registers from the mean            7.9 ps                 9.1 ps
Slew over the limit after routing       2 pins                 none
Deck markers (120 of 600 windows)       314                    0
Router markers                          0                      0
Static IR drop                          2.28 %                 2.51 %
Power (workload)                        91.4 mW                91.3 mW
Cells (without taps and fill)           81,779                 82,455
Cell area without taps (um2)            10,982                 11,018
Hold buffers                            10,166                 10,398
SLVT share of cells                     4.2 %                  3.2 %
Utilization, plan's measure             50.3 %                 50.3 %
Utilization over the whole core         49.7 %                 49.8 %
======================================= ====================== ======================

The verdict lines of trial 9:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1362 s
   PASS  slack        42 of 42 items passed, 1366 s
   PASS  clocks       16 of 16 items passed, 2026 s
   PASS  drc          3 of 3 items passed, 2379 s
   SIGNOFF PASS nitre_ldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The deck ran on 120 of the die's 600 windows, so the other windows are not checked, and the
paths through the SRAMs rest on their typical-only views, so their timing and the drop are
estimates. The project's own checks passed on trial 9 (scan shift of all nine chains, four-state
reset, clock report at SS and FF) except the utilization target below. The scan shift was seen
to fail on a copy of the netlist whose first two chains trade their first scan inputs, and the
clock report on the placed design, which has no tree.

The clock report of trial 9, with the SRAM clock pins and the 5 % derates included:

======== ====== ===================== ========
Clock    Corner Insertion (ps)        Skew (ps)
======== ====== ===================== ========
dec_clk  SS     293.5 to 395.2        101.7
fab_clk  SS     264.2 to 319.2        55.0
dec_clk  FF     162.3 to 213.9        51.6
fab_clk  FF     147.0 to 186.5        39.5
======== ====== ===================== ========

The flow from floorplan to GDS took 2.5 minutes on six threads for trial 9 (route 34 s) and
the sign-off 45 minutes on eight.

Outline
-------

The routed design fills 50.3 % of the core less the keep-out, against the 52 % of the plan, so
the first-cut outline is 1.7 points too large. The cells with taps and the macros of trial 9
(27,811.2 um2) reach 52.0 % in a core of 284.688 x 190.080 um (88 rows of the 2.16 um height
step), in a die of 289.008 x 194.400 um. Its aspect ratio of 1.49 lies within the 3 % that the
floorplan check allows for 3:2. Cores of 87 and 89 steps at 3:2 would give 52.7 % and 50.3 %
(the present 290.736 x 192.240 um).

.. image:: route_9323f1e.png
