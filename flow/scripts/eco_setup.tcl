# ============================================================================
# eco_setup.tcl   Setup repair on the wires of the last ECO route
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/scripts/eco_procs.tcl
source $::env(FLOW_ROOT)/flow/scripts/clock_latency.tcl

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc worst_slack_of {paths} {
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

# One buffer level between a clock pin and its net: the largest delay of
# the sizes given that keeps the pin's arrival at or below the ceiling.
# Returns the size kept, or an empty string once the buffer is taken out
# again because every size passes the ceiling.
proc skew_level {clock_pin buffer_name cells ceiling} {
    set name [get_full_name $clock_pin]
    set term [sta::sta_to_db_pin $clock_pin]
    set box [[$term getInst] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $clock_pin] -location $location \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    set buffer [[[$term getNet] getFirstOutput] getInst]
    if {![string match $buffer_name* [$buffer getName]]} {
        error "eco: the new buffer does not drive $name"
    }
    foreach size $cells {
        if {[[$buffer getMaster] getName] ne $size} {
            $buffer swapMaster [[ord::get_db] findMaster $size]
        }
        if {[dict get [clock_sink_latencies clk [list $clock_pin]] $name] <= $ceiling} {
            return $size
        }
    }
    set buffer_name [$buffer getName]
    remove_buffers $buffer_name
    puts "eco: $name: every size passes the ceiling, $buffer_name taken out"
    return ""
}

# A new buffer of the repair that is the only load of another new buffer
# within 20 um is taken out again. The useful-skew levels are kept.
proc chained_buffers {masters} {
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] || [string match eco_skew_* $name]
                || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        if {[dict exists $masters [$driver getName]] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lassign [$driver getLocation] dx dy
        if {abs($x - $dx) + abs($y - $dy) < 20 * [$block getDbUnitsPerMicron]} {
            lappend chained $name
        }
    }
    return $chained
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set stage $::env(FLOW_OUTPUT)
load_routed $::env(FLOW_INPUT)

set signatures [net_signatures]
set masters [cell_masters]

# The first repair (eco_repair.tcl) sizes and swaps pins only. On the flow
# of 85c6aa2 that left the reader's module_mask path at -0.223 ns on these
# wires: about 25 levels of drive-1 cells with no larger size (nand4,
# a221oi), four fanout-one placement buffers, and a nand4_1 that drives
# 22 fF of wire at a 0.44 ns slew. Buffer removal and buffering are
# offered here too. The nets that they change are estimated, not extracted,
# and the route step after this one routes them.
#
set kept [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*"]
foreach cell [get_cells -quiet hold*] {
    lappend kept $cell
}
set_dont_touch $kept
puts "eco: [llength $kept] hold and delay cells kept"

# On the database of 5_3_21_eco_antenna in the flow of 85c6aa2,
# repair_timing stopped on signal 11 in the global router, in
# addDirtyNet at its first pin swap and in getPinGridPositions at its
# first buffering, when nothing in the session had asked the router
# for its routes before. Once grt::have_routes had been asked (whether
# the design has global routes, which the database's guides give), it
# ran to the end and wrote the same database in three runs, with the
# guides cleared after the question or kept. The cause in the router was
# not traced.
puts "eco: global routes in the database: [grt::have_routes]"

# Useful skew. On the extracted wires of 5_3_21 in the flow of 98657d7,
# module_mask was launched from anchor_row at 3.06 ns and captured at
# 2.73 ns (late and early clock), and its path through about 30 cells
# stayed below zero after every repair. The registers at the end of such
# paths had 5 ns and more of setup slack on the paths that they launch and
# 2 ns and more of hold slack on the paths that they capture. Each clk
# register whose setup slack is below skew_margin, with at least
# skew_launch of setup slack on its own paths and skew_hold of hold slack
# on its inputs at this corner, gets up to skew_levels buffer levels
# between its clock pin and the leaf net, one at a time until its slack
# reaches skew_margin or its own paths' slack falls under skew_launch. Each
# level takes the size that delays it most while the pin stays skew_guard
# below the latest clk sink, so that the clock check's skew stays as it
# is; where none stays below, the level is taken out again. The hold steps
# after this one repair hold in every mode on the new clock.
set skew_margin 0.1
set skew_launch 1.0
set skew_hold   1.0
set skew_guard  0.1
set skew_cells  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set skew_levels 3

# Late clk arrivals by the clock check's measure (clock_latency.tcl); the
# SDC's derates stay in here, as in the timing that is repaired.
set sinks [all_registers -edge_triggered -clock clk -clock_pins]
set arrivals [clock_sink_latencies clk $sinks]
set clock_pins {}
foreach pin $sinks {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set skew_ceiling [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $skew_guard}]
puts [format "eco: useful skew up to %.3f ns of clk arrival" $skew_ceiling]

# The paths are read into a list first, since a new buffer invalidates
# them.
set candidates {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $skew_margin] {
    set endpoint [get_property $path endpoint]
    set cell [get_full_name [get_cells -of_objects $endpoint]]
    if {[dict exists $clock_pins $cell]} {
        lappend candidates [list $cell [get_full_name $endpoint] [get_property $path slack]]
    }
}

set skewed 0
foreach candidate $candidates {
    lassign $candidate cell_name endpoint slack
    set cell [get_cells $cell_name]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set clock_pin [dict get $clock_pins $cell_name]
    set name [get_full_name $clock_pin]
    if {![dict exists $arrivals $name]} {
        continue
    }
    set before [dict get $arrivals $name]
    set launch [worst_slack_of [find_timing_paths -from $cell -path_delay max]]
    set hold [worst_slack_of [find_timing_paths -to $inputs -path_delay min]]
    if {$launch < $skew_launch || $hold < $skew_hold || $before >= $skew_ceiling} {
        puts [format "eco: %s slack %.3f, launch %.3f, hold %.3f, clock %.3f ns: not skewed" \
            $name $slack $launch $hold $before]
        continue
    }
    set levels 0
    while {$levels < $skew_levels} {
        set size [skew_level $clock_pin eco_skew_${skewed} $skew_cells $skew_ceiling]
        if {$size eq ""} {
            break
        }
        incr skewed
        incr levels
        set after [dict get [clock_sink_latencies clk [list $clock_pin]] $name]
        set slack_after [worst_slack_of [find_timing_paths -to [get_pins $endpoint] -path_delay max]]
        set launch_after [worst_slack_of [find_timing_paths -from $cell -path_delay max]]
        puts [format "eco: %s level %d %s: clock %.3f -> %.3f ns, slack %.3f -> %.3f, launch %.3f" \
            $name $levels $size $before $after $slack $slack_after $launch_after]
        if {$slack_after >= $skew_margin || $launch_after < $skew_launch} {
            break
        }
    }
}
sta::arrivals_invalid
puts "eco: $skewed useful-skew buffers"
report_worst_slack -max -digits 3
report_tns -digits 3

# repair_timing's command sets the parasitics source to detailed_routing
# on a routed block. The resizer then builds its buffer trees from the
# stored global routes, and on the flow of 98657d7 it stopped with
# RSZ-0074 on a net of the module_mask cone whose stored route reached 2
# of its 3 pins. It stopped the same way (a net of the same cone) with the
# guides of a new global route of every net read in, and with an
# incremental global route started before the repair. The resizer's
# repair_setup is therefore called here with the source that load_routed
# set, placement: the changed nets and the buffer trees are estimated on
# Steiner trees, and every other net keeps its extracted wires. The
# arguments are repair_timing's, in its order: margin, TNS end fraction,
# passes, iterations, repairs per pass, footprint match, verbose, move
# sequence, phases and eight skip flags.
#
# The margin of 0.3 ns and 200 passes: on the database of 5_3_21 of that
# flow, the margin of 0.1 ns and 20 passes ended at -0.039 ns on
# module_mask, and these at +0.078 ns, with 96 cells sized up, 46 buffers
# and 35 pin swaps (before the useful skew and the chain removal).
array set repair_keys {-setup_margin 0.3}
rsz::set_max_utilization [rsz::parse_max_util repair_keys]
set setup_margin [rsz::parse_time_margin_arg -setup_margin repair_keys]
est::check_parasitics
rsz::repair_setup $setup_margin 1.0 200 -1 1 0 0 "unbuffer,sizeup,swap,buffer,clone" "" \
    0 0 0 0 0 0 0 0
unset_dont_touch $kept

# The buffer move strung up to twelve buf_1 side by side on one branch of
# the module_mask cone on 5_3_21 of 98657d7, 1.1 ns of delay in the path
# that then bound, which the route made 0.24 ns worse than its estimate.
# A chain adds delay and no drive, so each buffer after its first is taken
# out.
set chained [chained_buffers $masters]
puts "eco: [llength $chained] chained new buffers taken out: $chained"
if {[llength $chained] > 0} {
    remove_buffers {*}$chained
}

sta::arrivals_invalid
report_worst_slack -max -digits 3
report_tns -digits 3

legalize_changed $masters
puts "eco: [release_changed $signatures] nets to route again"

write_db $results/$stage.odb
