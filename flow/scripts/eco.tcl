# ============================================================================
# eco.tcl   Route of the nets that the ECO repairs changed
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

read_views
read_db $results/$::env(FLOW_INPUT).odb

set changed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr changed
    }
}
puts "eco: $changed nets without wires"

# A step that changed nothing leaves the database as it is, and the last
# route's report stands for it.
if {$changed == 0} {
    write_db $results/$::env(FLOW_OUTPUT).odb
    exit
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_route_layers

# The repair sessions took up the wires of every net that they changed.
# An incremental global route in a new session found no net to route on
# the trial database, while a plain global route on a routed database
# routes only the nets without wires.
global_route -congestion_iterations 15 -allow_congestion \
    -congestion_report_file $reports/$::env(FLOW_OUTPUT)_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

write_db $results/$::env(FLOW_OUTPUT).odb
