Route at the freeze outline
===========================

Route 9 filled 50.3 % of the core less the keep-out against the 52 % target. The height step
of 2.16 um had rounded the core up from 88 to 89 rows, and the assumed growth of 16 % from the
scan netlist to the routed design was above the 13 % that route 9 measured. Commit b6a3cc8 takes
the measured growth and derives the width from the area at the chosen height. The same RTL
(47602a8) was then built by ``make signoff`` from a fresh clone, synthesis to GDS, sign-off and
the project's own checks in one command (57 minutes, 8 threads).

========================================== =================== ===================
Figure                                     Route 9             Route 10 (b6a3cc8)
========================================== =================== ===================
Core (um)                                  290.736 x 192.240   285.120 x 190.080
Die (um)                                   295.056 x 196.560   289.440 x 194.400
Utilization, plan's measure                50.3 %              52.0 %
Utilization over the whole core            49.8 %              51.4 %
Placed cells (sign-off)                    82,455              83,075
Worst setup, func, SS (ps)                 +108.4              +50.3
Worst hold, FF (ps)                        +15.0               +13.9
Static IR drop                             2.51 %              2.95 %
Power (mW)                                 91.3                91.7
Router markers, DRC deck markers           0, 0                0, 0
Sign-off verdict                           PASS                PASS
========================================== =================== ===================

The worst setup path of route 10 is again the write-back sum of the write path
(``u_write_path.q[48]`` to ``u_write_path.sum[54]``). The drop rose with the density and now
leaves 0.05 points to the 3 % limit. It rests on typical-only SRAM views and is an estimate.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1717 s
   PASS  ir           2 of 2 items passed, 2027 s
   PASS  drc          3 of 3 items passed, 2482 s
   PASS  routing      6 of 6 items passed, 2977 s
   SIGNOFF PASS nitre_ldpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FOUR-STATE PASS
   utilization 52.0 % by the plan's measure, 51.4 % over the whole core
   SCAN SHIFT PASS
   clock dec_clk at SS: insertion 271.1 to 405.6 ps, skew 134.4 ps, SRAM clock pins included
   clock fab_clk at SS: insertion 324.7 to 383.0 ps, skew 58.3 ps, SRAM clock pins included

The DRC deck ran on its sampled windows only, as on route 9. The own clock report includes the
SRAM clock pins, which is why its skew is larger than the 14.9 ps that the sign-off reads at
the registers.

.. image:: route_b6a3cc8.png
