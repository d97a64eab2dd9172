# ============================================================================
# clock_latency.tcl   Clock arrival at register and memory clock pins
# ============================================================================

# Read by the clock check (scripts/check_clocks.tcl) and by the ECO stage's
# setup and clock steps, so that all measure latency the same way.
#
# The rising transition at the pin is measured, late path, for each clock
# that reaches it. Its clock edge is read from the path tag, so a pin behind
# an inversion is measured from the falling edge. A propagated generated
# clock arrives from its master's pad, so the arrival already holds the
# divider or gate in front of it. The latency report adds that part once
# more as source latency, which is why it is not used.
#
# Returns a list of two: a dict from clock name to a list of {pin latency}
# in ns, and the count of pins that no clock reaches. A path tag of
# another form, or an ideal clock, stops it with an error.
proc sink_latencies {sinks} {
    # Arrivals are brought up to date first, after any change.
    sta::find_timing
    set latencies {}
    set edge_times {}
    set unclocked 0
    foreach pin $sinks {
        set vertex [lindex [$pin vertices] 0]
        set found {}
        set iterator [$vertex path_iterator rise max]
        while {[$iterator has_next]} {
            set path [$iterator next]
            set tag [$path tag]
            if {![string match "*(clock *" $tag]} {
                continue
            }
            if {![regexp {^\S+ \S+ \^max (\S+) ([\^v]) \(clock (\w+)\)} $tag -> clock edge kind]} {
                $iterator finish
                error "unparsed path tag '$tag' at [get_full_name $pin]"
            }
            if {$kind ne "prop"} {
                $iterator finish
                error "clock $clock is $kind at [get_full_name $pin]"
            }
            set edge [expr {$edge eq "^" ? "rise" : "fall"}]
            if {![dict exists $edge_times $clock]} {
                set waveform [[sta::find_clock $clock] waveform]
                dict set edge_times $clock [dict create rise [lindex $waveform 0] fall [lindex $waveform 1]]
            }
            set latency [expr {([$path arrival] - [dict get $edge_times $clock $edge]) * 1e9}]
            if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
                dict set found $clock $latency
            }
        }
        $iterator finish
        if {![dict size $found]} {
            incr unclocked
        }
        dict for {clock latency} $found {
            dict lappend latencies $clock [list [get_full_name $pin] $latency]
        }
    }
    return [list $latencies $unclocked]
}

# The latencies of one clock alone, as a dict from pin name to ns. Pins
# that the clock does not reach are left out, so the dict may be empty.
proc clock_sink_latencies {clock sinks} {
    lassign [sink_latencies $sinks] latencies
    set result {}
    if {[dict exists $latencies $clock]} {
        foreach entry [dict get $latencies $clock] {
            dict set result [lindex $entry 0] [lindex $entry 1]
        }
    }
    return $result
}

# The clk latencies of the sinks given, or of every register and memory
# clock pin; no sink of clk is an error.
proc clk_latencies {{sinks {}}} {
    if {![llength $sinks]} {
        set sinks [all_registers -clock_pins]
    }
    set result [clock_sink_latencies clk $sinks]
    if {![dict size $result]} {
        error "clock_latency: no sink of clk"
    }
    return $result
}
