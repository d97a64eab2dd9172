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

check_antennas -report_file $reports/5_2_route_antenna.txt

write_db $results/5_2_route.odb
