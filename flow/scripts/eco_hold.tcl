# ============================================================================
# eco_hold.tcl   Hold repair of one mode on extracted wires
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/scripts/eco_procs.tcl

set mode    $::env(FLOW_MODE)
set corners $::env(FLOW_CORNERS)
load_stage $results/$::env(FLOW_INPUT).odb $corners
read_constraints $mode
set_dont_use $dont_use_cells

# Nets that an earlier step changed keep their routed parasitics, or none
# where they are new, until they are routed again.
read_corner_spefs $::env(FLOW_SPEF) $corners
est::set_parasitics_src placement

# In shift mode the scan flops take SCD, so register paths into their D
# pins are left alone, as in the tree stage's hold repair. Test-mode inputs
# are repaired, since their budgets count from the clock edge at the pad.
if {$mode eq "shift"} {
    set_false_path -hold -from [all_registers] \
        -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "lib_pin_name == D"]
}

report_worst_slack -min -digits 3

set signatures [net_signatures]
set masters [cell_masters]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2

report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

legalize_changed $masters
puts "eco: [release_changed $signatures] nets to route again"

write_db $results/$::env(FLOW_OUTPUT).odb
