# ============================================================================
# eco_check.tcl   Slew, capacitance and fanout limits at one corner
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/scripts/eco_procs.tcl

set corner $::env(FLOW_CORNER)
set stage  $::env(FLOW_INPUT)
load_stage $results/$stage.odb $corner
set ::clock_tree_built 1
read_sdc $root/flow/constraints/cardston_func.sdc
set_propagated_clock [all_clocks]
read_corner_spefs $::env(FLOW_SPEF) $corner

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------

# Every mode holds test_mode and A_BIST_EN constant, and the slews on their
# nets count only with them freed, so every mode's slews are judged at once.
unset_case_analysis [list [get_ports test_mode] [pad_core_pin test_mode]]
unset_case_analysis [list [get_ports scan_en] [pad_core_pin scan_en]]
unset_case_analysis [get_pins -hierarchical */A_BIST_EN]

set violators [electrical_violators $reports/${stage}_electrical_$corner.txt]
foreach violator $violators {
    lassign $violator kind pin limit value
    puts [format "FAIL  %-12s %-8s %8s  %s" $kind $limit $value $pin]
}
if {[llength $violators]} {
    error "eco: [llength $violators] pins over their slew, capacitance or fanout limit at the $corner corner"
}
puts "eco: no pin over its slew, capacitance or fanout limit at the $corner corner"
