# ============================================================================
# scan_stitch.tcl   Scan chains stitched by location, with lockup latches
# ============================================================================

# Sourced by place.tcl after global placement. Writes the chain order file.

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

# Core sinks come first and muxed branches next, which keeps to one lockup
# latch a chain. Falling-edge sinks come last, behind a lockup latch, so
# that the scan input reaches a rising edge first and a falling-edge sink
# takes its neighbour's bit from before the rising edge. Within each part
# the order is a serpentine in horizontal bands from the north, which keeps
# hops short.
proc serpentine {sinks band} {
    set keyed {}
    foreach sink $sinks {
        lassign $sink inst tree edge x y
        set row [expr {-int($y / $band)}]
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

proc part_rank {sink} {
    lassign $sink inst tree edge
    if {$edge eq "fall"} {
        return 2
    }
    return [expr {$tree eq "core" ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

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
    set ordered {}
    foreach rank {0 1 2} {
        set part {}
        foreach sink $members($group) {
            if {[part_rank $sink] == $rank} {
                lappend part $sink
            }
        }
        lappend ordered {*}[serpentine $part $band]
    }

    set half [expr {([llength $ordered] + 1) / 2}]
    set parts [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]]

    foreach chain [list [expr {2 * $group}] [expr {2 * $group + 1}]] sinks $parts {
        # A chain must not end on a synchronizer's first stage, so the last
        # other sink of the same kind moves to the end.
        if {[string match *u_stage_1 [[lindex $sinks end 0] getName]]} {
            set tail_rank [part_rank [lindex $sinks end]]
            set moved -1
            for {set index [expr {[llength $sinks] - 2}]} {$index >= 0} {incr index -1} {
                set sink [lindex $sinks $index]
                if {[part_rank $sink] == $tail_rank && ![string match *u_stage_1 [[lindex $sink 0] getName]]} {
                    set moved $index
                    break
                }
            }
            if {$moved < 0} {
                error "scan_stitch: chain $chain can only end on a synchronizer's first stage"
            }
            set sinks [concat [lreplace $sinks $moved $moved] [list [lindex $sinks $moved]]]
        }

        set scan_in_pad  [port_pad $block "scan_in\[$chain\]"]
        set scan_out_pad [port_pad $block "scan_out\[$chain\]"]
        set scan_in_net  [[$scan_in_pad findITerm p2c] getNet]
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
