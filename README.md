# Nitre-LDPC

Nitre-LDPC is the soft-read QC-LDPC decoder of a PCIe Gen5 SSD controller.
It decodes 9,216-bit codewords (1 KB of data at rate 8/9, 64-bit
circulants, 16 layers by 144 block columns) by layered normalized min-sum
on 32 lanes, escalates from a hard read to two soft reads, and re-estimates
its LLR tables from every converged decode. It is one flat ASAP7 block with
nine SRAMs, handed off as three databases of one RTL:

- frozen: 1.0 GHz decoder clock, 800 MHz fabric clock, the original kit;
- ECO: the frozen database taken through the late kit update as an ECO;
- 1,200 MHz grade (`nitre_ldpc_1200`): `dec_clk` at 0.833 ns, built on the
  updated kit from synthesis on, on its own outline;
- normalization ECO on the grade (`nitre_ldpc_1200-eco`): a normalization
  code for each read level (registers `0x120` to `0x122`), patched into the
  grade's routed database by the scripted stages of `eco/norm`.

<img src="runs/grade_eco_11f11d0.png" width="360" alt="Normalization ECO on the 1,200 MHz grade, cells coloured by unit">

The normalization ECO, cells coloured by unit (drawn from the database that
`make norm-eco` builds from 11f11d0, byte for byte release 1.2's). The
grade is drawn in `runs/grade_09178f8.png`, the 1.0 databases in
`runs/frozen_3b2e534.png` and `runs/eco_218b5cb.png`. The figures below
come from release 1.2's runs on commit 77b5229 (recorded in f0af19f), except
where another run is named.

## Targets

Timing is the sign-off command's, on extracted parasitics with 5% derates;
the ECO and the grade are extracted with the updated kit's raised
capacitance. SRAM paths and the static drop rest on typical-only SRAM views
and are estimates. Source R12 is release 1.2: `make release` (`signoff run
--release`, each configuration alone) in a fresh clone of 77b5229, after
`make signoff SIGNOFF_ARGS=--record` in the same clone; its `record` check
found every recorded figure unchanged (`runs/release_1_2.rst`). C names the
project's own check of the same database in that `make signoff` (for the
normalization ECO, `make norm-checks`), except where another run is named.
The frozen, ECO and grade databases are byte for byte release 1.1's (`make
rebuild-check` on the same build folder).

| Target | Required | Frozen | ECO | 1,200 MHz grade | Normalization ECO on the grade |
|---|---|---|---|---|---|
| Setup at SS, both modes | `dec_clk` 1.000 ns (grade 0.833), `fab_clk` 1.250 ns | +105.0 ps, write-path sum (R12) | +60.0 ps, free-entry search (R12) | +39.7 ps, finish-pass popcount (R12) | +33.6 ps, sequencer code-table read (R12) |
| Hold at SS, TT, FF | 10 ps uncertainty | +14.5 ps at FF, into an APP bank (R12) | +7.4 ps at FF, `s_axis_tdata[8]` (R12) | +8.2 ps at FF, `scan_in[1]` to its first SI (R12) | +8.3 ps at FF, lane Q into a layer buffer (R12) |
| Scan shift mode | both clocks at 10 ns | setup +355 ps (R12) | +349 ps (R12) | setup +316.6 ps, output FIFO read (R12) | setup +271.6 ps, output FIFO read (R12) |
| Crossings, resets, port budgets | 0.8 / 1.0 ns (grade 0.8 / 0.8 ns), 500 / 625 / 560 ps | pass (R12) | pass (R12) | pass (R12) | pass (R12) |
| Utilization, routed | 52% | 51.7% (C) | 52.4% (C) | 52.1% (C) | 52.4% (C; below 52.5%) |
| Die area | at most 56,800 um2 (grade 56,300) | 56,519 um2 (R12) | same outline | 56,267 um2, 289.440 x 194.400 um (R12) | 56,267 um2, the grade's outline (R12) |
| SLVT share | at most 28% of cells | 3.7% (C) | 4.0% (C) | 0.0% (C) | 3.2% (C) |
| Static IR drop | at most 3% per rail | 1.68% VDD, 1.34% VSS (R12) | 1.77%, 1.35% (R12) | 2.07% VDD, 1.47% VSS (R12, feed points off the keep-out) | 2.14% VDD, 1.48% VSS (R12) |
| Power, TT, workload | none | 91.3 mW (R12) | 93.0 mW (R12) | 110.3 mW (76.8 mW SRAMs) (R12) | 111.4 mW (76.9 mW SRAMs) (R12) |
| Cells, placed | ceiling 100,000 | 82,319 (R12) | 86,529 (R12) | 79,876 (R12) | 82,572 (R12) |
| Hold buffers by class: scan / SRAM / ports / other | none | 7,200 / 2,104 / 47 / 509 (own count, `runs/grade_first_pass.rst`) | not counted | 574 / 1,392 / 0 / 1,108 (C) | not counted |
| ECO changes | no banned cell; at most 15% changed (normalization ECO 8%, 240 um2) | none | 0 banned, 10.39% (C) | 0 banned (C) | 0 banned; 7,737 changed (9.69%, past 8%) and +204.8 um2 (C) |
| DRC, LVS | none, pass | 0, pass (R12) | 0, pass (R12) | 0, pass (R12) | 0, pass (R12) |
| Iteration / init / sustained hard reads | 1,250 / 216 / 2,750 (grade 2,304) cycles | 1,162 / 216 / 2,101 (R12) | same RTL | 1,162 / 216 / 2,134 (R12) | 1,162 / 216 / 2,134 (R12) |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 98.7% / 98.4%; 29 of 30, 18 of 20 (R12) | same | same RTL and bench | 99.1% / 98.8%; 29 of 30, 18 of 20 (R12, patched RTL and bench) |
| Hand-off views | GDS, netlist, SPEF, SDC, LEF, Liberty SS/TT/FF | `rebuilt` passes (R12) | same | `rebuilt` passes (R12) | `rebuilt` passes (R12) |
| Verdict | SIGNOFF PASS | PASS at `--release` (R12, 30 passed) | PASS at `--release` (R12, 31 passed) | PASS at `--release` (R12, 30 passed) | PASS (R12, 30 passed); PASS at `--release` on the same database (31 passed, record 19 of 19) |

## Releases

- 1.0, commit a984e08: the frozen and ECO databases, SIGNOFF PASS at
  `--release` on both configurations from a fresh clone of 218b5cb
  (`runs/release_1_0.rst`).
- 1.1, the commit after 06a1879 that adds `runs/release_1_1.rst`: the
  frozen, ECO and 1,200 MHz grade databases, built from a fresh clone of
  06a1879 by one `make signoff` (exit 0) and SIGNOFF PASS at `--release`
  on all three configurations.
- 1.2, the commit that adds `runs/release_1_2.rst`: the four databases,
  built from a fresh clone of 77b5229 by one `make signoff`, SIGNOFF PASS
  on all four configurations with `--record` and at `--release`; the first
  three byte for byte release 1.1's. `make signoff` exits 2, on the
  normalization ECO's change budget alone (9.69% of cells changed, over 8%).

## Closed

- Release 1.2: one `make signoff` from a fresh clone of 77b5229 rebuilt
  the four databases, both change reports and every view, ran the four
  sign-off configurations (SIGNOFF PASS on each) and every own check (all
  pass but the normalization ECO's change budget) in 9,265 s; `make
  release` then passed on all four (`runs/release_1_2.rst`).
- Release 1.1's frozen, ECO and grade databases rebuilt byte for byte in
  the same clone (`make rebuild-check`: BUILDS EQUAL).
- The normalization ECO on the grade (`nitre_ldpc_1200-eco`): SIGNOFF PASS
  at `--release` (R12), its own checks but the change budget, its views
  (LEF pins equal to the grade's), and the equivalence of its netlist with
  the patched RTL (`runs/grade_eco.rst`).
- The 1,200 MHz grade: SIGNOFF PASS at `--release` (R12), inside its
  locked die area; own checks pass (`make level-checks-1200`), each seen
  to fail on a bad input (`make level-checks-test-1200`).
- Hand-off views of all four databases (`doc/integration.rst`).
- CI: `.ci/run` with an empty HOME from a fresh clone of a650a39, 10 steps
  passed in 1,314 s.

## Open

- The normalization ECO's change budget: 7,737 cells changed, 9.69% of
  the grade's 79,876, over the 8% budget (6,390); `make norm-changes`
  fails, so `make signoff` exits non-zero.

Each of the following is a row in `signoff/pending`, with its figure and reason:

- `norm-change-budget`: the change budget above, with its breakdown.
- `norm-touched-route`: the normalization ECO routes every net anew, not
  the touched nets alone.
- `grade-hold-estimate-ss`: at SS the global-route hold estimate of 204
  scan inputs errs past the repair's margin; judged at FF only.
- `eco-hold-margin`: the ECO's hold (+7.4 ps) and utilization margins are
  smaller than the frozen database's.
- `sram-typical-views`: SRAM paths and drops rest on typical-only views.
- `sram-clock-offset`: in the 1.0 databases the SRAM clock pins arrive up
  to 79 ps after the registers (the grade's lie within them).
- `rtl-random-points`: sign-off's `rtl` leaves 9 to 40 compare points to
  random cycles; the own equivalence jobs prove the outputs.
- `equiv-unknown-reads`: equivalence takes vector reads past their ends as
  free; bench evidence only.
- `equiv-final-deep-fault`: the own equivalence job's test finds an output
  fault, but a deep fault ended undecided within its budget.
- `mutants-probe-only`: three mutants are caught only by the bench probes.
- `drc-sampled-windows`: sign-off's DRC runs on sampled windows.

## Deviation from the requirements' text

The bound of 10 cycles from a layer's last APP read to its last write-back
cannot hold literally on single-port SRAMs, since 34 write-backs take 68
cycles. The specification reads it as the once-per-layer loop from a
layer's last read to the first write-back in its write order
(`doc/specification.rst`, Layer pipeline), which the status word reports
and the bench checks. Signals are routed on M2 to M7, because router wires
on M1 broke the deck's rules at the cell pins.

## Building and testing

The project needs the installed sign-off command, `signoff`, which is its
sign-off: only SIGNOFF PASS is signed off. The synthesis, place-and-route,
simulation and equivalence tools are named in `tools/README.rst`; KLayout's
Python module, Verilator, OpenROAD, OpenSTA and Python 3 with NumPy are
also used. `build/` holds every result and may be a link to a cache folder.

- `make ci` is the test command that `.ci/run` runs step by step: model
  self-test, bench at both levels' periods with coverage and mutants,
  probes, four-state reset, make-process checks, and the flow through
  placement with its early sign-off and floorplan and scan checks for the
  1.0 level and the grade, and for the normalization ECO its patched
  bench with coverage and mutants, its four-state reset and its synthesis
  proved equal to the patched RTL.
- `make signoff` rebuilds all four databases, both change reports and
  every hand-off view from the checkout, runs the four sign-off
  configurations one at a time (`signoff/nitre_ldpc.toml`,
  `nitre_ldpc-eco.toml`, `nitre_ldpc_1200.toml`, `nitre_ldpc_1200-eco.toml`)
  and every own check of every level, and exits non-zero on any failure.
  `SIGNOFF_ARGS=--record` records the figures in `runs/signoff.csv`.
- `make release` runs `signoff run --release` on the four configurations,
  each alone; record first, in a run of its own.
- `make norm-eco` builds the normalization ECO from the grade's final
  database (patched sources, synthesis, plan, patch, repair, route, finish,
  GDS), `make norm-checks` runs its own checks and `make norm-views` its
  views.
- `make gds`, `make eco` and `make gds-1200` build one database each; any
  flow or check target takes the suffix `-1200` for the grade (`make
  signoff-1200`, `make level-checks-1200`, `make views-1200`,
  `make hold-error-1200`). `make rebuild-check REFERENCE_BUILD=DIR`
  compares this build's databases with another build folder's.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL; `nitre_code_pkg.sv` is generated by `model/gen_code.py` |
| `sim/`, `tb/`, `model/`, `tests/` | SRAM and clock-gate models, testbench and probes, reference model, test cases and test scripts |
| `constraints/` | SDC by mode (`func`, `shift`), periods taken from each level |
| `flow/` | Tcl flow by stage; `flow/levels/` holds the grade's settings |
| `eco/` | the updated kit, the ECO stages and their checks; `eco/norm/` the normalization ECO (RTL and bench patches, plan, stages) |
| `views/` | view scripts and checks; committed LEF and Liberty of each database (`views/frozen`, `views/eco`, `views/grade`, `views/grade-eco`, written by `make views-copy-*` and `make norm-views-copy`) |
| `tools/` | synthesis script, tool include, hooks, wrappers, tool versions |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records, pictures, and the README's earlier history (`runs/readme_history.md`) |
| `doc/` | specification, interface, integration notes, ECO description, design review |
