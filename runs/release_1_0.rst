Release 1.0
===========

Commit 218b5cb was cloned fresh (build folder empty, a link to a cache folder) and built with
4 threads. Sign-off refuses ``--record`` together with ``--release``, so the release took
three steps in that clone; one step had to be repeated, as told below.

1. ``make signoff FLOW_THREADS=4 SIGNOFF_ARGS="--release --record"`` rebuilt the frozen
   database to GDS, the kit-update ECO on it, the ECO's change report and the hand-off views
   of both databases, in about 25 minutes. Both sign-off runs stopped at once with "SIGNOFF
   ERROR: CI and releases compare figures with the record; write it in a run of your own". The
   project's own checks of both databases, which the target runs after them, all passed.
2. ``signoff run signoff/nitre_ldpc-eco.toml --record`` in the clone: SIGNOFF PASS. Its
   figures were committed in ``runs/signoff.csv`` as 7b29ee5. The frozen database's figures
   were left as recorded from 3b2e534, whose frozen database is the same (step 3's ``record``
   check passed on all 19 figures).
3. The clone pulled 7b29ee5, which adds ``make release`` and changes no input of a database,
   and ``make release`` ran ``signoff run --release`` on both configurations, each in a run of
   its own. Nothing was rebuilt.

The first try at step 2 ran the record runs of both configurations in the clone while a
dry run of ``make release`` in the development checkout executed its recipe (make runs a
recipe line that holds ``$(MAKE)`` even with ``-n``) and started two more sign-off runs. The
clone's two runs were killed by the kernel for want of memory and left nothing. Of the other
two, the ECO run finished with every check passing but ``record`` (its figures had not been
recorded yet); the frozen run was killed. Step 2 was then run alone.

Layouts: ``runs/eco_218b5cb.png`` (the ECO database, cells coloured by unit, drawn by ``make
picture-units`` from the development checkout's ECO DEF, byte for byte the clone's) and
``runs/frozen_3b2e534.png`` (the frozen database, which the clone rebuilt unchanged: every
figure of its release run equals the record of 3b2e534).

.. image:: eco_218b5cb.png

Own checks (step 1)
-------------------

.. code-block:: text

   LEF PASS ... 176 signal pins, VDD and VSS on M8 and M9, keep-out obstructed on M1 to M7   (both databases)
   LIB PASS ... 176 pins, fastest clock-to-output scan_out[6] SS 533.8, TT 374.7, FF 283.3 ps (ECO)
   utilization 51.7 % by the plan's measure, 51.1 % over the whole core      (frozen, check-final)
   utilization 52.4 % by the plan's measure, 51.8 % over the whole core      (ECO, eco-floorplan)
   FOUR-STATE PASS
   SCAN SHIFT PASS                                                          (both netlists)
   SLVT SHARE PASS 3.7% of the cells by count, 2.1% by area, limit 28% by count   (frozen)
   SLVT SHARE PASS 4.0% of the cells by count, 2.3% by area, limit 28% by count   (ECO)
   ECO BANNED PASS
   ECO CHANGES PASS

The clock report at SS and FF and the feed-point check of the frozen database ran in the same
target and passed; their output is not quoted here. ``make views-sdc-check`` was not part of
the clone's run: it ran in the development checkout on the same databases (the ECO DEF
there is byte for byte the clone's, and sign-off's ``rebuilt`` check in the clone found the
committed LEF and Liberty of both equal to the ones it built) and gave 0.00 ps difference
on every port in all six mode and corner pairs of both databases.

ECO record run (step 2)
-----------------------

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 605 s
   PASS  ir           2 of 2 items passed, 1012 s
   PASS  routing      6 of 6 items passed, 1160 s
   SIGNOFF PASS nitre_ldpc-eco: 30 passed; not applicable: antenna, levels, faults, record

Release runs (step 3)
---------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nitre_ldpc: 30 passed; not applicable: frozen, antenna, levels, faults
   setup/func/SS 0.10496 ns, u_check_state.r_new[60] to u_write_path.sum[108]
   hold/func/FF 0.014462 ns, u_write_path.app_wdata[359] to u_app_bank1.u_ram/wd_in[103]
   drop/VDD 1.6777 %, drop/VSS 1.3447 %, 91.31 mW
   mutants 29 of 30 caught (1 others proved equivalent), control 18 of 20

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed
   PASS  frozen       4 of 4 items passed      (ports, pins, outline, clock_tree: 0 changes)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nitre_ldpc-eco: 31 passed; not applicable: antenna, levels, faults
   setup/func/SS 0.059953 ns, u_sequencer.free_entries[63] to u_sequencer.free_first[1]
   hold/func/FF 0.007396 ns, s_axis_tdata[8] to u_input.u_skid.skid_data[8]
   drop/VDD 1.7716 %, drop/VSS 1.347 %, 92.96 mW
   mutants 29 of 30 caught (1 others proved equivalent), control 18 of 20

=============================== ================== ==================
Figure                          Frozen             ECO
=============================== ================== ==================
Worst setup, SS                 +105.0 ps          +60.0 ps
Worst hold, FF                  +14.5 ps           +7.4 ps
Static drop VDD / VSS           1.68 % / 1.34 %    1.77 % / 1.35 %
Power (TT, workload)            91.3 mW            93.0 mW
Placed cells                    82,319             86,529
Standard-cell area              11,022 um2         11,408 um2
Utilization, plan's measure     51.7 %             52.4 %
Banned instances                37,074             0
Changed beyond replacements     none               8,551 (10.39 %)
=============================== ================== ==================

The ECO's worst hold is the budget of input port ``s_axis_tdata[8]`` into its skid register
at FF; the worst into an SRAM pin is +7.6 ps (the sign RAM's data input). Sign-off's own change figures (cells added
10,169, removed 5,959, resized 39,650, moved 4,238) count the split cells and the banned
cells' new masters too; the change report leaves those out.
