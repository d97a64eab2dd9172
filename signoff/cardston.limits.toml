# ============================================================================
# cardston.limits.toml   Cardston-BCR specification limits
# ============================================================================

kind  = "block"
kit   = "ihp-sg13g2"

# Planned 30,000 cells; the ceiling is twice that estimate. The frozen RTL
# synthesizes to about 77,000, inside the size bar of 1.5 times this figure.
cells = 60000

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Core clock pad at 115 MHz
[[timing.clock]]
name      = ["clk"]
modes     = ["func", "mbist"]
period_ns = 8.695

# Same pad carries the 100 MHz test clock
[[timing.clock]]
name      = ["clk"]
modes     = ["shift"]
period_ns = 10.0

# Stuck-at capture: the tester holds the clock for one 40 ns cycle on each
# side of the capture pulse, the period of one shift group
[[timing.clock]]
name      = ["clk"]
modes     = ["capture"]
period_ns = 40.0

[[timing.clock]]
name      = ["pix_clk"]
modes     = ["func", "mbist"]
period_ns = 20.0

[[timing.clock]]
name      = ["ring_clk"]
modes     = ["func", "mbist"]
period_ns = 100.0

# Result clock divided from the core clock, and its forwarded copy
[[timing.clock]]
name      = ["res_div", "res_clk"]
modes     = ["func", "mbist"]
period_ns = 17.39

# Each shift group fires once every four test clock cycles
[[timing.clock]]
name      = ["shift_g0", "shift_g1", "shift_g2", "shift_g3"]
modes     = ["shift"]
period_ns = 40.0

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.25]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Sensor bus against the pixel clock at its pad
[[timing.port]]
name     = ["pix_data*", "pix_fval", "pix_lval"]
modes    = ["func", "mbist"]
input_ns = [0.0, 7.5]
against  = "pin"

# Result bus against the forwarded clock at its pad
[[timing.port]]
name      = ["res_data*", "res_valid", "res_last"]
modes     = ["func", "mbist"]
output_ns = [0.0, 6.7]
against   = "pin"

# Configuration ring
[[timing.port]]
name      = ["ring_en", "ring_din", "ring_dout"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 45.0]
output_ns = [0.0, 45.0]
against   = "pin"

# Scan data, 16 ns of the 40 ns shift period
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
against   = "pin"

# Every other port and mode: the tester's 40% of the clock period
[[timing.port]]
name       = "*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
load_ff    = 10000.0

# ----------------------------------------------------------------------------
# Layout and power
# ----------------------------------------------------------------------------

# The signal ports of a padded chip are bond pads on TopMetal2, and the
# routing check counts ports, so signal routing on Metal1 to Metal5 is held
# by the floorplan check on the routed database instead of a top_layer here.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# 2% at 1.25 times the workload's power is 1.6% at its own power.
[limits]
ir_drop_pct = 1.6

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

# 57 x 57 module symbol with two sampler lanes
[[goal]]
figure = "bench_sample_cycles"
max    = 1650

# Error locator ready after the last symbol of a block
[[goal]]
figure = "bench_max_locator_latency"
max    = 38

# Core cycles between accepted pixels, sustained
[[goal]]
figure = "bench_max_pixel_interval"
max    = 2

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# 2,280 um core at 53% utilization, 400 um a side for pads: 3,080 um square
[[goal]]
figure = "die_area_um2"
max    = 9486400
