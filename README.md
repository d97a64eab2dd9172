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

![Routed chip with seal ring and fill, make signoff of e856660 (flow of 5ede90a)](runs/2026-12-30-memory-diodes.png)

The present layout is **not signed off**. It is the layout of the flow
of 5ede90a, with a diode beside every memory input and every gate a
memory drives (Cardston-BCR floorplan, section 8.9), laid out to GDS and
signed off by the `make signoff` of e856660 (runs/2026-12-30-memory-diodes.rst).
Both variants ended SIGNOFF OPEN, func with 28 checks passed and shift
with 29 (its record check 28 of 28), and drc alone open: the strict
antenna deck finds one gate over the ratio, the D input of a sampler
register (`recip_value[3]`) at 200.8 against 200 from Metal4 up, whose
driver 745 um away is joined only through Metal5. No memory input and no
gate that a memory drives is over the ratio. signoff/pending holds the
item. The project's clock check fails shift group 0 at 0.617 ns against
0.6 ns (pending row `clock_skew`); its other seven checks passed.

Figures of that run: func setup +0.126 ns and hold +0.060 ns at the fast
corner; power and IR drop (estimates, typical-only memory model) func
151.0 mW at 0.75%, shift 70.8 mW at 0.32%, mbist 148.0 mW at 0.78%,
capture 49.7 mW at 0.21%; 7.184 m of wire. The table below gives the
figures of the make signoff of 9202b93 (runs/2026-12-29-result-clock-window.rst),
the layout before the diodes, which ended SIGNOFF PASS before sign-off's
drc ran the strict antenna deck; the rows Insertion delay, Routing and
Sign-off give the present layout's state.

Every script in `flow/scripts` is named by a make rule or by another
flow script, and the layout is built from synthesis by `make signoff`.
No ECO script or metal patch of an earlier layout exists.

## Targets and results

The table below sets each target of the specification against the
figure of the make signoff of 9202b93 (runs/2026-12-29-result-clock-window.rst)
or, for figures that no layout gives, the check that measured them. The
rows Insertion delay, Routing and Sign-off give the present layout's
state, from the make signoff of e856660 (runs/2026-12-30-memory-diodes.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 8.695 ns (115 MHz) | met at every corner and mode: func and mbist setup +0.101 ns (the sensor bus), shift +1.562 ns, capture +4.172 ns; hold +0.066 ns at the fast corner (the sampler's `grid_write_address[3]` into GRID1) and +0.125 ns at the slow corner | sign-off's slack item |
| Sensor bus at 57.5 MHz | 7.5 ns input delay against `pix_clk` at 17.39 ns | met: +0.101 ns at the slow corner (`pix_data[6]` to `data_q[6]`) | sign-off's slack item |
| Result bus | 6.7 ns output delay against `res_clk` | met: +0.369 ns (`res_data[0]`) | sign-off's slack item |
| Insertion delay, skew | 3.5 ns from the pad, 0.6 ns within each domain and shift group | not met: shift group 0 0.617 ns (2.716 ns at a locator register to 3.333 ns at a pixel FIFO entry), see signoff/pending; clk 2.716 to 3.276 ns (0.559 ns), pix_clk 2.487 ns and 0.379 ns, ring_clk 2.297 ns and 0.193 ns, result clock 0.038 ns; shift groups 1 to 3 0.518, 0.251 and 0.482 ns (e856660) | `make check-clocks` with sign-off's slow SPEF on the final database |
| Hold buffers | under 8% of cell area | 0.74% of 1,907,279 um2 of standard cells | `make check-hold-area` |
| Core utilization | 53% at placement | open: 57.3% placed with scan flops, 61.45% routed without filler, which the floorplan check reports as open up to 2.5 points over the band; the outline is fixed by the locked die area | `make check-floorplan`, `make check-utilization` |
| Cells | synthesis may hold 1.5 times 60,000 | 92,043 after synthesis; 87,150 by the size check, buffers and ties aside, against 90,000 | sign-off's size item |
| Scan | 8 chains in 4 groups, each group a quarter within 10% | 8 chains of 1,549 to 1,596 flops, groups within 1.5% of a quarter, 12,582 scan flops | floorplan check |
| Scan shift simulation | every chain flushes and unloads a capture | passes, 8 of 8 chains, 1,660 shifts of every chain | `make scan-shift-sim` on the final netlist |
| Reset simulation | no control output unknown | passes | `make reset-x-sim` on the final netlist |
| Sample cycles, 57 x 57, two lanes, workload symbol (100 pixels wide, 15 degrees, tilt 0.04) | at most 1,650 | 1,641; the limit bounds the workload symbol only; the bench's view turned by 45 degrees takes 1,658, and the largest count seen for another view is 1,834 in the reference model (sampler section 4) | bench `+test=workload`, figures of sign-off's bench item |
| Locator latency | at most 38 cycles | 29 in the testbench, 35 at worst in the decoder unit bench | bench `+test=workload`, figures of sign-off's bench item; `make unit-rs_decoder` at b8bd951 (the decoder unchanged since) |
| Pixel interval | at most 2 core cycles | 2, with lines one blank `pix_clk` cycle apart at half the core clock, no FIFO overflow | bench `+test=pixel_rate`, figures of sign-off's bench item; input unit bench runs `limit` and `short` |
| Testbench | every run passes | 17 of 17 runs on RTL; gate-level simulation 24 of 24 items | sign-off's bench item |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20; survivors 21, 22, 23 and 95 (the QR walk's `row_count`) proven unobservable by formal equivalence (21 with both result port resets asserted together, as in the chip; 23 outside test mode) | sign-off's mutants item; `make formal` at 7ced8b7 (the four units unchanged since), Cardston-BCR verification, sections 5.4 and 5.5 |
| Coverage | 90% of lines and branches | 98.66% of lines, 96.29% of branches | sign-off's coverage item |
| Routed ECO stage | no slew, capacitance, fanout or antenna violation, no route marker, at both corners | passes at both corners; setup +0.081 ns and hold +0.078 ns at the slow corner, hold +0.034 ns at the fast corner on the flow's extraction, which the check prints and does not judge | `make flow-eco` |
| Signal layers | Metal1 to Metal5 | 109,363 routed signal nets on Metal2 to Metal5, none above | `make check-floorplan-routed` |
| Routing | no router violation, no antenna | sign-off's routing and antenna items passed, 7.184 m of wire; not met by the strict antenna deck: one gate at 200.8 against 200 from Metal4 up (`recip_value[3]`/D, net25020), see signoff/pending (e856660) | sign-off's routing and antenna items, the strict antenna deck |
| Fill density | the kit's density rules | met: 591 rules of the kit's deck with density clean; Metal5 52.63% over the die with the channel fill | sign-off's drc item, the flow's density step |
| Static IR drop | 1.6% at the workload's power | met: func 0.75% on VDD and 0.54% on VSS at 150.9 mW (`func_power` window); shift 0.32% at 70.7 mW; mbist 0.78% at 147.8 mW; capture 0.21% at 49.6 mW (VDD, the worse rail). All are estimates, since the memories have a typical-only model | sign-off's power and ir items |
| LVS | no error | passes in both variants (4,863 s func, 4,498 s shift) | sign-off's lvs item |
| Sign-off | SIGNOFF PASS | not met: SIGNOFF OPEN in both variants, drc alone open on the strict antenna deck's one gate at 200.8 against 200, see signoff/pending (e856660) | `make signoff` |

Timing figures are sign-off's, with its extraction at the slow and fast
corners and 5% OCV. Figures from the SRAMs' models are estimates where
the kit gives a typical view only.

## What is open

signoff/pending lists the strict antenna deck's items (drc) and the
clock check's shift group 0 of the present layout. The items below are
weaknesses and limits that no check fails, read on the layout of 9202b93
unless a run is named.

- The ECO clock window step holds clk and the result clock to one
  window, which keeps shift groups 2 and 3 inside the limit. Shift
  groups 0 and 1 also hold the pixel and ring branches, which take the
  test clock through their multiplexers, and no step measures them in
  shift mode. Group 0 read 0.575 ns against 0.6 ns in the run of
  9202b93 and 0.617 ns in that of e856660 (pending).
- The result clock's new level costs the result bus 0.164 ns of setup,
  which stands at +0.369 ns (+0.533 ns before the level).
- The window step put 121 buffer levels on 119 clock nets. Each level
  delays a register's launch, held by the step's setup guard, and its
  capture, repaired by the hold steps after it.
- The Metal5 channel fill adds coupling beside signal wires that the
  extraction of the routed database does not see. Its effect on the
  hold margin (+0.066 ns at sign-off) was not measured.
- Fast-corner hold read +0.034 ns in the flow's ECO check and
  +0.066 ns at sign-off (the sampler's `grid_write_address[3]` into GRID1). No hold repair runs on the
  wires of the last route, so the margin rests on the extraction of the
  last touch-up round.
- The worst func setup path is the sensor bus (+0.101 ns, `pix_data[6]` to `data_q[6]`).
  Its cause was not traced.
- The ECO setup step's useful skew keeps each delayed register 0.1 ns
  below the latest clk sink by the flow's own extraction with the SDC's
  derates, while the clock check reads sign-off's extraction without
  derates. The two were not compared sink by sink.
- The shift constraints' setup cut from the ring inputs rests on every
  scan flop's SCE coming from the scan_en pad, which the floorplan check
  holds on every placed and routed database (12,582 flops).
- Placement reads -0.796 ns of setup at a sensor bus capture register,
  timed there with ideal clocks, and the placed utilization is
  57.3% against 53% +/- 2. The outline is fixed by the locked
  die area, so the core cannot grow. The cell count is about three
  times the plan's estimate, inside the size bar.
- The finder's box rule rests on the Data Matrix edges being found. A
  Data Matrix symbol whose edges are not found can still be reported
  as QR (finder section 10).
- The sampler's cycle count of a 57 x 57 symbol at two lanes holds the
  1,650-cycle limit at the workload symbol (1,641), which is the only
  view that the limit bounds. Other views take more: the bench's view
  turned by 45 degrees takes 1,658, and the largest count seen is 1,834
  in the reference model, for an untilted view turned by 45 degrees at
  about 1.57 pixels a module, 12.5% above the specification's "about
  1,630" (sampler section 4).
- The finder binarizer starts each row light, so a symbol needs a light
  margin at the window's left edge, and it needs 20 grey levels between
  light and dark modules (finder section 10).
- A sign-off variant takes about 14 GB. Run nothing else heavy beside
  `make signoff`.

Signal layers are held by the project's floorplan check on the routed
database, which fails on any signal or clock wire above Metal5 (pad cells
and bond pads excluded) and runs in `make signoff`. Sign-off's routing
check counts ports, and every signal port of this chip is a bond pad on
TopMetal2, so the locked limits no longer give it a top layer.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/cardston.toml`
  with the specification's limits in `signoff/cardston.limits.toml`.
  Only its SIGNOFF PASS counts as signed off.
- Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3 with NumPy.
- The IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2` (cells, SRAMs and pads).
  Its antenna deck is also the source of the design's own strict antenna
  deck, which `scripts/antenna_deck.sh` writes to
  `build/decks/antenna_strict.drc` at run time (`make antenna-deck`) and
  sign-off's drc check runs (`[decks] own`, items
  `own/antenna_strict/RULE`). The kit's deck counts a diode or driver on
  a gate's net once any metal joins it; the strict copy counts each metal
  against the gate only while nothing protects it through that metal and
  those below, which is what the memories' inputs and the gates they
  drive need (Cardston-BCR floorplan, section 8.9).
  `make check-antenna-deck-bad` shows it flagging a gate whose diode only
  Metal4 joins and passing one joined on Metal1. On the full GDS it took
  about two hours in the make signoff of e856660.
- KLayout, for the GDS stage and the decks.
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
| `make ci` | the continuous-integration set: lock, cases, the strict antenna deck's test, unit benches, testbench, coverage, mutants, flow through placement, early sign-off |
| `make unit` | every unit bench |
| `make bench` | the top-level testbench through `signoff --only lock,design,bench` |
| `make bench-ci` | the same with mutants, in one sign-off run |
| `make mutants` | mutants alone through `signoff --only mutants`, as CI runs them after the shorter steps |
| `make coverage` | line and branch coverage of every bench run through `signoff --only coverage` |
| `make model` | regenerates `tests/cases/` from the reference model |
| `make flow` | synthesis, floorplan, power grid, scan, placement, timing in four modes and the floorplan check |
| `make flow-gds` | the flow to the routed database and the GDS with seal ring and fill |
| `make signoff` | the flow to GDS, `signoff run` for the func and shift variants, then power and IR of the mbist and capture workloads (`--only power,ir`, as `make power-mbist` and `make power-capture`), then the own checks (clocks, hold buffers, utilization, floorplan, scan shift and reset simulations); `SIGNOFF_RECORD=1` writes each variant's figures to `runs/signoff.csv` (`--record`, the variants then one after the other), and `SIGNOFF_RECORD=func` or `shift` that variant's alone, with the variants side by side, `SIGNOFF_RECORD=split` func's in its whole run and shift's in a run of the checks that give them (`--only` with `--record`) beside the two, and `SIGNOFF_RELEASE=1` applies the release bars (`--release`) |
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
