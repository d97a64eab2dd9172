# ============================================================================
# fanout_trees.tcl   Balanced buffer trees on wide reset and data nets
# ============================================================================

# Sourced by cts.tcl after the clock tree, with the procedures of
# clock_balance.tcl. Placement's repair_design buffers a wide net for
# fanout alone, as a chain of sg13g2_buf_1 in which each buffer splits off
# a few loads and drives the next. In the ECO route of the routed database
# of 71d8b27 the core reset reached a decoder register through nine of
# them in series, and recovery missed by 0.67 ns on 307 registers. In the
# routed database of run C of 2026-12-25 a BIST collar's data register
# reached GRID1's last eight BIST data pins through eight, and setup
# missed by 0.149 ns. Each such net is rebuilt here as a tree of cluster
# levels, as the clock branches are: sinks in clusters of at most eight,
# each level above clustering the one below, and a strong driver beside
# the root at the top.

set ::tree_leaf_cell   sg13g2_buf_2
set ::tree_level_cell  sg13g2_buf_8
set ::tree_driver_cell sg13g2_buf_16
set ::tree_min_sinks   32
set ::tree_extra_depth 2

# Data sinks lie further apart than a clock branch's registers. Within the
# branches' 60 um a leaf took 3.4 sinks on average on the tree database of
# run C, and within 120 um 4.9, for 900 fewer leaves.
set ::tree_reach       120.0

# Buffers in series on the longest path below a net
proc tree_depth {net} {
    set depth 0
    foreach iterm [loads_of $net] {
        set out [output_iterm [$iterm getInst]]
        if {[tree_buffer [$iterm getInst]] && $out ne "" && [$out getNet] ne "NULL"} {
            set depth [expr {max($depth, 1 + [tree_depth [$out getNet]])}]
        }
    }
    return $depth
}

# Nets driven by a logic cell whose buffer tree reaches at least
# tree_min_sinks pins through tree_extra_depth or more buffers in series
# beyond the tree built here, its cluster levels and the driver. Nets from
# a pad (scan_en, test_mode, rst_n) or a memory are left as they are.
# Returns {net sinks plan depth} lists, the sinks being the pins below the
# buffers.
proc chained_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {CLOCK POWER GROUND}} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isCore] || [tree_buffer [$driver getInst]]} {
            continue
        }

        # A quick look first: most nets drive no buffer.
        set buffered 0
        foreach iterm [loads_of $net] {
            if {[tree_buffer [$iterm getInst]]} {
                set buffered 1
                break
            }
        }
        if {!$buffered} {
            continue
        }

        set tree  [tree_below $net]
        set sinks [lmap iterm [dict get $tree sinks] {expr {[$iterm getNet] ne $net ? $iterm : [continue]}}]
        if {[llength $sinks] < $::tree_min_sinks} {
            continue
        }
        set plan  [lindex [plan_levels $sinks 1 $::tree_reach] 0]
        set depth [tree_depth $net]
        if {$depth < [llength $plan] + 1 + $::tree_extra_depth} {
            continue
        }

        # Removing a buffer whose net reaches a port would cut the port off.
        set ported [lmap buffer [dict get $tree buffers] {
            expr {[llength [[[output_iterm $buffer] getNet] getBTerms]] ? $buffer : [continue]}
        }]
        if {[llength $ported]} {
            puts "fanout_trees: [plain_name [$net getName]] left as it is, its tree reaches a port"
            continue
        }
        lappend found [list $net $sinks $plan $depth]
    }
    return $found
}

# One buffer for each cluster of the plan, from the sinks up, made in the
# database itself: insert_buffer estimates the whole net again at each
# call, and a first run took over 20 minutes on the core reset's 9,916
# sinks without ending. Returns the input pins of the top level.
proc build_tree_levels {plan name} {
    set block [ord::get_db_block]
    set below {}
    set level 1
    foreach clusters $plan {
        set cell   [expr {$level == 1 ? $::tree_leaf_cell : $::tree_level_cell}]
        set master [[ord::get_db] findMaster $cell]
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

# The loads that the root drives itself stay on it, since setup repair may
# have put a critical one there. The root's cell, often a register or gate
# of drive 1, drives a strong buffer beside it, which drives the top
# level's buffers. Placed at the top level's centre instead, a reset
# tree's driver left a 3.9 ns slew on the root gate's wire in a trial.
proc build_fanout_trees {} {
    set block [ord::get_db_block]
    set start [clock milliseconds]
    set index 0
    foreach entry [chained_nets] {
        lassign $entry net sinks plan depth
        set direct [lmap iterm [loads_of $net] {expr {[tree_buffer [$iterm getInst]] ? [continue] : $iterm}}]
        set removed [lindex [flatten_below $net] 1]
        set inputs [build_tree_levels $plan fanout_tree_$index]

        set driver  [odb::dbInst_create $block [[ord::get_db] findMaster $::tree_driver_cell] fanout_tree_driver_$index]
        set top_net [odb::dbNet_create $block fanout_tree_driver_${index}_net]
        [$driver findITerm X] connect $top_net
        foreach input $inputs {
            $input disconnect
            $input connect $top_net
        }
        [$driver findITerm A] connect $net
        lassign [inst_center [[$net getFirstOutput] getInst]] x y
        place_beside $driver $x [expr {$y + 2 * 3.78}]
        puts [format "fanout_trees: %s, %d sinks below %d buffers in series, %d buffers removed, %d levels, %d loads kept on the root" \
            [plain_name [$net getName]] [llength $sinks] $depth $removed [llength $plan] [llength $direct]]
        incr index
    }

    check_fanout_trees
    puts [format "fanout_trees: %d trees built in %.1f s" $index [expr {([clock milliseconds] - $start) / 1000.0}]]
    global_connect
    estimate_parasitics -placement
    return $index
}

# A tree still deeper than its plan stops the stage.
proc check_fanout_trees {} {
    set left [lmap entry [chained_nets] {plain_name [[lindex $entry 0] getName]}]
    if {[llength $left]} {
        error "fanout_trees: [llength $left] nets still chained: [lrange $left 0 9]"
    }
}
