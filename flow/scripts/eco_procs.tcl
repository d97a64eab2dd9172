# ============================================================================
# eco_procs.tcl   Shared steps of the routed-database ECO
# ============================================================================

# The clock scripts' clustering splits a driver's loads in the touch-up.
source $::env(FLOW_ROOT)/flow/scripts/clock_balance.tcl

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The platform's pattern rules are nominal. The slow and fast corners take
# their capacitance 12% above and below it, through the SPEF's unit, as
# sign-off does.
proc extract_corners {name} {
    global platform results
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $results/${name}_nominal.spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $results/${name}_nominal.spef > $results/${name}_$corner.spef
        if {![string match "*C_UNIT $scale PF*" [exec head -n 20 $results/${name}_$corner.spef]]} {
            error "eco: no capacitance unit to scale in ${name}_nominal.spef"
        }
    }
    file delete $results/${name}_nominal.spef
}

proc read_corner_spefs {name corners} {
    global results
    foreach corner $corners {
        if {[llength $corners] > 1} {
            read_spef -corner $corner $results/${name}_$corner.spef
        } else {
            read_spef $results/${name}_$corner.spef
        }
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A routed database of another commit is timed with that commit's own
# constraints, which the make variable ECO_CONSTRAINTS names.
proc read_constraints {mode} {
    set ::clock_tree_built 1
    read_sdc $::env(ECO_CONSTRAINTS)/cardston_$mode.sdc
    set_propagated_clock [all_clocks]
}

# The slow corner alone, as at placement and the tree stage. After
# read_spef the resizer has no estimate for the nets that it changes. With
# placement as their source it estimates those nets alone and keeps the
# extracted values on every other net.
proc load_routed {stage} {
    global results dont_use_cells route_layers
    load_stage $results/$stage.odb slow
    read_constraints func
    set_dont_use $dont_use_cells
    set_routing_layers -signal $route_layers -clock Metal4-Metal5
    read_corner_spefs $stage slow
    est::set_parasitics_src placement
    report_worst_slack -max -digits 3
    report_tns -digits 3
}

# Every mode holds test_mode and A_BIST_EN constant, and the slews on their
# nets count only with them freed, so every mode's slews are judged at once.
proc free_mode_pins {} {
    unset_case_analysis [list [get_ports test_mode] [pad_core_pin test_mode]]
    unset_case_analysis [list [get_ports scan_en] [pad_core_pin scan_en]]
    unset_case_analysis [get_pins -hierarchical */A_BIST_EN]
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# The input pins of a sink's cell on the sink's net, as timer pins: a
# memory's A_BIST_CLK shares the net with its A_CLK, and a new buffer
# drives both.
proc cell_loads_on_net {term} {
    set inst [$term getInst]
    set loads {}
    foreach iterm [[$term getNet] getITerms] {
        if {[$iterm getInst] eq $inst && [$iterm isInputSignal]} {
            lappend loads [timer_pin $inst [[$iterm getMTerm] getName]]
        }
    }
    return $loads
}

# A point standoff um out from the edge of a memory nearest to x y, outside
# its placement blockage, where the memory input buffers of the placement
# stage stand.
proc beside_memory {inst x y standoff} {
    set macro [$inst getBBox]
    set edges [list [ord::dbu_to_microns [$macro xMin]] [ord::dbu_to_microns [$macro xMax]] \
                   [ord::dbu_to_microns [$macro yMin]] [ord::dbu_to_microns [$macro yMax]]]
    set distances [list [expr {$x - [lindex $edges 0]}] [expr {[lindex $edges 1] - $x}] \
                        [expr {$y - [lindex $edges 2]}] [expr {[lindex $edges 3] - $y}]]
    switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
        0 { set x [expr {[lindex $edges 0] - $standoff}] }
        1 { set x [expr {[lindex $edges 1] + $standoff}] }
        2 { set y [expr {[lindex $edges 2] - $standoff}] }
        3 { set y [expr {[lindex $edges 3] + $standoff}] }
    }
    return [list $x $y]
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# A net is routed again when a pin joins or leaves it, or when a cell on it
# is resized or moved.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend terms [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set signatures [$net getName] [lsort $terms]
    }
    return $signatures
}

# Cells that kept their master are locked while the new and resized ones
# are legalized, so that no other net moves.
proc legalize_changed {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# The wires of changed nets are taken up, so that the route step finds them
# as the nets without a wire.
proc release_changed {signatures} {
    set block [ord::get_db_block]
    set released 0
    dict for {name terms} [net_signatures] {
        if {[dict exists $signatures $name] && [dict get $signatures $name] eq $terms} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr released
    }
    return $released
}

# ----------------------------------------------------------------------------
# Electrical violators
# ----------------------------------------------------------------------------

# Reads report_check_types -violators -no_line_splits into a list of
# {kind pin limit value}. A line of any other form stops the run.
proc read_violators {report} {
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    set violators {}
    set kind ""
    foreach line $lines {
        if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} {
            continue
        }
        if {[regexp {^max (slew|fanout|capacitance)$} $line -> kind]} {
            continue
        }
        if {$kind ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(?:\s+-?[0-9.]+)?\s+\(VIOLATED\)$} $line -> pin limit value]} {
            lappend violators [list $kind $pin $limit $value]
            continue
        }
        error "eco: unparsed line in $report: $line"
    }
    return $violators
}

# A pad pin on a top-level port drives the board, as does the port. Sign-off
# judges no slew there and holds the load to the pad's tables, so such
# pins are set aside here.
proc board_pin {pin} {
    set block [ord::get_db_block]
    if {[string first / $pin] < 0} {
        set net [[$block findBTerm $pin] getNet]
    } else {
        set term [sta::sta_to_db_pin [get_pins $pin]]
        if {![string match sg13g2_IOPad* [[[$term getInst] getMaster] getName]]} {
            return 0
        }
        set net [$term getNet]
    }
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[string match sg13g2_IOPad* [[[$term getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Antenna diodes count as capacitance and not as fanout, as in sign-off.
proc fanout_without_diodes {pin} {
    set loads 0
    foreach term [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
        if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr loads
        }
    }
    return $loads
}

proc electrical_violators {report} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits > $report
    set violators [read_violators $report]
    foreach kind {slew capacitance fanout} {
        set listed [llength [lsearch -all -index 0 $violators $kind]]
        set counted [sta::max_${kind}_violation_count]
        if {$listed != $counted} {
            error "eco: $report lists $listed $kind violators, the timer counts $counted"
        }
    }
    set kept {}
    foreach violator $violators {
        lassign $violator kind pin limit value
        if {[board_pin $pin]} {
            continue
        }
        if {$kind eq "fanout" && [fanout_without_diodes $pin] <= $limit} {
            continue
        }
        lappend kept $violator
    }
    return $kept
}

# The loads of a net as points {x y pin}, antenna diodes left out
proc load_points {net} {
    set points {}
    foreach term [loads_of $net] {
        if {[[[$term getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend points [list {*}[inst_center [$term getInst]] $term]
        }
    }
    return $points
}

# Routed nets carry up to four times the wire capacitance of the placement
# estimate, so repair_design leaves weak drivers on long wires that it
# judges sound. Each such net gets a buf_8 beside its driver. A net with
# more loads than the fanout limit gets a buf_8 for each part of its loads
# instead, at the part's centre, since one buffer beside the driver would
# take over every load and the fanout with them.
proc buffer_drivers {violators name} {
    set drivers {}
    foreach violator $violators {
        set pin [get_pins -quiet [lindex $violator 1]]
        if {$pin eq ""} {
            set pin [get_ports [lindex $violator 1]]
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name $driver] 1
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach driver [dict keys $drivers] {
        set term [sta::sta_to_db_pin [get_pins $driver]]
        set points [load_points [$term getNet]]
        if {[llength $points] > $::branch_fanout} {
            set parts [cluster_points $points 1e9]
            foreach part $parts {
                set pins [lmap point $part {timer_pin [[lindex $point 2] getInst] [[[lindex $point 2] getMTerm] getName]}]
                insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
                    -buffer_name $name -net_name ${name}_net -location [cluster_center $part]
            }
            puts "eco: $driver, [llength $points] loads split in [llength $parts] parts"
            continue
        }
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets -of_objects [get_pins $driver]]] \
            -buffer_name $name -net_name ${name}_net -location [list $x $y]
    }
    return [dict size $drivers]
}

# ----------------------------------------------------------------------------
# Routed state
# ----------------------------------------------------------------------------

# Counts the markers in a detailed route report. A line of any other form
# stops the run.
proc route_violations {report} {
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    set markers 0
    foreach line $lines {
        if {[regexp {^\s*violation type:} $line]} {
            incr markers
        } elseif {![regexp {^\s*$} $line] && ![regexp {^\s+(srcs|comment|bbox|congestion information)\y} $line]} {
            error "eco: unparsed line in $report: $line"
        }
    }
    return $markers
}
