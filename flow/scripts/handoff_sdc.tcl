# ============================================================================
# handoff_sdc.tcl   Constraints of one mode as the timer reads them
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

set handoff $::env(HANDOFF_DIR)
set mode    $::env(HANDOFF_MODE)

read_timing_views slow
read_db $results/6_final.odb

set ::clock_tree_built 1
read_sdc $root/flow/constraints/cardston_$mode.sdc
write_sdc -no_timestamp -digits 4 $handoff/cardston_${mode}_written.sdc
