# ============================================================================
# eco_extract.tcl   Parasitics of a routed database at both corners
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/scripts/eco_procs.tcl

# Extraction drops the router's patches from the wires, so it runs in a
# session of its own that writes no database.
read_views
read_db $results/$::env(FLOW_INPUT).odb
extract_corners $::env(FLOW_INPUT)
