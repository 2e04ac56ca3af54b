Settings of the 1,200 MHz grade, release 1.0 unchanged
=======================================================

Before the 1,200 MHz grade (``nitre_ldpc_1200``) is laid out, the bench, the constraints and
the sign-off settings that the 1.0 levels shared take each level's periods as settings, the
grade gets its configuration and design description, and both 1.0 databases must come out of
make unchanged. The grade has no floorplan or layout in this record.

Commits: de11807 (bench periods), 874b33b (constraints and sign-off settings by level, the
grade's configuration), 4894522 (``make -n`` runs nothing, views-sdc-check in make signoff, GDS
without write times, build comparison), e45fdea (``make equivalence-final``), fa931cf
(documents), 69ad027 (``make constraints-check``), d18dc88 (report comparison). Every run
below is named with the commit it ran on. All builds ran with 4 threads.

Layouts: neither database changed (see Rebuild), so the pictures of release 1.0 stand:
``runs/frozen_3b2e534.png`` and ``runs/eco_218b5cb.png`` (cells coloured by unit).

.. image:: frozen_3b2e534.png

.. image:: eco_218b5cb.png

Bench at both grades (G1)
-------------------------

The fabric period is the bench define ``FAB_PERIOD_NS`` of the level's design description
(1.25 in both) times 1.000707, and the decoder period is ``+period_ns``. The checks of the
bench that mix the two periods were read for their use of each:

- the status-beat latency bounds convert the 128 output beats with ``fab_period / dec_period``;
- every reset lasts 16 fabric periods, which is 16 cycles of both clocks whenever the fabric
  is the slower clock, as at both grades;
- the disturbed inputs of run ``backpressure`` flip from 0.1 to 0.7 of the fabric period;
- run ``dec_reset`` places resets at 5 ps before a fabric edge, at 0.41 of a fabric period and
  at 70 ps, in every cycle of an output packet; run ``fab_reset`` sweeps 12 offsets from 50 ps
  in steps of 137 ps (more than a period of either clock at both grades) and 8 offsets of
  430 ps around the soft-read request.

The grade's configuration in the clone of d18dc88 that CI had just used:

.. code-block:: text

   signoff run signoff/nitre_ldpc_1200.toml --only lock,design,bench --out build/signoff/grade_bench
   signoff 1.6d: nitre_ldpc_1200 (block, asap7); logs in .../build/signoff/grade_bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        13 of 13 items passed, 64 s
   figures: bench_hard2_cycles=2134 bench_init_cycles=144 bench_iteration_cycles=1088 bench_layer_loop_cycles=9
   SIGNOFF PARTIAL nitre_ldpc_1200 (not signed off): 3 passed; not run: coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The CI run itself (``make bench-check-1200``, ``--out build/signoff/ci-bench-1200``) gave the
same three passes and figures.

Its bench items: all nine runs ``BENCH PASS``; ``clock/dec_clk``: "period_ns is 0.833;
the runs applied 0.834 ns"; ``clock/fab_clk``: "period_ns is 1.25; the runs applied 1.251 ns".
``bench_hard2_cycles`` is 2,134 against the grade's 2,304: at 1.0 GHz it is 2,101, and the
difference is the 128 fabric beats of each output packet, which take 1.2 times as many decoder
cycles at 833 ps. The bench with its probes (``DESIGN_JSON=designs/nitre_ldpc_1200.json
tests/probes.sh``, development checkout at d18dc88) passes all nine runs and sees each of its
eight faults.

The four-state reset check, whose own bench now takes the periods as plusargs (595c931), passes
at the grade's periods in the development checkout (``make four-state-1200``: "dec_clk period
0.8330 ns, fab_clk period 1.2509 ns", "no control output unknown after reset", FOUR-STATE PASS)
and at 1.0 GHz unchanged (1.0000 and 1.2508 ns).

At 1.0 GHz the nine runs in the same CI run (``make bench-check``) give the release's figures
(2101, 144, 1088, 9) and the release's coverage and mutant results (29 of 30, 18 of 20, the
same three survivors).

Constraints (G2)
----------------

``make constraints-check`` writes each level's constraints as the timer holds them and compares
them with ``tests/cases/constraints/``, whose 1.0 files were written from release 1.0's
constraints. CI run of d18dc88:

.. code-block:: text

   pass  nitre_ldpc func (DEC_PERIOD_PS=1000 FAB_PERIOD_PS=1250 CROSSING_LIMIT_PS=1000)
   pass  nitre_ldpc shift (DEC_PERIOD_PS=1000 FAB_PERIOD_PS=1250 CROSSING_LIMIT_PS=1000)
   pass  nitre_ldpc_1200 func (DEC_PERIOD_PS=833 FAB_PERIOD_PS=1250 CROSSING_LIMIT_PS=800)
   pass  nitre_ldpc_1200 shift (DEC_PERIOD_PS=833 FAB_PERIOD_PS=1250 CROSSING_LIMIT_PS=800)

At the grade the written bounds are 666 ps from ``dec_clk``, 800 ps from ``fab_clk`` and
800 ps for the resets, in both modes. ``make constraints-check-test`` passed in the same run (a
900 ps limit changes two bounds; without settings the constraints stop the timer with
"constraints: DEC_PERIOD_PS is not set"). Sign-off's ``sdc``, ``constrained`` and
``exceptions`` on the grade wait for its first layout.

Sign-off settings by level (G4) and the 1.0 configurations
----------------------------------------------------------

``signoff run --only lock,design,bench,sdc,constrained,clocks,exceptions`` on the databases
built in a fresh clone of 4894522, each configuration with its own ``--out``, one after the
other:

.. code-block:: text

   nitre_ldpc (--out build/signoff/only_frozen)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 37 s
   PASS  bench        13 of 13 items passed, 97 s
   PASS  constrained  19 of 19 items passed, 724 s
   PASS  clocks       16 of 16 items passed, 724 s
   PASS  exceptions   3 of 3 items passed, 724 s
   PASS  sdc          23 of 23 items passed, 724 s
   figures: bench_hard2_cycles=2101 bench_init_cycles=144 bench_iteration_cycles=1088 bench_layer_loop_cycles=9 timed_endpoints=63254 exceptions=14 excepted_endpoints=708 max_delays_ns=1.8
   SIGNOFF PARTIAL nitre_ldpc (not signed off): 7 passed; not run: ...

   nitre_ldpc-eco (--out build/signoff/only_eco)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  bench        13 of 13 items passed, 90 s
   PASS  ...          constrained, clocks, exceptions
   PASS  sdc          23 of 23 items passed, 716 s
   figures: bench_hard2_cycles=2101 bench_init_cycles=144 bench_iteration_cycles=1088 bench_layer_loop_cycles=9 timed_endpoints=63254 exceptions=14 excepted_endpoints=708 max_delays_ns=1.8
   SIGNOFF PARTIAL nitre_ldpc-eco (not signed off): 7 passed; not run: ...

``scripts/compare_reports.py`` held each report to the release run of the same configuration
(``runs/release_1_0.rst``), check by check: every item of the seven checks has the release's
status and text, and all 32 figures that both give are equal (clock arrivals at each corner,
skews, slews, timed and excepted endpoints, the bench figures); "REPORTS EQUAL" for both. The
lock check now counts the grade's limits file too.

Rebuild of both 1.0 databases
-----------------------------

``make gds eco FLOW_THREADS=4`` ran in a fresh clone of the release commit a984e08 and in a
fresh clone of 4894522, and ``make signoff FLOW_THREADS=4`` in a fresh clone of fa931cf.
``scripts/compare_builds.py`` compared them file by file (``make rebuild-check``):

.. code-block:: text

   reference a984e08, build 4894522
   same flow/synth/nitre_ldpc.v: 75875980a4359ab6f8061a2134a002b755a79e8f447d78fa93968678db76238a
   same flow/final/nitre_ldpc.def: 1154f3d164ed22098b0ed06831a3e038ff7610363d519b8b7c74f277085f09d5
   same flow/final/nitre_ldpc.v: 1ff79fb41288fb9efb642c1b3bc2ad30d05b0b828690ecb61ffd7b446d272b59
   same flow/final/nitre_ldpc.gds without write times: dd23b8ac18eeca2ed4a51f3e91537faf3d891dfa2ba878b344a18f3d7061fa02 (as written 6f813eedf864db33 and dd23b8ac18eeca2e)
   same eco/final/nitre_ldpc.def: ad4fce7b835d9ba033f10915fb498876060659f5d95425ed24aa563f7a16301d
   same eco/final/nitre_ldpc.v: 66eb5baf02e615f22e19325bdb2800bb5dd4bc343e4e97f182225ee0d94c2c4d
   same eco/final/nitre_ldpc.gds without write times: 8349ab6555d236373664063c9dc2626410beaa76ef7899a9df9dd371d86a5429 (as written 6ed0ecfcd750ea62 and 8349ab6555d23637)
   BUILDS EQUAL

The same comparison of a984e08's build against the release clone's own build of 218b5cb
(the build that release 1.0 signed off) also gave BUILDS EQUAL. Release 1.0 wrote each GDS
with its write time in the library and cell headers, so those two builds of the release inputs
differ there and nowhere else; since 4894522 the GDS is written without them, and its bytes equal the
time-cleared form of the release GDS.

The fresh build of fa931cf (below) equals the build of 4894522 byte for byte, GDS as written
included, and so equals the release build in the same sense.

make signoff of fa931cf
-----------------------

``make signoff FLOW_THREADS=4`` in a fresh clone of fa931cf (build folder empty) rebuilt both
databases, the change report and the views, ran both sign-off configurations one after the
other and then every own check, and ended without an error:

.. code-block:: text

   SIGNOFF PASS nitre_ldpc: 30 passed; not applicable: frozen, antenna, levels, faults
   figures: ... die_area_um2=56519 cell_area_um2=11022 power_mw=91.309 period_ns=1 setup_slack_ns=0.10496 hold_slack_ns=0.014462 ...
   SIGNOFF PASS nitre_ldpc-eco: 31 passed; not applicable: antenna, levels, faults
   figures: ... cell_area_um2=11408 power_mw=92.956 period_ns=1 setup_slack_ns=0.059953 hold_slack_ns=0.007396 ...
   LEF PASS ... 176 signal pins, VDD and VSS on M8 and M9, keep-out obstructed on M1 to M7   (both)
   FOUR-STATE PASS
   utilization 51.7 % by the plan's measure (frozen), 52.4 % (ECO)
   SCAN SHIFT PASS                                                        (both)
   clock report at SS: 0 failed; at FF: 0 failed                          (both)
   SLVT SHARE PASS 3.7% (frozen), 4.0% (ECO) of the cells by count
   VDD: 68 feed points on the M9 straps under the bumps; VSS: 60
   SDC PASS frozen func SS: 176 ports, largest difference 0.00 ps, tolerance 1 ps   (and TT, FF, shift)
   SDC PASS eco func SS: 176 ports, largest difference 0.00 ps, tolerance 1 ps      (and TT, FF, shift)
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...            (frozen final netlist against the RTL)
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...            (ECO final netlist against the RTL)
   ECO BANNED PASS
   ECO CHANGES PASS

``scripts/compare_reports.py`` against the release runs of 218b5cb: REPORTS EQUAL for both
(frozen: every item of every check that both ran, and 99 figures; ECO: 104 figures), item
texts compared with each run's own folder written as RUN. The ``rtl`` check of both notes the
same 40 and 34 points left to random cycles as at release (below). ``make
equivalence-final-test`` in the same clone: "Verdict: NOT-EQUIVALENT (exit 1)", as required.

The views-sdc-check and the equivalence of both final netlists ran inside ``make signoff`` for
the first time here; at release 1.0 the first ran only in the development checkout.

Sign-off's rtl check: the points left to random cycles
------------------------------------------------------

Release 1.0's sign-off runs (``runs/release_1_0.rst``) pass ``rtl`` with a note: "not a full
proof: 40 of 46370 compare points rest on 20000 random cycles" (frozen; 34 for the ECO). Their
``rtl/points.txt`` lists them all as next-state bits of
``u_decoder.u_finish.u_counter.g_class[*].column_count``:

================= ========= =====
Bit               Frozen    ECO
================= ========= =====
2                 1         0
3                 9         13
4                 16        13
5                 10        4
6                 4         4
================= ========= =====

Each ``column_count`` is the sum of eight 4-bit group counts (``rtl/nitre_bin_counter.sv``),
which the RTL adds as pairs, quads and a final add. In the frozen final netlist the cone of
``g_class[0].column_count[4]`` is 38 cells, 24 of them ``FAx1`` full adders, from 32 register
bits (bit 0: 6 cells, 3 full adders; bit 6: 39 cells, 25 full adders): synthesis built a
carry-save tree, whose inner signals match none of the RTL's partial sums. The check's script
(its ``rtl/abc.log``) sweeps with ``&fraig -x -C 3000; &sat -a -z -C 3000``, a limit of 3,000
conflicts a point, and the middle sum bits, which depend on every input bit through the
carries, end undecided; the ECO splits the banned full adders into other cells, which moves
the undecided set. The check then simulates 64 random runs of 20,000 cycles (no difference).

The project's own equivalence job (``tools/equivalence.sh``, the job of ``make equivalence``
and now ``make equivalence-final``) on both final netlists of the release build (fresh clone
of a984e08), development checkout:

- frozen final netlist: EQUIVALENT (exit 0) in 19 s; ECO final netlist: EQUIVALENT (exit 0).
  The claim, from its report: "mode replace, with registers free (not paired one to one)",
  inputs held "scan_en=0", "the run starts from a reset", "golden_x: dont_care",
  "control_rule: off"; 84 outputs and 1,949 macro inputs compared.
- So these registers are proved only through what they reach: no input sequence from reset
  makes an output or a memory input of either netlist differ from the RTL's. They are not
  compared one to one. A register-by-register job (mode strict) ended INCONCLUSIVE (exit 2):
  24,230 registers of the RTL reference have no partner by name in the netlist.
- Seen to fail: the frozen netlist with its ``m_axis_tvalid`` output buffer turned into an
  inverter gave NOT-EQUIVALENT (exit 1) in about 3 minutes (the case of ``make
  equivalence-final-test``). A NAND2 turned NOR deep in the netlist gave INCONCLUSIVE (exit 2)
  at the 600 s budget, which counts as no pass.

The pending list holds the row ``rtl-random-points``.

Make process
------------

``make process-check`` in the CI run of d18dc88:

.. code-block:: text

   pass  make -n signoff ran only make and the Makefiles' own reads (237 programs)
   pass  make -n release ran only make and the Makefiles' own reads (158 programs)
   FAIL make -n release ran 2 programs that reading the Makefiles does not, the first:   (tests/cases/makefile_1_0, expected)
   pass  good: same flow/final/nitre_ldpc.gds without write times: ...
   pass  def_changed: FAIL eco/final/nitre_ldpc.def: 3260cbc7f5f50c63 and c0f8a824da3a3660 differ
   pass  gds_changed: FAIL flow/final/nitre_ldpc.gds: edb0a5ce699fe7ec and 9be50704bb880d3d differ
   pass  gds_cut: FAIL eco/final/nitre_ldpc.gds: not a readable GDS (record of length 20 at byte 42)
   pass  missing: FAIL flow/synth/nitre_ldpc.v: missing ...
   pass  good: REPORTS EQUAL
   pass  figure: FAIL figure bench_hard2_cycles: 2101.0 became 2102.0
   pass  text: FAIL sdc:read/func: ('pass', 'holds') became ('pass', 'holds at 2')
   pass  missing: FAIL check sdc is missing from the new report

The dry-run check also failed, as it should, on the Makefile of the release commit itself
(development checkout): its release recipe started the sign-off command, a stub in the check.

CI
--

``.ci/run`` from a fresh clone of d18dc88 with an empty HOME: "7 passed, 0 failed", exit 0,
767 s; from a fresh clone of b79b9c6, which adds the design-description check to make
process-check: "7 passed, 0 failed", exit 0, 753 s; from a fresh clone of 46ea8df, which adds
``make four-state-1200``: "8 passed, 0 failed", exit 0, 803 s; from a fresh clone of 7d6b38b
(pending rows and documents added): "8 passed, 0 failed", exit 0, 771 s (model check, bench check, the grade's bench check, probe check, four-state, process
check, and the flow through global placement with constraints-check and its test, flow
checks, equivalence, early sign-off and the floorplan check and its test).
