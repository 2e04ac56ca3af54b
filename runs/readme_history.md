# README history up to the grade's first pass

These sections stood in the README up to commit 30f308c and are kept here unchanged, below this
note, as the record of release 1.0 and of the grade's first pass. The README now keeps only the
current figures.

## Targets

Figures are from one fresh clone of commit 218b5cb (`runs/release_1_0.rst`).
Later commits rebuild both databases bit for bit and leave the figures
unchanged: `make signoff` in a fresh clone of fa931cf gave SIGNOFF PASS on
both configurations with every figure below (`runs/grade_settings.rst`).
The figures of the 1,200 MHz grade are in its own section below. In the
218b5cb clone
`make signoff` rebuilt both databases, their views and the project's own
checks from the checkout, `signoff run --record` recorded the ECO's figures
(committed as 7b29ee5, which changes no input of a database), and `make
release` then ran `signoff run --release` on both configurations.
The Source column names the run of each figure: R is the release run
(`signoff run --release`) of that database in the clone, at 7b29ee5; C is
the project's own check run by `make signoff` in the clone, at 218b5cb; D
is the development checkout at 218b5cb, on databases equal to the clone's.
The frozen database's figures equal those recorded from 3b2e534, whose
frozen database the clone rebuilt unchanged.
Timing is the sign-off command's, on extracted parasitics with 5% derates;
the ECO database is extracted with the updated kit's raised capacitance.
Drop and SRAM paths rest on typical-only SRAM views and are estimates.

| Target | Required | Frozen database | ECO database | Source |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, both modes | 1.000 ns dec_clk, 1.250 ns fab_clk, 30 and 38 ps uncertainty | +105.0 ps (write-path sum) | +60.0 ps (sequencer free-entry search) | R: `slack` |
| Hold at SS, TT and FF, both modes | 10 ps uncertainty | +14.5 ps (FF, into an APP bank) | +7.4 ps (FF, input port `s_axis_tdata[8]` to its skid register) | R: `slack` |
| Scan shift mode | both clocks at 10 ns | setup +355 ps at SS | setup +349 ps at SS | R: `slack`, mode shift |
| Crossings, resets, port budgets | 0.8 / 1.0 ns crossings, 500 / 625 / 560 ps ports | sign-off `constrained`, `sdc`, `clocks` pass | sign-off `constrained`, `sdc`, `clocks` pass | R: `constrained`, `sdc`, `clocks`, `crossings` |
| Routing layers | signals M1 to M7, M8 and M9 for power | signals on M2 to M7 | same | R: `routing` |
| Utilization, routed | 52% | 51.7% | 52.4% (52.40%) | C: `make check-final`, `make eco-floorplan` |
| Die area (locked goal) | at most 56,800 um2 | 56,519 um2 (290.736 x 194.400 um) | same outline | R: `goals` |
| SLVT share | at most 28% of cells | 3.7% | 4.0% | C: `make slvt-share`, `make eco-slvt-share` |
| Static IR drop | at most 3% per rail | 1.68% VDD, 1.34% VSS | 1.77% VDD, 1.35% VSS | R: `ir` |
| Power (TT, workload) | none | 91.3 mW | 93.0 mW | R: `power` |
| DRC, LVS | none, pass | 0, pass (DRC on the deck's sampled windows) | 0, pass (same windows) | R: `drc`, `lvs` |
| Kit-update ECO | no banned cell, at most 15% changed beyond replacements | none | 0 banned, 10.39% changed (16 added, 5,959 removed, 2,576 resized) | C: `make eco-banned`, `make eco-changes` |
| Iteration | at most 1,250 cycles | 1,162 (bench, longest) | same RTL | R: `goals` (bench) |
| Initialization | at most 216 cycles | 216 (bench, longest) | same RTL | R: `goals` (bench) |
| Sustained two-iteration hard reads | at most 2,750 cycles | 2,101 (bench `workload`) | same RTL | R: `goals` (bench) |
| Layer loop | at most 10 cycles | 9 | same RTL | R: bench figure `bench_layer_loop_cycles` |
| Cells | about 83,000 planned, ceiling 100,000 | 82,319 placed | 86,529 placed | R: `placement` |
| Coverage | 90% of lines and branches | 98.7% and 98.4% | same RTL | R: `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | same | R: `mutants` |
| Hand-off views | LEF, Liberty SS/TT/FF, SDC, SPEF, GDS, netlist | built; LEF and Liberty committed, `rebuilt` passes | same | R: `rebuilt`; D: `make views-sdc-check` (0.00 ps) |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS at `--release` (30 passed), own checks pass | SIGNOFF PASS at `--release` (31 passed), own checks pass | R; C |

## Release 1.0

Release 1.0 is the commit that adds this section. Both databases were
rebuilt from a fresh clone of 218b5cb, whose inputs it keeps, and `signoff run --release` gave
SIGNOFF PASS on both configurations, `nitre_ldpc` and `nitre_ldpc-eco`,
with nothing open: `signoff/pending` was empty and `tb/pending` does not
exist (`runs/release_1_0.rst`). After the release runs, `signoff/pending`
took one row of the project's own for each weakness listed under Open
below, with its figure and reason; none is a sign-off check's key. It hands off, for each database, the GDS,
netlist, SPEF, an SDC for each mode and corner, LEF and Liberty at SS, TT
and FF, and for the ECO its change report (`doc/integration.rst`). The
kit-update ECO changes 10.39% of the frozen cells beyond the replacements
of banned cells; its worst setup is +60.0 ps at SS, its worst hold +7.4 ps
at FF and its static drop 1.77% on VDD.

## 1,200 MHz grade: first pass

The grade is a third sign-off level, `nitre_ldpc_1200`: the frozen RTL on
the updated kit from synthesis on, `dec_clk` at 0.833 ns and `fab_clk` at
1.25 ns, with the specification's grade limits in
`signoff/nitre_ldpc_1200.limits.toml`. It runs the frozen database's flow
scripts with settings of its own (`flow/levels/nitre_ldpc_1200.mk` and
`.tcl`) in `build/grade`, through make targets with the suffix `-1200`:
`make gds-1200` builds it to GDS, `make signoff-1200` runs its sign-off and
then its own checks (`make level-checks-1200`), and `make
level-checks-test-1200` sees each own check fail on a bad input. Its plan
is the specification's Speed grade section, reviewed before the signed-off
route (`doc/design_review.rst`, P1 to P7), and its runs are in
`runs/grade_first_pass.rst`.

![1,200 MHz grade, first pass, cells coloured by unit](grade_e40cba6.png)

The figures below come from commit 80b585f: `signoff run
signoff/nitre_ldpc_1200.toml --record` in a fresh clone (S), whose grade
database equals the development build byte for byte, and the project's own
checks on that database (C, `make level-checks-1200`).

| Target | Required | 1,200 MHz grade, first pass | Source |
|---|---|---|---|
| Setup at SS, both modes | 0.833 ns dec_clk, 1.250 ns fab_clk | +39.7 ps (func SS, finish-pass popcount); shift +316.6 ps | S: `slack` |
| Hold at SS, TT and FF | 10 ps uncertainty | +8.2 ps (FF, `scan_in[1]` to its first SI); +15.2 TT, +23.4 SS | S: `slack` |
| Crossings, resets, ports | 0.666 / 0.8 ns crossings, 0.8 ns resets | `constrained`, `sdc`, `clocks`, `exceptions`, `crossings` pass | S |
| Outline | own 3:2 at 52% | die 289.440 x 194.400 um (1.489:1, 56,267 um2), 52.0% | C: `make check-final-1200` |
| Cells | ceiling 100,000 | 71,256 at synthesis, 79,876 placed after routing (1.0: 82,319) | S: `size`, `placement` |
| Banned cells | none | 0 | C: `make banned-1200` |
| SLVT share | at most 28% | 0% (75% RVT and 25% LVT when placed) | C: `make slvt-share-1200` |
| SRAM clock pins | within the register arrivals | all nine, at SS and FF | C: `make clock-report-1200` |
| Hold buffers | by class against 1.0 | 3,074: 574 scan stitch, 1,392 SRAM data, 0 ports, 1,108 functional (1.0: 9,860, of them 7,200 on scan stitches) | C: `make hold-buffers-1200` |
| Static IR drop | at most 3% per rail | 2.07% VDD, 1.47% VSS | S: `ir` |
| Power (TT, workload) | none | 110.3 mW (76.8 mW in the SRAMs) | S: `power` |
| DRC, LVS, routing | pass | 0, pass (DRC on the deck's sampled windows), no overflow | S: `drc`, `lvs`, `routing` |
| Iteration, initialization, hard reads | 1,250 / 216 / 2,304 cycles | 1,162 / 216 / 2,134 | S: `goals` |
| Equivalence | final netlist equal to the RTL | sign-off `rtl` passes (35 of 46,370 points left to random cycles, as at 1.0 GHz); own job EQUIVALENT | S: `rtl`; C: `make equivalence-level-1200` |
| Scan | every chain shifts | 9 chains shift; 13,845 of 14,766 stitches under one clock leaf | C: `make scan-shift-1200`, `make check-final-1200` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 passed); own checks pass | S |

Release 1.0 is unchanged: in fresh clones of e40cba6 and 80b585f the synthesized
netlist and the final DEF, netlist and GDS of the frozen and ECO databases
equal those of a fresh build of the release commit at 4 threads (`make
rebuild-check`, BUILDS EQUAL; the grade's settings leave every 1.0 default
as it was). CI (`.ci/run`, empty HOME) from a fresh clone of e91c539: 9 steps passed,
0 failed, in 779 s, the grade's placement checks (`make ci-grade`) among
them. The grade's settings before its layout (bench periods,
constraints and sign-off settings by level) are in
`runs/grade_settings.rst`.

Open for the grade, each a row in `signoff/pending`: its outline is held
only by the own utilization check until the die area joins its locked
limits (`grade-die-area`, review case G3); the error of the global-route
estimate of hold was not measured, and SRAM inputs, whose placement
estimate errs by up to about 30 ps, rest on the repair on extracted wires
(`grade-route-hold-estimate`); the SRAM clock buffers are chosen on
placement estimates against a sample of the registers
(`grade-sram-clock-sample`). The release-1.0 rows on DRC windows,
typical-only SRAM views, probe-only mutants and free vector reads hold for
the grade too.

## Status

Closed:

- The specification and interface (`doc/`), the reference model and
  schedule generator, the full-size RTL with 32 lanes (frozen at commit
  47602a8, `runs/rtl_freeze.rst`), the self-checking testbench with nine
  runs and its probes of index bounds and idle SRAM enables, the
  constraints of both modes, and the flow from synthesis to GDS.
- The frozen database of the flow at commit ce5247f: the M8/M9 mesh at half
  its former pitch, which took the drop from 2.95% to 1.68%, and the core
  sized for 51.7% to leave the ECO what room the locked outline allows
  (`runs/grid_outline.rst`).
- The kit-update ECO as scripted stages under `eco/` (`make eco`): every
  banned cell replaced by the table in `doc/eco.rst`, repair, a full
  reroute, removal of the hold and setup repair buffers that the frozen
  flow put in and the ECO no longer needs (which takes utilization from
  53.05% to 52.40%, `runs/eco_area.rst`), extraction with the raised rules,
  equivalence of the ECO netlist with the frozen one, and the ECO's own
  checks (`make eco-checks`: no banned cell, change report within 15%,
  macros in place, utilization, SLVT, scan shift, clock report,
  four-state).
- Settings by level ahead of the 1,200 MHz grade (`runs/grade_settings.rst`):
  the bench's clock periods, the constraints' bounds and the sign-off
  settings come from each level, the grade's configuration and design
  description exist and its bench passes, and release 1.0's databases
  rebuild bit for bit. `make -n signoff` and `make -n release` run nothing
  (`make process-check`), and `make signoff` includes the hand-off SDC check
  and the equivalence of both final netlists with the RTL.
- The 1,200 MHz grade's first pass (`runs/grade_first_pass.rst`): its own
  outline at 52.0%, LVT synthesis on the updated kit, chains ordered by
  clock leaf, hold repaired to a measured margin, SRAM clock pins within the
  register arrivals, SIGNOFF PASS at 80b585f, and every own check passing
  and seen to fail on a bad input.
- Hand-off views of both databases by `make views`: GDS, netlist, SPEF, an
  SDC for each mode and corner that stands without sign-off's helper and
  gives sign-off's port slacks to 0.00 ps, LEF, and Liberty at SS, TT and
  FF, each corner in a session of its own, plus the ECO's change report
  (`doc/integration.rst`). LEF and Liberty are committed under `views/` and
  held to the rebuilt ones by sign-off's `rebuilt` check.

Open (each also a row of the project's own in `signoff/pending`):

- The 1,200 MHz grade's outline is held only by the own utilization check
  until the die area joins its locked limits; the global-route estimate of
  hold was not measured, SRAM inputs rest on the repair on extracted wires,
  and the SRAM clock buffers are chosen on placement estimates (see above).
- `make equivalence-final-test` uses an output-buffer fault, which the
  equivalence job finds (exit 1); a NAND2 turned NOR deep in the netlist
  ended with no answer at the job's 600 s budget (exit 2), which the
  target counts as no pass, so deep faults may take the job past its budget.

- The ECO database's margins are smaller than the frozen one's: to reach
  52.40% utilization it removes 5,401 hold buffers and 567 setup repair
  buffers of the frozen flow, so its worst hold is +7.4 ps at FF (frozen
  +14.5 ps) and its utilization lies 0.1 point inside the 52.5% bound
  (`runs/eco_area.rst`). SRAM paths rest on typical-only SRAM views.
- Equivalence still takes the RTL's vector reads past their ends as free.
  The bench probes show that no such read happens in any run, which is bench
  evidence and not a proof.
- Three mutants (idle SRAM enables) are caught only by the bench probes,
  which sign-off's mutant builds cannot reach, so sign-off still counts
  them as survivors (29 of 30 and 18 of 20, both above their bars).
- Sign-off's DRC of this kit runs the flow's deck on a sample of 10 um
  windows (a fifth of the die), not on the whole layout. No own check
  stands in for the rest.
- In both release 1.0 databases the SRAM clock pins arrive up to 79 ps
  after the registers (`runs/sram_clock.rst`), which costs no slack but is
  larger than meant; mending it changes the frozen flow, so it waits for a
  new frozen database. The 1,200 MHz grade's pins lie within the register
  arrivals.
- Sign-off's `rtl` check proves 14,739 of 14,779 register next states of
  the frozen database equal to the RTL (14,745 for the ECO, 14,744 for the
  1,200 MHz grade at 80b585f, which leaves 35) and leaves 40
  (34) compare points to 20,000 random cycles ("not a full proof"; release
  runs of `runs/release_1_0.rst`). All lie in the finish pass's statistics
  counters, bits 2 to 6 of `u_decoder.u_finish.u_counter.g_class[*].column_count`:
  each is the sum of eight 4-bit group counts, which the RTL adds as a tree
  of small adders and synthesis maps to a carry-save tree of 24 full adders
  (`FAx1`, frozen netlist; the ECO splits the banned full adders), so the
  middle sum bits share no inner signal with the RTL and the check's SAT
  sweep, limited to 3,000 conflicts a point (its ABC log), ends undecided.
  The project's own equivalence run (`make equivalence-final`, the job of
  `tools/equivalence.sh`) proves both final netlists equal to the RTL at
  every output and macro input from reset, with registers free: these
  registers are proved through everything they reach, not one to one.
  `make signoff` of fa931cf gives the same note and the same proofs.

Deviation from the requirements' text: the bound of 10 cycles from a
layer's last APP read to its last write-back cannot hold literally on
single-port SRAMs, since 34 write-backs take 68 cycles. The specification
reads it as the once-per-layer loop from a layer's last read to the first
write-back in its write order (`doc/specification.rst`, Layer pipeline),
which the status word reports and the bench checks. Signals are routed on
M2 to M7, because router wires on M1 broke the deck's rules at the cell
pins.

