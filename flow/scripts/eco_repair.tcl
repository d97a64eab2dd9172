# ============================================================================
# eco_repair.tcl   Electrical and setup repair on extracted wires
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/scripts/eco_procs.tcl

# The slow corner alone, as at placement and the tree stage.
load_stage $results/5_2_route.odb slow
set ::clock_tree_built 1
read_sdc $root/flow/constraints/cardston_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers -clock Metal4-Metal5

read_corner_spefs 5_2_route slow

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# After read_spef the resizer has no estimate for the nets that it changes.
# With placement as their source it estimates those nets alone and keeps
# the extracted values on every other net.
est::set_parasitics_src placement

set signatures [net_signatures]
set masters [cell_masters]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

unset_case_analysis [list [get_ports test_mode] [pad_core_pin test_mode]]
unset_case_analysis [list [get_ports scan_en] [pad_core_pin scan_en]]
unset_case_analysis [get_pins -hierarchical */A_BIST_EN]

set violators [electrical_violators $reports/5_3_eco_electrical_before.txt]
puts "eco: [llength $violators] pins over their limits on the routed wires"

repair_design -slew_margin 20 -cap_margin 20

# Routed nets carry up to four times the wire capacitance of the placement
# estimate, so repair_design leaves weak drivers on long wires that it
# judges sound. Each such net gets a buf_8 beside its driver.
set drivers {}
foreach violator [electrical_violators $reports/5_3_eco_electrical_repaired.txt] {
    set pin [get_pins -quiet [lindex $violator 1]]
    if {$pin eq ""} {
        set pin [get_ports [lindex $violator 1]]
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name $driver] 1
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach driver [dict keys $drivers] {
    set box [[sta::sta_to_db_pin [get_pins $driver]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects [get_pins $driver]]] \
        -buffer_name eco_drive -net_name eco_drive -location [list $x $y]
}
puts "eco: [dict size $drivers] drivers buffered after repair_design"

set violators [electrical_violators $reports/5_3_eco_electrical_buffered.txt]
puts "eco: [llength $violators] pins over their limits on estimates"

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Freed, test_mode selects the test clocks, so the constraints are read
# again before setup repair. Sizing and pin swaps only: a new buffer brings
# a new net on the critical path, whose route is not known here.
read_sdc $root/flow/constraints/cardston_func.sdc
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin 0.05 -max_passes 4 -sequence "sizeup,swap"

report_worst_slack -max -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

legalize_changed $masters
puts "eco: [release_changed $signatures] nets to route again"

write_db $results/5_3_1_eco_repair.odb
