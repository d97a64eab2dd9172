# ============================================================================
# block_diodes.tcl   A protection diode beside each memory input and beside
#                    each gate that a memory drives
# ============================================================================

# Sourced by grt.tcl before the global route and by eco_diodes.tcl after
# the last ECO route. The technology LEF's antenna model of a memory pin
# leaves out the gates and wires inside the memory, and the router may
# join a memory input, or a gate on a memory output, to its driver only
# through a higher metal than the long wire on it. The kit's antenna rule
# counts a diode or driver only from the metal that joins it, so each such
# gate gets its own diode, joined by the short wire beside it.
#
# The memories keep logic 20 um off their edges, so a memory input's diode
# stands just outside that keep-out, in line with the pin. A gate that a
# memory drives has its diode at the gate's own pin. Memory pins stand
# 1.375 um apart (the median), closer than a diode's 1.44 um width, and
# the rows outside the keep-out also hold the memory input buffers, so
# legalisation spreads the diodes along the edge: on the repaired tree
# database it moved them up to 33.3 um from their places. A diode counts
# as beside its place within 40 um (Manhattan). The reach follows from
# the ratio: the wire from pin to diode, at most 21.5 + 40 um of 0.2 um
# wide metal on any layers, is 12.3 um2, a ratio of 61 on a memory pin's
# 0.20 um2 gate, which with the memory's own 13.9 um2 of Metal2 (a ratio
# of 69) stays under the limit of 200.

set ::block_diode_master  sg13g2_antennanp
set ::block_diode_keepout 21.5
set ::block_diode_reach   40.0

proc block_diode_center {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc block_diode_is_diode {iterm} {
    return [expr {[[[$iterm getInst] getMaster] getName] eq $::block_diode_master}]
}

proc block_diode_signal {iterm} {
    set net [$iterm getNet]
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
                  && [[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

# The points that need a diode: {net x y what}, where x y is the diode's
# place.
proc block_diode_points {} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set macro [$inst getBBox]
        set left  [ord::dbu_to_microns [$macro xMin]]
        set right [ord::dbu_to_microns [$macro xMax]]
        set low   [ord::dbu_to_microns [$macro yMin]]
        set high  [ord::dbu_to_microns [$macro yMax]]
        foreach iterm [$inst getITerms] {
            if {![block_diode_signal $iterm]} {
                continue
            }
            set net [$iterm getNet]
            set io [[$iterm getMTerm] getIoType]
            if {$io eq "INPUT"} {
                lassign [block_diode_center $iterm] x y
                set distances [list [expr {$x - $left}] [expr {$right - $x}] [expr {$y - $low}] [expr {$high - $y}]]
                switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
                    0 { set x [expr {$left  - $::block_diode_keepout}] }
                    1 { set x [expr {$right + $::block_diode_keepout}] }
                    2 { set y [expr {$low   - $::block_diode_keepout}] }
                    3 { set y [expr {$high  + $::block_diode_keepout}] }
                }
                lappend points [list $net $x $y "[$inst getName]/[[$iterm getMTerm] getName]"]
            } elseif {$io eq "OUTPUT"} {
                foreach sink [$net getITerms] {
                    set sink_inst [$sink getInst]
                    if {$sink_inst eq $inst || [[$sink_inst getMaster] isBlock]
                            || [block_diode_is_diode $sink] || [[$sink getMTerm] getIoType] ne "INPUT"} {
                        continue
                    }
                    lassign [block_diode_center $sink] x y
                    lappend points [list $net $x $y "[$sink_inst getName]/[[$sink getMTerm] getName]"]
                }
            } else {
                error "block_diodes: [$inst getName]/[[$iterm getMTerm] getName] is $io, neither input nor output"
            }
        }
    }
    return $points
}

# Each point keeps the nearest diode on its net within reach that no other
# point has taken, and gets a new one where there is none. Returns the
# number of new diodes.
proc place_block_diodes {prefix} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::block_diode_master]
    if {$master eq "NULL"} {
        error "block_diodes: no master $::block_diode_master"
    }
    set taken [dict create]
    set added 0
    set kept 0
    set index 0
    foreach point [block_diode_points] {
        lassign $point net x y what
        set best ""
        set best_distance $::block_diode_reach
        foreach iterm [$net getITerms] {
            if {![block_diode_is_diode $iterm] || [dict exists $taken [[$iterm getInst] getName]]} {
                continue
            }
            lassign [block_diode_center $iterm] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance <= $best_distance} {
                set best [$iterm getInst]
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            dict set taken [$best getName] 1
            incr kept
            continue
        }
        while {[$block findInst ${prefix}_$index] ne "NULL"} {
            incr index
        }
        set name ${prefix}_$index
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient R0
        $inst setLocation [ord::microns_to_dbu [expr {$x - 0.72}]] [ord::microns_to_dbu [expr {$y - 1.89}]]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        dict set taken $name 1
        incr added
    }
    puts "block_diodes: $kept points kept their diode, $added new diodes ($prefix)"
    return $added
}

# After legalisation: how far each point's diode ended from its place.
# A diode further than the reach counts as missing, and the run stops,
# since the next route would leave that gate unprotected.
proc report_block_diodes {file} {
    set stream [open $file w]
    set worst 0.0
    set missing 0
    set count 0
    foreach point [block_diode_points] {
        lassign $point net x y what
        set nearest ""
        foreach iterm [$net getITerms] {
            if {[block_diode_is_diode $iterm]} {
                lassign [block_diode_center $iterm] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
            }
        }
        incr count
        if {$nearest eq "" || $nearest > $::block_diode_reach} {
            incr missing
            puts $stream [format "MISSING %s net %s nearest %s" $what [$net getName] $nearest]
        } else {
            set worst [expr {max($worst, $nearest)}]
        }
    }
    puts $stream [format "points %d missing %d farthest %.2f um" $count $missing $worst]
    close $stream
    puts [format "block_diodes: %d points, %d without a diode within %.1f um, farthest %.2f um" \
              $count $missing $::block_diode_reach $worst]
    if {$missing} {
        error "block_diodes: $missing points without a diode within reach, see $file"
    }
}
