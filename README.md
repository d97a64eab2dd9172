<!-- ====================================================================== -->
<!-- README.md   Cardston-BCR implementation repository                   -->
<!-- ====================================================================== -->

# Cardston-BCR

Cardston-BCR is the barcode and 2D symbol decoder front end of an
industrial code-reading camera, built as a full chip on IHP SG13G2 with a
115 MHz core clock. It takes 10-bit pixels from a 1280 x 960 sensor,
finds candidate code regions in a full frame, stores a 128 x 128 window
of one region, locates QR and Data Matrix finder patterns, resamples the
module grid through a perspective mapping, reads codewords and corrects
them with a GF(256) Reed-Solomon decoder before they leave on an 8-bit
result port. Configuration and memory BIST run over a serial register
ring. The chip has 12 SRAMs, 65 pads, full scan in eight chains and four
shift groups.

![Placed floorplan](runs/2026-12-22-timing-repair.png)

The design is **not signed off**. The RTL is complete at full size and
passes its testbench, and the layout has reached global placement, where
setup in the functional and BIST modes is within 5% of the period.

## Targets and results

The table below sets each target of the specification against the
latest measured figure and the run that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 8.695 ns (115 MHz) | placed, not yet routed | runs/2026-12-22-timing-repair.rst |
| Placed setup, func and mbist | WNS no worse than -0.43 ns (5% of the period) | -0.368 ns, TNS -4.8 ns | runs/2026-12-22-timing-repair.rst |
| Placed setup, shift | positive | +1.280 ns | runs/2026-12-22-timing-repair.rst |
| Placed setup, capture | positive | -9.125 ns (no reset tree yet) | runs/2026-12-22-timing-repair.rst |
| Sample cycles, 57 x 57, two lanes | at most 1,650 | 1,640 | bench `+test=workload` |
| Locator latency | at most 38 cycles | 29 (bench), 35 worst (unit bench) | bench `+test=workload`, `make unit-rs_decoder` |
| Pixel interval | at most 2 core cycles | 2 | bench `+test=pixel_rate` |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | `signoff --only lock,design,bench,mutants` |
| Coverage | 90% of lines and branches | 99.03% of lines, 96.87% of branches | `make coverage` |
| Cells | about 30,000 planned, 60,000 in the limits | 77,427 at flat synthesis | runs/2026-12-22-cell-count.rst |
| Core utilization | 53% | 53.2% with scan growth, 2,280 um core | runs/2026-12-22-timing-repair.rst |
| Insertion delay, skew | 3.5 ns, 0.6 ns | not measured (no clock tree yet) | |
| Hold buffers | under 8% of cell area | not measured (no hold repair yet) | |
| Static IR drop | 1.6% at the workload's power | not measured | |
| Setup and hold in every mode, DRC, LVS | sign-off | not run (no routed database) | |

Testbench and mutant figures are from `signoff run signoff/cardston.toml
--only lock,design,bench,mutants` at commit 3a25f6e, coverage from
`make coverage` at commit 71ae34a, and placement
figures from `make flow` at commit 7d0257e. Placement figures use the SRAMs' slow timing views with ideal
clocks and placement parasitics, so they are estimates before clock tree
synthesis and routing.

## What is open

Open items stand in `signoff/pending`, a row each with its figure and
cause. The main ones are the cell count (the decoder, the sampler and the
finder are each two to three times their plan estimates), placed timing,
and everything after global placement: scan insertion, clock tree,
routing, sign-off in every mode, IR drop and the GDS with seal ring and
fill.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/cardston.toml`
  with the specification's limits in `signoff/cardston.limits.toml`.
  Only its SIGNOFF PASS counts as signed off.
- Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3 with NumPy.
- The IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2` (cells, SRAMs and pads).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `cardston` with pads, `cardston_core` |
| `tb/` | top-level testbench, driving the pads only |
| `model/` | bit-accurate Python reference model and the vector generator |
| `tests/` | unit benches (`tests/unit/`), generated cases (`tests/cases/`), simulation models of kit cells |
| `flow/` | constraints by mode and the physical flow scripts |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, floorplan, verification, design review |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks |

## Use

| Command | Does |
|---|---|
| `make ci` | the continuous-integration set: lock, cases, unit benches, testbench, coverage, flow through placement, early sign-off |
| `make unit` | every unit bench |
| `make bench` | the top-level testbench through `signoff --only lock,design,bench` |
| `make bench-ci` | the same with mutants, as CI runs it |
| `make coverage` | line and branch coverage of every bench run through `signoff --only coverage` |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make flow` | synthesis, floorplan, power grid, placement, timing in four modes and the floorplan check |

The test command is `make ci`, which `.ci/run` calls after installing
what it needs. `build/` may be a link to a cache folder; everything in it
is rebuilt from committed files.
