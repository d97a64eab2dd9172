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

![Routed chip with seal ring and fill, make signoff of 98b96e1, the repaired RTL](runs/2026-12-27-make-signoff.png)

The design is **not signed off**. The RTL is complete at full size and
passes its testbench. After the whole `make signoff` of 332c1e3
(runs/2026-12-26-make-signoff.rst) it was repaired at five faults found
by driving the chip at its pads (runs/2026-12-26-design-repairs.rst):

- The input unit takes one pixel FIFO entry every two core cycles,
  markers included, so lines one blank pixel clock apart no longer
  overflow the FIFO.
- The finder clusters confirmed centres in six slots with replacement,
  and reports QR only when the three leading slots form its triangle.
- The finder's binarizer keeps light areas light under noise and
  shading, with the light and dark levels of each row.
- The sampler's perspective terms cover every view whose far corner
  lies less than 4 times as deep as its near corner.
- The sensor bus is timed at the datasheet's 57.5 MHz.

The `make signoff` of 98b96e1 is the first whole run of the repaired
RTL (runs/2026-12-27-eco-setup.rst), from an empty build folder of a
clean clone. Its ECO setup step now repairs on placement estimates,
delays the clock of the registers at the end of the reader's long
`module_mask` cone (useful skew), takes out chains of new buffers and
runs twice. It ended SIGNOFF FAIL on three checks:

- crossings: the scan stitch put a lockup latch after a synchronizer's
  first stage; the stitch is mended in afd65bf, which takes a new
  placement;
- slack: shift setup -0.964 ns on `ring_en` paths into ring register D
  pins, which scan_en deselects for the whole shift; the shift
  constraints of 5fdb974 cut them with that proof;
- equiv: its six items were proved, and the check failed only on the
  stale pending row `cardston:equiv`, now removed.

Func and mbist setup, hold, the sensor and result buses, drc, power and
IR on the `func_power` window, 47 of 47 clock items and LVS (28 of 28)
passed there. Of the project's own checks, the scan shift simulation
failed on chain 0 through a race in its bench (mended since), and the
clock check reads a clk
skew of 0.910 ns and an insertion delay of 3.535 ns, both over their
limits. The next whole
run, from placement, is the first to carry afd65bf and 5fdb974.

Figures in the table below name their run. Those of 332c1e3 and earlier
runs are of the RTL before the repairs. runs/signoff.csv is not yet
recorded.

## Targets and results

The table below sets each target of the specification against the
latest measured figure and the run that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 8.695 ns (115 MHz) | not met in the make signoff of 98b96e1, the repaired RTL: func and mbist setup +0.329 ns (`tile3_collar.some_zero[11]`; `module_mask` +0.352 ns), capture +3.985 ns, hold +0.057 ns, but shift setup -0.964 ns on three `ring_en` paths into ring register D pins, which scan_en deselects in shift mode; the shift constraints of 5fdb974 cut those paths with that proof (+1.575 ns read by hand on that run's database, not a sign-off run); met in the make signoff of 332c1e3 before the repairs (func +0.122 ns, shift +0.419 ns) | runs/2026-12-27-eco-setup.rst; runs/2026-12-26-make-signoff.rst |
| Placed setup, func and mbist, before scan | WNS no worse than -0.43 ns | -0.368 ns, TNS -4.8 ns | runs/2026-12-22-timing-repair.rst |
| Placed setup, func and mbist, scan flops in | WNS no worse than -0.43 ns | -0.171 ns after placement repair (u_reader), with the revised decoder; -0.984 ns on the first-pass decoder at bc674a1 | placement at b8bd951, runs/2026-12-24-revision-rtl.rst |
| Sample cycles, 57 x 57, two lanes, workload symbol (100 pixels wide, 15 degrees, tilt 0.04) | at most 1,650 | 1,641 (three-cycle tile read); other views up to 1,778 (sampler section 4) | bench `+test=workload`, `make bench` at 367e6f6 |
| Locator latency | at most 38 cycles | 29 (bench), 35 worst (unit bench), revised decoder | bench `+test=workload`, `make unit-rs_decoder` at b8bd951 |
| Pixel interval | at most 2 core cycles | 2, with lines one blank `pix_clk` cycle apart at half the core clock, no FIFO overflow | bench `+test=pixel_rate`, `make bench` at 68162c6; input unit bench runs `limit` and `short` |
| Sensor bus at 57.5 MHz | 7.5 ns input delay against `pix_clk` at 17.39 ns | met: +0.531 ns at sign-off's slow corner (`data_q[7]`), make signoff of 98b96e1 | runs/2026-12-27-eco-setup.rst |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20; survivors 21, 22, 23 and 94 proven unobservable by formal equivalence (21 with both result port resets asserted together, as in the chip; 23 outside test mode) | `make mutants` at 68162c6 (919 s, three threads), `make formal` at 7ced8b7 (the four units unchanged since), Cardston-BCR verification, sections 5.4 and 5.5 |
| Coverage | 90% of lines and branches | 98.46% of lines, 95.92% of branches, with the design repairs of runs/2026-12-26-design-repairs.rst | `make coverage` at 1e8df2d (three threads, 85 s) |
| Cells | 30,000 planned, synthesis may hold 1.5 x 60,000 | 77,427 at flat synthesis, size check passes | runs/2026-12-22-cell-count.rst, sign-off at 11e6ca2 |
| Scan | 8 chains in 4 groups, each group a quarter within 10% | 8 chains of 1,515 or 1,516 flops with the tile read register, groups within 0.1% | floorplan check in CI at ff6674d, runs/2026-12-25-test-delay-read-register.rst |
| Scan shift simulation | every chain flushes and unloads a capture | failed in the make signoff of 98b96e1 on chain 0, whose first loaded bit was lost: the bench raised scan_en at the instant of the first shift edge, a race in the simulator; with the bench mended, 8 of 8 chains pass on that run's final netlist (by hand, 266 s); 8 of 8 in the make signoff of 332c1e3 | `make scan-shift-sim` in that run, runs/2026-12-27-eco-setup.rst |
| Routed ECO stage | no slew, capacitance, fanout or antenna violation, no route marker, at both corners | passes at both corners in the make signoff of 98b96e1: setup +0.106 ns and hold +0.109 ns at the slow corner, hold +0.025 ns at the fast corner, on the flow's extraction; the setup step uses placement estimates, useful skew, chain removal and a second round (runs/2026-12-27-eco-setup.rst) | `make flow-eco` in that run |
| Signal layers | Metal1 to Metal5 | 92,266 routed signal nets, none above Metal5 (routed database of the trial flow at 01fd2fa) | floorplan check on 6_final, commit 2884a5e |
| Reset simulation | no control output unknown | passes on the final netlist of the make signoff of 98b96e1, and of 332c1e3 | `make reset-x-sim` in those runs, runs/2026-12-27-eco-setup.rst |
| Insertion delay, skew | 3.5 ns, 0.6 ns | not met: clk 4.39 ns and 1.81 ns, shift groups 0.86 to 1.68 ns, result clock 7.47 ns at its outputs, at 8ca4931 | `make check-clocks` in runs/2026-12-24-single-commit-signoff.rst |
| Insertion delay, skew, banded tree | 3.5 ns, 0.6 ns | estimate at the tree stage: clk 2.56 to 3.16 ns, skew 0.60 ns; shift groups 1.04, 0.58, 0.51, 1.18 ns; first-pass result clock 6.1 ns | `make check-clocks` on the tree database, runs/2026-12-24-clock-bands.rst |
| Insertion delay, skew, revised RTL | 3.5 ns, 0.6 ns | estimate at the tree stage: clk 2.53 to 3.03 ns, skew 0.50 ns; result clock 2.72 ns; pix_clk 3.97 ns and 1.42 ns, ring_clk 0.71 ns; shift groups 1.12, 0.89, 0.49, 0.33 ns | `make check-clocks` on the tree database at b8bd951, runs/2026-12-24-revision-rtl.rst |
| Insertion delay, skew, rebuilt branches | 3.5 ns, 0.6 ns | estimate at the tree stage: clk 2.53 to 3.03 ns, skew 0.50 ns; result clock 2.73 ns; pix_clk 3.15 ns and 0.35 ns, ring_clk 0.15 ns; shift groups 0.47, 0.46, 0.49, 0.37 ns | `make check-clocks` on the tree database, runs/2026-12-25-clock-branches.rst |
| Insertion delay, skew, routed, make signoff of 98b96e1 | 3.5 ns, 0.6 ns | not met on the repaired RTL: clk 2.624 to 3.535 ns, skew 0.910 ns and insertion 3.535 ns, both at sampler registers; shift groups 0.738, 0.600, 0.669, 0.702 ns; pix_clk 0.452 ns, ring_clk 0.235 ns and the result clock met | `make check-clocks` with sign-off's slow SPEF on that run's final database, runs/2026-12-27-eco-setup.rst |
| Insertion delay, skew, routed, make signoff of 332c1e3 | 3.5 ns, 0.6 ns | not met: insertion met on every clock (clk 3.242 ns, result clock 2.712 ns), skew clk 0.687 ns and shift group 3 0.628 ns, the other clocks and groups met | `make check-clocks` with sign-off's slow SPEF on that run's final database, runs/2026-12-26-make-signoff.rst |
| Insertion delay, skew, routed, memory clock level | 3.5 ns, 0.6 ns | met on a trial of the ECO stage's memory clock step (not yet in a whole run): clk 2.681 to 3.242 ns, skew 0.561 ns; shift groups 0.412, 0.441, 0.455, 0.544 ns; pix_clk 0.362 ns, ring_clk 0.198 ns, result clock 2.712 ns | `make check-clocks` with sign-off's slow SPEF on `5_3_31_eco_antenna`, runs/2026-12-26-memory-clock-level.rst |
| Insertion delay, skew, routed | 3.5 ns, 0.6 ns | not met on the extracted routed database of 85c6aa2: insertion met on every clock (clk 3.242 ns), skew clk 0.687 ns and shift group 3 0.628 ns, between the memories and a sampler lane; pix_clk, ring_clk, the result clock and shift groups 0 to 2 met; ff6674d read clk 1.270 ns | `make check-clocks` with sign-off's slow SPEF, runs/2026-12-25-cugr-global-route.rst |
| Hold buffers | under 8% of cell area | 0.78% (902 delay cells) on the final database of the make signoff of 98b96e1; 0.52% on that of 332c1e3 | `make check-hold-area`, runs/2026-12-27-eco-setup.rst |
| Core utilization | 53% at placement | open: 57.0% placed with scan flops in the make signoff of 98b96e1 (floorplan check; the placer reads 55.4%), 61.09% routed without filler, which the floorplan check reports as open up to 2.5 points over the band, for the decoder reformulated and the finder and sampler repaired inside the outline fixed at RTL freeze | `make check-floorplan` and `make check-utilization` in that run, runs/2026-12-27-eco-setup.rst |
| Routing | no router violation, no antenna | 0 router violations and sign-off's antenna item passed in the make signoff of 98b96e1 (CUGR global route, wire overflow 11); earlier 0 violations on the flow of 85c6aa2 | runs/2026-12-27-eco-setup.rst; runs/2026-12-25-cugr-global-route.rst |
| Fill density | the kit's density rules | met: sign-off's drc passed every item on the GDS of the make signoff of 98b96e1 (3,794 s func, 3,933 s shift), with the striped metal fill of 25bc7f3 (12 minutes in the flow); the kit's density deck passed in the flow | runs/2026-12-27-eco-setup.rst |
| Static IR drop | 1.6% at the workload's power | met in the make signoff of 98b96e1: func on the `func_power` window (location, sampling and decoding together) 0.78% on VDD and 0.53% on VSS at 150.0 mW; shift 0.32% at 70.4 mW, mbist 0.77% at 146.9 mW, capture 0.17% at 35.6 mW (VDD, the worse rail). All are estimates, since the memories have a typical-only model | sign-off's power and ir items in that run, runs/2026-12-27-eco-setup.rst; runs/2026-12-26-make-signoff.rst |
| LVS | no error | passes, 28 of 28 items, on the GDS of the make signoff of 98b96e1 (4,746 s func, 4,962 s shift); earlier on the GDS of 332c1e3 and cdbe3cc | runs/2026-12-27-eco-setup.rst; runs/2026-12-26-make-signoff.rst |
| Sign-off | SIGNOFF PASS | not signed off: make signoff of 98b96e1, both variants SIGNOFF FAIL, 25 passed; failed: equiv (the stale pending row alone), crossings (a synchronizer first stage ahead of a lockup latch), slack (shift setup on three `ring_en` paths into deselected D pins); open: record. The mends of afd65bf and 5fdb974 have not yet run in a whole flow | runs/2026-12-27-eco-setup.rst |

Bench figures are from `make bench-ci` at commit 729c06d and mutant figures from `make mutants` at 072b7ce,
coverage from `make coverage` at commit 684b759. Layout figures are from the third run
of 2026-12-23 unless the table names the clean-checkout run. Timing
figures from the timing step use placement parasitic estimates, and
figures from the SRAMs' models are estimates where the kit gives a
typical view only.

## What is open

Open items stand in `signoff/pending`, a row each with its figure and
cause, and nothing is signed off (runs/2026-12-27-eco-setup.rst).

- The mends of afd65bf (scan stitch) and 5fdb974 (shift constraints)
  have run in no whole flow. The next `make signoff` reruns from
  placement: in the run of 98b96e1 the flow took about three hours at
  eight threads from an empty build folder, and sign-off two hours.
- Crossings (`cardston:crossings`): in the run of 98b96e1 the pixel
  FIFO's write reset synchronizer fed a lockup latch from its first
  stage.
- Slack (`cardston:slack`): shift setup -0.964 ns on three `ring_en`
  paths in that run.
- Clock skew and insertion (`clock_skew`, `insertion_delay`): clk
  0.910 ns and 3.535 ns in that run, from 2.624 ns at a sampler plan
  register to 3.535 ns at a sampler projection register; four tree
  attempts and the memory clock level have not held skew on every
  layout.
- Scan shift simulation (`scan_shift_simulation`): in the run of 98b96e1
  chain 0 lost its first loaded bit, because the bench raised scan_en at
  the instant of the first shift edge. The mended bench passes 8 of 8 on
  that netlist by hand; no whole run has judged it.
- Record (`cardston:record`): runs/signoff.csv is not written yet;
  `make signoff SIGNOFF_RECORD=1` writes it, with the variants one
  after the other.
- The ECO setup step's useful skew keeps each delayed register 0.1 ns
  below the latest clk sink by the flow's own extraction with the
  SDC's derates, while the clock check reads sign-off's extraction
  without derates; the two were not compared sink by sink.
- A variant takes about 14 GB; run nothing else heavy beside
  `make signoff`.
- Placed utilization is 57.0% by the floorplan check in the run of
  98b96e1, against 53% +/- 2, which
  the floorplan check reports as open up to 2.5 points over the band.
  The outline is fixed by the locked die area, so the core cannot grow.
  The cell count is 2.6 times the plan's estimate, inside the size bar.
- The sampler's cycle count of a 57 x 57 symbol at two lanes holds the
  1,650-cycle limit at the workload symbol (1,641), and reaches 1,778 in
  the reference model over views with strong tilt near 45 degrees, 9%
  above the requirement's "about 1,630" (sampler section 4).
- The finder binarizer starts each row light, so a symbol needs a light
  margin at the window's left edge, and it needs 20 grey levels between
  light and dark modules (finder section 10).

Signal layers are held by the project's floorplan check on the routed
database, which fails on any signal or clock wire above Metal5 (pad cells
and bond pads excluded) and runs in `make signoff`. Sign-off's routing
check counts ports, and every signal port of this chip is a bond pad on
TopMetal2, so the locked limits no longer give it a top layer.

Placed timing with the scan flops in meets the 5% criterion (-0.43 ns)
on the revised decoder at -0.171 ns (u_reader); the first-pass decoder
read -0.984 ns (runs/2026-12-24-revision-rtl.rst).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/cardston.toml`
  with the specification's limits in `signoff/cardston.limits.toml`.
  Only its SIGNOFF PASS counts as signed off.
- Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3 with NumPy.
- The IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2` (cells, SRAMs and pads).
- SymbiYosys with yosys-smtbmc and Yices, for `make formal` only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `cardston` with pads, `cardston_core` |
| `tb/` | top-level testbench, driving the pads only |
| `model/` | bit-accurate Python reference model and the vector generator |
| `tests/` | unit benches (`tests/unit/`), generated cases (`tests/cases/`), simulation models of kit cells |
| `flow/` | constraints by mode and the physical flow scripts |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, floorplan, verification, design review, integration datasheet |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | the project's own checks |

## Use

| Command | Does |
|---|---|
| `make ci` | the continuous-integration set: lock, cases, unit benches, testbench, coverage, mutants, flow through placement, early sign-off |
| `make unit` | every unit bench |
| `make bench` | the top-level testbench through `signoff --only lock,design,bench` |
| `make bench-ci` | the same with mutants, in one sign-off run |
| `make mutants` | mutants alone through `signoff --only mutants`, as CI runs them after the shorter steps |
| `make coverage` | line and branch coverage of every bench run through `signoff --only coverage` |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make flow` | synthesis, floorplan, power grid, scan, placement, timing in four modes and the floorplan check |
| `make flow-gds` | the flow to the routed database and the GDS with seal ring and fill |
| `make signoff` | the flow to GDS, `signoff run` for the func and shift variants, then power and IR of the mbist and capture workloads (`--only power,ir`, as `make power-mbist` and `make power-capture`), then the own checks (clocks, hold buffers, utilization, floorplan, scan shift and reset simulations); `SIGNOFF_RECORD=1` writes each variant's figures to `runs/signoff.csv` (`--record`, the variants then one after the other), and `SIGNOFF_RECORD=func` or `shift` that variant's alone, with the variants side by side, and `SIGNOFF_RELEASE=1` applies the release bars (`--release`) |
| `make formal` | the proofs that the four surviving mutants cannot be observed (complete k-induction, about 30 minutes, not in CI); `make formal-bad` shows each proof failing on an observable mutation |
| `make power-mbist`, `make power-capture` | power and static IR drop of the memory BIST and scan capture workloads on the routed database, through `signoff --only power,ir` with that variant |

The test command is `make ci`, which `.ci/run` calls after installing
what it needs. `build/` may be a link to a cache folder; everything in it
is rebuilt from committed files.

## Hand-off views

`make handoff` writes the views below to `build/flow/handoff/` from the
routed database `build/flow/results/cardston/6_final.odb`. It reruns no
flow stage, and it stops when that database is missing. None of the views
is committed. Each file can also be built alone, for example
`make build/flow/handoff/cardston.lef`.

| View | File | Built by |
|---|---|---|
| GDS with seal ring and fill | `cardston.gds` | the `flow-gds` recipe with `GDS_STAGE=6_final`, copied |
| Chip abstract: outline, signal and supply bond pads on TopMetal2, obstructions | `cardston.lef` | `write_abstract_lef -bloat_occupied_layers`, with every pad opening cut out of the TopMetal2 obstruction (`handoff_abstract.tcl`) |
| Netlist | `cardston.v` | `write_verilog` (`handoff_abstract.tcl`) |
| Netlist with supply pins, for LVS | `cardston_lvs.v` | `write_verilog -include_pwr_gnd` (`handoff_abstract.tcl`) |
| Parasitics at the slow, typical and fast corners | `cardston_slow.spef`, `cardston_typ.spef`, `cardston_fast.spef` | `extract_parasitics` with the kit's nominal OpenRCX rules, capacitance scaled by 1.12, 1 and 0.88 as sign-off scales it (`handoff_extract.tcl`) |
| Timing models at the same corners | `cardston_slow.lib`, `cardston_typ.lib`, `cardston_fast.lib` | `write_timing_model`, one session a corner, from that corner's parasitics and the func constraints (`handoff_model.tcl`) |
| Constraints as signed off | `cardston_func.sdc`, `cardston_mbist.sdc`, `cardston_shift.sdc`, `cardston_capture.sdc` | copies of `flow/constraints/` |
| Constraints as the timer read them | `cardston_func_written.sdc` and the same for each mode | `write_sdc` after reading the committed file on the final database (`handoff_sdc.tcl`) |
| Scan chain order | `cardston.chains` | copy of the scan stage's chain file, which `make scan-shift-sim` reads |
| Load report | `load_report.txt` | the load check below |

The timing models are written without the SDC's board driver, because the
model counts an input's driving cell into every arc from that input.
`write_timing_model` relates every arc to a clock on an input port, so the
result port (`res_clk`, `res_data`, `res_valid`, `res_last`), which is
launched by the divided clock and budgeted against the forwarded clock,
has no arc in the models. It is timed from the netlist, the SPEF and the
written SDC. The func models also have no arc at `scan_en`, `test_mode`
and `scan_out`, which func mode holds constant.

`make handoff` then reads every view back, each in a fresh session:
OpenROAD links the netlist with the kit's views, reads a corner's SPEF and
a mode's written SDC and reports the worst setup and hold slack (func at
all three corners, mbist, shift and capture at the slow corner). It also
reads the abstract with the three models and the LVS netlist. KLayout
reads the GDS and reports its top cell and bounding box, and the scan
shift simulation checks the chain file against the netlist without
simulating. A view that does not load fails the target, and
`make handoff-load-bad` shows the check failing on a SPEF cut in half.
