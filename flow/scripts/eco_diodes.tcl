# ============================================================================
# eco_diodes.tcl   Diodes for memory gates that the ECO repairs left without
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/scripts/eco_procs.tcl
source $::env(FLOW_ROOT)/flow/scripts/block_diodes.tcl

set stage $::env(FLOW_OUTPUT)
read_views
read_db $results/$::env(FLOW_INPUT).odb

# Hold, setup and limit repairs after the global route put buffers on the
# nets into and out of the memories, whose new gates have no diode beside
# them. Those gates get one here. Only the new diodes are legalised, and
# the nets that gained one are routed again by the next step.
set signatures [net_signatures]
set masters [cell_masters]
set added [place_block_diodes eco_diode]
if {$added} {
    global_connect
    legalize_changed $masters
    puts "eco: $added diodes, [release_changed $signatures] nets to route again"
}
report_block_diodes $reports/${stage}_diodes.txt

write_db $results/$stage.odb
