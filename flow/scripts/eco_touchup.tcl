# ============================================================================
# eco_touchup.tcl   Drivers still over a limit on the rerouted wires
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/scripts/eco_procs.tcl

set stage $::env(FLOW_OUTPUT)
load_routed $::env(FLOW_INPUT)

# The repairs before the route judged their new nets on placement
# estimates. Only the drivers of pins that the extracted route puts over a
# limit get a buffer here, so that few nets are routed again.
free_mode_pins
set violators [electrical_violators $reports/${stage}_electrical_before.txt]
puts "eco: [llength $violators] pins over their limits on the rerouted wires"

if {[llength $violators]} {
    set signatures [net_signatures]
    set masters [cell_masters]
    puts "eco: [buffer_drivers $violators eco_touch] drivers buffered"

    set left [electrical_violators $reports/${stage}_electrical_buffered.txt]
    puts "eco: [llength $left] pins over their limits on estimates"

    legalize_changed $masters
    puts "eco: [release_changed $signatures] nets to route again"
}

read_constraints func
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $results/$stage.odb
