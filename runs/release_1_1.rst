Release 1.1 runs (not complete)
===============================

Release 1.1 is to hand off the frozen, ECO and 1,200 MHz grade databases from one checkout. It is
not made yet: the runs below cover two of its three ``--release`` runs, and ``make signoff`` was
not run in one piece. What ran, in fresh clones with empty build folders and 4 threads:

1. Clone of 09178f8: ``make signoff-1200 SIGNOFF_ARGS=--record`` built the updated kit, the grade
   to GDS and its views, ran ``signoff run signoff/nitre_ldpc_1200.toml --record`` (SIGNOFF PASS,
   29 passed; the figures equal the record, ``runs/signoff.csv`` unchanged), then
   ``make level-checks-1200`` (four-state, floorplan and utilization 52.0%, SLVT 0.0%, scan shift
   of all nine chains, clock report at SS and FF, feed points off the keep-out, no banned cell,
   equivalence of the final netlist EQUIVALENT, hold buffers, hold error: all pass) and ``make
   views-sdc-check-1200`` (0.00 ps on every port in all six mode and corner pairs). Exit 0.
2. Clone of 09178f8: ``make gds eco`` rebuilt both 1.0 databases; ``make rebuild-check`` against
   a fresh build of release 1.0's commit a984e08 gave BUILDS EQUAL. ``make eco-changes views``
   wrote the change report and the views of both; their LEF and Liberty equal the committed
   ones. ``make gds-1200 views-1200`` built the grade and its views in the same clone.
3. The same clone, pulled to c5a38fd (which changes documents, the run records and
   ``signoff/pending`` only), ran ``make release``:

   - ``signoff run signoff/nitre_ldpc.toml --release``: SIGNOFF PASS, 30 passed, in 1,873 s
     (setup +105.0 ps, hold +14.5 ps, drop 1.68%, the 1.0 record's figures; ``record`` 19 of 19).
   - The ECO's ``--release`` run was stopped after its first two checks (``rebuilt`` and ``lock``
     passed), so that the grade's could run inside the session's time. The ECO database is byte
     for byte release 1.0's (step 2), whose ``--release`` run passed; this session made no
     ``--release`` run of it.

4. The same clone ran ``make release-grade`` (``signoff run signoff/nitre_ldpc_1200.toml
   --release``): SIGNOFF PASS, 30 passed (``record`` 19 of 19: every
   figure equals the record run of 09178f8), in 1,822 s, exit 0.

The own rows of ``signoff/pending`` stayed in the file through these runs; ``--release`` did not
refuse them.

Left for the release: the ECO's ``--release`` run, and one ``make signoff`` from a fresh clone
that rebuilds all three databases and runs the three configurations and every own check (the 1.0
own checks, ``make signoff-checks`` and ``make eco-checks``, did not run in this session; their
databases are byte for byte those on which they passed for release 1.0).
