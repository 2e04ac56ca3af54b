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

<img src="runs/grade_eco_63e0a48.png" width="360" alt="Normalization ECO on the 1,200 MHz grade, cells coloured by unit">

The normalization ECO, cells coloured by unit, drawn from the database
signed off below. The other three are drawn in `runs/frozen_63e0a48.png`,
`runs/eco_63e0a48.png` and `runs/grade_63e0a48.png`. All four are built
from synthesis on the RTL of bdc630f, the two ECOs by their scripted
stages on the frozen route and on the grade (`runs/reset_entry.rst`).
Every ECO stage and patch in the tree runs on them. They pass the
release bars (`make release`) but are not a release.

## Targets

Timing is the sign-off command's, on extracted parasitics with 5% derates;
the ECO and the grade are extracted with the updated kit's raised
capacitance. SRAM paths and the static drop rest on typical-only SRAM views
and are estimates. Source S is `signoff run --record` of each
configuration, one at a time, in a clone of 63e0a48 on the databases that
the development checkout built from it (`runs/reset_entry.rst`). C names
the project's own checks of the same databases in the development
checkout (`make signoff-checks`, `eco-checks`, `level-checks-1200`,
`norm-checks`, and `make hold-buffers` on each final netlist).

| Target | Required | Frozen | ECO | 1,200 MHz grade | Normalization ECO on the grade |
|---|---|---|---|---|---|
| Setup at SS, both modes | `dec_clk` 1.000 ns (grade 0.833), `fab_clk` 1.250 ns | +77.0 ps, check-node message into the write-back adder (S) | +46.6 ps, sequencer write position (S) | +45.8 ps, zero count of the table update (S) | +29.7 ps, lane Q into a final-state row through a normalizer (S) |
| Hold at SS, TT, FF | 10 ps uncertainty | +15.1 ps at FF, check-node old-state row into its stage register (S) | +8.4 ps at FF, final-state row into an old-state row (S) | +11.7 ps at FF, between two finish-pass decision registers (S) | +10.8 ps at FF, lane Q into layer buffer 1 (S) |
| Scan shift mode | both clocks at 10 ns | setup +398.4 ps, output FIFO read (S) | +297.3 ps, output FIFO read (S) | setup +344.4 ps, output FIFO read (S) | setup +342.1 ps, output FIFO read (S) |
| Crossings, resets, port budgets | 0.8 / 1.0 ns (grade 0.8 / 0.8 ns), 500 / 625 / 560 ps | pass (S) | pass (S) | pass (S) | pass (S) |
| Utilization, routed | 52% | 51.6% (C) | 52.3% (C) | 52.1% (C) | 52.47% (C; below 52.5%) |
| Die area | at most 56,800 um2 (grade 56,300) | 56,603 um2, 291.168 x 194.400 um (S) | same outline | 56,267 um2, 289.440 x 194.400 um (S) | the grade's outline (S) |
| SLVT share | at most 28% of cells | 2.2% (C) | 2.4% (C) | 0.0% (C) | 2.1% (C) |
| Static IR drop | at most 3% per rail | 1.60% VDD, 1.34% VSS (S) | 1.64%, 1.34% (S) | 1.88% VDD, 1.60% VSS (S) | 1.89% VDD, 1.60% VSS (S) |
| Power, TT, workload | none | 91.3 mW (64.5 mW SRAMs) (S) | 92.9 mW (64.6 mW SRAMs) (S) | 110.7 mW (76.9 mW SRAMs) (S) | 111.4 mW (76.9 mW SRAMs) (S) |
| Cells, placed | ceiling 100,000 | 83,027 (C) | 86,366 (C) | 79,994 (C) | 82,450 (C) |
| Hold buffers by class: scan / SRAM / ports / other | none | 7,605 / 2,103 / 38 / 528 (C) | 2,284 / 1,596 / 29 / 126 (C) | 370 / 1,618 / 0 / 990 (C) | 370 / 1,620 / 0 / 990 (C) |
| ECO changes | no banned cell; at most 15% changed (normalization ECO 8%, 240 um2) | none | 0 banned, 10.96% (C) | 0 banned (C) | 0 banned; 5,381 changed (6.73%) and +189.6 um2 (C) |
| DRC, LVS | none, pass | 0, pass (S) | 0, pass (S) | 0, pass (S) | 0, pass (S) |
| Iteration / init / sustained hard reads | 1,250 / 216 / 2,750 (grade 2,304) cycles | 1,162 / 216 / 2,101 (S) | same RTL | 1,162 / 216 / 2,134 (S) | 1,162 / 216 / 2,134 (S) |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 98.7% / 98.4%; 29 of 30, 18 of 20 (S) | 98.7% / 98.4%; 29 of 30, 18 of 20 (S) | 98.7% / 98.4%; 29 of 30, 18 of 20 (S) | 99.1% / 98.8%; 29 of 30, 18 of 20 (patched RTL and bench, the port-fault and `reset_entry` runs as an extra bench; 28 of 30 and 17 of 20 by its own bench: `norm-port-runs`) (S) |
| Hand-off views | GDS, netlist, SPEF, SDC, LEF, Liberty SS/TT/FF | `rebuilt` passes (S) | `rebuilt` passes (S) | `rebuilt` passes (S) | `rebuilt` passes (S) |
| Verdict | SIGNOFF PASS | PASS (S, 29 passed) | PASS (S, 30 passed) | PASS (S, 29 passed) | PASS (S, 30 passed) |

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

The RTL of every release gives two reset flags for two decoder resets
that follow each other before the flag has left, which 75cac25 and
bdc630f mend (`runs/port_faults.rst`, `runs/reset_entry.rst`).

## Closed

- SIGNOFF PASS on all four configurations (S). Every own check passes
  but the one listed below (C). The hand-off views are rebuilt and
  committed, and sign-off's `rebuilt` check holds them to the databases
  (`doc/integration.rst`).
- `make release` on the same databases, in the sign-off clone at
  5c5b63b: SIGNOFF PASS at `--release` on all four configurations, every
  `record` check equal to `runs/signoff.csv` (`runs/reset_entry.rst`).
- One reset flag for decoder resets that follow each other before the flag
  has left, including a reset seen in the cycle in which the flag enters
  the output stage. The bench run `reset_entry` (64 pairs of decoder resets
  on an idle block with the output held) passes at 1.0 and 0.833 ns and on
  the normalization ECO's patched RTL, and fails on the RTL before bdc630f
  (`runs/reset_entry.rst`).
- The port faults of table copies, reset flags and soft planes: the bench
  runs `table_copy`, `reset_flags` and `soft_pages` pass at both periods
  and on the patched RTL, and fail on the RTL of 94ea7c9
  (`runs/port_faults.rst`).
- The normalization ECO within its change budget: 5,381 cells changed
  (6.73%, budget 6,399) and +189.6 um2 (C). Its patched sequencer spells
  out the read-table entries past the schedule's end as the grade's
  netlist has them (`make norm-past-tables`).
- The interface chapter's statements on decoder resets, report order,
  input stalls, latencies, the 16-lane cycle counts and register bits
  (figures measured in simulation, `runs/interface_checks.rst`).
- The grade's SRAM clock pins lie inside the register arrivals at SS and
  FF (`make clock-report-1200`).
- CI: `.ci/run` with an empty HOME from a fresh clone of ce59fe4, 11
  steps passed in 1,935 s (and of 874d2ac in 1,796 s); its bench runs count 29 of 30 and 18 of 20
  mutants on the 1.0 configuration and on the normalization ECO's, and the
  `reset_entry`, port-fault and patched `reset_entry` runs passed inside
  it. Later commits change documents and run records only.

## Open

- `make hold-error-1200` fails, so `make signoff` exits non-zero: the
  grade's global-route hold estimate of the SRAM inputs errs up to
  +11.0 ps at the 99th percentile at FF, 1.0 ps past the repair's 10 ps
  margin (other endpoints +4.4 ps, scan inputs +3.2 ps).
- These databases have not been through one `make signoff` in a fresh
  clone. A fresh clone of 79618e5 rebuilt them, and `make rebuild-check`
  against the development build found BUILDS EQUAL, with equal SHA-256
  sums for the normalization ECO (`runs/reset_entry.rst`).

Each of the following is a row in `signoff/pending`, with its figure and reason:

- `grade-hold-error`: the global-route hold estimate's error above.
- `reset-entry-run` and `norm-port-runs`: sign-off's bench holds twelve
  runs, so `reset_entry` and the normalization ECO's port-fault runs are
  extra benches, which count for coverage and mutants but not in the
  bench and gate-level checks or at a release.
- `bench-table-copy-phase`: `table_copy` catches the old fault in only 1
  of 4 sweeps at 0.833 ns.
- `bench-reset-entry-window`: `reset_entry` hits the old fault's cycle 2
  to 4 times in each run of 64 pairs.
- `norm-touched-route`: the normalization ECO routes every net anew, not
  the touched nets alone.
- `eco-hold-margin`: the ECO's hold (+8.4 ps) and utilization margins are
  smaller than the frozen database's.
- `sram-typical-views`: SRAM paths and drops rest on typical-only views.
- `sram-clock-offset`: in the 1.0 databases the SRAM clock pins arrive up
  to 23.4 ps after the mean register arrival, by the size of a copied leaf
  buffer.
- `rtl-random-points`: sign-off's `rtl` leaves 11 to 54 compare points to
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
  self-test, bench at both levels' periods with coverage and mutants, the
  `reset_entry` run at both periods (`make reset-entry-bench`), probes,
  four-state reset, make-process checks, and the flow through placement
  with its early sign-off and floorplan and scan checks for the 1.0 level
  and the grade, and for the normalization ECO its patched bench with
  coverage and mutants, its port-fault and `reset_entry` runs (`make
  norm-port-bench`, `norm-reset-entry-bench`), its four-state reset and
  its synthesis proved equal to the patched RTL.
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
