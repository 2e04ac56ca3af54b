Reset flag at the output stage's entry, and the four databases
==============================================================

A second reset flag came out for two decoder resets when the block saw the second one in the
``fab_clk`` cycle in which the first reset's flag was taken into the output stage. The output
stage was mended (bdc630f), the bench gained the run ``reset_entry``, and the four databases were
built again from synthesis on the mended RTL and signed off.

Cause and mend
--------------

``nitre_fabric_output`` owes a flag when the decoder domain enters reset (``hold_entry``), unless
a flag is held in the skid buffer and has not moved on ``m_axis``. In the cycle in which the owed
flag is accepted into the skid buffer, ``reset_status_held`` is still low, since it is set at the
end of that cycle, so a ``hold_entry`` in that cycle owed a second flag. A reset now owes a flag
only while none is owed, or held and not yet moved. The normalization ECO's patched RTL takes the
file from ``rtl/`` unchanged.

The run ``reset_entry`` brings the block up, and for each of 64 pairs restarts it, waits until
nothing is in flight, holds ``m_axis_tready`` low, and gives two decoder resets (18 and 17
``fab_clk`` cycles low). The second falls 0 to 15 cycles after the first rises (the pair's
number modulo 16), each at a seeded point within the cycle. The output is released 300 cycles
after the second reset, and every pair must give exactly one flag.

=================================== =============== ====================== ==================
Run                                 Seeds           Before bdc630f         bdc630f
=================================== =============== ====================== ==================
1.0 ns (``design.json``)            16, 17, 18, 19  2, 4, 2, 4 pairs with  one flag each pair
                                                    two flags
0.833 ns (grade's description)      16, 17, 18, 19  4 in each seed         one flag each pair
16 lanes, 1.0 and 0.833 ns          16 to 19        as at 32 lanes         one flag each pair
Patched RTL and bench               18              not run                one flag each pair
=================================== =============== ====================== ==================

The failing pairs had the second reset 5 or 6 cycles after the first at 1.0 ns and 5 at
0.833 ns, the cycle in which the first flag enters the output stage. A line of the run on the RTL
before the mend::

    17604.007 ns ERROR 2 reset flags for two decoder resets, the second 5 fab_clk edges and 0.838 ns after the first rose, expected one
    BENCH FAIL

The simulator's synchronizer has no metastability, so the point within the cycle never moves the
edge that sees a reset, and only the spacing selects the window. Each run hits it two to four
times in 64 pairs. The 16-lane runs used a copy of the RTL with ``LANES`` at 16; their closing
decode ends in two errors because the case file holds the 32-lane cycle counts, which is not a
failure of the sweep. The twelve runs of the bench still pass. ``make reset-entry-bench`` runs
seeds 16 and 17 at both periods and ``make norm-reset-entry-bench`` seed 18 on the patched RTL.
Sign-off's bench already holds twelve runs, so the run stands in each configuration as an
``[[extra_bench]]`` that counts for coverage and mutants only (``reset-entry-run``).

Layout
------

The frozen route and the grade were built by their flows from synthesis, the kit-update ECO and
the normalization ECO by their scripted stages on the new routes (``make gds``, ``gds-1200``,
``eco``, ``norm-eco``, at 4 threads). The frozen flow sizes its core from the synthesized area,
so the frozen and ECO outline is now 291.168 x 194.400 um (56,603 um2 against the 56,800 um2
ceiling). No stage or patch was left without use. The grade's resize of SRAM clock buffers on the
extracted route found every SRAM clock pin inside the register arrivals and changed nothing, and
the grade's netlist fills the read-table entries past the schedule's end as the patched sequencer
spells them (``make norm-past-tables`` passes).

Own checks in the development checkout on the same databases::

    frozen     utilization 51.6 %; floorplan check: 0 failed; SCAN SHIFT PASS; clock report SS, FF: 0 failed
               SLVT SHARE PASS 2.2%; VDD 68, VSS 60 feed points; equivalence: EQUIVALENT (exit 0); FOUR-STATE PASS
    ECO        ECO CHANGES PASS 9,100 of 83,027 (10.96%, limit 15%); ECO BANNED PASS; utilization 52.3 %
               SCAN SHIFT PASS; clock report SS, FF: 0 failed; SLVT SHARE PASS 2.4%
    grade      utilization 52.1 %; SLVT SHARE PASS 0.0%; SCAN SHIFT PASS; clock report SS, FF: 0 failed
               ECO BANNED PASS; equivalence: EQUIVALENT (exit 0); FOUR-STATE PASS
               hold buffers 370 scan stitch / 1,618 SRAM data / 0 ports / 990 functional (2,978)
               FAIL SRAM inputs: 99% of the global-route estimates lie up to +11.0 ps above extraction,
                 over the 10.0 ps margin of the repair (other +4.4 ps, scan inputs +3.2 ps)
    norm. ECO  ECO CHANGES PASS 5,381 changed (6.73%; added 3,897: 3,200 patch, 697 repair; removed 1,441;
                 moved 43; net +189.642 um2, limit 240); utilization 52.47 %; SCAN SHIFT PASS
               clock report SS, FF: 0 failed; SLVT SHARE PASS 2.1%; equivalence with the patched RTL:
               EQUIVALENT (exit 0); LEF PINS EQUAL; READ_COLUMN and READ_SHIFT past entries PASS
               port-fault and reset_entry runs on the patched RTL: 4 pass

``make signoff-checks`` (2,058 s), ``eco-checks``, ``norm-checks`` and every ``views-sdc-check``
passed; ``make level-checks-1200`` passed every target but ``hold-error`` (``grade-hold-error``).

Sign-off
--------

``signoff run --record`` of each configuration, one at a time and alone on the machine, in a clone
of 63e0a48 whose build folder is the development checkout's::

    signoff run signoff/nitre_ldpc.toml --record           SIGNOFF PASS nitre_ldpc: 29 passed           1,794 s
    signoff run signoff/nitre_ldpc-eco.toml --record       SIGNOFF PASS nitre_ldpc-eco: 30 passed       1,431 s
    signoff run signoff/nitre_ldpc_1200.toml --record      SIGNOFF PASS nitre_ldpc_1200: 29 passed      1,401 s
    signoff run signoff/nitre_ldpc_1200-eco.toml --record  SIGNOFF PASS nitre_ldpc_1200-eco: 30 passed  1,513 s

================================ ============== ============== ============== ==============
Sign-off figure                  Frozen         ECO            Grade          Norm. ECO
================================ ============== ============== ============== ==============
Setup at SS, before              +79.7 ps       +33.4 ps       +39.0 ps       +26.8 ps
Setup at SS, now                 +77.0 ps       +46.6 ps       +45.8 ps       +29.7 ps
Hold at FF, before               +11.0 ps       +6.7 ps        +7.1 ps        +9.0 ps
Hold at FF, now                  +15.1 ps       +8.4 ps        +11.7 ps       +10.8 ps
Shift setup at SS, now           +398.4 ps      +297.3 ps      +344.4 ps      +342.1 ps
Drop VDD / VSS, now              1.60 / 1.34%   1.64 / 1.34%   1.88 / 1.60%   1.89 / 1.60%
Power at TT, now                 91.3 mW        92.9 mW        110.7 mW       111.4 mW
Cell area, now (um2)             11,029         11,381         11,132         11,322
Die area, now (um2)              56,603         56,603         56,267         56,267
RTL points on random cycles      54             47             11             13
Mutants all / control, now       29/30, 18/20   29/30, 18/20   29/30, 18/20   29/30, 18/20
================================ ============== ============== ============== ==============

"Before" is the run of each database on the RTL of 75cac25 (``port_faults.rst``,
``norm_changes.rst``). The worst setup paths are a check-node message into the write-back adder
(frozen), the sequencer's write position (ECO), the table update's zero count (grade) and a
lane's Q into a final-state row through a normalizer (normalization ECO). The worst holds are
between check-node state rows (frozen, ECO), between two finish-pass decision registers (grade)
and from a lane's Q into layer buffer 1 (normalization ECO). Coverage is 98.7% of lines and 98.4%
of branches on the 1.0 RTL at both levels, 99.1% and 98.8% on the patched RTL; the normalization
ECO's own bench alone counts 28 of 30 and 17 of 20 mutants (``norm-port-runs``).

Release bars
------------

``make release`` in the same clone at 5c5b63b (5,560 s, exit 0) ran ``signoff run --release`` on
each configuration alone, on the same databases::

    SIGNOFF PASS nitre_ldpc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS nitre_ldpc-eco: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS nitre_ldpc_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS nitre_ldpc_1200-eco: 31 passed; not applicable: antenna, levels, faults

Each ``record`` check found its 19 figures equal to ``runs/signoff.csv``. At the release bars the
extra benches do not count, so the normalization ECO's mutants are those of its own bench (28 of
30, 17 of 20). No release is declared for these databases.

Rebuild from a fresh clone
--------------------------

A fresh clone of 79618e5 with an empty build folder built the four databases (``make gds``,
``gds-1200``, ``eco``, ``norm-eco``, in 107 to 166 s each). ``make rebuild-check
REFERENCE_BUILD=<the development checkout's build folder>``::

    same flow/final/nitre_ldpc.def: 50fc58e9a9cad891639f71de98e0fd4f7fff5c84001c21d7018b9355440ee916
    same eco/final/nitre_ldpc.def: 91dd7e72d72003cf225ab4ba160e2411a7d872b0e409e2a9f1a123e6dee53b0f
    same grade/flow/final/nitre_ldpc.def: 7c977341a5533a23aceb891520abc6ec65a44ddb2bc534d8b68e7a91ef2cbfc5
    BUILDS EQUAL

with the synthesized and final netlists and the GDS of the three equal as well. The normalization
ECO's final DEF, netlist and GDS, which that target does not compare, have equal SHA-256 sums.

Not closed
----------

- ``make hold-error-1200`` fails as above.
- The databases went through no ``make signoff`` in a fresh clone; the fresh clone above built
  them but ran neither sign-off nor the own checks.
- ``reset_entry`` is not run by sign-off's bench and gate-level checks (``reset-entry-run``).

Layouts: ``frozen_63e0a48.png``, ``eco_63e0a48.png``, ``grade_63e0a48.png`` and
``grade_eco_63e0a48.png``, drawn by ``make picture-units`` from the databases signed off here.

.. image:: grade_eco_63e0a48.png
   :width: 480
