# Nitre-LDPC

Nitre-LDPC is the soft-read QC-LDPC decoder of a PCIe Gen5 SSD controller.
It decodes 9,216-bit codewords (1 KB of data at rate 8/9, 64-bit
circulants, 16 layers by 144 block columns) by layered normalized min-sum
on 32 lanes, escalates from a hard read to two soft reads, and re-estimates
its LLR tables from every converged decode. It is one flat ASAP7 block with
a 1.0 GHz decoder clock, an 800 MHz fabric clock and nine SRAMs.

![placement](runs/place.png)

## Targets

FIGURES_TABLE

## Status

STATUS_TEXT

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `nitre_code_pkg.sv` is generated |
| `sim/` | simulation models of the SRAM macros and the clock-gate cell |
| `model/` | code and schedule generator, bit-exact reference model and its self-test |
| `tb/` | self-checking top-level testbench and its list of known misses |
| `tests/` | test inputs written by the project (`tests/cases/`) and their generator |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Tcl flow: setup, floorplan, power grid, scan, placement, reports |
| `eco/` | the kit update (banned cells, raised capacitance) |
| `tools/` | synthesis script, tool include, equivalence job, tool versions |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan and scan targets) |
| `runs/` | run table and records |
| `doc/` | specification, interface, integration notes, design review |

## Building and testing

The tools that the project needs are the installed sign-off command
(`signoff`), the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`, Verilator, OpenROAD and Python 3 with
NumPy. `build/` holds every result and may be a link to a cache folder.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test and schedule check, `signoff run
signoff/nitre_ldpc.toml --only lock,design,bench,mutants`, the flow
through global placement with its checks, equivalence of the placed
netlist with the RTL, `signoff run --early` on the placed layout and the
floorplan check.
