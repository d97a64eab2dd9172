# ============================================================================
# reset_tree.tcl   Balanced buffer trees on the register resets
# ============================================================================

# Sourced by cts.tcl after the clock tree, with the procedures of
# clock_balance.tcl. The synchronized core reset reaches every register
# of the core clock, and rst_n reaches it too in the test modes through
# the same net. Placement's repair_design buffered that net for fanout
# alone: in the ECO route of the routed database of 71d8b27 its path to a
# decoder register ran through eleven buffers, nine of them buf_1 in
# series, 6.9 ns from the reset synchronizer, and recovery missed by
# 0.67 ns on 307 registers. Each such net is rebuilt here as a tree of
# cluster levels, as the clock branches are: registers in clusters of at
# most eight within 60 um, each level above clustering the one below, and
# a strong driver at the top.

set ::reset_level_cell  sg13g2_buf_8
set ::reset_driver_cell sg13g2_buf_16
set ::reset_min_sinks   64

proc is_reset_pin {iterm} {
    return [regexp {^RESET(_B|_N)?$} [[$iterm getMTerm] getName]]
}

# Nets driven by a cell other than a buffer whose buffer tree reaches at
# least reset_min_sinks register resets, nine in ten of its sinks being
# resets. Returns {net sinks} pairs.
proc reset_roots {} {
    set roots {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {CLOCK POWER GROUND}} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        # A quick look first: nets with a single load and no buffer below
        # are most of the design.
        set loads [loads_of $net]
        set buffered 0
        foreach iterm $loads {
            if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] || [is_reset_pin $iterm]} {
                set buffered 1
                break
            }
        }
        if {!$buffered} {
            continue
        }
        set sinks [dict get [tree_below $net] sinks]
        set resets [llength [lmap iterm $sinks {expr {[is_reset_pin $iterm] ? 1 : [continue]}}]]
        if {$resets >= $::reset_min_sinks && $resets >= 0.9 * [llength $sinks]} {
            lappend roots [list $net [llength $sinks]]
        }
    }
    return $roots
}

# One buffer for each cluster of the plan, from the registers up, made in
# the database itself: insert_buffer estimates the whole net again at each
# call, and a first run took over 20 minutes on the core reset's 9,916
# sinks without ending. Returns the input pins of the top level.
proc build_reset_levels {plan name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::reset_level_cell]
    set below {}
    set level 1
    foreach clusters $plan {
        set built {}
        foreach cluster $clusters {
            set buffer [odb::dbInst_create $block $master ${name}_${level}_[llength $built]]
            set net    [odb::dbNet_create $block ${name}_${level}_[llength $built]_net]
            [$buffer findITerm X] connect $net
            foreach point $cluster {
                set item [lindex $point 2]
                if {[string is integer -strict $item]} {
                    set item [lindex $below $item]
                }
                $item disconnect
                $item connect $net
            }
            place_beside $buffer {*}[cluster_center $cluster]
            lappend built [$buffer findITerm A]
        }
        set below $built
        incr level
    }
    return $below
}

proc build_reset_trees {} {
    set block [ord::get_db_block]
    set index 0
    foreach root [reset_roots] {
        lassign $root net count
        set name [plain_name [$net getName]]
        lassign [flatten_below $net] sinks removed
        lassign [plan_levels $sinks 1] plan top
        set inputs [build_reset_levels $plan reset_tree_${index}]
        # The root's own cell, a small gate of the reset synchronizer's
        # bypass, drives a strong buffer beside it, which drives the top
        # level's buffers. Placed at the top level's centre instead, the
        # driver left a 3.9 ns slew on the gate's wire in a trial.
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::reset_driver_cell] reset_tree_driver_$index]
        set top_net [odb::dbNet_create $block reset_tree_driver_${index}_net]
        [$driver findITerm X] connect $top_net
        foreach input $inputs {
            $input disconnect
            $input connect $top_net
        }
        [$driver findITerm A] connect $net
        lassign [inst_center [[$net getFirstOutput] getInst]] x y
        place_beside $driver $x [expr {$y + 2 * 3.78}]
        puts [format "reset_tree: %s, %d sinks, %d buffers removed, %d levels, driver at (%.1f, %.1f) um" \
            $name [llength $sinks] $removed [llength $plan] $x $y]
        incr index
    }
    global_connect
    estimate_parasitics -placement
    return $index
}
