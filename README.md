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
passes its testbench and was revised for a second pass (result clock
made beside the east pads, reformulated decoder iteration, capture on
40 ns tester cycles, banded clock distribution), reviewed in
doc/design_review.rst section 3. The last whole `make signoff`, of the
single commit 8ca4931, gave SIGNOFF FAIL in both variants
(runs/2026-12-24-single-commit-signoff.rst).

The revised RTL has since been routed and repaired on its extracted
wires by the ECO stage (`make flow-eco`). The flow of 85c6aa2 repairs
hold one mode and one corner a session and routes globally with CUGR,
which no longer takes about 520 nets round the memory columns. On its
routed and repaired database, sign-off's timing group reads func and
mbist setup -0.003 ns on one endpoint (the reader's `module_mask`),
every other setup, hold, recovery and removal check met, and clocks,
electrical, sdc, exceptions and constrained passed
(runs/2026-12-25-cugr-global-route.rst). That run's `make signoff`
stopped at the ECO stage's check, on one memory input net over its
antenna ratio, so it reached no GDS. A last ECO step now buffers such a
pin, and with it the check passes at both corners. A last setup step
with buffering, on the wires of that route, took sign-off's func and
mbist setup to +0.122 ns on a copy of the database, with hold unchanged
(+0.074 ns) and every item of the timing group passed
(runs/2026-12-26-eco-setup-last-route.rst). The fill's new Metal2 channel step
clears the seven density windows of the last GDS by the kit's density
deck, and sign-off's drc has not yet checked a GDS with it. Placed
utilization is 55.6%, which the floorplan check lists as open because
the decoder was added after the outline was fixed.

## Targets and results

The table below sets each target of the specification against the
latest measured figure and the run that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 8.695 ns (115 MHz) | met by sign-off's timing group on the ECO stage's last database, run by hand on a copy (not yet in a whole run): func and mbist setup +0.122 ns, every hold, recovery and removal check met (hold +0.074 ns); before the last setup step -0.003 ns on one endpoint (`module_mask`); ff6674d read -0.235 ns on 6 endpoints; -4.24 ns at 8ca4931 | runs/2026-12-26-eco-setup-last-route.rst; runs/2026-12-25-cugr-global-route.rst; runs/2026-12-24-single-commit-signoff.rst |
| Placed setup, func and mbist, before scan | WNS no worse than -0.43 ns | -0.368 ns, TNS -4.8 ns | runs/2026-12-22-timing-repair.rst |
| Placed setup, func and mbist, scan flops in | WNS no worse than -0.43 ns | -0.171 ns after placement repair (u_reader), with the revised decoder; -0.984 ns on the first-pass decoder at bc674a1 | placement at b8bd951, runs/2026-12-24-revision-rtl.rst |
| Sample cycles, 57 x 57, two lanes | at most 1,650 | 1,641 (three-cycle tile read) | bench `+test=workload`, `make bench` at 367e6f6 |
| Locator latency | at most 38 cycles | 29 (bench), 35 worst (unit bench), revised decoder | bench `+test=workload`, `make unit-rs_decoder` at b8bd951 |
| Pixel interval | at most 2 core cycles | 2 | bench `+test=pixel_rate` |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20; survivors 21, 22, 23 and 93 proven unobservable by formal equivalence (21 with both result port resets asserted together, as in the chip; 23 outside test mode) | `make mutants` at a7fa1be (1,423 s, three threads), `make formal` at 7ced8b7, Cardston-BCR verification, section 5.4 |
| Coverage | 90% of lines and branches | 99.01% of lines, 96.84% of branches, with the tile port's bank output registers | `make coverage` at d39e963 |
| Cells | 30,000 planned, synthesis may hold 1.5 x 60,000 | 77,427 at flat synthesis, size check passes | runs/2026-12-22-cell-count.rst, sign-off at 11e6ca2 |
| Scan | 8 chains in 4 groups, each group a quarter within 10% | 8 chains of 1,515 or 1,516 flops with the tile read register, groups within 0.1% | floorplan check in CI at ff6674d, runs/2026-12-25-test-delay-read-register.rst |
| Scan shift simulation | every chain flushes and unloads a capture | 8 of 8 chains of 1,515 or 1,516 flops flush in 1,580 shifts and unload the capture of 40 ns tester cycles on the final netlist of the make signoff of 332c1e3 (467 s) | `make scan-shift-sim` on that run's database, runs/2026-12-26-make-signoff.rst |
| Routed ECO stage | no slew, capacitance, fanout or antenna violation, no route marker, at both corners | passes at both corners on the flow of 85c6aa2 with the memory pin buffer step: setup -0.329 ns on the extracted route to -0.223 ns, hold +0.095 ns (slow), +0.051 ns (fast); without that step one antenna net (GRID0 `A_DIN[34]`, ratio 446) failed it | `make flow-eco`, runs/2026-12-25-cugr-global-route.rst |
| Signal layers | Metal1 to Metal5 | 92,266 routed signal nets, none above Metal5 (routed database of the trial flow at 01fd2fa) | floorplan check on 6_final, commit 2884a5e |
| Reset simulation | no control output unknown | passes on the final netlist of the make signoff of 332c1e3 (424 memory-fed data flops listed) | `make reset-x-sim` on that run's database, runs/2026-12-26-make-signoff.rst |
| Insertion delay, skew | 3.5 ns, 0.6 ns | not met: clk 4.39 ns and 1.81 ns, shift groups 0.86 to 1.68 ns, result clock 7.47 ns at its outputs, at 8ca4931 | `make check-clocks` in runs/2026-12-24-single-commit-signoff.rst |
| Insertion delay, skew, banded tree | 3.5 ns, 0.6 ns | estimate at the tree stage: clk 2.56 to 3.16 ns, skew 0.60 ns; shift groups 1.04, 0.58, 0.51, 1.18 ns; first-pass result clock 6.1 ns | `make check-clocks` on the tree database, runs/2026-12-24-clock-bands.rst |
| Insertion delay, skew, revised RTL | 3.5 ns, 0.6 ns | estimate at the tree stage: clk 2.53 to 3.03 ns, skew 0.50 ns; result clock 2.72 ns; pix_clk 3.97 ns and 1.42 ns, ring_clk 0.71 ns; shift groups 1.12, 0.89, 0.49, 0.33 ns | `make check-clocks` on the tree database at b8bd951, runs/2026-12-24-revision-rtl.rst |
| Insertion delay, skew, rebuilt branches | 3.5 ns, 0.6 ns | estimate at the tree stage: clk 2.53 to 3.03 ns, skew 0.50 ns; result clock 2.73 ns; pix_clk 3.15 ns and 0.35 ns, ring_clk 0.15 ns; shift groups 0.47, 0.46, 0.49, 0.37 ns | `make check-clocks` on the tree database, runs/2026-12-25-clock-branches.rst |
| Insertion delay, skew, routed, make signoff of 332c1e3 | 3.5 ns, 0.6 ns | not met: insertion met on every clock (clk 3.242 ns, result clock 2.712 ns), skew clk 0.687 ns and shift group 3 0.628 ns, the other clocks and groups met | `make check-clocks` with sign-off's slow SPEF on that run's final database, runs/2026-12-26-make-signoff.rst |
| Insertion delay, skew, routed, memory clock level | 3.5 ns, 0.6 ns | met on a trial of the ECO stage's memory clock step (not yet in a whole run): clk 2.681 to 3.242 ns, skew 0.561 ns; shift groups 0.412, 0.441, 0.455, 0.544 ns; pix_clk 0.362 ns, ring_clk 0.198 ns, result clock 2.712 ns | `make check-clocks` with sign-off's slow SPEF on `5_3_31_eco_antenna`, runs/2026-12-26-memory-clock-level.rst |
| Insertion delay, skew, routed | 3.5 ns, 0.6 ns | not met on the extracted routed database of 85c6aa2: insertion met on every clock (clk 3.242 ns), skew clk 0.687 ns and shift group 3 0.628 ns, between the memories and a sampler lane; pix_clk, ring_clk, the result clock and shift groups 0 to 2 met; ff6674d read clk 1.270 ns | `make check-clocks` with sign-off's slow SPEF, runs/2026-12-25-cugr-global-route.rst |
| Hold buffers | under 8% of cell area | 0.52% (584 delay cells) on the final database of 332c1e3 | `make check-hold-area`, runs/2026-12-26-make-signoff.rst |
| Core utilization | 53% at placement | open: 55.9% placed with scan flops, by the floorplan check, which reports it as open (the reformulated decoder inside the outline fixed at RTL freeze); 59.78% routed without filler on the final database of 332c1e3 | floorplan check and `make check-utilization` on that run's databases, runs/2026-12-26-make-signoff.rst |
| Routing | no router violation, no antenna | 0 router violations on the CUGR guides after 30 minutes; antenna rounds 236, 19, 2 and 2 nets, and one net left after the ECO stage; 0 violations and no antenna net on the flow of 71d8b27 | detailed route at 85c6aa2, runs/2026-12-25-cugr-global-route.rst; runs/2026-12-25-routed-revision.rst |
| Fill density | the kit's density rules | met: sign-off's drc passed every item on the GDS of the make signoff of cdbe3cc with the Metal2 channel fill of 35ed22f (4,817 s, shift variant); before the channel step M2Fil.h failed in 7 windows of 800 um; 58 markers with the kit's fill at 8ca4931 | make signoff of cdbe3cc, runs/2026-12-26-make-signoff.rst; runs/2026-12-25-test-delay-read-register.rst; runs/2026-12-24-single-commit-signoff.rst |
| Static IR drop | 1.6% at the workload's power | 0.52% (func workload, 96.9 mW), 0.35% (shift, 68.3 mW) at 8ca4931; on a later routed database 0.745% (mbist, 142.8 mW), 0.444% (func, 90.0 mW) and 0.166% (capture, 35.2 mW) | runs/2026-12-24-single-commit-signoff.rst; `make power-mbist` and `make power-capture` at fff9b2b, doc/verification.rst section 5.3 |
| LVS | no error | passes, 28 of 28 items, on the GDS of the make signoff of cdbe3cc (5,990 s, shift variant); earlier on the GDS of run A of 2026-12-25; no verdict at 8ca4931 (Magic time-out) | make signoff of cdbe3cc, runs/2026-12-26-make-signoff.rst; runs/2026-12-25-fanout-reset-eco.rst |
| Sign-off | SIGNOFF PASS | not signed off: no whole run since 8ca4931 (SIGNOFF FAIL in both variants); the make signoff of 85c6aa2 stopped at the ECO check (one antenna net). By groups: timing group on its routed database fails slack only (func -0.003 ns), clocks, electrical, sdc, exceptions and constrained pass; drc on run C's GDS failed M2Fil.h only (7 windows), which the channel fill clears by the density deck; lvs passed on run A | runs/2026-12-25-cugr-global-route.rst; runs/2026-12-25-test-delay-read-register.rst; runs/2026-12-25-fanout-reset-eco.rst |

Bench figures are from `make bench-ci` at commit 729c06d and mutant figures from `make mutants` at 072b7ce,
coverage from `make coverage` at commit 684b759. Layout figures are from the third run
of 2026-12-23 unless the table names the clean-checkout run. Timing
figures from the timing step use placement parasitic estimates, and
figures from the SRAMs' models are estimates where the kit gives a
typical view only.

## What is open

Open items stand in `signoff/pending`, a row each with its figure and
cause, and nothing is signed off. The last whole sign-off run, of
8ca4931, failed. The `make signoff` of 85c6aa2 stopped at the ECO
stage's check: one net from a repair buffer 845 um away breaks the
antenna ratio at GRID0's `A_DIN[34]` (446 against 200), where diodes
cannot stand inside the memory's placement blockage. A last ECO step
now gives such a pin its own buffer 26 um out, and the check then passes
at both corners; the GDS and sign-off have not run after it. On that run's last routed database, sign-off's timing group
read func and mbist setup -0.003 ns on the reader's `module_mask`, a
path of about 25 drive-1 logic levels whose launch clock arrives 0.37 ns
after its capture clock. A last setup step with buffering, on a copy of
the database, took it to +0.122 ns, and every timing and clocks item
then passed (runs/2026-12-26-eco-setup-last-route.rst). The routed clock tree met insertion on every clock but missed
skew on clk (0.687 ns) and shift group 3 (0.628 ns), because six
memories' clock pins stood ahead of every register. A last ECO step
gives such a pin one more buffer level, and on a trial of it every
clock and shift group met skew (clk 0.561 ns) with the timing group
passed (runs/2026-12-26-memory-clock-level.rst); no whole run has it yet. The global route by CUGR leaves 8 wire
overflows by its own count, where FastRoute left about 435 gcells over
the turned memories' Metal4 band (floorplan document, section 8.8). The
fill arrays left seven 800 um windows of Metal2 under 25% in the middle
of the die, where the channels between routing tracks did not line up
with them. The channel step fills those channels, and no flow run has
yet written a GDS with it. Placed utilization is 55.6% against 53% +/-
2. The cell count is 2.6 times the plan's estimate, inside the size bar.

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
| `make signoff` | the flow to GDS, `signoff run` for the func and shift variants, then power and IR of the mbist and capture workloads (`--only power,ir`, as `make power-mbist` and `make power-capture`), then the own checks (clocks, hold buffers, utilization, floorplan, scan shift and reset simulations); `SIGNOFF_RECORD=1` writes each variant's figures to `runs/signoff.csv` (`--record`, the variants then one after the other), and `SIGNOFF_RELEASE=1` applies the release bars (`--release`) |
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
