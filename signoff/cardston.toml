# ============================================================================
# cardston.toml   Sign-off configuration of the cardston level
# ============================================================================

include = ["signoff/cardston.limits.toml", "signoff/power_$variant.toml"]
name    = "cardston-$variant"
design  = "design.json"

# Magic's extraction of the whole die did not end within the default
# time-outs (60 minutes for lvs) while other runs shared the machine.
patience = 8

[vars]
variant = "func"
stage   = "6_final"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------

[files]
synth = "build/flow/results/cardston/1_synth.v"
odb   = "build/flow/results/cardston/$stage.odb"
gds   = "build/flow/results/cardston/6_final.gds"

# ----------------------------------------------------------------------------
# Pad cells at each corner
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The project's own models, which match the kit's and can hold a stuck bit
# in each of two memories that a bench run selects with +sram_fault and
# +sram_fault_2.

[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tests/models/sram_macros.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tests/models/sram_macros.v"]

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tests/models/sram_macros.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tests/models/sram_macros.v"]

[[macro]]
name  = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tests/models/sram_macros.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/cardston_func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/constraints/cardston_mbist.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/cardston_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/constraints/cardston_capture.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are inserted after placement"

# ----------------------------------------------------------------------------
# Board driver at every input
# ----------------------------------------------------------------------------

# The specification names no board driver, so the SDCs model every input
# as driven by a four-times buffer, which sign-off requires to be named.
[[timing.port]]
name   = "*"
driver = "sg13g2_buf_4"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Scan modes bypass the reset synchronizers
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses every reset synchronizer, so rst_n reaches each register as a plain asynchronous reset for the scan tester"

# Chip and soft resets
# Memory BIST runs with test_mode low, so its resets pass the synchronizers
# exactly as in functional mode.
[[crossing]]
scheme = "reset"
from   = ["rst_n",
          "u_core.u_ring.u_registers.soft_reset",
          "u_core.u_clock_control.u_core_reset.u_stage_2",
          "u_core.u_clock_control.u_pixel_reset.u_stage_2"]
modes  = ["func", "mbist"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in each receiving domain"

# Configuration ring hand-over
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_ring.request_flag", "u_core.u_ring.acknowledge"]
reason = "four-phase request and acknowledge between ring_clk and clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.request_hold"]
reason = "frame held while request_flag is high, and loaded into the launch registers only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_ring.response_write",
          "u_core.u_ring.response_unanswered",
          "u_core.u_ring.response_address",
          "u_core.u_ring.response_data"]
reason = "written with the rise of acknowledge, and selected into the response shifter only after the synchronized acknowledge has cleared request_flag"

# Pixel FIFO
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_input.u_fifo.write_gray",
          "u_core.u_input.u_fifo.write_binary[4]",
          "u_core.u_input.u_fifo.read_gray",
          "u_core.u_input.u_fifo.read_binary[4]"]
reason = "Gray-coded pointers, each bit through a two-stage synchronizer. Synthesis may merge the top Gray bit with the equal top bit of the binary count, which then leaves from write_binary[4] or read_binary[4]"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_input.u_fifo.u_write_reset.u_stage_2",
          "u_core.u_input.u_fifo.u_read_reset.u_stage_2"]
to     = ["u_core.u_input.u_fifo.u_write_release.u_stage_1",
          "u_core.u_input.u_fifo.u_read_release.u_stage_1"]
reason = "release handshake, in which each side's reset level reaches the other side through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_input.u_fifo.entries[*].value"]
reason = "FIFO words, read only while the synchronized write pointer shows them written"

# Result port
# res_div is generated from clk and the SDCs time the two together, so the
# result FIFO's pointers and words stay inside the clk domain for this check.
# Only the host's res_ready crosses.
[[crossing]]
scheme = "synchroniser"
from   = ["res_ready"]
reason = "host handshake, asynchronous to every chip clock, through a two-stage synchronizer on the result clock and on clk"

# ----------------------------------------------------------------------------
# Output pads at the board load
# ----------------------------------------------------------------------------

# The 16 mA pad's Liberty limit (2.1, 4.2 and 6.5 pF at the slow, typical
# and fast corners) lies below the 10 pF board load. Its tables reach 15 pF.
[[timing.macro_pin]]
name   = ["u_pad_res_clk/pad",
          "u_pad_res_data_*/pad",
          "u_pad_res_valid/pad",
          "u_pad_res_last/pad",
          "u_pad_ring_dout/pad",
          "u_pad_scan_out_*/pad"]
reason = "every output drives the specified 10 pF board load, which lies inside the pad's characterised tables but above its max_capacitance"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["u_lockup_*"]
reason = "scan lockup latches (sg13g2_dllrq_1, reset tied inactive) that the scan stage inserts where a chain passes from one clock tree to another"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "rs_decoder"
text   = ["default: begin"]
reason = "the front and back stage state registers are only ever loaded with three of their four codes"

[[coverage.exclude]]
module = "rs_berlekamp_massey"
text   = ["default: begin"]
reason = "the locator state register is only ever loaded with five of its eight codes"

[[coverage.exclude]]
module = "finder_geometry"
text   = ["default: state <= IDLE"]
reason = "the geometry state register is only ever loaded with 28 of its 32 codes"

[[coverage.exclude]]
module = "perspective_sampler"
text   = ["3'd3: {next_step_x, next_step_y, next_step_w}"]
reason = "the step multiple is 3 only with three or more lanes, and the core builds the sampler with LANES = 2"

[[coverage.exclude]]
module = "perspective_sampler"
text   = ["multiple = (first_ahead >= active_size)"]
reason = "SIZE is stored as at least 8, and a lane's index plus LANES is at most 7 for every allowed LANES, so the first step of a symbol never wraps"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# Over 10,000 cells a release leaves the kit's extra rules out, and on this
# 3 mm die they add over an hour to every run, so the runs match a release.
#
# The kit's antenna deck counts a diode on a gate's net once any metal joins
# it. A gate that the route joins to its diode or driver only through a
# higher metal then passes with its long wire below that metal, which a
# memory's inputs and the gates it drives can meet. The design's own deck, made from the kit's by
# scripts/antenna_deck.sh (make antenna-deck), counts each metal against
# the gate only while nothing protects it through that metal and those
# below; its items are own/antenna_strict/RULE.
[decks]
extra_rules = false
own = ["build/decks/antenna_strict.drc"]
