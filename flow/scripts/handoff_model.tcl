# ============================================================================
# handoff_model.tcl   Liberty timing model of the chip at one corner
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

set handoff $::env(HANDOFF_DIR)
set corner  $::env(HANDOFF_CORNER)

# One corner a session. With several loaded, the fast model takes the slow
# corner's clock-to-output and hides hold misses at the board.
read_timing_views $corner
read_db $results/6_final.odb
read_spef $handoff/cardston_$corner.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The functional constraints as signed off, less set_driving_cell. The
# model counts an input's driving cell into every arc from that input, so
# the board's own driver would be counted twice.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The model relates every arc to a clock defined on an input port. The
# result bus is timed against res_clk, a clock on an output port, and is
# launched by res_div, generated inside, so it gets no arc either way.
# res_clk is removed, since its arcs would name the output port itself,
# which a Liberty reader rejects.
delete_generated_clock [get_clocks res_clk]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name cardston_$corner -cell_name cardston $handoff/cardston_$corner.lib
