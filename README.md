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

![Routed chip with seal ring and fill](runs/2026-12-24-single-commit-signoff.png)

The design is **not signed off**. The RTL is complete at full size,
passes its testbench and is frozen at commit 06506a4. The layout has
been taken through scan insertion, clock tree, routing and a GDS with
seal ring and fill. `make signoff` from a clean clone of the single
commit 8ca4931 ran to its end and gave SIGNOFF FAIL in both variants:
one antenna net and an LVS time-out failed, and slack, clocks,
electrical, fill density and NW.b1 are open
(runs/2026-12-24-single-commit-signoff.rst). The flow since then
buffers the constant test_mode and A_BIST_EN nets, repairs the global
route with wider margins, rings the macros with a blockage and lays its
own metal fill; no sign-off run has judged those changes yet. A stage
between detailed routing and fill (`make flow-eco`) repairs slew,
capacitance, setup and hold on the extracted wires and routes only the
nets that it changed. On the routed trial database of an older commit it
left 6 pins over their limits at the slow corner of 111, which its own
check fails on (run record "ECO stage on the routed database").

The specification has since been revised for a second pass (result
clock made beside the east pads, reformulated decoder iteration, capture
on 40 ns tester cycles, banded clock distribution), and the revision was
reviewed (doc/design_review.rst, section 3). The flow now cuts the core
into four clock bands; on the tree database of the first-pass RTL, clk
reaches 2.56 to 3.16 ns by placement estimates
(runs/2026-12-24-clock-bands.rst). The RTL of the revision is not on
this commit: placement of the new result port stopped in the placer's
timing-driven rebuffering, and the reformulated decoder adds 0.133 mm2,
which puts placed utilization near 56% by estimate, outside the
floorplan check's 53% +/- 2.

## Targets and results

The table below sets each target of the specification against the
latest measured figure and the run that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 8.695 ns (115 MHz) | not met: func setup -4.24 ns (decoder), hold -0.63 ns and removal -1.94 ns at the slow corner, at 8ca4931 | runs/2026-12-24-single-commit-signoff.rst |
| Placed setup, func and mbist, before scan | WNS no worse than -0.43 ns | -0.368 ns, TNS -4.8 ns | runs/2026-12-22-timing-repair.rst |
| Placed setup, func and mbist, scan flops in | WNS no worse than -0.43 ns | not met: -0.984 ns, TNS -37.0 ns (decoder discrepancy path) | timing step of a clean-clone CI run at bc674a1, runs/2026-12-23-routed-eco.rst |
| Sample cycles, 57 x 57, two lanes | at most 1,650 | 1,640 | bench `+test=workload` |
| Locator latency | at most 38 cycles | 29 (bench), 35 worst (unit bench) | bench `+test=workload`, `make unit-rs_decoder` |
| Pixel interval | at most 2 core cycles | 2 | bench `+test=pixel_rate` |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20; 90% of the draw and 95% in control at 8ca4931 | `signoff --only lock,design,bench,mutants` at 3a25f6e, runs/2026-12-24-single-commit-signoff.rst |
| Coverage | 90% of lines and branches | 99.03% of lines, 96.87% of branches | `make coverage` at 71ae34a; sign-off coverage passes at 11e6ca2 |
| Cells | 30,000 planned, synthesis may hold 1.5 x 60,000 | 77,427 at flat synthesis, size check passes | runs/2026-12-22-cell-count.rst, sign-off at 11e6ca2 |
| Scan | 8 chains in 4 groups, each group a quarter within 10% | 8 chains of 1,379 to 1,501 flops, groups -3.4% to +5.1% | floorplan check, runs/2026-12-23-scan-and-clock-tree.rst |
| Scan shift simulation | every chain flushes and unloads a capture | 8 of 8 chains flush and unload the capture of 40 ns tester cycles (routed netlist of the trial flow at 01fd2fa, 390 s) | `make scan-shift-sim`, commit 2884a5e |
| Signal layers | Metal1 to Metal5 | 92,266 routed signal nets, none above Metal5 (routed database of the trial flow at 01fd2fa) | floorplan check on 6_final, commit 2884a5e |
| Reset simulation | no control output unknown | passes (424 memory-fed data flops listed) | `make reset-x-sim`, runs/2026-12-23-first-route.rst |
| Insertion delay, skew | 3.5 ns, 0.6 ns | not met: clk 4.39 ns and 1.81 ns, shift groups 0.86 to 1.68 ns, result clock 7.47 ns at its outputs, at 8ca4931 | `make check-clocks` in runs/2026-12-24-single-commit-signoff.rst |
| Insertion delay, skew, banded tree | 3.5 ns, 0.6 ns | estimate at the tree stage: clk 2.56 to 3.16 ns, skew 0.60 ns; shift groups 1.04, 0.58, 0.51, 1.18 ns; first-pass result clock 6.1 ns | `make check-clocks` on the tree database, runs/2026-12-24-clock-bands.rst |
| Hold buffers | under 8% of cell area | 0.62% | `make check-hold-area` in runs/2026-12-24-single-commit-signoff.rst |
| Core utilization | 53% at placement | 53.4% placed, 56.8% routed without fill | floorplan check, `make check-utilization` at 8ca4931 |
| Routing | no router violation, no antenna | 0 violations; 1 antenna net left (466 nets, then 24, 1 and 1 in three rounds) | runs/2026-12-24-single-commit-signoff.rst |
| Fill density | the kit's density rules | 58 markers with the kit's metal fill at 8ca4931; 8 with the project's fill on the same GDS (Metal2 39.1%), not yet signed off | runs/2026-12-24-single-commit-signoff.rst |
| Static IR drop | 1.6% at the workload's power | 0.52% (func workload, 96.9 mW), 0.35% (shift, 68.3 mW) | runs/2026-12-24-single-commit-signoff.rst |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL in both variants at 8ca4931: antenna (1 net) and LVS (Magic time-out) fail; slack, clocks, electrical, drc, record and the pad nets on TopMetal2 are open; 21 checks pass, gatesim with BIST on the final netlist among them | runs/2026-12-24-single-commit-signoff.rst |

Bench and mutant figures are from `signoff run signoff/cardston.toml
--only lock,design,bench,mutants` at commit 3a25f6e, coverage from
`make coverage` at commit 71ae34a. Layout figures are from the third run
of 2026-12-23 unless the table names the clean-checkout run. Timing
figures from the timing step use placement parasitic estimates, and
figures from the SRAMs' models are estimates where the kit gives a
typical view only.

## What is open

Open items stand in `signoff/pending`, a row each with its figure and
cause. The clock tree misses its insertion and skew limits: clk reaches
its latest sink after 4.39 ns and spreads by 1.81 ns at 8ca4931, and
three attempts have not closed it (runs/2026-12-23-clock-balance.rst).
The others are the decoder's Berlekamp-Massey update, hold on the
sampler planner's scan hop, removal on the result reset, capture-mode
timing of the result outputs, slew and capacitance on the routed
database, one antenna net into a memory address pin, fill density and
NW.b1 at memory corners. The last three have changes in the flow that no
sign-off run has judged yet. The cell count is 2.6 times the plan's
estimate, inside the size bar.

Signal layers are held by the project's floorplan check on the routed
database, which fails on any signal or clock wire above Metal5 (pad cells
and bond pads excluded) and runs in `make signoff`. Sign-off's routing
check counts ports, and every signal port of this chip is a bond pad on
TopMetal2, so the locked limits no longer give it a top layer.

Placed timing with the scan flops in misses the 5% criterion (-0.43 ns)
in func and mbist. Three changes were tried: removing the rebuffer
chains of placement repair (-4.196 to -0.960 ns on one database, -0.984 ns placed anew, kept), registering the
decoder's iteration compares (proven equal, -1.903 ns from placement
spread, not kept) and a repair on the extracted routed database
(-3.657 to -2.221 ns on the same wires, -4.684 ns once routed again, not
kept). What limits it is the discrepancy path of the Berlekamp-Massey
iteration, whose cells spread over about 1.1 mm, so that single-strength
XOR cells drive long wires (runs/2026-12-23-routed-eco.rst).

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
| `make flow` | synthesis, floorplan, power grid, scan, placement, timing in four modes and the floorplan check |
| `make flow-gds` | the flow to the routed database and the GDS with seal ring and fill |
| `make signoff` | the flow to GDS, `signoff run` for the func and shift variants, then the own checks (clocks, hold buffers, utilization, floorplan, scan shift and reset simulations) |

The test command is `make ci`, which `.ci/run` calls after installing
what it needs. `build/` may be a link to a cache folder; everything in it
is rebuilt from committed files.
