# ============================================================================
# eco.tcl   Route of the changed nets after the ECO repairs
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

read_views
read_db $results/$::env(FLOW_INPUT).odb

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $route_layers -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.05

# The repair steps took up the wires of every net that they changed. An
# incremental global route in a new session starts from no routes and
# found no net to route on the trial database. On a routed database the
# global router routes only the nets without wires, so it serves here.
set changed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr changed
    }
}
puts "eco: $changed nets without wires"
global_route -congestion_iterations 15 -allow_congestion \
    -congestion_report_file $reports/5_3_eco_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

# The antenna rounds run in a session of their own. In this one, the
# second detailed route after repair_antennas stopped on the trial
# database with DRT-0352 (input route guides are congested).
write_db $results/5_3_eco_detailed.odb
