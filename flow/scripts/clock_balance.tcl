# ============================================================================
# clock_balance.tcl   Group gate drivers and group latency balance
# ============================================================================

# The four group gates (sg13g2_slgcp_1, the only gate cell with a test
# enable) stand together at the clock root, and each group's tree starts at
# the centroid of its sinks, up to a millimetre away. Driven by the gate
# alone, that wire took 1.8 ns and left a 2.8 ns slew at the tree's first
# buffer in the extracted first route, so after the tree a strong buffer
# drives each gate's output. The tree builder takes a net that a clock
# buffer already drives as built (CTS-0105), so the drivers cannot go in
# before it.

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

proc timer_net {net} {
    return [get_nets [string map {\[ \\[ \] \\]} [plain_name [$net getName]]]]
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
        insert_buffer -buffer_cell $::group_driver_cell -net [timer_net $net] \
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
    return [clock_sinks [[[group_gate $group] findITerm GCLK] getNet]]
}

proc clock_sinks {net} {
    set queue [list $net]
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

# ----------------------------------------------------------------------------
# Multiplexed branches
# ----------------------------------------------------------------------------

# A clock multiplexer passes a functional clock to its registers, or in
# test modes the group branch of their band. The tree builder took it for
# a leaf of the group's gate tree and built five levels below it for
# registers spread along the pad edge, so the pixel registers came 0.9 ns
# after the rest of group 0. Each branch is therefore rebuilt as clusters
# of at most eight sinks under as few levels as the branch needs, and its
# inputs are moved to the tree points that bring it to the mean arrival of
# all groups, since in capture mode every register is a port register.

set ::branch_cell      sg13g2_buf_16
set ::branch_inverter  sg13g2_inv_4
set ::branch_fanout    8
set ::branch_reach     60.0
set ::branch_tolerance 0.05
set ::branch_margin    0.02
set ::branch_gate_lift 2

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A memory's pins lie along one edge, some hundred microns from its centre.
proc sink_center {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
    }
    return [inst_center [$iterm getInst]]
}

proc output_iterm {inst} {
    return [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
}

proc loads_of {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc pin_arrival {iterm} {
    return [get_property [timer_pin [$iterm getInst] [[$iterm getMTerm] getName]] arrival_max_rise]
}

proc is_clock_gate {inst} {
    return [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
}

# A memory's own input buffer (macro_buffers.tcl) ends a tree, so that a
# rebuilt tree never joins two memories on one net.
proc tree_buffer {inst} {
    return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]]
                  && ![string match macro_input* [$inst getName]]}]
}

# The tree below a net, down to the first register, gate or multiplexer:
# {buffers dummy_loads sinks}. A dummy load is a buffer or inverter that
# the tree builder left driving nothing.
proc tree_below {net} {
    set found [dict create buffers {} dummies {} sinks {}]
    foreach iterm [loads_of $net] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set out    [output_iterm $inst]
        set driven [expr {$out ne "" && [$out getNet] ne "NULL"}]
        if {[regexp {^sg13g2_(buf|inv)_} $master] && !$driven} {
            dict lappend found dummies $inst
        } elseif {[tree_buffer $inst] && $driven} {
            dict lappend found buffers $inst
            dict for {kind items} [tree_below [$out getNet]] {
                dict lappend found $kind {*}$items
            }
        } else {
            dict lappend found sinks $iterm
        }
    }
    return $found
}

proc tree_buffers {net} {
    return [dict get [tree_below $net] buffers]
}

proc group_buffers {group} {
    return [tree_buffers [[[group_gate $group] findITerm GCLK] getNet]]
}

# Multiplexers whose test input hangs on a group's tree, by group
proc group_muxes {} {
    set muxes {}
    foreach group $::clock_groups {
        set nets [list [[[group_gate $group] findITerm GCLK] getNet]]
        foreach buffer [group_buffers $group] {
            lappend nets [[$buffer findITerm X] getNet]
        }
        foreach net $nets {
            foreach iterm [loads_of $net] {
                if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]
                    && [[$iterm getMTerm] getName] eq "A1"} {
                    dict lappend muxes $group [$iterm getInst]
                }
            }
        }
    }
    return $muxes
}

# The port whose clock reaches a multiplexer's functional input, through
# buffers, inverters and the input pad
proc functional_source {mux} {
    set net [[$mux findITerm A0] getNet]
    for {set level 0} {$level < 20} {incr level} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inputs {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Branch structure
# ----------------------------------------------------------------------------

# Clusters of at most branch_fanout points {x y item} that span no more
# than reach in x and y. A set that is too large is cut in two halves
# across its wider side until every part fits.
proc cluster_points {points reach} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $::branch_fanout && max($width, $height) <= $reach} {
        return [list $points]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cluster_points [lrange $sorted 0 [expr {$half - 1}]] $reach] \
                   [cluster_points [lrange $sorted $half end] $reach]]
}

proc cluster_center {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# The buffers and dummy loads that the tree builder put below a net are
# removed, and every pin they drove is joined to the net.
proc flatten_below {top} {
    set tree    [tree_below $top]
    set removed [concat [dict get $tree buffers] [dict get $tree dummies]]
    set sinks   [dict get $tree sinks]
    foreach iterm $sinks {
        if {[$iterm getNet] ne $top} {
            $iterm disconnect
            $iterm connect $top
        }
    }
    set nets {}
    foreach inst $removed {
        set out [output_iterm $inst]
        if {[$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
        }
        odb::dbInst_destroy $inst
    }
    foreach net $nets {
        if {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }
    return [list $sinks [llength $removed]]
}

# Cluster levels over the sinks of a net: registers and latches are
# clustered within reach, and each level above clusters the one below
# until the net's driver can take the top. Unit clock gates join
# branch_gate_lift levels above the registers, because the gate and its
# own tree follow them. A cluster is a list of points {x y item}, where the
# item is a sink pin or the index of a cluster of the level below.
proc plan_levels {sinks levels {reach ""}} {
    set registers {}
    set gates {}
    foreach iterm $sinks {
        set point [list {*}[sink_center $iterm] $iterm]
        if {[is_clock_gate [$iterm getInst]]} {
            lappend gates $point
        } else {
            lappend registers $point
        }
    }
    if {![llength $registers]} {
        set registers $gates
        set gates {}
    }
    if {$reach eq ""} {
        set reach $::branch_reach
    }
    set plan   {}
    set points $registers
    while {1} {
        set clusters [cluster_points $points $reach]
        lappend plan $clusters
        set points {}
        foreach cluster $clusters {
            lappend points [list {*}[cluster_center $cluster] [llength $points]]
        }
        if {[llength $plan] == $::branch_gate_lift} {
            lappend points {*}$gates
        }
        if {[llength $points] <= $::branch_fanout && [llength $plan] >= $levels
            && ([llength $plan] >= $::branch_gate_lift || ![llength $gates])} {
            return [list $plan $points]
        }
        set reach 1e9
    }
}

# One buffer for each cluster, from the registers up. The top level is
# left on the net.
proc build_levels {plan name {cell ""}} {
    if {$cell eq ""} {
        set cell $::branch_cell
    }
    set below {}
    set level 1
    foreach clusters $plan {
        set built {}
        foreach cluster $clusters {
            set pins {}
            foreach point $cluster {
                set item [lindex $point 2]
                if {[string is integer -strict $item]} {
                    set item [lindex $below $item]
                }
                lappend pins [timer_pin [$item getInst] [[$item getMTerm] getName]]
            }
            insert_buffer -buffer_cell $cell -load_pins $pins -location [cluster_center $cluster] \
                -buffer_name ${name}_${level}_[llength $built]
            lappend built [[[[$item getNet] getFirstOutput] getInst] findITerm A]
        }
        set below $built
        incr level
    }
}

# Clock nets whose driver takes more loads than the kit's fanout limit get
# cluster levels below the driver, as the multiplexer branches do. On the
# tree database of the rebuilt branches the tree builder left one root
# buffer driving all 16 or 32 registers of five small gated sampler nets.
# Nets driven by a port or by nothing are left alone. Returns the number
# of nets split.
proc split_wide_clock_nets {name} {
    set split 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set sinks [loads_of $net]
        if {[llength $sinks] <= $::branch_fanout} {
            continue
        }
        lassign [plan_levels $sinks 1] plan top
        build_levels $plan ${name}_$split
        puts [format "clock_balance: %s, %d loads, split in %d levels, %d loads left on the driver" \
            [plain_name [$net getName]] [llength $sinks] [llength $plan] [llength [loads_of $net]]]
        incr split
    }
    return $split
}

# Clock nets over the fanout limit, for the stage's closing count
proc wide_clock_nets {} {
    set wide {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && [$net getFirstOutput] ne "NULL"
            && [llength [loads_of $net]] > $::branch_fanout} {
            lappend wide [plain_name [$net getName]]
        }
    }
    return $wide
}

# Registers and memories that hang on a clock net which also drives tree
# buffers, further than trunk_reach from its driver (Manhattan). The tree
# builder left a sampler lane's register 352 um from a buf_16 of its band
# branch, and the wire's slew (555 ps at typical) delayed the leaves on
# the same net to 3.68 ns. Leaves are clustered within 60 um, so 150 um
# finds only such strays. Returns {sink net} pairs.
set ::trunk_reach 150.0

proc sinks_on_trunks {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![tree_buffer [$driver getInst]]} {
            continue
        }
        set loads [loads_of $net]
        if {![llength [lmap iterm $loads {expr {[tree_buffer [$iterm getInst]] ? 1 : [continue]}}]]} {
            continue
        }
        lassign [inst_center [$driver getInst]] x y
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux2)} [[$inst getMaster] getName]]} {
                continue
            }
            lassign [sink_center $iterm] sink_x sink_y
            if {abs($sink_x - $x) + abs($sink_y - $y) > $::trunk_reach} {
                lappend found [list $iterm $net]
            }
        }
    }
    return $found
}

# Each such sink moves to the leaf net below its net whose driver is
# nearest, when that driver is nearer than the net's own. A leaf that goes
# over the fanout limit is split afterwards. Returns the number moved.
proc sinks_to_leaves {} {
    set moved 0
    foreach entry [sinks_on_trunks] {
        lassign $entry iterm net
        lassign [sink_center $iterm] x y
        lassign [inst_center [[$net getFirstOutput] getInst]] driver_x driver_y
        set best ""
        set best_distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        foreach buffer [tree_buffers $net] {
            set leaf [[output_iterm $buffer] getNet]
            if {![llength [lmap load [loads_of $leaf] {expr {[tree_buffer [$load getInst]] ? [continue] : 1}}]]} {
                continue
            }
            lassign [inst_center $buffer] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
    }

    # The estimator must see the new connections before insert_buffer.
    if {$moved} {
        estimate_parasitics -placement
    }
    return $moved
}

proc place_beside {inst x y} {
    $inst setPlacementStatus PLACED
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}

# Every multiplexer branch gets as many levels as the deepest, so that
# the copies of one multiplexer start level, and a driver beside the
# multiplexer takes the top level. The unit gates below keep the trees
# that the tree builder gave them, a buffer at the gate and one level
# below it, since a gate cell has drive 1.
proc build_branches {muxes} {
    set removed 0
    set branch_sinks {}
    foreach mux $muxes {
        lassign [flatten_below [[$mux findITerm X] getNet]] sinks count
        incr removed $count
        lappend branch_sinks $sinks
    }
    estimate_parasitics -placement
    puts "clock_balance: $removed tree cells removed below [llength $muxes] multiplexers"

    set levels 1
    foreach sinks $branch_sinks {
        set levels [expr {max($levels, [llength [lindex [plan_levels $sinks 1] 0]])}]
    }
    set index 0
    foreach mux $muxes sinks $branch_sinks {
        lassign [plan_levels $sinks $levels] plan top
        build_levels $plan clock_branch_$index
        lassign [cluster_center $top] x y
        insert_buffer -buffer_cell $::branch_cell -net [timer_net [[$mux findITerm X] getNet]] \
            -location [list $x $y] -buffer_name clock_branch_driver_$index
        place_beside $mux $x [expr {$y - 2 * 3.78}]

        # A functional inverter that feeds this multiplexer alone stands beside it.
        set source [[[$mux findITerm A0] getNet] getFirstOutput]
        if {$source ne "NULL" && [string match sg13g2_inv_* [[[$source getInst] getMaster] getName]]
            && [llength [loads_of [$source getNet]]] == 1} {
            set inverter [$source getInst]
            $inverter swapMaster [[ord::get_db] findMaster $::branch_inverter]
            place_beside $inverter $x [expr {$y - 4 * 3.78}]
        }
        puts [format "clock_balance: branch %d %s at (%.1f, %.1f) um, %d sinks, %d levels" \
            $index [plain_name [$mux getName]] $x $y [llength $sinks] $levels]
        incr index
    }
}

# ----------------------------------------------------------------------------
# Branch inputs
# ----------------------------------------------------------------------------

# Every balanced multiplexer input gets a driver of its own, so that a
# long wire to the multiplexer loads neither the tree point it is taken
# from nor that point's other registers.
proc input_driver {input} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clock_branch_input* [[$driver getInst] getName]]} {
        return [$driver getInst]
    }
    insert_buffer -buffer_cell $::branch_cell -load_pins [timer_pin [$input getInst] [[$input getMTerm] getName]] \
        -location [inst_center [$input getInst]] -buffer_name clock_branch_input
    return [[[$input getNet] getFirstOutput] getInst]
}

proc tree_point {buffer} {
    return [expr {![string match clock_branch_input* [$buffer getName]]}]
}

# Moves the input's driver to the candidate cell whose arrival, with the
# driver and its wire to the multiplexer, comes nearest the arrival wanted
# at the input, if that beats the present error by the margin.
# Candidates with eight loads are passed over, since the kit's fanout
# limit binds clock nets too. Returns the move, so that it can be undone.
proc move_input {input candidates wanted error model} {
    lassign $model fixed per_um
    set driver [input_driver $input]
    lassign [inst_center [$input getInst]] mux_x mux_y
    set best ""
    set best_error [expr {abs($error) - $::branch_margin}]
    foreach cell $candidates {
        set net [[output_iterm $cell] getNet]
        if {![tree_point $cell] || $net eq [[$driver findITerm A] getNet] || [llength [loads_of $net]] >= $::branch_fanout} {
            continue
        }
        lassign [inst_center $cell] x y
        set estimate [expr {[pin_arrival [output_iterm $cell]] + $fixed + $per_um * (abs($x - $mux_x) + abs($y - $mux_y))}]
        if {abs($estimate - $wanted) < $best_error} {
            set best $cell
            set best_error [expr {abs($estimate - $wanted)}]
        }
    }
    if {$best eq ""} {
        return ""
    }
    set move [list $driver [[$driver findITerm A] getNet] [$driver getLocation]]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect [[output_iterm $best] getNet]
    lassign [inst_center $best] x y
    place_beside $driver $x [expr {$y + 2 * 3.78}]
    puts "clock_balance: [plain_name [[$input getInst] getName]]/[[$input getMTerm] getName] taken from [plain_name [$best getName]]"
    return $move
}

proc undo_move {move} {
    lassign $move driver net location
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
    $driver setLocation {*}$location
}

# Delay from an input driver's input to the multiplexer, fitted as a fixed
# part and a part per micron of wire over every driver
proc fit_inputs {inputs} {
    set samples {}
    foreach input $inputs {
        set driver [input_driver $input]
        lassign [inst_center $driver] x y
        lassign [inst_center [$input getInst]] mux_x mux_y
        lappend samples [list [expr {abs($x - $mux_x) + abs($y - $mux_y)}] \
            [expr {[pin_arrival $input] - [pin_arrival [$driver findITerm A]]}]]
    }
    set count [llength $samples]
    set sum_d 0.0
    set sum_t 0.0
    foreach sample $samples {
        lassign $sample distance delay
        set sum_d [expr {$sum_d + $distance}]
        set sum_t [expr {$sum_t + $delay}]
    }
    set mean_d [expr {$sum_d / $count}]
    set mean_t [expr {$sum_t / $count}]
    set spread 0.0
    set product 0.0
    foreach sample $samples {
        lassign $sample distance delay
        set spread  [expr {$spread + ($distance - $mean_d) ** 2}]
        set product [expr {$product + ($distance - $mean_d) * ($delay - $mean_t)}]
    }
    set per_um 0.0003
    if {$spread > 1e4} {
        set per_um [expr {max(0.0, $product / $spread)}]
    }
    return [list [expr {$mean_t - $per_um * $mean_d}] $per_um]
}

# Cells left driving nothing after a move are removed, up to the pad.
proc remove_unloaded {driver} {
    while {$driver ne "NULL" && ![llength [loads_of [$driver getNet]]]} {
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return
        }
        set upstream [[$inst findITerm A] getNet]
        set net [$driver getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set driver [$upstream getFirstOutput]
    }
}

# Middle of the arrivals at the registers below a multiplexer, halfway
# between the earliest and the latest, and the latency to it from the
# functional input. In functional mode that input passes the same cell
# and branch as the test input does in test modes.
proc branch_arrival {mux} {
    set arrivals {}
    foreach pin [clock_sinks [[$mux findITerm X] getNet]] {
        regexp {^(.*)/([^/]+)$} $pin -> inst term
        lappend arrivals [get_property [get_pins [string map {\[ \\[ \] \\]} $inst]/$term] arrival_max_rise]
    }
    set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
    return [list $middle [expr {$middle - [pin_arrival [$mux findITerm A0]]}]]
}

# Each round moves the test input of every multiplexer whose branch is
# off the groups' mean by more than the tolerance, and the functional
# input of every copy whose branch is off the largest copy, which in
# functional mode carries the same clock. A move that leaves its branch
# further off than before is taken back.
proc tap_branches {muxes clock {rounds 4}} {
    set members [group_members]
    set copies  {}
    set inputs  {}
    dict for {group list} $muxes {
        foreach mux $list {
            lappend inputs [$mux findITerm A1]
            set source [functional_source $mux]
            if {$source ne ""} {
                dict lappend copies $source $mux
            }
        }
    }
    set sources {}
    dict for {source list} $copies {
        foreach mux $list {
            if {$mux ne [largest_copy $list]} {
                lappend inputs [$mux findITerm A0]
                lappend sources [[[$mux findITerm A0] getNet] getFirstOutput]
            }
        }
    }
    foreach input $inputs {
        input_driver $input
    }

    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set stats [group_stats $members $clock]
        set offsets [branch_offsets $muxes $copies $stats]
        report_offsets $offsets "round $round"
        set model [fit_inputs $inputs]

        set moves {}
        dict for {input entry} $offsets {
            lassign $entry error candidates wanted
            if {abs($error) <= $::branch_tolerance} {
                continue
            }
            set move [move_input $input $candidates $wanted $error $model]
            if {$move ne ""} {
                lappend moves $input $error $move
            }
        }
        if {![llength $moves]} {
            break
        }

        estimate_parasitics -placement
        set after [branch_offsets $muxes $copies [group_stats $members $clock]]
        foreach {input error move} $moves {
            if {abs([lindex [dict get $after $input] 0]) > abs($error)} {
                undo_move $move
                puts "clock_balance: [plain_name [[$input getInst] getName]]/[[$input getMTerm] getName] move taken back"
            }
        }
    }
    foreach driver $sources {
        remove_unloaded $driver
    }
    estimate_parasitics -placement
    report_offsets [branch_offsets $muxes $copies [group_stats $members $clock]] final
}

proc report_offsets {offsets label} {
    dict for {input entry} $offsets {
        lassign $entry error candidates wanted target
        puts [format "clock_balance: %-6s %-52s %+.3f ns from %.3f ns" $label \
            "[plain_name [[$input getInst] getName]]/[[$input getMTerm] getName]" $error $target]
    }
}

proc largest_copy {muxes} {
    set main [lindex $muxes 0]
    foreach mux $muxes {
        if {[llength [clock_sinks [[$mux findITerm X] getNet]]] > [llength [clock_sinks [[$main findITerm X] getNet]]]} {
            set main $mux
        }
    }
    return $main
}

# Every balanced input with its error, candidates, the arrival wanted at
# it and the branch's target: {input {error candidates wanted target}}
proc branch_offsets {muxes copies stats} {
    set offsets {}
    set sum 0.0
    set count 0
    dict for {group entry} $stats {
        set sum [expr {$sum + [lindex $entry 0] * [lindex $entry 3]}]
        incr count [lindex $entry 3]
    }
    set target [expr {$sum / $count}]
    dict for {group list} $muxes {
        foreach mux $list {
            lassign [branch_arrival $mux] middle latency
            set input [$mux findITerm A1]
            set arrival [expr {[pin_arrival $input] + $latency}]
            dict set offsets $input [list [expr {$arrival - $target}] [group_buffers $group] \
                [expr {$target - $latency}] $target]
        }
    }
    dict for {source list} $copies {
        set main [largest_copy $list]
        set target [lindex [branch_arrival $main] 0]
        foreach mux $list {
            if {$mux ne $main} {
                lassign [branch_arrival $mux] middle latency
                dict set offsets [$mux findITerm A0] [list [expr {$middle - $target}] \
                    [tree_buffers [[$main findITerm X] getNet]] [expr {$target - $latency}] $target]
            }
        }
    }
    return $offsets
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
