# ============================================================================
# picture.tcl   Outline, pads, macros and cells as rectangles
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

set colour [expr {[info exists ::env(PICTURE_COLOUR)] ? $::env(PICTURE_COLOUR) : ""}]
if {$colour ni {"" unit group}} {
    error "picture: PICTURE_COLOUR is '$colour', not unit or group"
}

read_views
read_db $::env(PICTURE_ODB)

set block [ord::get_db_block]

proc emit {handle kind box {label ""}} {
    set line [format "%s %.1f %.1f %.1f %.1f" $kind \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    if {$label ne ""} {
        append line " " $label
    }
    puts $handle $line
}

proc is_register {master} {
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]}]
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Memory wrappers and their BIST collars share one label, and so do the ring
# nodes, which keeps the legend short.
set memory_units {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memory_units [lindex [split [$inst getName] .] 1]
    }
}

proc unit_of {inst} {
    set path [split [$inst getName] .]
    if {[lindex $path 0] ne "u_core"} {
        set master [[$inst getMaster] getName]
        return [expr {[regexp {^sg13g2_(buf|inv|dlygate)} $master] ? "buffers" : "top"}]
    }
    if {[llength $path] < 3} {
        return u_core
    }
    set unit [lindex $path 1]
    if {[regsub {_collar$} $unit "" wrapper] && $wrapper in $::memory_units || $unit in $::memory_units} {
        return memories
    }
    if {[string match u_node_* $unit]} {
        return u_node_*
    }
    return $unit
}

# ----------------------------------------------------------------------------
# Clock groups
# ----------------------------------------------------------------------------

# Each group gate's clock is followed through buffers, inverters, clock
# gates and clock multiplexers to register and memory clock pins.
array set groups_of {}
set stray {}
if {$colour eq "group"} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[regexp {g_group\\?\[([0-9]+)\\?\]\.u_group_gate\.u_cell$} [$inst getName] -> group]} {
            dict lappend gates $group $inst
        }
    }
    foreach group {0 1 2 3} {
        if {![dict exists $gates $group] || [llength [dict get $gates $group]] != 1} {
            error "picture: no single gate for group $group"
        }
    }

    dict for {group gate} $gates {
        set gate [lindex $gate 0]
        set groups_of($gate) $group
        set nets [list [[$gate findITerm GCLK] getNet]]
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                set pin    [[$iterm getMTerm] getName]
                switch -glob -- [$master getName] {
                    sg13g2_buf_* - sg13g2_inv_* { set through [expr {$pin eq "A"}] }
                    sg13g2_slgcp_*              { set through [expr {$pin eq "CLK"}] }
                    sg13g2_mux2_*               { set through [expr {$pin in {A0 A1}}] }
                    default                     { set through 0 }
                }
                if {[info exists groups_of($inst)] && $group in $groups_of($inst)} {
                    continue
                }
                if {$through} {
                    lappend groups_of($inst) $group
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                } elseif {[is_register $master] && ([string match *CLK $pin] || [string match GATE* $pin])} {
                    lappend groups_of($inst) $group
                } else {
                    lappend stray "[$inst getName]/$pin"
                }
            }
        }
    }
}

proc group_of {inst} {
    if {[info exists ::groups_of($inst)]} {
        set groups [lsort -unique $::groups_of($inst)]
        return [expr {[llength $groups] == 1 ? "group_$groups" : "several_groups"}]
    }
    if {[is_register [$inst getMaster]]} {
        return no_group
    }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            return no_group
        }
    }
    return logic
}

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

set handle [open $::env(PICTURE_BOXES) w]
emit $handle die [$block getDieArea]
emit $handle core [$block getCoreArea]
if {$colour ne ""} {
    puts $handle "title [file tail $::env(PICTURE_ODB)]"
    puts $handle "title [expr {$colour eq "unit" ? "cells by unit" : "clock groups"}]"
}
foreach blockage [$block getBlockages] {
    emit $handle [expr {[$blockage isSoft] ? "soft" : "halo"}] [$blockage getBBox]
}

set registers {}
set memories  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set label ""
    if {[$master isBlock]} {
        set kind macro
        if {$colour eq "group"} {
            set label [group_of $inst]
        }
    } elseif {[string match sg13g2_IOPadV* $name] || [string match sg13g2_IOPadIOV* $name]} {
        set kind supply
    } elseif {[string match sg13g2_IOPad* $name]} {
        set kind pad
    } elseif {[$master isFiller] || [string match sg13g2_decap_* $name]} {
        continue
    } elseif {[$master isCore]} {
        set kind cell
        if {$colour ne ""} {
            set label [${colour}_of $inst]
        }
    } else {
        continue
    }
    if {$colour eq "group" && $kind eq "macro"} {
        dict lappend memories $label [lindex [split [$inst getName] .] 1]
    } elseif {$colour eq "group" && [is_register $master]} {
        set box [$inst getBBox]
        dict lappend registers $label [list [unit_of $inst] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
    }
    emit $handle $kind [$inst getBBox] $label
}
close $handle

# ----------------------------------------------------------------------------
# Group summary
# ----------------------------------------------------------------------------

foreach group [lsort [dict keys $registers]] {
    set members [dict get $registers $group]
    set xs [lsort -real [lmap member $members {lindex $member 1}]]
    puts [format "picture: %s %d registers, centres at x %.1f to %.1f um, median %.1f um" $group [llength $members] \
        [lindex $xs 0] [lindex $xs end] [lindex $xs [expr {[llength $xs] / 2}]]]
    set by_unit {}
    foreach member $members {
        dict incr by_unit [lindex $member 0]
    }
    puts "picture: $group registers by unit: [join [lmap {unit count} [lsort -stride 2 $by_unit] {list $unit $count}] {, }]"
    if {[dict exists $memories $group]} {
        puts "picture: $group memories: [join [dict get $memories $group] {, }]"
    }
}
if {[llength $stray] > 0} {
    puts "picture: [llength $stray] group clock pins end on neither a register nor a tree cell: [lrange $stray 0 9]"
}
