# ============================================================================
# handoff_record.tcl   Load report lines of the hand-off views
# ============================================================================

set record [open $::env(HANDOFF_RECORD) w]
set faults 0

proc note {view file result detail} {
    global record faults
    puts $record [format "%-9s %-26s %-5s %s" $view $file $result $detail]
    flush $record
    if {$result ne "PASS"} {
        incr faults
    }
}

proc finish {} {
    global record faults
    close $record
    if {$faults} {
        error "$faults hand-off views failed to load, see $::env(HANDOFF_RECORD)"
    }
}
