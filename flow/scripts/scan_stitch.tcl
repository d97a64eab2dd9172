# ============================================================================
# scan_stitch.tcl   Scan chains stitched by location, with lockup latches
# ============================================================================

# Sourced by place.tcl after global placement and the clock bands. Writes
# the chain order file.

set block      [ord::get_db_block]
set db         [ord::get_db]
set band_um    60.0
set lockup     [$db findMaster sg13g2_dllrq_1]
set tie_high   [$db findMaster sg13g2_tiehi]

# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A sink's group is the group gate at the root of its clock. Its tree is
# core for a group branch with unit gates, or the clock mux it passes.
# Inverters on the way make it a falling-edge sink.
proc clock_source {inst} {
    set net    [[$inst findITerm CLK] getNet]
    set tree   core
    set edge   rise
    for {set depth 0} {$depth < 12} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list none $tree $edge]
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {g_group\\?\[([0-3])\\?\]\.u_group_gate} [$cell getName] -> group]} {
            return [list $group $tree $edge]
        }
        switch -glob $master {
            sg13g2_slgcp_* { set net [[$cell findITerm CLK] getNet] }
            sg13g2_mux2_*  { set tree [$cell getName]; set net [[$cell findITerm A1] getNet] }
            sg13g2_inv_*   { set edge [expr {$edge eq "rise" ? "fall" : "rise"}]; set net [[$cell findITerm A] getNet] }
            sg13g2_buf_*   { set net [[$cell findITerm A] getNet] }
            default        { return [list none $tree $edge] }
        }
    }
    error "scan_stitch: clock of [$inst getName] not traced"
}

# ----------------------------------------------------------------------------
# Sinks by group
# ----------------------------------------------------------------------------

array set members {}
set unplaced_groups {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [clock_source $inst] group tree edge
    if {$group eq "none"} {
        error "scan_stitch: [$inst getName] has no group clock"
    }
    lassign [$inst getLocation] x y
    lappend members($group) [list $inst $tree $edge $x $y]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Each group's two chains run side by side: the core sinks are split by x
# into a west and an east half, and the muxed branches (pixel and ring
# registers) lead the west chain, which keeps to one lockup latch per
# change of tree. Within a chain the order is a serpentine in horizontal
# bands from the south, so the chain ends in the north band, and the sink
# nearest the chain's scan_out pad goes last, so the output path in capture
# mode is one short wire into the pad. A falling-edge sink cannot come
# before a rising one, so none is allowed here.
proc serpentine {sinks band} {
    set keyed {}
    foreach sink $sinks {
        lassign $sink inst tree edge x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $sink]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set band [ord::microns_to_dbu $band_um]

proc pad_location {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    error "scan_stitch: no pad on $port"
}

# The sink nearest the pad moves to the end, unless it is a synchronizer's
# first stage, which a chain must never end on.
proc end_beside {sinks pad} {
    lassign $pad pad_x pad_y
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $sinks]} {incr index} {
        lassign [lindex $sinks $index] inst tree edge x y
        if {[string match *u_stage_1 [$inst getName]]} continue
        set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    if {$best < 0} {
        error "scan_stitch: a chain can only end on a synchronizer's first stage"
    }
    return [concat [lreplace $sinks $best $best] [list [lindex $sinks $best]]]
}

# A tree's part of a chain is followed by a lockup latch, whose data input
# the crossing check counts as a second load. A synchronizer's first stage
# must feed its second stage alone, so it cannot end a part either: the
# last sink that is not a first stage moves to the end.
proc end_off_first_stage {sinks} {
    set last [lindex $sinks end]
    if {![string match *u_stage_1 [[lindex $last 0] getName]]} {
        return $sinks
    }
    for {set index [expr {[llength $sinks] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match *u_stage_1 [[lindex [lindex $sinks $index] 0] getName]]} {
            return [concat [lreplace $sinks $index $index] [list [lindex $sinks $index]]]
        }
    }
    error "scan_stitch: a tree's part holds only synchronizer first stages"
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Each scan input reaches the core through its test-mode input delay, and
# the chain starts at that delay's multiplexer, so that shift sees the delay.
proc test_delay_output {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] &&
            [[$iterm getMTerm] getName] eq "A0"} {
            return [[$inst findITerm X] getNet]
        }
    }
    error "scan_stitch: no test-mode input delay on [$net getName]"
}

proc port_pad {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "scan_stitch: no pad on $port"
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set chain_file [open $results/cardston.chains w]
puts $chain_file "# Scan chain order written by flow/scripts/scan_stitch.tcl"
puts $chain_file "# chain CHAIN group GROUP scan_in PAD scan_out PAD length FLOPS lockups LATCHES"
puts $chain_file "# CHAIN GROUP POSITION KIND INSTANCE, in shift order, named as in the written netlist"

set lockups 0
for {set group 0} {$group < 4} {incr group} {
    set core {}
    set muxed {}
    foreach sink $members($group) {
        lassign $sink inst tree edge
        if {$edge eq "fall"} {
            error "scan_stitch: [$inst getName] is a falling-edge sink in group $group"
        }
        if {$tree eq "core"} {
            lappend core $sink
        } else {
            lappend muxed $sink
        }
    }
    set half [expr {([llength $members($group)] + 1) / 2}]
    set west_core [expr {$half - [llength $muxed]}]
    if {$west_core < 0} {
        error "scan_stitch: group $group has more muxed sinks than half a group"
    }
    set leading {}
    foreach tree [lsort -unique [lmap sink $muxed {lindex $sink 1}]] {
        lappend leading {*}[end_off_first_stage [serpentine [lsearch -all -inline -index 1 -exact $muxed $tree] $band]]
    }
    set core [lsort -integer -index 3 $core]
    set parts [list \
        [concat $leading [serpentine [lrange $core 0 [expr {$west_core - 1}]] $band]] \
        [serpentine [lrange $core $west_core end] $band]]

    foreach chain [list [expr {2 * $group}] [expr {2 * $group + 1}]] sinks $parts {
        set sinks [end_beside $sinks [pad_location $block "scan_out\[$chain\]"]]

        set scan_in_pad  [port_pad $block "scan_in\[$chain\]"]
        set scan_out_pad [port_pad $block "scan_out\[$chain\]"]
        set scan_in_net  [test_delay_output [[$scan_in_pad findITerm p2c] getNet]]
        set loads {}
        foreach iterm [$scan_in_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }

        set previous_net  $scan_in_net
        set previous_sink ""
        set position 0
        set entries {}
        set first_lockup $lockups
        foreach sink $sinks {
            lassign $sink inst tree edge x y
            if {$previous_sink ne ""} {
                lassign $previous_sink previous_inst previous_tree previous_edge
                if {$previous_edge eq "fall" && $edge eq "rise"} {
                    error "scan_stitch: chain $chain passes from a falling to a rising edge"
                }

                # A lockup latch between trees, or ahead of a falling edge,
                # holds the launched bit through the launching clock's high
                # phase.
                if {$previous_edge eq "rise" && ($previous_tree ne $tree || $edge eq "fall")} {
                    if {[string match *u_stage_1 [$previous_inst getName]]} {
                        error "scan_stitch: chain $chain puts a lockup latch after [$previous_inst getName]"
                    }
                    set latch_name "u_lockup_$lockups"
                    set latch [odb::dbInst_create $block $lockup $latch_name]
                    $latch setLocation $x $y
                    $latch setPlacementStatus PLACED
                    [$latch findITerm D] connect $previous_net
                    [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
                    set tie_net [odb::dbNet_create $block "${latch_name}_reset_b"]
                    set tie [odb::dbInst_create $block $tie_high "${latch_name}_tie"]
                    $tie setLocation $x $y
                    $tie setPlacementStatus PLACED
                    [$tie findITerm L_HI] connect $tie_net
                    [$latch findITerm RESET_B] connect $tie_net
                    set latch_net [odb::dbNet_create $block "${latch_name}_q"]
                    [$latch findITerm Q] connect $latch_net
                    lappend entries "$chain $group $position lockup $latch_name"
                    incr position
                    set previous_net $latch_net
                    incr lockups
                }
            }
            [$inst findITerm SCD] connect $previous_net
            lappend entries "$chain $group $position flop [string map {\\ {}} [$inst getName]]"
            incr position
            set previous_net  [[$inst findITerm Q] getNet]
            set previous_sink $sink
        }

        # The chain's last register replaces the scan input at scan_out.
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $previous_net
        }
        puts $chain_file ""
        puts $chain_file [format "chain %d group %d scan_in %s scan_out %s length %d lockups %d" \
            $chain $group [$scan_in_pad getName] [$scan_out_pad getName] [llength $sinks] [expr {$lockups - $first_lockup}]]
        puts $chain_file [join $entries \n]
        puts "scan_stitch: chain $chain group $group [llength $sinks] flops"
    }
}
close $chain_file
puts "scan_stitch: $lockups lockup latches"
