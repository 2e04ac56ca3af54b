1,200 MHz grade, first pass
===========================

The grade (``nitre_ldpc_1200``) was taken from the frozen RTL to a complete sign-off run on its
own outline, through the frozen database's flow with the grade's settings
(``flow/levels/nitre_ldpc_1200.mk`` and ``.tcl``, ``make gds-1200``). Synthesis maps to LVT on
the updated kit at 833 ps, and placement, repair and extraction take the raised capacitance.
Every build ran with 4 threads and is repeatable: the fresh clones of e40cba6, f257f81 and
80b585f each rebuilt the synthesized netlist, final DEF, netlist and GDS byte for byte equal to
the development build of that commit. The picture is of run 7 (e40cba6); runs 8 and 9 changed
only the port buffers and the repair that followed.

.. image:: grade_e40cba6.png

Runs
----

Timing below is the layout program's own at the end of the flow, on wires extracted with the
updated kit's rules, with both corners loaded and ``scan_en`` free (so the shift paths are timed
at the functional period too). Utilization is by the specification's measure
(``make check-final-1200``). Hold buffers are counted by ``make hold-buffers-1200``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Core (um)
     - Setup (ps)
     - Hold (ps)
     - Hold buffers, scan / SRAM / ports / functional
     - Utilization
     - SRAM clock check
   * - 1
     - first route: outline from the netlist, 1.0's hold margin (20 ps)
     - 287.712 x 192.240
     - +39.8
     - +17.0
     - 6,971 / 2,338 / 78 / 488
     - 51.8%
     - not run
   * - 2
     - chains ordered by clock leaf
     - same
     - +16.7
     - +8.0
     - 1,289 / 2,148 / 78 / 702
     - not run
     - not run
   * - 3
     - hold margin 10 ps (measured)
     - same
     - +47.4
     - +9.8
     - 541 / 1,988 / 13 / 876
     - not run
     - 5 fail at SS
   * - 4
     - SRAM clock feed one buffer up
     - same
     - +46.9
     - +10.6
     - 559 / 1,481 / 10 / 851
     - 51.0%
     - pass
   * - 5
     - outline exactly 3:2
     - 287.280 x 190.080
     - +33.0
     - +10.7
     - 2,635 in all
     - 51.4%
     - not run
   * - 6
     - outline 285.120 um wide
     - 285.120 x 190.080
     - +21.7
     - +11.2
     - 3,131 in all
     - 52.0%
     - 2 fail at FF
   * - 7
     - SRAM buffers on the worse corner (e40cba6)
     - same
     - +12.3
     - +7.7
     - 385 / 1,842 / 11 / 1,033
     - 52.0%
     - pass
   * - 8
     - chains keep their port buffers (f257f81)
     - same
     - +30.0
     - +11.0
     - 390 / 1,744 / 12 / 1,082
     - 52.0%
     - pass
   * - 9
     - port nets held after buffering (80b585f)
     - same
     - +29.4
     - +9.7
     - 574 / 1,392 / 0 / 1,108
     - 52.0%
     - pass

Runs 1, 7, 8 and 9 had a full sign-off run each, one at a time. Run 1, in a copy of the checkout
of that moment, passed 28 checks and failed only ``record``, since the grade had no recorded
figures yet (setup +50.3 ps, hold +16.7 ps, power 111.3 mW, die 57,402 um2). Runs 7 and 8 ran
with ``--record`` in fresh clones and failed ``electrical`` alone, on its port buffer rule:

.. code-block:: text

   e40cba6  fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[2],
            scan_out[3], scan_out[4], scan_out[5], scan_out[8] and 1 more
   f257f81  fail port_buffers: 1 ports meet logic with no buffer or pad between: sr_ready

In run 7 the re-stitching by leaf had joined the scan ports to the chain ends directly and
dropped their buffers with the unloaded stitch buffers. In run 8 the place stage's setup repair
had removed the buffer that global placement put behind ``sr_ready``, and ``buffer_ports`` had
taken the port as buffered. Run 9 holds the nets of the data ports once they are buffered.

Placement
---------

The placed design of run 1 (``make reports-1200``, SS, raised RC, ideal clocks) had +40.9 ps of
setup slack, inside the 42 ps asked of placement, with no SLVT and no lever beyond synthesis
for the period. The synthesized netlist has 71,256 cells (66,084 for release 1.0), all LVT but
for the RTL's 54 clock gates. The placer's repair gives cells with slack back to RVT, so the
placed design is 81% RVT and 19% LVT. The worst placed path of each class:

.. code-block:: text

   class rotate           347.5 failing 0  u_decoder.u_core.u_sequencer.done -> u_app_bank1.u_ram/ce_in
   class write-back        45.4 failing 0  u_write_path.q[72] -> u_write_path.sum[87]
   class free-entry        92.3 failing 0  u_sequencer.entry_map[0][161] -> scan_out[7]
   class layer-loop        52.7 failing 0  u_sequencer.syndrome_column[5] -> u_syndrome.shift[2][2]
   class min-tracker       40.9 failing 0  u_lanes.lane_app[161] -> g_lane[20].u_lane.q_rows[8]
   class popcount          42.9 failing 0  u_finish.u_counter.g_class[6].column_count[0] -> count[13]
   class east-outputs     300.1 failing 0  u_fabric.u_output.u_skid.out_data[43] -> m_axis_tdata[43]
   class fabric-ports     377.6 failing 0  s_axis_tvalid -> u_fabric.u_input.u_skid.skid_valid

On the final outline (run 9) the placed slack is +57.7 ps (write-back adder), with the return
rotate at 73.6 ps, the popcounts at 60.4 ps and the layer loop at 66.2 ps; 24.8% of the placed
cells are LVT and none SLVT.

The paths between macro columns were timed on the placement of run 1: APP read to the lanes 388.6
ps, the forward rotate 152.2 ps, the return into the APP write data 106.4 ps, the layer
buffers 404.2 and 436.9 ps. None binds, so the column order of release 1.0 stays (the
specification's Speed grade section has the table).

Hold and scan
-------------

Release 1.0 repaired hold to a flat 20 ps on placement estimates. Its frozen database holds
9,860 hold buffers by the class of their final loads: 7,200 on scan stitches, 2,104 into SRAM
inputs (1,421 of them on a ``wd_in`` pin directly), 47 from ports and 509 functional. Run 1
repeated that with 9,875.

Ordering each chain by clock leaf after the tree (run 2) put 13,736 of 14,766 stitches under one
leaf, against 5,185 in the placement order, and the scan-stitch buffers fell to 1,289. The
placement estimate was then measured against extraction endpoint by endpoint (``make
hold-error-1200``): at FF, 99% of the 24,126 endpoints under 50 ps of hold erred by at most
+9.3 ps, with a mean of +0.1 ps. Run 3 took 10 ps as the margin. On the route of run 9
(13,845 of 14,766 stitches under one leaf):

.. code-block:: text

   hold error at FF, placement estimate less extraction, endpoints under 50 ps: 25215 endpoints,
     mean +0.2 ps, median -0.1, 90% +1.9, 99% +7.4, largest +55.0, smallest -12.8
     SRAM inputs   1692 endpoints, mean +0.5 ps, 99% +21.9, largest +32.5
     scan inputs   14674 endpoints, mean +0.0 ps, 99% +4.4, largest +55.0
     other         8849 endpoints, mean +0.3 ps, 99% +6.9, largest +18.8

================= =========== ==================
Hold buffers      Release 1.0 Grade, run 9
================= =========== ==================
Scan stitch       7,200       574
SRAM data         2,104       1,392
Ports             47          0
Functional        509         1,108
Total             9,860       3,074
================= =========== ==================

The SRAM inputs err most, and are left to the repair on the extracted wires. The global-route
estimate, on which the repair after global routing works with the same margin, was not
measured.

SRAM clock pins
---------------

A copy of the leaf buffer at each SRAM arrived 1.4 to 4.8 ps after the latest register at SS
in run 3, however it was sized, since it takes its input with the leaf buffers of its branch.
From run 4 each SRAM buffer may also hang one buffer higher. Run 6 chose feed and size on SS
alone and left two SRAMs 0.1 and 1.5 ps before the earliest register at FF. Run 7 chooses on the
worse of the two corners, and every SRAM clock pin lies within the register arrivals
(``make clock-report-1200``). On run 9:

.. code-block:: text

   registers of dec_clk at SS: 13801, arrival 365.7 to 386.9 ps, mean 376.3 ps
   SRAM clock pins at SS: 371.2 ps (u_app_bank0, -5.1) to 384.4 ps (u_layer_buf0, +8.1)
   registers of dec_clk at FF: 13801, arrival 201.6 to 223.1 ps, mean 212.1 ps
   SRAM clock pins at FF: 204.3 ps (u_bins1, -7.8) to 217.1 ps (u_dec_ram, +5.0)

Outline
-------

The first estimate (a core of 287.712 x 192.240 um) read 51.8% on run 1, but 51.0% once hold
buffers fell (run 4). Exactly 3:2 at the 2.16 um height step read 51.4% (run 5). The core of
285.120 x 190.080 um (die 289.440 x 194.400 um, 1.489:1, 56,267 um2) reads 52.0% and is fixed
from run 6 on.

Sign-off
--------

``signoff run signoff/nitre_ldpc_1200.toml --record`` in a fresh clone of 80b585f (run 9):

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      14 of 14 items passed
         note: SS takes the project's own build/kit/rcx_patterns.rules as given
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nitre_ldpc_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================== ======================= ======================= ==========================
Mode and corner      Setup                   Hold                    Path class
==================== ======================= ======================= ==========================
func SS              +39.7 ps                +23.4 ps                setup: popcount
                                                                     (``g_class[12]``
                                                                     ``column_count`` to
                                                                     ``count[13]``); hold:
                                                                     ``scan_in[1]`` to its
                                                                     first SI
func TT              +199.4 ps               +15.2 ps                setup: ``scan_in[0]`` to
                                                                     its first SI
func FF              +259.4 ps               +8.2 ps                 hold: ``scan_in[1]`` to
                                                                     its first SI
shift SS, TT, FF     +316.6, +439.0,         +23.4, +15.2, +8.2 ps   setup: output FIFO read
                     +507.8 ps                                       across the clocks
==================== ======================= ======================= ==========================

Other figures of the run: power 110.3 mW at TT on the workload (76.8 mW of it in the SRAMs, as
scaled to 1,200 MHz), static drop 2.07% on VDD and 1.47% on VSS, 79,876 placed cells (71,256 at
synthesis), 11,095 um2 of cells, no router or DRC violation (the deck on 116 of 580 windows),
``bench_hard2_cycles`` 2,134 against 2,304. The ``rtl`` check leaves 35 of 46,370 compare points
to random cycles, in the finish pass's column counters as at 1.0 GHz. The own checks of the same
database pass (``make level-checks-1200``), and each fails on its bad input (``make
level-checks-test-1200``, run on the databases of e40cba6 and 80b585f).

Release 1.0 is unchanged: a fresh clone of 80b585f rebuilt the frozen and ECO databases at 4
threads, and ``make rebuild-check`` against a fresh build of the release commit gave BUILDS EQUAL
(synthesized netlist, final DEF, netlist and GDS of both; the GDS without write times). The same
held at e40cba6.

Not done here: no closure beyond the first pass (setup +39.7 ps and hold +8.2 ps are the
margins), no views of the grade, and no run with the die area as a locked limit.
