Release 1.1
===========

Release 1.1 hands off three databases of one RTL from one checkout: the frozen and ECO
databases of release 1.0, which rebuild byte for byte, and the 1,200 MHz grade
(``nitre_ldpc_1200``). Commit 06a1879 was cloned fresh, with an empty build folder (a link to a
cache folder), and run with 4 threads, one step after the other in that clone:

1. ``make signoff SIGNOFF_ARGS=--record``: exit 0 in 9,044 s (2 h 31 min).
2. ``make rebuild-check REFERENCE_BUILD=<build folder of release 1.0>``, beside step 1's first
   sign-off run (it only reads files): BUILDS EQUAL.
3. ``make release``: exit 0 in 4,468 s (1 h 14 min).

Earlier runs towards the release (at 09178f8 and c5a38fd, each missing a part) are kept at the
end of this record.

make signoff
------------

From the empty build folder the target built the frozen database to GDS (synthesis to GDS in
about 3 minutes), the updated kit, the ECO on the frozen database, the ECO's change report and
the hand-off views of both 1.0 databases, then ran, each part alone and every part even where
another fails (``make -k``):

.. code-block:: text

   signoff run signoff/nitre_ldpc.toml --record        SIGNOFF PASS nitre_ldpc: 29 passed       last check at 1,637 s
   signoff run signoff/nitre_ldpc-eco.toml --record    SIGNOFF PASS nitre_ldpc-eco: 30 passed   last check at 1,626 s
   make signoff-checks (frozen)                        all pass
   make eco-checks                                     all pass
   make signoff-grade: builds the grade to GDS and its views, then
     signoff run signoff/nitre_ldpc_1200.toml --record SIGNOFF PASS nitre_ldpc_1200: 29 passed  last check at 1,576 s
     make level-checks-1200                            all pass
     make views-sdc-check-1200                         all pass

``--record`` wrote 17 figures of each configuration to ``runs/signoff.csv``; the file came out
byte for byte the committed one, so every figure of the three databases equals its record
(release 1.0's for the frozen and ECO databases, the grade's record run of 09178f8).

Own checks, as printed (short excerpts):

.. code-block:: text

   ECO CHANGES PASS        changed cells 8,551 of 82,319 (10.39%, limit 15%), 0 banned left, macros and pins unchanged
   LEF PASS / LIB PASS     views of all three databases (176 signal pins; VDD and VSS on M8 and M9)
   FOUR-STATE PASS         (1.0 RTL and the grade's design description)
   frozen   utilization 51.7 % by the plan's measure; floorplan check: 0 failed; SCAN SHIFT PASS
            clock report at SS: 0 failed; at FF: 0 failed; SLVT SHARE PASS 3.7%
            feed points: VDD 68, VSS 60 on the M9 straps under the bumps
            SDC PASS frozen func/shift SS/TT/FF: 176 ports, largest difference 0.00 ps
            equivalence of the final netlist: EQUIVALENT (exit 0)
   ECO      utilization 52.4 %; floorplan check: 0 failed; SCAN SHIFT PASS; clock report SS, FF: 0 failed
            SLVT SHARE PASS 4.0%; ECO BANNED PASS (0 banned in netlist and DEF)
            SDC PASS eco func/shift SS/TT/FF: largest difference 0.00 ps
            equivalence of the ECO netlist with the RTL: EQUIVALENT (exit 0)
   grade    utilization 52.1 % by the plan's measure, 51.5 % over the whole core; floorplan check: 0 failed
            SLVT SHARE PASS 0.0%; SCAN SHIFT PASS (nine chains); clock report SS, FF: 0 failed
            feed points: VDD 68, VSS 60, none over the keep-out; ECO BANNED PASS
            equivalence of the final netlist: EQUIVALENT (exit 0)
            hold buffers 574 scan stitch / 1,392 SRAM data / 0 ports / 1,108 functional (3,074)
            hold error at FF, global-route estimate less extraction, 99th percentile:
              PASS scan inputs +3.6 ps, other +4.3 ps, SRAM inputs +9.5 ps, inside the 10.0 ps margin
            hold error at SS (reported, not judged): scan inputs 99% +16.7 ps, largest +30.3 ps
            SDC PASS grade func/shift SS/TT/FF: 176 ports, largest difference 0.00 ps

The grade's utilization reads 52.1% here by ``make check-final-1200``. Earlier records of the
same database (byte for byte 80b585f's) gave 52.0% for it; the README now takes 52.1% from this
run.

Build comparison
----------------

``scripts/compare_builds.py`` against the build folder of a fresh clone of release 1.0's commit
a984e08:

.. code-block:: text

   same flow/synth/nitre_ldpc.v: 75875980a4359ab6...
   same flow/final/nitre_ldpc.def: 1154f3d164ed2209...
   same flow/final/nitre_ldpc.v: 1ff79fb41288fb9e...
   same flow/final/nitre_ldpc.gds without write times: dd23b8ac18eeca2e...
   same eco/final/nitre_ldpc.def: ad4fce7b835d9ba0...
   same eco/final/nitre_ldpc.v: 66eb5baf02e615f2...
   same eco/final/nitre_ldpc.gds without write times: 8349ab6555d23637...
   BUILDS EQUAL

The grade's synthesis netlist, final DEF and final netlist equal (SHA-256) those of the clone of
c5a38fd in which the earlier release runs below were made, and of 80b585f's build.

make release
------------

``make release`` ran ``signoff run --release`` on the three configurations, each in a run of its
own, on the databases and views of step 1 (nothing was rebuilt):

.. code-block:: text

   signoff run signoff/nitre_ldpc.toml --release       SIGNOFF PASS nitre_ldpc: 30 passed; not applicable: frozen, antenna, levels, faults
                                                        record 19 of 19, last check (routing) at 1,424 s
   signoff run signoff/nitre_ldpc-eco.toml --release   SIGNOFF PASS nitre_ldpc-eco: 31 passed; not applicable: antenna, levels, faults
                                                        record 19 of 19, last check (routing) at 1,478 s
   signoff run signoff/nitre_ldpc_1200.toml --release  SIGNOFF PASS nitre_ldpc_1200: 30 passed; not applicable: frozen, antenna, levels, faults
                                                        record 19 of 19, last check (routing) at 1,461 s

Figures of the three runs (sign-off's figures line):

.. code-block:: text

   frozen  setup_slack_ns=0.10496  hold_slack_ns=0.014462  power_mw=91.309  die_area_um2=56519  cell_area_um2=11022
   ECO     setup_slack_ns=0.059953 hold_slack_ns=0.007396  power_mw=92.956  die_area_um2=56519  cell_area_um2=11408
   grade   setup_slack_ns=0.039739 hold_slack_ns=0.0082    power_mw=110.26  die_area_um2=56267  cell_area_um2=11095

The grade's worst slacks by mode and corner in its ``--release`` run (ps):

.. code-block:: text

   setup/func    SS +39.7 (finish-pass popcount, column_count to count)   TT +199.4 (scan_in[0] to an SI)   FF +259.4 (scan_in[3] to an SI)
   output setup  SS +89.0 / TT +185.4 / FF +242.4 (scan_out[2])
   hold/func     SS +23.4 / TT +15.2 / FF +8.2 (scan_in[1] to its first SI)
   output hold   SS +173.4 / TT +116.9 / FF +82.1 (m_axis_tdata[48])
   setup/shift   SS +316.6 / TT +439.0 / FF +507.8 (output FIFO read, stored[37] to rd_data[37])
   hold/shift    as func
   drop          VDD 2.07%, VSS 1.47% (at most 3%), with the feed points off the keep-out

The own rows of ``signoff/pending`` (keys without a colon) stayed in the file through both
steps; ``--release`` refused none of them.

Layouts: ``runs/grade_09178f8.png`` (the grade, byte for byte this database),
``runs/eco_218b5cb.png`` and ``runs/frozen_3b2e534.png`` (both rebuilt unchanged, step 2).

.. image:: grade_09178f8.png

Earlier runs towards the release
--------------------------------

1. Clone of 09178f8: ``make signoff-1200 SIGNOFF_ARGS=--record``: SIGNOFF PASS, 29 passed; level
   checks and ``views-sdc-check-1200`` pass. Exit 0.
2. Clone of 09178f8: ``make gds eco`` and ``make rebuild-check`` against release 1.0's build:
   BUILDS EQUAL; the 1.0 LEF and Liberty rebuilt equal the committed ones.
3. The same clone at c5a38fd, ``make release``: frozen SIGNOFF PASS at ``--release``, 30 passed,
   1,873 s. The ECO's ``--release`` run was stopped after ``rebuilt`` and ``lock`` for want of
   session time.
4. The same clone, ``make release-grade``: SIGNOFF PASS at ``--release``, 30 passed, 1,822 s.

The own rows of ``signoff/pending`` stayed in the file through every run above; ``--release``
did not refuse them.
