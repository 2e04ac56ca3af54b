One make signoff in a fresh clone
=================================

Commit 6c73d73 was cloned fresh, with an empty build folder of its own, and built and signed off
by one command::

    make signoff SIGNOFF_ARGS=--record

It ended with exit 2 in 11,691 s (3 h 15 min), alone on the machine. It built the frozen route,
the kit-update ECO, the 1,200 MHz grade and the normalization ECO from the committed files, with
their hand-off views, and ran every part even where another failed (``make -k``):

============================================ ==============================================
Part                                         Result
============================================ ==============================================
signoff run nitre_ldpc                       SIGNOFF PASS, 29 passed
signoff run nitre_ldpc-eco                   SIGNOFF PASS, 30 passed
make signoff-checks, eco-checks              all pass
signoff run nitre_ldpc_1200                  SIGNOFF PASS, 29 passed
make level-checks-1200                       all pass but hold-error (SRAM inputs +16.1 ps,
                                             other +10.6 ps, over the 10 ps margin:
                                             ``grade-hold-error``)
make views-sdc-check-1200                    pass
signoff run nitre_ldpc_1200-eco              SIGNOFF PASS, 30 passed
make norm-checks                             all pass, norm-changes and norm-past-tables
                                             included
make norm-views-sdc-check                    pass
============================================ ==============================================

The four ``--record`` runs wrote ``runs/signoff.csv`` of the clone, which then equalled the
committed file line for line: every figure of the frozen, ECO and grade sign-off runs of
``runs/port_faults.rst`` and of the normalization ECO's run of ``runs/norm_changes.rst``.

``make rebuild-check REFERENCE_BUILD=<the development checkout's build folder>`` in the clone:
BUILDS EQUAL (synthesized and final netlists, DEF and GDS of the frozen route, the ECO and the
grade). The normalization ECO's final DEF, netlist and GDS, which that target does not compare,
were compared by their SHA-256 sums: equal.

Tests of the own checks that ``make signoff`` runs failed as they must: the ECO's area limit at
100 um2 (``FAIL net added standard-cell area +217.242 um2``), the LEF-pin comparison against the
1.0 ECO's LEF, and one altered read-table entry (``FAIL READ_COLUMN_PAST entry 1023``).

Excerpt of the log, the verdicts and the slack, mutants, DRC and drop checks of each run::

    PASS  slack        42 of 42 items passed            (each of the four runs)
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS nitre_ldpc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS nitre_ldpc-eco: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS nitre_ldpc_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    FAIL SRAM inputs: 99% of the global-route estimates lie up to +16.1 ps above extraction, over the 10.0 ps margin of the repair
    FAIL other: 99% of the global-route estimates lie up to +10.6 ps above extraction, over the 10.0 ps margin of the repair
    SIGNOFF PASS nitre_ldpc_1200-eco: 30 passed; not applicable: antenna, levels, faults, record

The databases are those drawn in ``runs/frozen_4cab2a3.png``, ``runs/eco_4cab2a3.png``,
``runs/grade_4cab2a3.png`` (equal builds) and ``runs/grade_eco_cb02eae.png``:

.. image:: grade_eco_cb02eae.png
   :width: 480

Not run: ``make release`` on these databases.
