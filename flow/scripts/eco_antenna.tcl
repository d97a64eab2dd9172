# ============================================================================
# eco_antenna.tcl   Antenna rounds after the ECO route
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

read_views
read_db $results/5_3_eco_detailed.odb
set_routing_layers -signal $route_layers -clock Metal4-Metal5

for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/5_3_eco_antenna.txt

write_db $results/5_3_eco_routed.odb
