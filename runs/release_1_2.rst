Release 1.2
===========

Release 1.2 hands off four databases from one checkout: the frozen and ECO databases of release
1.0 and the 1,200 MHz grade of release 1.1, which rebuild byte for byte, and the normalization
ECO on the grade (``nitre_ldpc_1200-eco``). Commit 77b5229 was cloned fresh, with an empty build
folder (a link to a cache folder), and run with 4 threads, one step after the other in that
clone:

1. ``make signoff SIGNOFF_ARGS=--record``: exit 2 in 9,265 s (2 h 34 min). All four sign-off
   runs passed; the one failure is the normalization ECO's change budget (``make
   norm-changes``: 9.69% of the grade's cells changed, over 8%), which ``make -k`` ran to the
   end with every other part.
2. ``make release``: exit 0 in 5,291 s (1 h 28 min): SIGNOFF PASS at ``--release`` on all four
   configurations, ``record`` 19 of 19 in each, nothing refused.
3. ``make rebuild-check REFERENCE_BUILD=<build folder of release 1.1>``, in the same clone moved
   forward to daa2ed2, whose comparison adds the grade's files: BUILDS EQUAL (74 s).

make signoff
------------

From the empty build folder the target built the frozen database to GDS, the updated kit, the
ECO on the frozen database, both 1.0 databases' change report and hand-off views, then ran, each
part alone and every part even where another fails (``make -k``); the grade and its views were
built inside ``make signoff-grade``, and the normalization ECO (patched sources, synthesis,
plan, patch, repair, route, finish, GDS) and its views inside ``make signoff-grade-eco``:

.. code-block:: text

   signoff run signoff/nitre_ldpc.toml --record         SIGNOFF PASS nitre_ldpc: 29 passed           last check at 1,322 s
   signoff run signoff/nitre_ldpc-eco.toml --record     SIGNOFF PASS nitre_ldpc-eco: 30 passed       last check at 1,318 s
   make signoff-checks (frozen)                         all pass
   make eco-checks                                      all pass
   make signoff-grade
     signoff run signoff/nitre_ldpc_1200.toml --record  SIGNOFF PASS nitre_ldpc_1200: 29 passed      last check at 1,304 s
     make level-checks-1200, views-sdc-check-1200       all pass
   make signoff-grade-eco
     signoff run signoff/nitre_ldpc_1200-eco.toml --record
                                                        SIGNOFF PASS nitre_ldpc_1200-eco: 30 passed  last check at 1,120 s
     make norm-checks                                   all pass but norm-changes (the 8% budget)
     make norm-views-sdc-check                          pass
   make: *** [Makefile:289: signoff] Error 2

``--record`` wrote 17 figures of each configuration to ``runs/signoff.csv``; the file came out
byte for byte the committed one, so every figure of the four databases equals its record
(release 1.1's for the frozen, ECO and grade databases; the development checkout's sign-off of
the normalization ECO at 11f11d0 for the fourth). The normalization ECO's final DEF, netlist,
SPEF and both synthesized netlists equal (SHA-256) those of the development checkout's build
from which ``runs/grade_eco.rst`` was written.

Own checks, as printed (short excerpts):

.. code-block:: text

   frozen     utilization 51.7 % by the plan's measure; floorplan check: 0 failed; SCAN SHIFT PASS
              clock report at SS: 0 failed; at FF: 0 failed; SLVT SHARE PASS 3.7%
              VDD: 68 feed points, VSS: 60 feed points on the M9 straps under the bumps
              equivalence of the final netlist: EQUIVALENT (exit 0); FOUR-STATE PASS
   ECO        ECO CHANGES PASS 8,551 of 82,319 (10.39%, limit 15%); ECO BANNED PASS
              utilization 52.4 %; floorplan check: 0 failed; SCAN SHIFT PASS; clock report SS, FF: 0 failed
              SLVT SHARE PASS 4.0%; equivalence of the ECO netlist with the RTL: EQUIVALENT (exit 0)
   grade      utilization 52.1 % by the plan's measure, 51.5 % over the whole core; floorplan check: 0 failed
              SLVT SHARE PASS 0.0%; SCAN SHIFT PASS; clock report SS, FF: 0 failed; ECO BANNED PASS
              equivalence of the final netlist: EQUIVALENT (exit 0); FOUR-STATE PASS
              hold buffers 574 scan stitch / 1,392 SRAM data / 0 ports / 1,108 functional (3,074)
              hold error at FF, global-route estimate less extraction, 99th percentile:
                PASS scan inputs +3.6 ps, other +4.3 ps, SRAM inputs +9.5 ps, inside the 10.0 ps margin
   norm. ECO  ECO CHANGES FAIL 7,737 of 79,876 (9.69%, limit 8%): added 5,183 (4,183 patch, 1,000
              repair), removed 2,487, resized 0, moved 67; net added area +204.805 um2 (limit 240)
              FOUR-STATE PASS (patched RTL); ECO BANNED PASS; utilization 52.4 % (11,530.4 um2 of
              cells and taps, 16,558.5 um2 of macros); floorplan check: 0 failed; SCAN SHIFT PASS
              clock report SS, FF: 0 failed; SLVT SHARE PASS 3.2%; VDD 68, VSS 60 feed points
              equivalence of the ECO netlist with the patched RTL: EQUIVALENT (exit 0)
              LEF pins: 178 and 178 pins, size 289.44 x 194.4 both: LEF PINS EQUAL
   views      LEF PASS and LIB PASS on all four databases (176 signal pins; VDD and VSS on M8 and M9)
              SDC PASS on all four, func and shift at SS, TT, FF: 176 ports, largest difference 0.00 ps

The tests of the own checks that ``make signoff`` runs (the ECO's area limit at 100 um2, its
LEF-pin comparison against the 1.0 ECO's LEF) failed as they must. Outside ``make signoff``, in
the development checkout on the same databases: ``make level-checks-test-1200`` passed (358 s)
and ``make eco-checks-test`` passed (31 s). ``make level-checks-test`` at the 1.0 level exits 2
in its ``clock-report-skew-test``: that target is the grade's (``make level-checks-test-1200``),
and the 1.0 level does not ask for SRAM clock pins within the register arrivals
(``sram-clock-offset``), so its report passes the damaged layout there.

Build comparison
----------------

``scripts/compare_builds.py`` against the build folder of the fresh clone of 06a1879 in which
release 1.1 was made:

.. code-block:: text

   same flow/synth/nitre_ldpc.v: 75875980a4359ab6...
   same flow/final/nitre_ldpc.def: 1154f3d164ed2209...
   same flow/final/nitre_ldpc.v: 1ff79fb41288fb9e...
   same flow/final/nitre_ldpc.gds: dd23b8ac18eeca2e...
   same eco/final/nitre_ldpc.def: ad4fce7b835d9ba0...
   same eco/final/nitre_ldpc.v: 66eb5baf02e615f2...
   same eco/final/nitre_ldpc.gds: 8349ab6555d23637...
   same grade/flow/synth/nitre_ldpc.v: c48d542acd817152...
   same grade/flow/final/nitre_ldpc.def: 5653469ef09045ea...
   same grade/flow/final/nitre_ldpc.v: b88cc104a2f23127...
   same grade/flow/final/nitre_ldpc.gds: c37c69c46ad9de7d...
   BUILDS EQUAL

make release
------------

``make release`` ran ``signoff run --release`` on the four configurations, each in a run of its
own, on the databases and views of step 1 (nothing was rebuilt):

.. code-block:: text

   signoff run signoff/nitre_ldpc.toml --release          SIGNOFF PASS nitre_ldpc: 30 passed; not applicable: frozen, antenna, levels, faults
                                                           record 19 of 19, last check (routing) at 1,083 s
   signoff run signoff/nitre_ldpc-eco.toml --release      SIGNOFF PASS nitre_ldpc-eco: 31 passed; not applicable: antenna, levels, faults
                                                           record 19 of 19, last check (routing) at 1,324 s
   signoff run signoff/nitre_ldpc_1200.toml --release     SIGNOFF PASS nitre_ldpc_1200: 30 passed; not applicable: frozen, antenna, levels, faults
                                                           record 19 of 19, last check (routing) at 1,264 s
   signoff run signoff/nitre_ldpc_1200-eco.toml --release SIGNOFF PASS nitre_ldpc_1200-eco: 31 passed; not applicable: antenna, levels, faults
                                                           record 19 of 19, last check (routing) at 1,491 s

Figures of the four runs (sign-off's figures line):

.. code-block:: text

   frozen     setup_slack_ns=0.10496  hold_slack_ns=0.014462  power_mw=91.309  die_area_um2=56519  cell_area_um2=11022
   ECO        setup_slack_ns=0.059953 hold_slack_ns=0.007396  power_mw=92.956  die_area_um2=56519  cell_area_um2=11408
   grade      setup_slack_ns=0.039739 hold_slack_ns=0.0082    power_mw=110.26  die_area_um2=56267  cell_area_um2=11095
   norm. ECO  setup_slack_ns=0.033602 hold_slack_ns=0.008285  power_mw=111.38  die_area_um2=56267  cell_area_um2=11300

The normalization ECO's worst slacks by mode and corner in its ``--release`` run (ps, the
smallest slack in each of sign-off's setup and hold reports):

.. code-block:: text

   func setup   SS +33.6 (sequencer code table, read_index to read_shift[3])
                TT +195.9 / FF +251.8 (output scan_out[6], from an edge-sign register)
   func hold    SS +28.0 / TT +18.3 (scan_in[4] to a lane's first SI)
                FF +8.3 (lane q_rows into layer buffer 1, an SRAM path, estimate)
   shift setup  SS +271.6 / TT +410.4 / FF +488.9 (output FIFO read, stored[37] to rd_data[37])
   shift hold   as func
   drop         VDD 2.14%, VSS 1.48% (at most 3%)
   bench        12 runs, BENCH PASS each (the nine locked runs and norm_codes, norm_steps,
                norm_resets); coverage 99.1% of lines, 98.8% of branches; mutants 29 of 30,
                18 of 20

The other three databases' worst slacks by mode and corner, read from their reports the same
way, are those of ``runs/release_1_1.rst``.
The own rows of ``signoff/pending`` (keys without a colon) stayed in the file through both
steps; ``--release`` refused none of them.

Layouts: ``runs/grade_eco_11f11d0.png`` (the normalization ECO, drawn from the development
checkout's database, whose DEF equals this one), ``runs/grade_09178f8.png``,
``runs/eco_218b5cb.png`` and ``runs/frozen_3b2e534.png`` (rebuilt unchanged, step 3).

.. image:: grade_eco_11f11d0.png
   :width: 480
