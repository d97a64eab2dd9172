# ============================================================================
# floorplan_bad_macro.tcl   Placed database with TILE1 facing away
# ============================================================================

# TILE1 is turned so that its pins face east, away from the crossbar that it
# serves. The floorplan check must fail on its orientation.

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
read_views
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_tile1.* [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus FIRM
    }
}

file mkdir $::env(FLOW_ROOT)/build/flow/bad
write_db $::env(FLOW_ROOT)/build/flow/bad/floorplan_bad_macro.odb
