# ============================================================================
# cardston.toml   Sign-off configuration of the cardston level
# ============================================================================

include = ["signoff/cardston.limits.toml", "signoff/power_$variant.toml"]
name    = "cardston-$variant"
design  = "design.json"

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

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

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
