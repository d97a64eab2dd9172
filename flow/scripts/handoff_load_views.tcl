# ============================================================================
# handoff_load_views.tcl   Chip abstract, timing models and LVS netlist read back
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

set views  $::env(HANDOFF_DIR)
source $::env(FLOW_ROOT)/flow/scripts/handoff_record.tcl

# ----------------------------------------------------------------------------
# LVS netlist
# ----------------------------------------------------------------------------

read_views
read_verilog $views/cardston_lvs.v
link_design cardston

set block    [ord::get_db_block]
set supplies {}
set result   PASS
foreach name {VDD VSS IOVDD IOVSS} {
    set net [$block findNet $name]
    set count [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    if {$count == 0} {
        set result FAIL
    }
    lappend supplies "$name $count"
}
note netlist cardston_lvs.v $result "[llength [$block getInsts]] instances, supply pins [join $supplies {, }]"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

read_lef $views/cardston.lef
set master [[ord::get_db] findMaster cardston]
if {$master eq "NULL"} {
    error "handoff_load_views: cardston.lef holds no macro cardston"
}

set pins    {}
set shapes  0
set misses  {}
set opening [odb::newSetFromRect 0 0 0 0]
foreach mterm [$master getMTerms] {
    dict set pins [$mterm getName] [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            if {[[$box getTechLayer] getName] ne "TopMetal2"} {
                lappend misses "[$mterm getName] on [[$box getTechLayer] getName]"
            }
            set opening [odb::orSet $opening [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
}

set blocked_layers {}
set covered [odb::newSetFromRect 0 0 0 0]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $blocked_layers} {
        lappend blocked_layers $layer
    }
    if {$layer eq "TopMetal2"} {
        set covered [odb::orSet $covered [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
}
set overlap [odb::getRectangles [odb::andSet $covered $opening]]

set size [format "%.3f x %.3f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
set result [expr {[llength $misses] || [llength $overlap] ? "FAIL" : "PASS"}]
note abstract cardston.lef $result "$size, [dict size $pins] pins in $shapes shapes on TopMetal2, [llength $overlap] pin shapes under an obstruction, obstructions on [join $blocked_layers {, }]"
foreach miss $misses {
    note abstract cardston.lef FAIL "pin $miss"
}
set routing_layers [[[ord::get_db] getTech] getRoutingLayerCount]
set result [expr {[llength $blocked_layers] == $routing_layers ? "PASS" : "FAIL"}]
note abstract cardston.lef $result "[llength $blocked_layers] of $routing_layers routing layers obstructed"

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# Every signal pin of the abstract must be a pin of each model, and back.
set signals [lsort [dict keys [dict filter $pins value SIGNAL]]]
foreach corner {slow typ fast} {
    read_liberty $views/cardston_$corner.lib
    set cell [get_lib_cells -quiet cardston_$corner/cardston]
    if {$cell eq ""} {
        note liberty cardston_$corner.lib FAIL "no cell cardston in library cardston_$corner"
        continue
    }
    # A bus counts by its bits
    set modeled {}
    foreach pin [get_lib_pins cardston_$corner/cardston/*] {
        set name [get_name $pin]
        if {[dict exists $pins $name] && [dict get $pins $name] ne "SIGNAL"} {
            continue
        }
        if {[string first \[ $name] < 0 && [llength [get_lib_pins -quiet cardston_$corner/cardston/$name\[*\]]]} {
            continue
        }
        lappend modeled $name
    }
    set modeled [lsort -unique $modeled]

    # Pins without an arc are listed, not failed, since func holds some constant
    set timed {}
    foreach arc_set [$cell timing_arc_sets] {
        foreach port [list [$arc_set from] [$arc_set to]] {
            if {$port ne "NULL"} {
                lappend timed [get_name $port]
            }
        }
    }
    set untimed {}
    foreach name $modeled {
        if {$name ni $timed} {
            lappend untimed $name
        }
    }
    set result [expr {$modeled eq $signals ? "PASS" : "FAIL"}]
    note liberty cardston_$corner.lib $result "[llength $modeled] signal pins against [llength $signals] in the abstract,\
        [llength [$cell timing_arc_sets]] arc sets, no arc at [expr {[llength $untimed] ? [join $untimed {, }] : "none"}]"
}

finish
