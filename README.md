# Nitre-LDPC

Nitre-LDPC is the soft-read QC-LDPC decoder of a PCIe Gen5 SSD controller.
It decodes 9,216-bit codewords (1 KB of data at rate 8/9, 64-bit
circulants, 16 layers by 144 block columns) by layered normalized min-sum
on 32 lanes, escalates from a hard read to two soft reads, and re-estimates
its LLR tables from every converged decode. It is one flat ASAP7 block with
nine SRAMs, handed off as four databases of one RTL:

- frozen: 1.0 GHz decoder clock, 800 MHz fabric clock, the original kit;
- ECO: the frozen database taken through the late kit update as an ECO;
- 1,200 MHz grade (`nitre_ldpc_1200`): `dec_clk` at 0.833 ns, built on the
  updated kit from synthesis on, on its own outline;
- normalization ECO on the grade (`nitre_ldpc_1200-eco`): a normalization
  code for each read level (registers `0x120` to `0x122`), patched into the
  grade's routed database by the scripted stages of `eco/norm`.

<img src="runs/grade_eco_cb02eae.png" width="360" alt="Normalization ECO on the 1,200 MHz grade, cells coloured by unit">

The normalization ECO, cells coloured by unit, drawn from the database
signed off below (`runs/norm_changes.rst`). The other three databases are
drawn in `runs/frozen_4cab2a3.png`, `runs/eco_4cab2a3.png` and
`runs/grade_4cab2a3.png`. All four were built again from synthesis on the
RTL of 75cac25, which mends three faults at the ports
(`runs/port_faults.rst`); the normalization ECO again at cb02eae, whose
patched sequencer keeps the grade's read-table cells. They are not a
release.

## Targets

Timing is the sign-off command's, on extracted parasitics with 5% derates;
the ECO and the grade are extracted with the updated kit's raised
capacitance. SRAM paths and the static drop rest on typical-only SRAM views
and are estimates. Source S1 is `signoff run --record` of each
configuration, one at a time, on the databases built from the mended RTL
(`runs/port_faults.rst`): the frozen one in the development checkout at
fbec1be with the bench of 25d9cef, the ECO in a clone of 4cab2a3, the grade
in that clone at 2b1b884. Source S2 is the same for the normalization ECO as
rebuilt at cb02eae, in a clone of that commit (`runs/norm_changes.rst`). C
names the project's own checks of the same databases in the development checkout (`make
signoff-checks`, `eco-checks`, `level-checks-1200`, `norm-checks`).

| Target | Required | Frozen | ECO | 1,200 MHz grade | Normalization ECO on the grade |
|---|---|---|---|---|---|
| Setup at SS, both modes | `dec_clk` 1.000 ns (grade 0.833), `fab_clk` 1.250 ns | +79.7 ps, finish-pass popcount (S1) | +33.4 ps, free-entry search (S1) | +39.0 ps, finish-pass popcount (S1) | +26.8 ps, lane Q into a final-state row through a normalizer (S2) |
| Hold at SS, TT, FF | 10 ps uncertainty | +11.0 ps at FF, into an APP bank (S1) | +6.7 ps at FF, sign RAM enable (S1) | +7.1 ps at FF, output FIFO behind its pointer synchronizer (S1) | +9.0 ps at FF, `scan_in[0]` into the parser's beat register (S2) |
| Scan shift mode | both clocks at 10 ns | setup +363.6 ps, request FIFO read (S1) | +329.4 ps (S1) | setup +321.6 ps, output FIFO read (S1) | setup +285.9 ps, output FIFO read (S2) |
| Crossings, resets, port budgets | 0.8 / 1.0 ns (grade 0.8 / 0.8 ns), 500 / 625 / 560 ps | pass (S1) | pass (S1) | pass (S1) | pass (S2) |
| Utilization, routed | 52% | 51.6% (C) | 52.2% (C) | 52.0% (C) | 52.45% (C; below 52.5%) |
| Die area | at most 56,800 um2 (grade 56,300) | 56,519 um2 (S1) | same outline | 56,267 um2, 289.440 x 194.400 um (S1) | 56,267 um2, the grade's outline (S2) |
| SLVT share | at most 28% of cells | 4.0% (C) | 4.3% (C) | 0.0% (C) | 2.6% (C) |
| Static IR drop | at most 3% per rail | 1.74% VDD, 1.70% VSS (S1) | 1.93%, 1.65% (S1) | 2.01% VDD, 1.52% VSS (S1) | 2.03% VDD, 1.53% VSS (S2) |
| Power, TT, workload | none | 91.3 mW (S1) | 92.9 mW (S1) | 110.2 mW (76.8 mW SRAMs) (S1) | 111.2 mW (76.8 mW SRAMs) (S2) |
| Cells, placed | ceiling 100,000 | 82,949 (C) | 85,797 (C) | 80,314 (C) | 83,151 (C) |
| Hold buffers by class: scan / SRAM / ports / other | none | 7,200 / 2,104 / 47 / 509 (own count of an earlier route, `runs/grade_first_pass.rst`) | not counted | 467 / 1,633 / 0 / 992 (C) | not counted |
| ECO changes | no banned cell; at most 15% changed (normalization ECO 8%, 240 um2) | none | 0 banned, 10.94% (C) | 0 banned (C) | 0 banned; 5,796 changed (7.22%) and +217.2 um2 (C) |
| DRC, LVS | none, pass | 0, pass (S1) | 0, pass (S1) | 0, pass (S1) | 0, pass (S2) |
| Iteration / init / sustained hard reads | 1,250 / 216 / 2,750 (grade 2,304) cycles | 1,162 / 216 / 2,101 (S1) | same RTL | 1,162 / 216 / 2,134 (S1) | 1,162 / 216 / 2,134 (S2) |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 98.7% / 98.4%; 29 of 30, 17 of 20 (S1, before the level-update segment); 29 of 30, 18 of 20 with the current bench (CI) | same RTL and bench | same RTL and bench | 99.1% / 98.8%; 29 of 30, 18 of 20 (S2, patched RTL and bench, port-fault runs as an extra bench; 17 of 20 by its own bench: `norm-port-runs`) |
| Hand-off views | GDS, netlist, SPEF, SDC, LEF, Liberty SS/TT/FF | `rebuilt` passes (S1) | same | `rebuilt` passes (S1) | `rebuilt` passes (S2) |
| Verdict | SIGNOFF PASS | PASS (S1, 29 passed) | PASS (S1, 30 passed) | PASS (S1, 29 passed) | PASS (S2, 30 passed) |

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
  on all four configurations with `--record` and at `--release`. Its RTL
  has the three port faults that 75cac25 mends.

## Closed

- Three faults at the ports, mended in the RTL and in the normalization
  ECO's patched RTL: a table update copied in part by a hard plane, two
  reset flags for two decoder resets, and a soft plane taken by the other
  codeword of its tag. The bench runs `table_copy`, `reset_flags` and
  `soft_pages` fail on the earlier RTL and pass now, at both levels' periods
  and on the patched RTL (`runs/port_faults.rst`).
- The four databases rebuilt from synthesis on the mended RTL, the two
  ECOs by their scripted stages on the new routes: SIGNOFF PASS on each
  (S1). Own checks pass but the one listed below (C). Hand-off views
  rebuilt and committed (`doc/integration.rst`).
- The normalization ECO within its 8% change budget: the patched sequencer
  spells out the read-table entries past the schedule's end as the grade's
  netlist has them, so the ECO keeps those cells; 5,796 cells changed
  (7.22%, budget 6,425), `make norm-changes` and every other `norm-checks`
  target pass (C), SIGNOFF PASS (S2, `runs/norm_changes.rst`).
- One `make signoff SIGNOFF_ARGS=--record` in a fresh clone of 6c73d73
  built all four databases and signed them off: SIGNOFF PASS on each, with
  the same figures as S1 and S2; every own check passed but hold-error
  (exit 2, 3 h 15 min); `make rebuild-check` against the development build:
  BUILDS EQUAL (`runs/fresh_signoff.rst`).
- The interface chapter states what a decoder reset does to reports and
  output beats, the order of reports, when the input stalls, the latency of
  a status beat and of a request, the 16-lane cycle counts and that value
  bits above a register are ignored (7c9a5ef; the figures were measured in
  simulation, `runs/interface_checks.rst`).
- The grade's SRAM clock pins inside the register arrivals at SS and FF,
  after a resize on the extracted route (`make clock-report-1200`).
- CI: `.ci/run` with an empty HOME from a fresh clone of 779b35b, 10 steps
  passed in 1,650 s (and of 6c73d73 in 1,501 s); its bench runs count 29 of 30 and 18 of 20 mutants on
  the 1.0 configuration and on the normalization ECO's (port-fault runs as
  its extra bench), and `make norm-port-bench` passed inside it.

## Open

- `make hold-error-1200` fails, so `make signoff` exits non-zero: the
  grade's global-route hold estimate errs up to +16.1 ps (SRAM inputs) and
  +10.6 ps (other) at the 99th percentile at FF, past the repair's 10 ps
  margin. A 20 ps margin passed it but took the normalization ECO past
  52.5% utilization.
- These databases have not been through `make release`. One `make signoff`
  in a fresh clone of 6c73d73 ran the current bench; the S1 runs of the
  frozen and ECO databases used the bench before the `soft_pages` run gained
  its level-update segment.

Each of the following is a row in `signoff/pending`, with its figure and reason:

- `grade-hold-error`: the global-route hold estimate's error above.
- `norm-port-runs`: sign-off's bench holds twelve runs, so the ECO's
  port-fault runs are an extra bench, which counts for coverage and
  mutants but not in the bench and gate-level checks or at a release.
- `bench-table-copy-phase`: `table_copy` catches the old fault in only 1
  of 4 sweeps at 0.833 ns.
- `norm-touched-route`: the normalization ECO routes every net anew, not
  the touched nets alone.
- `eco-hold-margin`: the ECO's hold (+6.7 ps) and utilization margins are
  smaller than the frozen database's.
- `sram-typical-views`: SRAM paths and drops rest on typical-only views.
- `sram-clock-offset`: in the 1.0 databases the SRAM clock pins arrive up
  to 49 ps after the registers (the grade's lie within them).
- `rtl-random-points`: sign-off's `rtl` leaves 23 to 44 compare points to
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
  bench with coverage and mutants, its port-fault runs (`make
  norm-port-bench`), its four-state reset and its synthesis proved equal
  to the patched RTL.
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
