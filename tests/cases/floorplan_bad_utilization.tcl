# ============================================================================
# floorplan_bad_utilization.tcl   Placed database with cells added
# ============================================================================

# Unconnected four-times buffers are added until the cell area has grown by
# 2.5% of the core, which takes any placement of the design past the open
# point above the utilization band. The floorplan check must fail on it.

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
read_views
read_db $::env(CHECK_ODB)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set core   [$block getCoreArea]
set added_area [expr {0.025 * [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area  [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
set count [expr {int(ceil($added_area / $cell_area))}]

for {set i 0} {$i < $count} {incr i} {
    set inst [odb::dbInst_create $block $master "utilization_bad_$i"]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
puts "floorplan_bad_utilization: $count buffers added"

file mkdir $::env(FLOW_ROOT)/build/flow/bad
write_db $::env(FLOW_ROOT)/build/flow/bad/floorplan_bad_utilization.odb
