# ============================================================================
# eco_antenna.tcl   Antenna rounds after the ECO route
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

read_views
read_db $results/$::env(FLOW_INPUT).odb
set_routing_layers -signal $route_layers -clock Metal4-Metal5

# The rounds run in a session of their own. In the route session the
# detailed route after the first repair_antennas stopped on the trial
# database with DRT-0352 (input route guides are congested).
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
}

write_db $results/$::env(FLOW_OUTPUT).odb
