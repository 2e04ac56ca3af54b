Design review
=============

The plan was reviewed before design work by reviewers who had taken no
part in it and had only the requirements and the plan. Each finding below
was shown with a failing case. The table gives the fix now in the
specification and the run or check that covers it. A second reading of the
plan and the requirements added the cases marked R.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - O1, B6
     - Layer-buffer addresses handed out in read order and freed in write
       order let layer L+1 overwrite an entry of layer L one cycle before
       L's write pass reads it, and a wrong Q reaches APP unseen.
     - Entries come from a free list and are freed when the write pass
       reads them.
     - Cycle check of the schedule generator (``model/gen_code.py
       --check``), RTL assertions on the free list, and every decision of
       all nine bench runs compared with the model.
   * - O2
     - Stopping when the last layer's read parities are zero, before its
       write pass, can still flip two bits of a zero-parity row, and the
       data is then sent as converged.
     - Parities are state over the written decisions, updated by change
       vectors. A stop needs every parity zero with no write-back half
       applied.
     - Bench runs ``workload`` and ``convergence`` check every converged
       output against the parity checks, computed in the bench, and the
       model. All 24 workload codewords and 7 of 8 convergence codewords
       stop mid-iteration.
   * - B1
     - The first stop rule needed 16 layers read after the last flip, so a
       codeword settling in iteration 2 stopped in iteration 3 (up to
       3,966 cycles against 2,750).
     - The same syndrome state sees convergence right after the last flip.
     - ``FIGURE hard2_cycles`` of the ``workload`` run: 2,101 cycles
       against 2,750.
   * - O3, L4
     - The finish pass of codeword N reads the decided-data memory while
       N+1 decodes. With output back-pressure or a three-plane finish,
       N+1's first write-backs overwrite words of N not yet sent.
     - N+1's first decided-data write waits until the finish pass has read
       all 144 words.
     - Bench run ``backpressure`` (stalls of 2,500 to 5,000 cycles in
       every finish pass, a three-plane finish), and ``workload``.
   * - L1
     - ``dec_rst_n`` alone during an output packet or an input beat makes
       the ports change off the fabric clock or take a beat into logic in
       reset, and the receiver joins a cut packet to the next one.
     - The fabric interface is reset by ``fab_rst_n`` only. It stops the
       ports, drops the rest of an open input packet, pads and closes an
       open output packet with an aborted status and sends a reset flag.
     - Bench runs ``dec_reset`` (141 points across an output packet,
       points across input packets) and ``fab_reset``, each with a beat
       in the first ready cycle after the reset.
   * - L2
     - After a reset or a policy change, a requested soft plane arrives for
       a tag that no slot waits for, and the input stalls for ever.
     - A plane that matches no waiting slot is taken in, dropped up to its
       ``tlast`` and reported.
     - Bench run ``errors``, with stale and unrequested soft planes after
       a policy change and after a decoder reset.
   * - L3
     - A table configuration arrives while two slots hold different
       versions of one page type and wait for soft planes. With no free
       version the input stalls and the block deadlocks.
     - Each slot copies its page type's tables, limits and policy when its
       hard plane is complete. Configuration and updates write only the
       master copies and never wait.
     - Bench run ``config``, with configuration between all eight steps
       of two escalating codewords, checked against the model.
   * - L5
     - A control register behind a clock gate whose enable is low misses
       the synchronous reset, and FIFO pointers keep stale values.
     - Every clock gate's enable is ORed with its domain's synchronized
       reset.
     - Bench run ``fab_reset`` from a random start state with resets swept
       across the three crossings, and the four-state reset check.
   * - B2
     - An outline sized from the synthesis area gives 54 to 56% on the
       routed design, because cells grow 8 to 24% to routing.
     - The core is sized for the routed cell area and checked on the first
       routed trial before it is frozen.
     - Utilization by the floorplan check script: 50.3% on the first
       routed trial, so the first-cut core was 1.7 points too large, and
       52.0% on the route at the freeze outline (runs, Route at the
       freeze outline).
   * - B3, O5
     - The required 10 cycles from a layer's last read to its last
       write-back cannot hold literally, since 34 write-backs take 68
       cycles on one port.
     - The specification reads it as the once-per-layer loop to the first
       write-back in write order (Layer pipeline).
     - ``layer_loop_cycles`` (9 in every decode) and ``FIGURE
       iteration_cycles`` (longest 1,162) checked by the bench. The reading is listed in the README as a deviation from
       the literal text.
   * - R1
     - One erased page converges to the all-ones codeword. The natural
       estimate ln(n0/n1) then makes both hard-read entries negative, and
       every later codeword of that page type is returned as all ones,
       marked converged.
     - Counts are normalized by the totals of decoded zeros and ones, and
       the table is kept unless both totals reach 1,024 and a bin holds at
       least 64 bits (:doc:`interface`, Table re-estimation).
     - Bench run ``guards``: an erased page and all-zero data, then normal
       pages of both page types.
   * - R2
     - After a decoder reset, a codeword offered during the reset is
       accepted before the sender knows that the configuration is lost,
       decodes with lost tables and is returned as converged.
     - After a reset every packet is dropped until a configuration packet
       with the restart mark, which the sender sends after the reset flag.
     - Bench run ``dec_reset`` with a header held valid through the
       reset.
   * - R3
     - The start of ``dec_rst_n`` reaches live fabric logic
       unsynchronized, so the beat counter and the output register can see
       it at different edges (130 beats instead of 129), and a beat can be
       taken while the decoder is in reset.
     - ``dec_rst_n`` is synchronized into ``fab_clk`` on both edges, the
       ports stop at that edge, and only then is the decoder domain reset.
       The minimum reset length covers the sequence.
     - Bench run ``dec_reset`` with the reset in every cycle of an output
       packet and 5 ps before a fabric edge, checking 129 beats.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - O4
     - The decided-data memory is not loaded at a decode's start, so the
       first codeword after reset compares against unknown values.
     - Iteration 1 compares against the sign of Q and only writes, and a
       decode runs at least one full iteration.
     - Four-state simulation after reset, and the first codeword of every
       bench run.
   * - L6
     - An iteration limit of 0 outputs another codeword's decisions.
     - Limits run from 1 to 63, and 0 is taken as 1.
     - Bench run ``config`` (limits 0, 1, 2 and 63).
   * - L7
     - Gray pointers bounded at the source period let launch skew reorder
       increments.
     - 0.8 ns on crossings launched by ``dec_clk``, 1.0 ns on those
       launched by ``fab_clk``.
     - Sign-off ``sdc``, ``constrained`` and ``exceptions`` checks.
   * - L8
     - ``m_axis_tlast`` from an unreset datapath flop is unknown after
       reset.
     - Port flip-flops are reset and ``tlast`` is qualified by ``tvalid``.
     - Four-state simulation after reset.
   * - B4
     - The 16-lane iteration bound was under-counted.
     - 16 x (136 + 12) = 2,368 cycles.
     - Applies only if ``LANES`` drops to 16.
   * - B5
     - Initialization ends two cycles after its 216th read.
     - Layer 0 overlaps the end of initialization under the scoreboard,
       and ``init_cycles`` is defined in :doc:`interface`.
     - ``FIGURE init_cycles`` in every bench run (longest 216).
   * - B7
     - Edge-sign words packed in read order cannot be rewritten in write
       order without a write mask.
     - The signs are known in the read pass, so each word is read and
       rewritten there, in read order.
     - Bench runs of several iterations against the model.
   * - B8
     - Column widths were drawn 0.25 um narrower than the macros, and the
       utilization measure was not stated.
     - Macros are placed at their LEF sizes, and the measure is stated in
       the specification.
     - Floorplan check script in CI.
   * - B9
     - ``LANES`` chosen on the synthesis count misses the hold, tree and
       repair cells.
     - ``LANES`` is set on the placed count.
     - Cell count record in ``runs/``.

Review of the frozen database
-----------------------------

The signed-off frozen route (route 10) was checked once more before the kit-update ECO
started from it, against the requirements and the plan. The findings below were fixed in the
frozen flow, bench and documents, and the frozen database was rebuilt from them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The static drop of route 10 (2.95 % against 3 %) leaves no room
       for the ECO, whose trial on the same grid read 3.003 %.
     - Serious
     - The M8/M9 mesh, which carried 9.7 of the 20.6 mV, is laid at half
       the pitch, and the feed points are derived from the grid.
     - ``runs/grid_outline.rst``; ``ir`` of both sign-offs;
       ``make feed-points``.
   * - F2
     - The SLVT share of route 10 was never measured on its netlist.
     - Minor
     - ``scripts/slvt_share.py`` runs in ``make signoff`` on both
       databases.
     - ``make slvt-share``, ``slvt-share-test``.
   * - F3
     - The README picture drew every wire and hid the macros, channels
       and units.
     - Minor
     - The picture draws macros by role, cells coloured by unit, the
       keep-out and the pin sides, without routing.
     - ``make picture-units``.
   * - F4
     - Vector reads past their ends in the sequencer and the syndrome are
       unknown in the RTL and taken as free by equivalence.
     - Serious
     - The bound of every such index is stated in the specification and
       asserted in the bench probes, each probe seen to fail on a forced
       index. The slot scheduler has no such read. This is bench evidence
       and not a proof, so equivalence still takes those reads as free.
     - ``make probe-check``; ``runs/mutants.rst``.
   * - F5
     - Five mutants survived: idle SRAM enables, a read stall that only
       lengthens the iteration, and the request skid's clock.
     - Serious
     - The interface specification states when each SRAM may be enabled;
       the bench compares every status cycle field with the model and
       drives the fabric inputs between clock edges with the skid loaded.
     - ``bench`` and ``mutants`` of sign-off; ``make probe-check``;
       ``runs/mutants.rst``.
   * - F6
     - The lane record kept 32 lanes for breaking cycle goals that 16
       lanes are allowed to miss.
     - Minor
     - The reason is the decode rate (0.49 GB/s a decoder), and the
       planned size is the routed count, about 83,000 cells.
     - ``runs/lanes.rst``; specification, Targets.
   * - F7
     - SRAM clock pins arrive up to 79 ps after the mean register
       arrival, unexplained.
     - Minor
     - Each SRAM is clocked by a copy of its nearest leaf buffer, which
       keeps that leaf's size; on route 10 the sign RAM's copy was a BUFx2. The worst
       SRAM paths on both sides of the offset have margin, and the offset
       is stated in the specification's clocking section.
     - ``make clock-report`` (SRAM table); ``runs/sram_clock.rst``.
   * - F8
     - The frozen design at 52.0 % leaves 0.5 points for the ECO's added
       area inside the same outline.
     - Serious
     - The frozen core is sized for 51.7 %, the lowest that stays inside
       the target's precision with the spread of routed area. The ECO
       adds 1.46 points in replacements and takes about 1.1 back by
       removing hold and setup repair buffers that the frozen flow put in
       and the ECO no longer needs, ending at 52.40 %.
     - Utilization checks of both databases; ``runs/eco_area.rst``.

Review of the kit-update ECO plan
---------------------------------

The ECO part of the plan was checked after RTL freeze against the requirements, the plan and
the signed-off route 10. Cell widths are from the kit's LEF and
delays from its SS Liberty; E4 rested on an estimate.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - At 52.0 % the ECO's added area (NOR2xp33 to xp67, full adders split)
       takes the design to about 53.0 %.
     - Serious
     - The frozen layout is sized for 51.7 % and the ECO takes the
       least-area splits, reported by replaced master; with them alone the
       ECO read 53.05 %. Spare hold and setup repair buffers are removed
       on the extracted route, which takes it to 52.40 % (see the ECO
       description, Area).
     - ``eco-floorplan`` and the change report; ``runs/eco_area.rst``.
   * - E2
     - Same-width swaps move pins, so rerouting only the nets of split
       cells leaves opens.
     - Serious
     - Every signal net is routed again after the swap.
     - ``routing`` and ``lvs`` of the ECO sign-off.
   * - E3
     - A three-group cell split into an AO or OA cell and an inverter adds
       35 to 44 ps, and chains of them break the sequencer.
     - Serious
     - Splits keep the critical input in the inverting stage, and the swap
       retimes its result and moves near-critical replacements to the fast
       form.
     - ``runs/eco_trial.rst``; ``slack`` of the ECO sign-off.
   * - E4
     - The swaps raise the drop above 3 % on the frozen grid.
     - Serious
     - The frozen grid was changed at the cause of its drop (F1), and the
       trial's drop was measured first.
     - ``runs/eco_trial.rst``; ``ir`` of both sign-offs.
   * - E5
     - AOI32, AOI33, OAI32 and OAI33 exist only as xp33, and NAND3, NOR3,
       AOI31 and OAI31 only much wider.
     - Serious
     - A replacement table gives every banned master its form, width,
       input capacitance and stages, printed from the Liberty functions.
     - :doc:`eco`; ``eco-banned``.
   * - E6
     - Refill would swamp the 15 % count.
     - Minor
     - Fill, taps and endcaps are outside the base and the count.
     - Change report.
   * - E7
     - Swapped cells are faster at FF and eat the hold margin.
     - Minor
     - Hold was timed on the swapped database before repair.
     - ``runs/eco_trial.rst``.
   * - E8
     - The ECO's own checks left out utilization, SLVT, scan shift and
       four-state.
     - Minor
     - ``make eco-checks`` runs them all on the ECO database (four-state
       on the RTL, which the ECO leaves unchanged).
     - ``make signoff``.

Review of the speed-grade plan
------------------------------

The plan for the 1,200 MHz grade (``nitre_ldpc_1200``, the frozen RTL on the updated kit) and
its limits were checked after release 1.0 against the requirements, the plan and the released
design. Delays are from the kit's SS Liberty; figures of 1.0 are from its run records. G1, G2
and G4 are done ahead of the grade's layout and are covered by the runs in
``runs/grade_settings.rst``; G3, G5, G6 and G7 are covered by the grade's first pass
(``runs/grade_first_pass.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The bench set the fabric period to 1.25 x 1.000707 times the
       decoder period, so at ``+period_ns=0.833`` the fabric would run at
       1.042 ns against its 1.25 ns clock, and only a 208 ps tighter fabric
       clock would pass sign-off's period check.
     - Serious
     - The bench takes each clock's period as a setting: the decoder's from
       ``+period_ns``, the fabric's from the bench define ``FAB_PERIOD_NS``
       of the level's design description, with the offset of 1.000707 that
       keeps the edges from lining up. The 1.0 runs are unchanged.
     - ``signoff run signoff/nitre_ldpc_1200.toml --only
       lock,design,bench`` and the nine 1.0 runs (``make bench-check`` and
       ``make bench-check-1200`` in CI); ``runs/grade_settings.rst``.
   * - G2
     - Decoder-launched Gray pointers kept their 0.8 ns bound against an
       833 ps source period: one bit of increment k at 950 ps and another
       of increment k+1 at 833 + 50 ps lets the fabric sample a code that
       is neither count. A reset bound of one 1.0 GHz cycle is 1.2 cycles
       at the grade.
     - Serious
     - The constraints derive every bound from the level's periods: 0.8 of
       the source period for each Gray pointer, one decoder period for the
       reset release, none above the level's limit (1.0 ns at 1.0 GHz,
       0.8 ns at the grade). At the grade: 666, 800 and 800 ps.
     - ``make constraints-check`` (both levels' constraints as the timer
       holds them; at 1.0 GHz byte for byte those of release 1.0); sign-off
       ``sdc``, ``constrained`` and ``exceptions`` on both 1.0
       configurations (unchanged); on the grade at its first layout.
       ``runs/grade_settings.rst``.
   * - G3
     - The grade's limits hold no area bound, so a larger outline (5 %
       each way reads about 47 %) passes every locked check and buys
       timing.
     - Serious
     - The 52 % target is held by the project's own utilization check on
       the grade; a die-area ceiling joins the specification's limits once the grade's first route
       fixes its outline.
     - ``make check-final-1200`` on every routed run of the grade (52.0 %
       on the signed-off route, die 289.440 x 194.400 um), and its test
       ``make check-utilization-test-1200``. Open until the die area joins
       the grade's limits (pending row ``grade-die-area``).
   * - G4
     - The common sign-off settings named one design description (decoder
       clock 1.0 ns), one set of modes (``create_clock -period 1000``) and
       one set of feed points (the 290.7 um die), and included files cannot
       override each other, so the grade would be timed at 1,000 ps.
     - Serious
     - The common file keeps the macros, crossings, inserted scan ports and
       port budgets of the scan ports and of mode shift. Each level names
       its own design description, modes (with its periods as variables)
       and feed points: ``signoff/nitre_ldpc.level.toml`` for both 1.0
       databases, ``signoff/nitre_ldpc_1200.level.toml`` for the grade and its normalization ECO.
     - Sign-off ``lock``, ``design``, ``bench``, ``sdc``, ``constrained``,
       ``clocks`` and ``exceptions`` on both 1.0 configurations, and the
       grade's bench run; ``runs/grade_settings.rst``.
   * - G5
     - SLVT gains only about 15 % over LVT (INVx2 at SS: 28.7 ps RVT, 23.2
       LVT, 19.6 SLVT), so the 28 % cap finds 107 ps only on paths with
       about 690 ps of LVT delay.
     - Minor
     - RVT to LVT, unrestricted, is the first lever (79 % of placed cells
       are RVT); SLVT goes to the failing cones.
     - ``make slvt-share-1200`` on the grade's routed runs: 0 % SLVT, since
       LVT synthesis and the placer's own threshold choice met the period
       (placed +46.8 ps).
   * - G6
     - Four decoders on a 2,400 MT/s channel need at most 2,304 cycles a
       codeword; the 1.0 bound of 2,750 admits 84 % of the channel.
     - Minor
     - The grade's limit is 2,304 cycles.
     - Sign-off ``goals`` in the grade's full sign-off run: 2,134 cycles
       against 2,304 (``runs/grade_first_pass.rst``).
   * - G7
     - The raised-capacitance extraction lives only in the project's
       corner entries, not in a locked file.
     - Minor
     - Every corner of the grade's configuration takes the updated kit's
       extraction rules.
     - Sign-off ``corners`` and ``parasitics`` on the grade: SS, TT and FF
       each take ``build/kit/rcx_patterns.rules`` (``runs/grade_first_pass.rst``).

Review of the grade's layout plan
---------------------------------

The grade's plan (the Speed grade section of the specification, the flow settings of the level,
the clock, hold and threshold plans) was checked by a reviewer who had no part in it, with the
requirements and the databases of the grade's trial routes, before the route that was signed
off. The reviewer ran one timing session of its own (the hold estimate error at FF) and read
the DEF, netlists, chain lists and reports of those routes.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The outline fixed from the first route (core 287.712 x 192.240 um)
       read 51.0 % once chains were ordered by leaf and hold took its
       measured margin: 27,898.5 um2 of cells, taps and macros over
       54,684.8 um2. The routed cells were 8.5 % above the scan netlist,
       not 13 %, and the own check's 0.5-point band fails.
     - Serious
     - The outline is fixed from the route of the final flow: a core of
       285.120 x 190.080 um, which reads 52.0 %.
     - ``make check-final-1200`` (utilization within half a point of
       52 %), seen to fail at 51.0 % and 51.4 % on the way.
   * - P2
     - The die was 292.032 x 196.560 um (1.486:1), and the specification
       claimed 3:2 within 0.2 %, which held only for the core.
     - Minor
     - Exactly 3:2 at the 2.16 um height step (core 287.280 um wide) read
       51.4 %, outside the utilization band, so the die is 289.440 x
       194.400 um (1.489:1, within the check's 3 %) and the specification
       says so.
     - ``make check-final-1200`` (outline ratio and utilization).
   * - P3
     - The 10 ps hold margin rests on a 99th percentile that hides classes:
       of 24,234 endpoints under 50 ps at FF, 159 err by more than 10 ps,
       124 of them SRAM inputs (``u_layer_buf0`` ``addr_in[2]`` at
       +37.9 ps) and the first stitch of chains 0 to 7. The figures cited
       for the margin came from a build that was replaced, and the error of
       the global-route estimate was never measured.
     - Minor
     - The estimate error is reported by endpoint class on every run of
       the level checks (``make hold-error-1200``), with the figures of the
       signed-off route in the specification. Endpoints above the margin
       are left to the repair on extracted wires, and sign-off judges hold
       at every corner. The global-route estimate stays unmeasured, which
       the specification states.
     - ``make hold-error-1200``; sign-off ``slack`` on the grade.
   * - P4
     - Leaf order puts a synchronizer's first stages side by side (chain 0
       positions 260 and 261 hold ``u_in_fifo.u_wr_gray_sync.stage1[3]``
       and ``[2]`` on one leaf), and the end-of-chain guard only swapped
       the last two flops, so such a pair at a chain's end would leave a
       first stage last.
     - Serious
     - The flop that ends a chain is the last one that is neither a first
       stage nor a crossing, moved to the end.
     - ``make check-final-1200`` (no chain ends on a first stage) and
       sign-off ``crossings`` on the grade.
   * - P5
     - SRAM clock buffers were chosen on the SS arrival alone; at FF
       ``u_layer_buf1`` arrived 3.9 ps after the earliest register, and the
       next build had two SRAMs 0.1 and 1.5 ps before it.
     - Minor
     - The feed and size are chosen on the worse offset of SS and FF, each
       read with its own corner.
     - ``make clock-report-1200`` at SS and FF (fails an SRAM outside the
       register arrivals), and ``make clock-report-skew-test-1200``.
   * - P6
     - The specification said every SRAM clock copy keeps its leaf
       buffer's size, with offsets up to 79 ps, while the grade sizes and
       feeds them.
     - Minor
     - The specification states the behaviour of each level.
     - Document.
   * - P7
     - ``make feed-points-1200`` compared the grade's grid with the 1.0
       level's feed points. Three VDD feed points (x 272.16 to 282.96 um,
       y 175 um) lie over the keep-out, so one bump sits above the
       process monitor.
     - Minor
     - The check takes the level's configuration (``FEED_CONFIG``). The
       bump over the keep-out is listed in the integration notes for the
       package designer; nothing in the requirements forbids it.
     - ``make feed-points-1200`` and ``make feed-points-test-1200``.

Reading of the grade's first pass
---------------------------------

The specification's reading of the first pass names three cases open
before the grade's release. Each is worked below; the runs are in
``runs/grade_release.rst``.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - H1
     - Three VDD feed points (x 272.16 to 282.96 um, y 175 um) lay over the
       process-monitor keep-out (review case P7 left them there).
     - The bump over the keep-out moves half a pitch down, to y 150 um
       (``scripts/feed_points.py --clear-keep-out``, the grade's
       ``FEED_ARGS``); the 1.0 databases keep theirs.
     - Sign-off ``ir`` on the grade; ``make feed-points-1200``, which fails
       on a point over the keep-out, and ``make feed-points-test-1200``.
   * - H2
     - The repair after global routing took the margin measured for the
       placement estimate; the global-route estimate was never measured.
     - Measured by class at FF (99%: SRAM inputs +9.5 ps, scan +3.6,
       other +4.3); the repair's one margin, 10 ps, is set by the SRAM
       inputs. A per-class margin cost 352 more hold buffers and was dropped.
       At SS the scan inputs' 99th percentile (+16.7 ps) lies past the
       margin and stays listed (``grade-hold-estimate-ss``).
     - ``make hold-error-1200`` (fails where a class at FF lies past the
       margin) and ``make hold-error-test-1200``; sign-off ``slack`` hold.
   * - H3
     - The outline passed only the own utilization check.
     - The grade's locked limits hold the die area at most 56,300 um2.
     - Sign-off ``goals`` on the grade.

Review of the normalization ECO plan
------------------------------------

The plan for release 1.2, a normalization code for each read level added to
the 1,200 MHz grade as a functional ECO on its routed database
(``nitre_ldpc_1200-eco``), was checked by a reviewer who had no part in it,
with the requirements and the plan only. Figures in the failing cases are the
reviewer's arithmetic; figures in the other columns come from the ECO's runs
in ``runs/grade_eco.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - Code 2 written as (m >> 1) + (m >> 3) gives 0 0 1 1 2 2 3 3 5 5 6 6 7
       7 8 8: every magnitude up to 7 equals code 3's, and codes 0 and 1
       round up while 2 and 3 round down. A model written from the same
       shifts agrees with the RTL, so no test would show it.
     - Serious
     - Every code rounds up (code 2 is m - ((3m) >> 3), code 3 is
       m - (m >> 1)), so the codes are ordered for every m. The interface
       lists all 16 magnitudes of each code, and the model's four tables are
       typed from that table, not from shifts.
     - ``make model-check`` (the model's tables against the interface's
       table, seen to fail on code 2 as (m >> 1) + (m >> 3)); the patched
       bench's ``norm_codes`` run, which fails on that code 2.
   * - N2
     - Copying the whole fan-in cones of the message registers from a fresh
       synthesis removes and re-adds the index compare, minimum select and
       sign logic, about 3,950 to 4,450 changes against a budget of 3,994,
       and the cones lose the sizing and hold buffers of closure.
     - Serious
     - The normalizer is a module of its own through synthesis. The patch
       is copied from the patched synthesis backwards only to the nets that
       the routed database has, each match found by its values over random
       register states and proved by the equivalence checker; removed gates
       are counted; setup is repaired on placement estimates and setup and
       hold on extraction, with the grade's cells held. The budget is 8%
       (6,399), counting added, removed, resized and moved cells apart. The
       patched sequencer spells out the read-table entries past the
       schedule's end as the grade's netlist has them, so those cones stay;
       the ECO changes 6.73% (``runs/reset_entry.rst``).
     - ``make norm-changes`` (the change report); sign-off ``slack``,
       ``equiv`` and ``frozen`` on ``nitre_ldpc_1200-eco``.
   * - N3
     - A code copy beside a lane group may sit behind the lanes' clock gate,
       which is off while the code loads during initialization, so the load
       is lost; if one row's old and new messages used different copies,
       R_old would no longer remove R_new.
     - Serious
     - Every new register has the clock that the patched netlist gives it:
       the master codes the policy gate, the slot copies the slot's copy
       gate, the per-attempt register and its copies the ungated
       ``dec_clk`` with a load enable. All copies load in the cycle after
       the attempt starts, from the one per-attempt register. Each new
       register joins the nearest leaf under its own clock source.
     - The patched bench's ``norm_steps`` run (a code that changes between
       the attempts of one codeword); sign-off ``gatesim`` on the ECO netlist
       and ``slack`` hold at FF.
   * - N4
     - 240 um2 of net added area leaves the design at 52.5%; normalizing
       both minima in parallel (192 normalizers, 300 to 440 um2) reads 52.7
       to 52.9%.
     - Minor
     - Net added area at most 240 um2, removed gates and repair included.
       The grade's slack decided the place of the normalizer (the
       specification's Normalization ECO section): it sits on both minima
       of each lane's min tracker, 64 normalizers, so the check-node state
       holds normalized minima and the message paths select them as they
       are. The parallel form was costed at 384 to 505 um2 and not chosen.
     - ``make norm-changes`` (net added area) and ``make norm-checks``
       (utilization below 52.5%).
   * - N5
     - The locked bench never writes 0x120 to 0x122, so it runs code 0 only;
       N1, N3, a wrong slot copy and any fault in codes 1 to 3 pass it.
     - Minor
     - The ECO's configuration runs a patched bench: the nine locked runs
       unchanged and three more (every code at every level, codes that
       change between attempts, writes between hard and soft plane, each
       reset alone in mid-decode with an access right after it, magnitudes
       0 to 15 under every code).
     - Sign-off ``bench``, ``coverage`` and ``mutants`` on
       ``nitre_ldpc_1200-eco``.
