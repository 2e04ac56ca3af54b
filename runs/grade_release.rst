1,200 MHz grade, towards release 1.1
====================================

After the first pass (``grade_first_pass.rst``, SIGNOFF PASS at 80b585f) the grade's limits
gained a die-area goal of at most 56,300 um2, and three open items of the grade were worked at
their cause: the hold margin of the repair after global routing, the register sample behind the
SRAM clock buffers, and the bump over the process monitor. The grade also got its hand-off
views. Every run below used 4 threads on the development checkout, unless a fresh clone is named.

Hold estimate after global routing
----------------------------------

``make hold-error-1200`` now measures two estimates against the extracted wires of the final
database, endpoint by endpoint, one corner a session, over the endpoints with less than 50 ps
of extracted hold slack: the placement estimate (which the repairs after placement and after the
clock tree use) and the global-route estimate (which the repair after global routing uses). For
the second, the final placement is routed globally again with the flow's own layer settings. An
error is the estimated slack less the extracted one, so a positive error is an estimate that
promised more slack than the wires give. On the grade's database of 80b585f (and of 09178f8,
which is byte for byte the same):

.. code-block:: text

   estimate   corner class         endpoints  mean   90%    99%    largest
   placement  FF     SRAM inputs       1,692  +0.5   +7.2   +21.9  +32.5
   placement  FF     scan inputs      14,674  +0.0   +1.3   +4.4   +55.0
   placement  FF     other             8,849  +0.3   +2.6   +6.9   +18.8
   global     FF     SRAM inputs       1,692  +0.5   +5.1   +9.5   +18.8
   global     FF     scan inputs      14,674  +0.0   +1.2   +3.6   +14.8
   global     FF     other             8,849  -0.0   +1.5   +4.3   +8.8
   global     SS     scan inputs         204  +0.4   +1.1   +16.7  +30.3
   global     SS     other                57  -1.4   +0.4   +2.3   +2.3

(ps; no SRAM input and no output port lies under 50 ps at SS.)

The classes differ: the SRAM inputs need about 10 ps where the others need 5. The repair takes
one margin for every endpoint, so three settings of the repair after global routing were run on
the same clock-tree database, counting the hold buffers that it inserted:

.. list-table::
   :header-rows: 1

   * - Repair after global routing
     - Hold buffers inserted there
     - Outcome
   * - 10 ps for every endpoint (80b585f's setting)
     - 1,236
     - kept: the grade's database stays byte for byte 80b585f's
   * - 5 ps for every endpoint
     - 1,168
     - SRAM inputs left below their measured error
   * - 5 ps, with the SRAM inputs at 10 ps through a 5 ps larger hold uncertainty on the nine
       SRAM clock pins (checked to move only their slack, by 5.00 ps)
     - 1,588
     - rejected: the full flow to the end gave 3,426 hold buffers (573 scan stitch, 1,681 SRAM
       data, 0 ports, 1,172 functional) against 3,074 (574 / 1,392 / 0 / 1,108); the layout
       program's own worst slack at the end, on extracted wires, went from +29.41 to +29.36 ps
       setup and from +9.71 to +9.94 ps hold

The per-class route cost 352 more buffers than one margin of 10 ps for all and gained 0.2 ps of
hold, so the grade keeps one margin after global routing, set by the class that errs most:
``route_hold_margin 10`` in ``flow/levels/nitre_ldpc_1200.tcl``, which names its measurement.
The check now fails where any class's 99th percentile at FF lies past that margin
(``make hold-error-1200``; ``make hold-error-test-1200`` sees it fail at a margin of 5 ps, on the
SRAM inputs). At SS the figures are printed and not judged: only 261 endpoints lie under 50 ps
there, and the 99th percentile of the 204 scan inputs among them, +16.7 ps, lies past the margin.
Those endpoints rest on the repair on extracted wires, and sign-off's worst hold at SS is
+23.4 ps; ``signoff/pending`` lists it as ``grade-hold-estimate-ss``.

Hold buffers by class (``make hold-buffers-1200``), unchanged since the database is unchanged:
3,074 = 574 scan stitch, 1,392 SRAM data, 0 ports, 1,108 functional.

SRAM clock buffers against every register
-----------------------------------------

Each SRAM's clock buffer took its feed and size against the mean arrival of every 20th register
clock pin. It now takes every register clock pin of its clock (SRAMs and clock gates left out):
13,801 pins of ``dec_clk``, whose mean late arrival on placement wires is 386.6 ps at SS and
218.9 ps at FF. All nine SRAMs got the same feed and the same size as with the sample; their
offsets from the mean moved by 0.1 ps at most (``u_bins0`` -2.4 to -2.3 ps, ``u_bins1`` -7.8 to
-7.7, ``u_app_bank0`` -6.2 to -6.1, ``u_layer_buf0`` -3.5 to -3.4, the other five unchanged). The
clock report on extraction stays the check (``make clock-report-1200``: all nine SRAM clock pins
within the register arrivals at SS and FF).

Feed points off the keep-out
----------------------------

The bump grid put a VDD bump at x 275, y 175 um, over the process monitor's keep-out (x 262.28
to 287.28, y 167.24 to 192.24 um). ``scripts/feed_points.py --clear-keep-out``, which the grade
takes (``FEED_ARGS``), moves such a bump down by half a pitch until it clears the keep-out: to
y 150 um, 25 um from its neighbours, as near as the grid's own VDD and VSS bumps stand. Its three
feed points on the M9 straps (x 272.16, 277.56 and 282.96 um) follow. The check fails where a
listed point lies within half a bump of the keep-out, and ``make feed-points-test-1200`` sees it
fail on the plain grid's points. The layout is unchanged; only sign-off's ``ir`` sources move.

Hand-off views
--------------

``make views-1200`` writes the grade's GDS, netlist, SPEF, a self-contained SDC for each mode
and corner, LEF, and Liberty at SS, TT and FF (each corner in a session of its own, from the
``func`` constraints without driving cells), under ``build/grade/views/grade``. The LEF and
Liberty are committed under ``views/grade``, and the grade's configuration holds them to the
rebuilt ones (``[[rebuilt]]``). On 09178f8:

.. code-block:: text

   LEF PASS ... 176 signal pins, VDD and VSS on M8 and M9, keep-out obstructed on M1 to M7
   LIB PASS ... 176 pins, fastest clock-to-output scan_out[3] SS 511.2, TT 359.1, FF 272.1 ps

Sign-off record run
-------------------

``make signoff-1200 SIGNOFF_ARGS=--record`` in a fresh clone of 09178f8 (empty build folder,
4 threads) built the updated kit, the grade to GDS (synthesized netlist, final DEF, netlist and
SPEF byte for byte those of 80b585f's fresh clone) and its views, and ran sign-off with
``--record`` and then the grade's own checks and its hand-off SDC check. The recorded figures
equal those of 80b585f, so ``runs/signoff.csv`` is unchanged.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  ir           2 of 2 items passed
     drop/VDD  2.0743 % (at most 3), 14.5 mV at _091887_ (160.218, 60.21)
     drop/VSS  1.4676 % (at most 3), 10.3 mV at clkbuf_leaf_7_dec_clk (33.966, 130.68)
   PASS  goals        4 of 4 items passed
     die_area_um2  56267 (at most 56300)
     bench_hard2_cycles 2134 (at most 2304); bench_max_iteration_cycles 1162 (at most 1250);
     bench_max_init_cycles 216 (at most 216)
   PASS  slack        42 of 42 items passed
     setup/func/SS  0.039739 ns  ...g_class[12].column_count[0] to ...g_class[12].count[13]  (popcount)
     setup/func/TT  0.19941 ns   scan_in[0] to ...g_class[9].count[11]/SI
     setup/func/FF  0.25941 ns   scan_in[3] to ...u_sequencer.iteration_last[3]/SI
     hold/func/SS   0.023388 ns  scan_in[1] to u_decoder.u_finish.u_reader.plane2[35]/SI
     hold/func/TT   0.015181 ns  (same path)
     hold/func/FF   0.0082 ns    (same path)
     setup/shift/SS, TT, FF  0.31655, 0.43897, 0.5078 ns  output FIFO read (stored[37] to rd_data[37])
     hold/shift: as func
   SIGNOFF PASS nitre_ldpc_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

Moving the bump off the keep-out left the drop where it was: the worst points of both rails lie
far from the north-east corner. Power 110.3 mW at TT on the workload (76.8 mW in the SRAMs);
placed cells 79,876; sign-off's whole-core utilization 51.45% (52.1% by the specification's
measure, ``make check-final-1200`` in release 1.1's ``make signoff``, ``release_1_1.rst``; this
record gave 52.0% before).

Release 1.0 databases
---------------------

A fresh clone of 09178f8 rebuilt the frozen and ECO databases at 4 threads (``make gds eco``),
and ``make rebuild-check REFERENCE_BUILD=`` a fresh build of the release 1.0 commit a984e08 gave
BUILDS EQUAL: synthesized netlist, final DEF, netlist and GDS (without write times) of both. The
hand-off LEF and Liberty that the clone built for both (``make eco-changes views``) equal the
committed ones under ``views/frozen`` and ``views/eco``, byte for byte.

CI
--

``.ci/run`` with an empty HOME in a fresh clone of 8cac348 (which adds only the dry-run check's
reading of the level's Makefiles to 09178f8): 9 passed, 0 failed, in 1,115 s, while the record
run above ran beside it.
