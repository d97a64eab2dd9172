# ============================================================================
# floorplan_bad_layer.tcl   Routed database with a signal on TopMetal1
# ============================================================================

# One core net between two flops loses its wire and is drawn again as a
# straight TopMetal1 path across its pins. The floorplan check must fail on
# the layer.

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
read_views
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set victim NULL
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set cells 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isCore]} {
            incr cells
        }
    }
    if {$cells >= 2 && $cells == [llength [$net getITerms]]} {
        set victim $net
        break
    }
}
if {$victim eq "NULL"} {
    puts "no routed core net found"
    exit 1
}

set ends {}
foreach iterm [lrange [$victim getITerms] 0 1] {
    set box [[$iterm getInst] getBBox]
    lappend ends [$box xMin] [$box yMin]
}
lassign $ends x1 y1 x2 y2
if {$x1 == $x2} {
    set x2 [expr {$x1 + 10000}]
}
odb::dbWire_destroy [$victim getWire]
set wire [odb::dbWire_create $victim]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint $x1 $y1
$encoder addPoint $x2 $y1
$encoder end
puts "net [$victim getName] drawn on TopMetal1"

file mkdir $::env(FLOW_ROOT)/build/flow/bad
write_db $::env(FLOW_ROOT)/build/flow/bad/floorplan_bad_layer.odb
