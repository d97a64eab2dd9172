# ============================================================================
# grt_route.tcl   Global route of the repaired design
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

load_stage $results/5_1_grt_repair.odb slow
set ::clock_tree_built 1
read_sdc $root/flow/constraints/cardston_func.sdc
set_propagated_clock [all_clocks]

set_global_route_layers
global_route -use_cugr -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Antenna repair reroutes every net it touches with the overflow iterations
# above, and one round of 1,769 nets had not ended after 25 minutes. The
# routed database is repaired instead, where the router can resolve the
# diodes' pins locally.

# ----------------------------------------------------------------------------
# Timing at global route
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.txt

# The worst path of each group in full and the failing endpoints, so that a
# run can be judged here without loading the database again.
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/5_1_grt_setup_paths.txt
report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end > $reports/5_1_grt_setup_endpoints.txt

write_db $results/5_1_grt.odb
