# ============================================================================
# clock_bands.tcl   Shift group bands and clock branches by location
# ============================================================================

# Sourced by place.tcl after global placement, before the chains are
# stitched. The core is cut at three x positions into four bands of equal
# scan flop count, and every register, memory clock pin, unit clock gate and
# clock multiplexer is moved to the branch of the band it stands in. A unit
# gate whose registers straddle a cut is copied into each band it serves.

set block [ord::get_db_block]
set db    [ord::get_db]

proc band_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

set flop_x {}
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lassign [band_center $inst] x y
        lappend flop_x $x
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
}
set flop_count [llength $flop_x]
if {$flop_count < 4} {
    error "clock_bands: $flop_count scan flops placed"
}
set flop_x [lsort -integer $flop_x]
set ::band_cuts {}
foreach quarter {1 2 3} {
    lappend ::band_cuts [lindex $flop_x [expr {$quarter * $flop_count / 4}]]
}
puts "clock_bands: cuts at x = [lmap cut $::band_cuts {format %.1f [ord::dbu_to_microns $cut]}] um"

proc band_of_x {x} {
    set band 0
    foreach cut $::band_cuts {
        if {$x >= $cut} {
            incr band
        }
    }
    return $band
}

proc band_of {inst} {
    return [band_of_x [lindex [band_center $inst] 0]]
}

# ----------------------------------------------------------------------------
# Group branches
# ----------------------------------------------------------------------------

set group_nets {}
foreach group {0 1 2 3} {
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp "g_group\\\\?\\\[$group\\\\?\\\]\\.u_group_gate\\.u_cell\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "clock_bands: [llength $found] gates for group $group"
    }
    lappend group_nets [[[lindex $found 0] findITerm GCLK] getNet]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Registers take the branch of their own band. A clock pin on a group
# branch belongs to a flop, a latch, a memory, a unit gate or a clock
# multiplexer.
#
# Memories keep the group that the RTL gives them, and so does a gate that
# clocks one. Equivalence compares each macro's clock source with the RTL's,
# and a gate moved onto another group's branch left COL's clock pins
# unproved at sign-off's conflict limit, because the band cut crosses COL.
proc sink_band {iterm group} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return $group
    }
    return [band_of $inst]
}

set moved   0
set copies  0
set mux_log {}
foreach group {0 1 2 3} {
    foreach iterm [loads_of [lindex $group_nets $group]] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]

        if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_mux2_* $master]} {
            # A unit gate, or a clock multiplexer on its test input, serves
            # the band with most of its registers itself, and a copy with the
            # same other inputs serves each other band.
            set output_pin [expr {[string match sg13g2_mux2_* $master] ? "X" : "GCLK"}]
            set branch_pin [$iterm getMTerm]
            set output [[$inst findITerm $output_pin] getNet]
            set by_band {}
            set clocks_memory 0
            foreach sink [loads_of $output] {
                dict lappend by_band [sink_band $sink $group] $sink
                if {[[[$sink getInst] getMaster] isBlock]} {
                    set clocks_memory 1
                }
            }
            if {[dict size $by_band] == 0} {
                continue
            }
            set home -1
            set most 0
            dict for {band sinks} $by_band {
                if {[llength $sinks] > $most} {
                    set home $band
                    set most [llength $sinks]
                }
            }
            if {$clocks_memory} {
                set home $group
            }
            if {$home != $group} {
                move_pin $iterm [lindex $group_nets $home]
            }
            set served [list $inst]
            dict for {band sinks} $by_band {
                if {$band == $home} {
                    continue
                }
                set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_band$band"]
                foreach other [$inst getITerms] {
                    set pin [[$other getMTerm] getName]
                    if {[$other getNet] eq "NULL" || $pin eq $output_pin || [$other getMTerm] eq $branch_pin
                        || [[$other getMTerm] getSigType] in {POWER GROUND}} {
                        continue
                    }
                    [$copy findITerm $pin] connect [$other getNet]
                }
                [$copy findITerm [$branch_pin getName]] connect [lindex $group_nets $band]
                set copy_net [odb::dbNet_create $block "[$output getName]_band$band"]
                $copy_net setSigType CLOCK
                [$copy findITerm $output_pin] connect $copy_net
                foreach sink $sinks {
                    move_pin $sink $copy_net
                }
                lappend served $copy
                incr copies
            }
            if {[string match sg13g2_mux2_* $master]} {
                lappend mux_log "[$inst getName] on group $home, registers by band: [lmap band {0 1 2 3} {expr {[dict exists $by_band $band] ? [llength [dict get $by_band $band]] : 0}}]"
            }

            # Every gate stands at the centroid of the registers it drives.
            foreach gate $served {
                set xs 0
                set ys 0
                set sinks [loads_of [[$gate findITerm $output_pin] getNet]]
                foreach sink $sinks {
                    lassign [band_center [$sink getInst]] x y
                    incr xs $x
                    incr ys $y
                }
                $gate setLocation [expr {$xs / [llength $sinks]}] [expr {$ys / [llength $sinks]}]
                $gate setPlacementStatus PLACED
            }
        } else {
            set band [sink_band $iterm $group]
            if {$band != $group} {
                move_pin $iterm [lindex $group_nets $band]
                incr moved
            }
        }
    }
}
puts "clock_bands: $moved clock pins moved to their band's branch, $copies gate and multiplexer copies"
foreach line $mux_log {
    puts "clock_bands: $line"
}

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------

# The root cells placed at the floorplan move to the flop-weighted centre,
# on a row, in the order they stood.
set root_x [expr {round($sum_x / $flop_count)}]
set root_y [expr {round($sum_y / $flop_count)}]
set root_cells {}
set root_width 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
        && [string match *u_clock_control.* [$inst getName]]} {
        lappend root_cells [list [lindex [$inst getLocation] 0] $inst]
        incr root_width [expr {[[$inst getMaster] getWidth] + [ord::microns_to_dbu 1.92]}]
    }
}
# A centre that falls on a memory column moves to the nearer channel. The
# row of root cells runs east from the centre, so on the west side it
# starts its own width further out.
set clearance [ord::microns_to_dbu 30.0]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$root_x + $root_width > [$box xMin] - $clearance && $root_x < [$box xMax] + $clearance
        && $root_y > [$box yMin] - $clearance && $root_y < [$box yMax] + $clearance} {
        if {$root_x - [$box xMin] < [$box xMax] - $root_x} {
            set root_x [expr {[$box xMin] - $clearance - $root_width}]
        } else {
            set root_x [expr {[$box xMax] + $clearance}]
        }
    }
}
set root_row ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$root_row eq "" || abs([$box yMin] - $root_y) < abs([[$root_row getBBox] yMin] - $root_y)} {
        set root_row $row
    }
}
set row_x [[$root_row getBBox] xMin]
set site_width [[$root_row getSite] getWidth]
set x [expr {$row_x + round(double($root_x - $row_x) / $site_width) * $site_width}]
foreach entry [lsort -integer -index 0 $root_cells] {
    set inst [lindex $entry 1]
    $inst setPlacementStatus PLACED
    $inst setOrient [$root_row getOrient]
    $inst setLocation $x [[$root_row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + [ord::microns_to_dbu 1.92]}]
}
puts [format "clock_bands: %d root cells at (%.1f, %.1f) um" [llength $root_cells] \
    [ord::dbu_to_microns $root_x] [ord::dbu_to_microns [[$root_row getBBox] yMin]]]
