Normalization ECO within its change budget
==========================================

The normalization ECO on the 1,200 MHz grade changed 8,003 standard cells (9.96% of the grade's
80,314) against a budget of 8% (6,425), so ``make norm-changes`` failed. A quarter of those
changes did nothing for the normalization. This record gives the cause, the change to the
patched RTL (cb02eae), the rebuilt database and its sign-off.

Cause
-----

The layer sequencer registers ``read_column`` and ``read_shift`` from the code tables at
``read_index``, which has 10 bits, while the tables end at entry 543. The RTL leaves entries 544
to 1,023 unknown; the design never reads them (the probe bench's bounds check fails any run that
does). Each synthesis fills them in as it likes: simulated over all 1,024 index values, the D
inputs of the grade's final netlist and of the patched synthesis differ at 260 entries of
``read_column`` and 251 of ``read_shift``, and at none below 544. ``eco/norm/compose.py``
compares the two netlists over random register values, so it found all 14 registers changed and
copied their cones from the patched netlist. Traced through the patch of 4cab2a3, 1,031 of the
cells it added drive only those registers, and 1,060 of the cells it removed drove only them:
2,091 changes.

Change
------

``eco/norm/past_tables.py`` simulates the 14 D inputs in the grade's final netlist over all index
values (``scan_en`` at 0), fails if the cones read anything but ``read_index`` or if an entry below
544 differs from the code package, and prints the entries past the end. The patched sequencer
(``eco/norm/rtl.patch``) reads ``READ_COLUMN_ALL`` and ``READ_SHIFT_ALL``, the package's tables with
those entries above them, so its function for the indices that the design reads is unchanged and
its synthesis now agrees with the grade's netlist everywhere. ``make norm-past-tables`` (in
``make norm-checks``) checks the patched sequencer's entries against the grade's netlist, and
``make norm-past-tables-test`` sees it fail on one altered entry (``FAIL READ_COLUMN_PAST entry
1023: patched sequencer 5, grade netlist 4``).

Database
--------

``make norm-gds`` in the development checkout at cb02eae, from the patched sources on: the plan
finds 897 sinks of changed function (911 before), copies 1,170 cells and the 64 normalizers (2,186
before) and proves all 1,403 boundary pairs in its second round. The change report of ``make
norm-changes`` against the grade's final DEF::

    added                                          4,292
      by the patch                                 3,183
      by repair                                    1,109
    removed                                        1,455
    resized                                            0
    moved                                             49
    net added area (um2, limit 240)             +217.242
    changed cells (each counted once)              5,796   7.22%

==================================== ================ ================
Figure                               4cab2a3          cb02eae
==================================== ================ ================
Changed cells (budget 6,425, 8%)     8,003 (9.96%)    5,796 (7.22%)
Added by the patch / by repair       4,186 / 1,229    3,183 / 1,109
Removed / moved                      2,518 / 70       1,455 / 49
Net added area (limit 240 um2)       +218.8 um2       +217.2 um2
Utilization (bound 52.5%)            52.45%           52.45%
Standard cells                       83,211           83,151
==================================== ================ ================

``make norm-checks`` passed every check and every test of a check, ``norm-changes`` now included:
banned cells (none), floorplan and utilization, scan shift through the nine chains, SRAM clock pins
at SS and FF (0 failed), SLVT share (2.6% of cells, 1.5% of area), feed points, the patched RTL's
four-state reset, the port-fault runs on the patched RTL (``make norm-port-bench``: three passed),
the equivalence of the ECO netlist with the patched RTL (EQUIVALENT), the LEF's outline and pins
against the grade's, and the new table check. The hand-off views were rebuilt
(``make norm-views-copy``).

.. image:: grade_eco_cb02eae.png
   :width: 480

Sign-off
--------

``signoff run signoff/nitre_ldpc_1200-eco.toml --record`` in a clone of cb02eae whose build folder
is the development checkout's, alone on the machine (1,423 s). The configuration now carries the
three port-fault runs as an ``[[extra_bench]]`` (447d401), so they count for coverage and mutants;
the bench and gate-level checks and a release do not run them. ::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        42 of 42 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 30 of 46565 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS nitre_ldpc_1200-eco: 30 passed; not applicable: antenna, levels, faults, record

============================== =============================================== ==================
Figure                         cb02eae                                          4cab2a3 (S1)
============================== =============================================== ==================
Setup, func SS                 +26.8 ps, lane ``q_rows`` into a final-state     +29.9 ps
                               row through a normalizer
Hold, FF                       +9.0 ps, ``scan_in[0]`` into the parser's beat   +6.5 ps
                               register
Shift, setup SS                +285.9 ps, output FIFO read                      +312.6 ps
Static drop VDD / VSS          2.03% / 1.53%                                    2.03% / 1.52%
Power, TT, workload            111.2 mW                                         111.4 mW
Coverage lines / branches      99.1% / 98.8%                                    99.1% / 98.8%
Mutants all / control          29 of 30 / 18 of 20 (17 by the own bench)       29 of 30 / 17 of 20
rtl compare points on random   30 of 46,565                                     51 of 46,565
============================== =============================================== ==================

An earlier run of the same configuration on the database of 4cab2a3, made before the rebuild
(extra bench in, 1,401 s), passed too: mutants 29 of 30 and 18 of 20, the two control survivors
being the idle SRAM enables that ``mutants-probe-only`` lists. Its figures were replaced by the run
above.

Not run here: the frozen, ECO and grade sign-offs (their databases and configurations did not
change), a release.
