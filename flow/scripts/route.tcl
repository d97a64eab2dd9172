# ============================================================================
# route.tcl   Detailed route
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

read_views
read_db $results/5_1_grt.odb

set_routing_layers -signal $route_layers -clock Metal4-Metal5
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes go in beside the gates of the nets that break a ratio, and the
# router reconnects what changed. On the third run's routed database one
# round took 11 minutes and left 15 of 469 nets, with no router violation.
set antenna_round 0
while {[check_antennas] && $antenna_round < 3} {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_round
}
check_antennas -report_file $reports/5_2_route_antenna.txt

write_db $results/5_2_route.odb
