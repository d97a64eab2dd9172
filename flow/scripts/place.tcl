# ============================================================================
# place.tcl   Global placement, repair and legalization
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

# The slow corner alone: with both loaded, the forwarded result clock mixes
# them and repair chases a result-output miss that one corner never has.
load_stage $results/2_2_pdn.odb slow
read_sdc $root/flow/constraints/cardston_func.sdc

set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $root/flow/scripts/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# The result clocks are propagated as in the timing step, so the forwarded
# clock's pad delay counts. XOR cells come in one drive strength here, so
# repair mostly buffers and resizes the drivers of long XOR chains.
set_propagated_clock [get_clocks -quiet {res_div res_clk}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -max_passes 4

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $results/3_place.odb
