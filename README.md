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

![Routed chip with seal ring and fill, make signoff of a41d067, the finder choice repair](runs/2026-12-27-finder-choice.png)

The design is **not signed off**. The RTL is complete at full size and
passes its testbench. After the whole `make signoff` of 332c1e3
(runs/2026-12-26-make-signoff.rst) it was repaired at five faults found
by driving the chip at its pads (runs/2026-12-26-design-repairs.rst):

- The input unit takes one pixel FIFO entry every two core cycles,
  markers included, so lines one blank pixel clock apart no longer
  overflow the FIFO.
- The finder clusters confirmed centres in six slots with replacement,
  and reports QR only when three of its patterns form its triangle.
- The finder's binarizer keeps light areas light under noise and
  shading, with the light and dark levels of each row.
- The sampler's perspective terms cover every view whose far corner
  lies less than 4 times as deep as its near corner.
- The sensor bus is timed at the datasheet's 57.5 MHz.

After the `make signoff` of 6919d7b the finder was repaired again
(6ee2c4a, d65d544 and ff93bef, runs/2026-12-27-finder-choice.rst): a
false pattern in the data could displace a finder pattern, since the
choice took the three slots that led by hit count. The choice now takes
every triple of patterns through the triangle test and keeps the best
by its key (Finder, section 9.1), and with no slot free the weakest
closed spare slot is replaced. Taking every triple also took triangles
of weak QR-like patterns inside clean Data Matrix symbols, so 2398234
(runs/2026-12-28-finder-datamatrix.rst) skips a triple whose three
patterns lie inside the box of Data Matrix edges that meet.

Each repair went into a new layout from synthesis, not into an ECO of
the earlier one, so no ECO script or metal patch of an earlier layout
exists; every script in `flow/scripts` is named by a make rule or by another flow script.

The `make signoff` of a41d067 (runs/2026-12-27-finder-choice.rst,
sections 4.4 and 4.5), whose RTL is ff93bef's, before the Data Matrix
mend, is the latest layout whose sign-off has ended. It ran from
synthesis to sign-off, with the ECO clock window step at up to five
buffer levels (898da40) and a last touch-up round after it (a41d067).

The `make signoff` of b207124 (runs/2026-12-28-finder-datamatrix.rst)
is the first layout of the present RTL, with Metal5 fill added in the
narrow gaps between wires (28cf00a). It ran from synthesis to the GDS
stream in 3 h 42 min, and its ECO check passed at both corners. At the
time of the last commit its sign-off had passed drc, slack (func setup
+0.101 ns on the sensor bus, hold +0.066 ns), power, ir, routing,
gatesim, bench, coverage and mutants; LVS and the record check had not
ended, so neither variant has a verdict. Its clock check failed on
shift group 3 alone (0.669 ns against 0.6 ns), listed as
`clock_skew` in signoff/pending.

- Both variants ended **SIGNOFF FAIL** on drc alone: one 800 um window
  of Metal5 at 24.37% against the kit's 25% minimum (M5Fil.h), which
  the flow's density step had found and left to sign-off
  (`cardston:drc:rule/M5Fil.h` in signoff/pending). The func variant
  passed its other 28 checks, with record writing its 26 figures to
  runs/signoff.csv; the shift variant passed its other 29, record
  among them, which compared its figures with those that its partial
  run had recorded (`SIGNOFF_RECORD=split`).
- Own checks: all passed. The clock check met every clock and shift
  group: clk 2.836 to 3.389 ns (0.553 ns of skew), shift groups 0.541,
  0.539, 0.212 and 0.596 ns. Hold area, utilization, the floorplan
  checks, the scan shift simulation (8 of 8 chains) and the reset
  simulation passed.

Func and mbist setup +0.166 ns, shift setup +1.589 ns, capture setup
+3.935 ns and hold +0.042 ns (fast corner) at sign-off, 0 router
violations, LVS 28 of 28, power 154.3 mW and IR 0.79% on the
`func_power` window (estimates: the memories have a typical-only
model).

Figures in the table below name their run. Those of 332c1e3 and earlier
runs are of the RTL before the five repairs, and those of 6919d7b and
earlier of the finder before the choice repair. runs/signoff.csv holds
both variants' figures of the make signoff of a41d067.

## Targets and results

The table below sets each target of the specification against the
latest measured figure and the run that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 8.695 ns (115 MHz) | met in the make signoff of a41d067, the finder choice repair, at every corner and mode: func and mbist setup +0.166 ns (GRID0 read data into `grid0_collar.some_zero[15]`), shift setup +1.589 ns, capture +3.935 ns, hold +0.042 ns (fast corner, the finder's `s2_x[5]` into TILE2's `A_ADDR[2]`, read at -0.010 ns by the flow's extraction); the make signoff of 6919d7b read +0.285 ns and +0.069 ns | runs/2026-12-27-finder-choice.rst, section 4.5; runs/2026-12-27-clock-window.rst |
| Placed setup, func and mbist, before scan | WNS no worse than -0.43 ns | -0.368 ns, TNS -4.8 ns | runs/2026-12-22-timing-repair.rst |
| Placed setup, func and mbist, scan flops in | WNS no worse than -0.43 ns | -0.171 ns after placement repair (u_reader), with the revised decoder; -0.984 ns on the first-pass decoder at bc674a1 | placement at b8bd951, runs/2026-12-24-revision-rtl.rst |
| Sample cycles, 57 x 57, two lanes, workload symbol (100 pixels wide, 15 degrees, tilt 0.04) | at most 1,650 | 1,641 (three-cycle tile read); the limit bounds the workload symbol only, and the largest count seen for another view is 1,834 (sampler section 4) | bench `+test=workload`, `make bench` at 367e6f6 |
| Locator latency | at most 38 cycles | 29 (bench), 35 worst (unit bench), revised decoder | bench `+test=workload`, `make unit-rs_decoder` at b8bd951 |
| Pixel interval | at most 2 core cycles | 2, with lines one blank `pix_clk` cycle apart at half the core clock, no FIFO overflow | bench `+test=pixel_rate`, `make bench` at 68162c6; input unit bench runs `limit` and `short` |
| Sensor bus at 57.5 MHz | 7.5 ns input delay against `pix_clk` at 17.39 ns | met: +0.391 ns at sign-off's slow corner (`pix_data[8]` to `data_q[8]`), make signoff of a41d067; +0.536 ns in that of 6919d7b | runs/2026-12-27-finder-choice.rst, section 4.5 |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20, with the finder choice repair and the bench's strong and spare windows; survivors 21, 22, 23 and 95 (the QR walk's `row_count`) proven unobservable by formal equivalence (21 with both result port resets asserted together, as in the chip; 23 outside test mode) | sign-off's mutants check in the make signoff of a41d067 (the same survivors); `make mutants` at dbc1c49 (780 s, four threads) d65d544 (1,045 s, three threads) and ff93bef (472 s, eight threads), `make formal` at 7ced8b7 (the four units unchanged since), Cardston-BCR verification, sections 5.4 and 5.5 |
| Coverage | 90% of lines and branches | 98.66% of lines, 96.28% of branches, with the finder choice repair, also in sign-off's coverage check in the make signoff of a41d067; 98.66% and 96.29% in CI at df1c2ed (the RTL of d65d544) | `make coverage` at dbc1c49 (three threads, 110 s); `.ci/run` on a clean clone of df1c2ed |
| Cells | 30,000 planned, synthesis may hold 1.5 x 60,000 | 77,427 at flat synthesis, size check passes | runs/2026-12-22-cell-count.rst, sign-off at 11e6ca2 |
| Scan | 8 chains in 4 groups, each group a quarter within 10% | 8 chains of 1,515 or 1,516 flops with the tile read register, groups within 0.1% | floorplan check in CI at ff6674d, runs/2026-12-25-test-delay-read-register.rst |
| Scan shift simulation | every chain flushes and unloads a capture | passes, 8 of 8 chains, on the final netlist of the make signoff of a41d067, and of 6919d7b; in that of 98b96e1 chain 0 lost its first loaded bit through a race in the bench, mended since (333bcef) | `make scan-shift-sim` in those runs, runs/2026-12-27-finder-choice.rst |
| Routed ECO stage | no slew, capacitance, fanout or antenna violation, no route marker, at both corners | passes at both corners in the make signoff of a41d067, after its last touch-up round buffered two memory pins' drivers (the check of 202dd40 had failed on them); setup +0.108 ns and hold +0.034 ns at the slow corner, hold -0.010 ns at the fast corner on the flow's extraction, which the check prints and does not judge | `make flow-eco` in that run, runs/2026-12-27-finder-choice.rst, section 4.4 |
| Signal layers | Metal1 to Metal5 | 92,266 routed signal nets, none above Metal5 (routed database of the trial flow at 01fd2fa) | floorplan check on 6_final, commit 2884a5e |
| Reset simulation | no control output unknown | passes on the final netlist of the make signoff of a41d067, and of 6919d7b, 98b96e1 and 332c1e3 | `make reset-x-sim` in those runs, runs/2026-12-27-finder-choice.rst |
| Insertion delay, skew | 3.5 ns, 0.6 ns | not met: clk 4.39 ns and 1.81 ns, shift groups 0.86 to 1.68 ns, result clock 7.47 ns at its outputs, at 8ca4931 | `make check-clocks` in runs/2026-12-24-single-commit-signoff.rst |
| Insertion delay, skew, banded tree | 3.5 ns, 0.6 ns | estimate at the tree stage: clk 2.56 to 3.16 ns, skew 0.60 ns; shift groups 1.04, 0.58, 0.51, 1.18 ns; first-pass result clock 6.1 ns | `make check-clocks` on the tree database, runs/2026-12-24-clock-bands.rst |
| Insertion delay, skew, revised RTL | 3.5 ns, 0.6 ns | estimate at the tree stage: clk 2.53 to 3.03 ns, skew 0.50 ns; result clock 2.72 ns; pix_clk 3.97 ns and 1.42 ns, ring_clk 0.71 ns; shift groups 1.12, 0.89, 0.49, 0.33 ns | `make check-clocks` on the tree database at b8bd951, runs/2026-12-24-revision-rtl.rst |
| Insertion delay, skew, rebuilt branches | 3.5 ns, 0.6 ns | estimate at the tree stage: clk 2.53 to 3.03 ns, skew 0.50 ns; result clock 2.73 ns; pix_clk 3.15 ns and 0.35 ns, ring_clk 0.15 ns; shift groups 0.47, 0.46, 0.49, 0.37 ns | `make check-clocks` on the tree database, runs/2026-12-25-clock-branches.rst |
| Insertion delay, skew, routed, make signoff of b207124 | 3.5 ns, 0.6 ns | not met in shift mode: shift group 3 0.669 ns (result port register at 2.655 ns to a sampler projection register at 3.324 ns); groups 0 to 2 0.575, 0.418 and 0.263 ns; clk 2.770 to 3.324 ns (0.554 ns), pix_clk 0.358 ns, ring_clk 0.215 ns and the result clocks met | `make check-clocks` with sign-off's slow SPEF on that run's final database, runs/2026-12-28-finder-datamatrix.rst, section 5 |
| Insertion delay, skew, routed, make signoff of a41d067 | 3.5 ns, 0.6 ns | met on every clock and shift group: clk 2.836 to 3.389 ns (0.553 ns), shift groups 0.541, 0.539, 0.212 and 0.596 ns; pix_clk 0.423 ns, ring_clk 0.357 ns, result clock 0.009 ns; the clock window step took up to five levels (898da40) | `make check-clocks` with sign-off's slow SPEF on that run's final database, runs/2026-12-27-finder-choice.rst |
| Insertion delay, skew, routed, make signoff of 6919d7b | 3.5 ns, 0.6 ns | not met in shift mode: clk 2.895 to 3.454 ns, skew 0.559 ns, met with the ECO clock window step; every insertion delay met; shift group 0 0.614 ns (a ring register to a pixel FIFO entry) and group 3 0.678 ns (a result port register to a sampler projection register) over, groups 1 and 2 0.507 and 0.424 ns; pix_clk 0.453 ns, ring_clk 0.190 ns, result clock 0.020 ns | `make check-clocks` with sign-off's slow SPEF on that run's final database, runs/2026-12-27-clock-window.rst |
| Insertion delay, skew, routed, make signoff of 98b96e1 | 3.5 ns, 0.6 ns | not met on the repaired RTL: clk 2.624 to 3.535 ns, skew 0.910 ns and insertion 3.535 ns, both at sampler registers; shift groups 0.738, 0.600, 0.669, 0.702 ns; pix_clk 0.452 ns, ring_clk 0.235 ns and the result clock met | `make check-clocks` with sign-off's slow SPEF on that run's final database, runs/2026-12-27-eco-setup.rst |
| Insertion delay, skew, routed, make signoff of 332c1e3 | 3.5 ns, 0.6 ns | not met: insertion met on every clock (clk 3.242 ns, result clock 2.712 ns), skew clk 0.687 ns and shift group 3 0.628 ns, the other clocks and groups met | `make check-clocks` with sign-off's slow SPEF on that run's final database, runs/2026-12-26-make-signoff.rst |
| Insertion delay, skew, routed, memory clock level | 3.5 ns, 0.6 ns | met on a trial of the ECO stage's memory clock step (not yet in a whole run): clk 2.681 to 3.242 ns, skew 0.561 ns; shift groups 0.412, 0.441, 0.455, 0.544 ns; pix_clk 0.362 ns, ring_clk 0.198 ns, result clock 2.712 ns | `make check-clocks` with sign-off's slow SPEF on `5_3_31_eco_antenna`, runs/2026-12-26-memory-clock-level.rst |
| Insertion delay, skew, routed | 3.5 ns, 0.6 ns | not met on the extracted routed database of 85c6aa2: insertion met on every clock (clk 3.242 ns), skew clk 0.687 ns and shift group 3 0.628 ns, between the memories and a sampler lane; pix_clk, ring_clk, the result clock and shift groups 0 to 2 met; ff6674d read clk 1.270 ns | `make check-clocks` with sign-off's slow SPEF, runs/2026-12-25-cugr-global-route.rst |
| Hold buffers | under 8% of cell area | 0.69% (809 delay cells) on the final database of the make signoff of a41d067; 0.81% in that of 6919d7b | `make check-hold-area`, runs/2026-12-27-finder-choice.rst |
| Core utilization | 53% at placement | open: 57.3% placed with scan flops in the make signoff of a41d067 (floorplan check), 61.67% routed without filler, which the floorplan check reports as open up to 2.5 points over the band, for the decoder reformulated and the finder and sampler repaired inside the outline fixed at RTL freeze | `make check-floorplan` and `make check-utilization` in that run, runs/2026-12-27-finder-choice.rst |
| Routing | no router violation, no antenna | 0 router violations, 0 open of 109,479 signal nets and sign-off's antenna item passed in the make signoff of a41d067 (CUGR global route, wire overflow 10); 0 violations in those of 6919d7b and 98b96e1 | runs/2026-12-27-finder-choice.rst; runs/2026-12-27-clock-window.rst |
| Fill density | the kit's density rules | met in the make signoff of b207124 with the Metal5 channel fill: sign-off's drc 3 of 3 items and the flow's density step without a marker, Metal5 52.63% over the die; the make signoff of a41d067 failed M5Fil.h on one window at 24.37% against 25% | runs/2026-12-28-finder-datamatrix.rst, sections 4 and 5; runs/2026-12-27-finder-choice.rst, section 4.5 |
| Static IR drop | 1.6% at the workload's power | met in the make signoff of a41d067: func on the `func_power` window (location, sampling and decoding together) 0.79% on VDD and 0.55% on VSS at 154.3 mW; shift 0.33% at 71.9 mW, mbist 0.80% at 151.3 mW, capture 0.19% at 40.0 mW (VDD, the worse rail). All are estimates, since the memories have a typical-only model | sign-off's power and ir items in that run, runs/2026-12-27-finder-choice.rst |
| LVS | no error | passes, 28 of 28 items, on the GDS of the make signoff of a41d067 (4,403 s func, 4,435 s shift, side by side); earlier on the GDS of 6919d7b, 98b96e1, 332c1e3 and cdbe3cc | runs/2026-12-27-finder-choice.rst; runs/2026-12-27-clock-window.rst |
| Sign-off | SIGNOFF PASS | not met on the present RTL: the sign-off of b207124 had not ended at the last commit (LVS and record open), and its clock check failed on shift group 3; in the make signoff of a41d067, the RTL before the Data Matrix mend, both variants SIGNOFF FAIL on drc alone; the func variant was SIGNOFF PASS on the layout of 6919d7b | runs/2026-12-28-finder-datamatrix.rst; runs/2026-12-27-finder-choice.rst; runs/2026-12-27-clock-window.rst |

Each row names the run or commit behind its figures. Timing figures
from the timing step use placement parasitic estimates, and figures
from the SRAMs' models are estimates where the kit gives a typical view
only.

## What is open

Open items stand in `signoff/pending`, a row each with its figure and
cause (runs/2026-12-28-finder-datamatrix.rst). The sign-off of the
present RTL's layout (b207124) had not ended at the last commit. The
func variant was signed off on the layout of 6919d7b, which holds the
finder before the choice repair.

- Shift group 3 skew (`clock_skew`): 0.669 ns against 0.6 ns in the
  make signoff of b207124, from the result port's registers at
  2.655 ns to a sampler projection register at 3.324 ns. The ECO clock
  window step judges clk alone; group 3 met at 0.596 ns in the run of
  a41d067. A shift pass of the window step, or a level on the result
  branch's group 3 leaves, has not been tried.
- The Metal5 channel fill adds coupling beside signal wires that the
  extraction of the routed database does not see; its effect on the
  hold margin (+0.066 ns at sign-off in the run of b207124) was not
  measured.
- Fast-corner hold read +0.034 ns in the flow's ECO check of b207124
  and +0.066 ns at sign-off (the sampler's `grid_write_address[3]` into
  GRID1); in the run of a41d067 the flow read -0.010 ns where sign-off
  read +0.042 ns. No hold repair runs on the wires of the last route,
  so the margin rests on the extraction of the last touch-up round.
- The ECO clock window step put 340 buffer levels on 311 clock nets on
  the layout of a41d067 (190 on 172 in that of 6919d7b, 33 on the trial
  copy of 98b96e1's); each such
  level delays a register's launch, held by the step's setup guard, and
  its capture, repaired by the hold steps after it.
- The ECO setup step's useful skew keeps each delayed register 0.1 ns
  below the latest clk sink by the flow's own extraction with the
  SDC's derates, while the clock check reads sign-off's extraction
  without derates; the two were not compared sink by sink.
- The shift constraints' setup cut from the ring inputs rests on every
  scan flop's SCE coming from the scan_en pad, which the floorplan
  check holds on every placed and routed database (12,581 flops in
  the run of a41d067).
- A variant takes about 14 GB; run nothing else heavy beside
  `make signoff`.
- Placed utilization is 57.3% by the floorplan check in the run of
  a41d067, against 53% +/- 2, which
  the floorplan check reports as open up to 2.5 points over the band.
  The outline is fixed by the locked die area, so the core cannot grow.
  The cell count is 2.6 times the plan's estimate, inside the size bar.
- The sampler's cycle count of a 57 x 57 symbol at two lanes holds the
  1,650-cycle limit at the workload symbol (1,641), which is the only
  view that the limit bounds. Other views take more: the largest count
  seen is 1,834 in the reference model, for an untilted view turned by
  45 degrees at about 1.57 pixels a module, 12.5% above the
  requirement's "about 1,630" (sampler section 4).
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
| `make signoff` | the flow to GDS, `signoff run` for the func and shift variants, then power and IR of the mbist and capture workloads (`--only power,ir`, as `make power-mbist` and `make power-capture`), then the own checks (clocks, hold buffers, utilization, floorplan, scan shift and reset simulations); `SIGNOFF_RECORD=1` writes each variant's figures to `runs/signoff.csv` (`--record`, the variants then one after the other), and `SIGNOFF_RECORD=func` or `shift` that variant's alone, with the variants side by side, `SIGNOFF_RECORD=split` func's in its whole run and shift's in a run of the checks that give them (`--only` with `--record`) beside the two (written at 35f3247, not yet run through to sign-off), and `SIGNOFF_RELEASE=1` applies the release bars (`--release`) |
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
