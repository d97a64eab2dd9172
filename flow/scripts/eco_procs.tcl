# ============================================================================
# eco_procs.tcl   Shared steps of the routed-database ECO
# ============================================================================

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
