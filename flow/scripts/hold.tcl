# ============================================================================
# hold.tcl   Hold repair in one mode at both corners
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

set mode $::env(FLOW_MODE)
load_stage $results/$::env(FLOW_INPUT).odb
set ::clock_tree_built 1
read_sdc $root/flow/constraints/cardston_$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Functional, shift and capture mode each time paths that the others
# don't: scan hops, test-clock inputs and the capture pulse across groups.
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

write_db $results/$::env(FLOW_OUTPUT).odb
