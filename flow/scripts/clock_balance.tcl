# ============================================================================
# clock_balance.tcl   Group gate drivers and group latency balance
# ============================================================================

# The four group gates (sg13g2_slgcp_1, the only gate cell with a test
# enable) stand together at the clock root, and each group's tree starts at
# the centroid of its sinks, up to a millimetre away. Driven by the gate
# alone, that wire took 1.8 ns and left a 2.8 ns slew at the tree's first
# buffer in the extracted first route, and the groups' mean insertion ran
# from 3.3 to 6.2 ns. So after the tree a strong buffer drives each gate's
# output, and the early groups get a buffer chain ahead of their gate until
# every group's mean arrival is within a tolerance of the latest group's.
# The tree builder takes a net that a clock buffer already drives as built
# (CTS-0105), so the drivers cannot go in before it.

set ::group_gate_pattern {u_core\.u_clock_control\.g_group\\?\[%d\\?\]\.u_group_gate\.u_cell}
set ::clock_groups       {0 1 2 3}
set ::group_driver_cell  sg13g2_buf_16
set ::group_delay_cell   sg13g2_buf_4
set ::group_tolerance    0.10

proc plain_name {name} {
    return [string map {"\\" ""} $name]
}

proc group_gate {group} {
    set pattern [format $::group_gate_pattern $group]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^${pattern}\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "clock_balance: [llength $found] instances for group $group's gate"
    }
    return [lindex $found 0]
}

proc timer_pin {inst term} {
    set pin [get_pins -quiet [string map {\[ \\[ \] \\]} [plain_name [$inst getName]]]/$term]
    if {[llength $pin] != 1} {
        error "clock_balance: no timer pin [plain_name [$inst getName]]/$term"
    }
    return $pin
}

# ----------------------------------------------------------------------------
# Gate drivers
# ----------------------------------------------------------------------------

proc drive_group_gates {} {
    set block [ord::get_db_block]
    foreach group $::clock_groups {
        set gate [group_gate $group]
        set net  [[$gate findITerm GCLK] getNet]
        lassign [$gate getLocation] x y
        set x [ord::dbu_to_microns $x]
        set y [expr {[ord::dbu_to_microns $y] + 2 * 3.78}]
        insert_buffer -buffer_cell $::group_driver_cell -net [get_nets [string map {\[ \\[ \] \\]} [plain_name [$net getName]]]] \
            -location [list $x $y] -buffer_name clock_group_driver_$group
        puts "clock_balance: group $group gate driven by clock_group_driver_$group"
    }
}

# ----------------------------------------------------------------------------
# Group sinks
# ----------------------------------------------------------------------------

# The clock is followed from the gate's output through buffers, inverters,
# clock gates and clock muxes to register and memory clock pins.
proc passes_clock {master} {
    return [regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2|dlygate)} $master]
}

proc group_sinks {group} {
    set gate  [group_gate $group]
    set queue [list [[$gate findITerm GCLK] getNet]]
    set seen  {}
    set sinks {}
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[passes_clock $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } else {
                lappend sinks "[plain_name [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Late rising arrival at each register clock pin for the clock named, from
# that clock's edge, as in the clock check.
proc clock_arrivals {clock} {
    sta::find_timing
    set waveform [[sta::find_clock $clock] waveform]
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set vertex   [lindex [$pin vertices] 0]
        set iterator [$vertex path_iterator rise max]
        set best ""
        while {[$iterator has_next]} {
            set path [$iterator next]
            if {![regexp "\\^max $clock (\[\\^v\]) \\(clock" [$path tag] -> edge]} {
                continue
            }
            set time [expr {$edge eq "^" ? [lindex $waveform 0] : [lindex $waveform 1]}]
            set latency [expr {([$path arrival] - $time) * 1e9}]
            if {$best eq "" || $latency > $best} {
                set best $latency
            }
        }
        $iterator finish
        if {$best ne ""} {
            dict set arrivals [get_full_name $pin] $best
        }
    }
    return $arrivals
}

# Mean, minimum and maximum arrival of each group
proc group_stats {members clock} {
    set arrivals [clock_arrivals $clock]
    set stats {}
    foreach group $::clock_groups {
        set values {}
        foreach pin [dict get $members $group] {
            if {[dict exists $arrivals $pin]} {
                lappend values [dict get $arrivals $pin]
            }
        }
        if {![llength $values]} {
            error "clock_balance: group $group has no sink clocked by $clock"
        }
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        dict set stats $group [list [expr {$sum / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
    return $stats
}

proc report_groups {stats label} {
    dict for {group entry} $stats {
        lassign $entry mean low high count
        puts [format "clock_balance: %-8s group %d  %5d sinks  mean %.3f  min %.3f  max %.3f ns" \
            $label $group $count $mean $low $high]
    }
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

proc group_members {} {
    set members {}
    foreach group $::clock_groups {
        dict set members $group [group_sinks $group]
    }
    return $members
}

# Each round puts a chain of delay buffers ahead of the early groups'
# gates, sized from the delay a buffer gave in the round before.
proc balance_groups {clock {rounds 4}} {
    set members [group_members]
    set stats [group_stats $members $clock]
    report_groups $stats before
    set step {}
    foreach group $::clock_groups {
        dict set step $group 0.13
    }
    set added {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set target 0.0
        dict for {group entry} $stats {
            set target [expr {max($target, [lindex $entry 0])}]
        }
        set inserted {}
        foreach group $::clock_groups {
            set deficit [expr {$target - [lindex [dict get $stats $group] 0]}]
            if {$deficit <= $::group_tolerance} {
                continue
            }
            set count [expr {max(1, int(round($deficit / [dict get $step $group])))}]
            set gate [group_gate $group]
            lassign [$gate getLocation] x y
            set x [ord::dbu_to_microns $x]
            set y [expr {[ord::dbu_to_microns $y] - 2 * 3.78}]
            for {set i 0} {$i < $count} {incr i} {
                set name clock_group_delay_${group}_[dict size $added]
                insert_buffer -buffer_cell $::group_delay_cell -load_pins [timer_pin $gate CLK] \
                    -location [list $x $y] -buffer_name $name
                dict set added $name $group
            }
            dict set inserted $group $count
        }
        if {![dict size $inserted]} {
            break
        }
        estimate_parasitics -placement
        set previous $stats
        set stats [group_stats $members $clock]
        report_groups $stats "round $round"
        dict for {group count} $inserted {
            set gain [expr {[lindex [dict get $stats $group] 0] - [lindex [dict get $previous $group] 0]}]
            if {$gain > 0.01} {
                dict set step $group [expr {$gain / $count}]
            }
        }
    }
    puts "clock_balance: [dict size $added] delay buffers ahead of the group gates"
    return [dict keys $added]
}

# The rotation counter takes the clock at the root, ahead of the group
# gates, 2 ns before the groups' registers. In capture mode it is a port
# register of scan_en like every other, so a buffer chain ahead of its
# clock pins brings it to the groups' mean. It only sets the gates'
# enables, which have the rest of the cycle.
proc balance_root {clock {rounds 3}} {
    set grouped {}
    dict for {group pins} [group_members] {
        foreach pin $pins {
            dict set grouped $pin 1
        }
    }
    set step 0.13
    set added 0
    for {set round 0} {$round <= $rounds} {incr round} {
        set arrivals [clock_arrivals $clock]
        set root {}
        set root_sum 0.0
        set group_sum 0.0
        set group_count 0
        dict for {pin latency} $arrivals {
            if {[dict exists $grouped $pin]} {
                set group_sum [expr {$group_sum + $latency}]
                incr group_count
            } else {
                lappend root $pin
                set root_sum [expr {$root_sum + $latency}]
            }
        }
        if {![llength $root] || [llength $root] > 8} {
            error "clock_balance: [llength $root] registers on the root, expected 1 to 8"
        }
        set root_mean [expr {$root_sum / [llength $root]}]
        set target [expr {$group_sum / $group_count}]
        puts [format "clock_balance: root %d registers, mean %.3f ns against the groups' %.3f ns" \
            [llength $root] $root_mean $target]
        if {$round > 0} {
            set gain [expr {$root_mean - $previous}]
            if {$gain > 0.01} {
                set step [expr {$gain / $count}]
            }
        }
        set deficit [expr {$target - $root_mean}]
        if {$round == $rounds || $deficit <= $::group_tolerance} {
            break
        }
        set count [expr {max(1, int(round($deficit / $step)))}]
        # One chain for each clock net that the root registers hang on
        set by_net {}
        foreach pin $root {
            regexp {^(.*)/([^/]+)$} $pin -> inst term
            set timer [get_pins [string map {\[ \\[ \] \\]} $inst]/$term]
            dict lappend by_net [get_full_name [get_nets -of_objects $timer]] [list $inst $timer]
        }
        set block [ord::get_db_block]
        dict for {net entries} $by_net {
            set first    [lindex $entries 0 0]
            set register [$block findInst [string map {\[ \\[ \] \\]} $first]]
            if {$register eq "NULL"} {
                set register [$block findInst $first]
            }
            lassign [$register getLocation] x y
            set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 2 * 3.78}]]
            set pins [lmap entry $entries {lindex $entry 1}]
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -buffer_cell $::group_delay_cell -load_pins $pins \
                    -location $location -buffer_name clock_root_delay_$added
                incr added
            }
        }
        estimate_parasitics -placement
        set previous $root_mean
    }
    puts "clock_balance: $added delay buffers ahead of the root registers"
}
