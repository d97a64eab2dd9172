# ============================================================================
# eco_clock_window.tcl   Core and result clock sinks brought into the clock check's window
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/scripts/eco_procs.tcl
source $::env(FLOW_ROOT)/flow/scripts/clock_latency.tcl

# The step follows the memory clock step, whose new nets have no wires
# yet. The database is that step's and the parasitics are the last
# route's (FLOW_SPEF). Nets that either step changes keep those
# parasitics for the pins that they had, or none where they are new,
# until they are routed again.
set stage $::env(FLOW_OUTPUT)
load_stage $results/$::env(FLOW_INPUT).odb slow
read_constraints func
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers -clock Metal4-Metal5
read_corner_spefs $::env(FLOW_SPEF) slow
est::set_parasitics_src placement

# On the routed and extracted database of the make signoff of 98b96e1 the
# clock check read clk from 2.624 to 3.535 ns: 0.910 ns of skew against
# 0.6 ns, and an insertion delay above its 3.5 ns limit.
#
# * The 17 latest sinks (3.514 to 3.535 ns) hang on buffers of the tree
#   stage's late fanout split: a leaf buffer that drove nine sampler
#   registers was given two buffers below it, one level more than its
#   neighbours. Every other sink was at or below 3.456 ns.
# * The four earliest (2.624 ns) are the registers of one small gated
#   band of the sampler's plan register, two levels below its gate, and
#   the next earliest stood at 2.825 ns.
#
# First, for each sink above the insertion ceiling, the buffer two levels
# above it is taken out where it drives leaf buffers alone, is driven by
# a buffer, and leaves its input net within the kit's fanout limit, so
# that those leaf buffers hang one level higher. Then each clock net's
# sinks below the window of the new latest sink get one to five buffer
# levels between them and their net, at their centre, of the strongest
# size that brings them into the window. Where the levels would leave a
# register's launch or a memory's read path below the setup margin, with
# the SDC's derates, they are taken out again. The hold steps after this
# one repair hold in every mode on the new clock.
#
# The result port's registers run on res_div, the clock of the result
# gate below group 3's gate, so the clk window above leaves them out. In
# shift mode that gate is open and they share shift group 3 with clk's
# group 3 sinks, through the same buffers, so their arrival there is the
# one that func mode reads. In the make signoff of b207124 the clock
# check read shift group 3 from 2.655 ns at the result port's
# res_data[3] register to 3.324 ns at a sampler register: 0.669 ns
# against 0.6 ns, with every clk sink at or above 2.770 ns. The res_div
# sinks below the window therefore take buffer levels too, by the same
# rule and setup guard, measured on res_div.
set insertion_limit 3.5
set skew_limit      0.6
set guard           0.02
set window_guard    0.05
set fanout_limit    8
set setup_margin    0.05
set cells           {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
# Five levels: in the flow of 4247387 one locator region's band
# gate drove a single register at 2.347 ns, 0.5 ns before every other
# sink, and three buf_4 levels left it 0.130 ns short (clk skew 0.680 ns
# before the route); on a copy of that step's input, five levels brought
# it to 2.961 ns and the earliest register to 2.832 ns.
set max_levels      5

# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

# The clock check judges nominal delays, so latencies are measured with
# the SDC's OCV derates removed, and setup with them, as sign-off times
# it. Reading the constraints again restores the derates.
proc nominal {} {
    unset_timing_derate
}

proc derated {} {
    read_constraints func
}

proc latest {latencies} {
    return [tcl::mathfunc::max {*}[dict values $latencies]]
}

proc earliest {latencies} {
    return [tcl::mathfunc::min {*}[dict values $latencies]]
}

# The clocks whose sinks the window holds: clk, and res_div, which runs
# on group 3 in shift mode
set window_clocks {clk res_div}

# The window clocks' latencies of the pins given, as a dict from pin name
# to ns; a pin that neither clock reaches is an error.
proc window_latencies {pins} {
    global window_clocks
    lassign [sink_latencies $pins] measured
    set result {}
    foreach clock $window_clocks {
        if {[dict exists $measured $clock]} {
            foreach entry [dict get $measured $clock] {
                dict set result [lindex $entry 0] [lindex $entry 1]
            }
        }
    }
    if {[dict size $result] != [llength $pins]} {
        error "eco: [expr {[llength $pins] - [dict size $result]}] of [llength $pins] pins reached by neither\
            [join $window_clocks { nor }]"
    }
    return $result
}

proc db_term {name} {
    return [sta::sta_to_db_pin [get_pins $name]]
}

# A tree buffer, not a memory's own input buffer (clock_balance.tcl)
proc is_buffer {inst} {
    return [tree_buffer $inst]
}

proc timer_name {inst} {
    return [string map {\[ \\[ \] \\]} [plain_name [$inst getName]]]
}

proc input_loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# A buffer is taken out with the database's own calls, as the tree
# stage's moves are: its loads move to its input net. After remove_buffers
# on a clock buffer, its loads' nets read NULL in a trial.
proc take_out {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads [input_loads $output]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return $loads
}

proc take_out_levels {names} {
    foreach name [lreverse $names] {
        take_out [[ord::get_db_block] findInst $name]
    }
}

# Worst setup slack of the paths that the registers launch, with derates
proc launch_slack {insts} {
    set cells [lmap inst $insts {get_cells [timer_name $inst]}]
    set paths [find_timing_paths -from $cells -path_delay max]
    if {![llength $paths]} {
        return 1e9
    }
    return [get_property [lindex $paths 0] slack]
}

nominal
set latencies [clk_latencies]
set start_low  [earliest $latencies]
set start_high [latest $latencies]
puts [format "eco: clk from %.3f to %.3f ns (%.3f ns of skew) over %d sinks" \
    $start_low $start_high [expr {$start_high - $start_low}] [dict size $latencies]]
set result_latencies [clock_sink_latencies res_div [all_registers -clock_pins]]
if {![dict size $result_latencies]} {
    error "eco: no sink of res_div"
}
set result_start_low  [earliest $result_latencies]
set result_start_high [latest $result_latencies]
puts [format "eco: res_div from %.3f to %.3f ns over %d sinks" \
    $result_start_low $result_start_high [dict size $result_latencies]]

# ----------------------------------------------------------------------------
# Late sinks: one level less
# ----------------------------------------------------------------------------

# For each sink above the ceiling, the buffer two levels up is taken out
# where every load of it is a leaf buffer (one that drives no buffer),
# where it is itself driven by a buffer, not by a gate, and where its
# input net stays within the fanout limit with the leaf buffers' inputs.
# Its leaf buffers then hang one level higher.
set ceiling [expr {$insertion_limit - $guard}]
set signatures [net_signatures]
set masters [cell_masters]
set collapsed {}
set left {}
set late {}
dict for {name latency} $latencies {
    if {$latency > $ceiling} {
        lappend late $name
    }
}
puts [format "eco: %d sinks above the insertion ceiling of %.3f ns" [llength $late] $ceiling]

proc leaf_buffer {inst} {
    if {![is_buffer $inst]} {
        return 0
    }
    foreach iterm [input_loads [[$inst findITerm X] getNet]] {
        if {[is_buffer [$iterm getInst]]} {
            return 0
        }
    }
    return 1
}

set moved {}
foreach name $late {
    set leaf [[[db_term $name] getNet] getFirstOutput]
    if {$leaf ne "NULL" && [dict exists $moved [[$leaf getInst] getName]]} {
        # Its leaf buffer has moved up already.
        continue
    }
    if {$leaf eq "NULL" || ![leaf_buffer [$leaf getInst]]} {
        lappend left $name
        continue
    }
    set driver [[[[$leaf getInst] findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
        lappend left $name
        continue
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    set loads [input_loads [[$inst findITerm X] getNet]]
    set above [$input getFirstOutput]
    set combined [expr {[llength [input_loads $input]] - 1 + [llength $loads]}]
    set leaves 1
    foreach iterm $loads {
        if {![leaf_buffer [$iterm getInst]]} {
            set leaves 0
        }
    }
    if {!$leaves || $above eq "NULL" || ![is_buffer [$above getInst]] || $combined > $fanout_limit} {
        lappend left $name
        continue
    }
    lappend collapsed [$inst getName]
    puts [format "eco: %s taken out on the path of %s (%.3f ns): %d leaf buffers move to %s, %d loads" \
        [$inst getName] $name [dict get $latencies $name] [llength $loads] [$input getName] $combined]
    foreach iterm [take_out $inst] {
        dict set moved [[$iterm getInst] getName] 1
    }
}

set latencies [clk_latencies]
set high [latest $latencies]
puts [format "eco: %d buffers taken out, clk latest sink %.3f ns (%.3f before)" \
    [llength $collapsed] $high $start_high]
if {[llength $left]} {
    puts "eco: [llength $left] sinks above the ceiling with no such buffer on their path: [lrange $left 0 9]"
}

# ----------------------------------------------------------------------------
# Early sinks: buffer levels
# ----------------------------------------------------------------------------

set floor [expr {$high - $skew_limit + $window_guard}]
set top   [expr {$high - $window_guard}]
puts [format "eco: sinks below %.3f ns take buffer levels, up to %.3f ns" $floor $top]

# Early sinks of clk and res_div by the clock net that drives them
set result_latencies [clock_sink_latencies res_div [all_registers -clock_pins]]
set early {}
foreach sink_latencies [list $latencies $result_latencies] {
    dict for {name latency} $sink_latencies {
        if {$latency < $floor} {
            set net [[db_term $name] getNet]
            dict lappend early [$net getName] $name
        }
    }
}

proc sink_loads {names} {
    set loads {}
    foreach name $names {
        lappend loads {*}[cell_loads_on_net [db_term $name]]
    }
    return [lsort -unique $loads]
}

proc loads_center {names} {
    set x 0.0
    set y 0.0
    foreach name $names {
        lassign [sink_center [db_term $name]] sx sy
        set x [expr {$x + $sx}]
        set y [expr {$y + $sy}]
    }
    return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

# A memory pin's centre lies on its edge, inside the memory's blockage;
# the level goes 26 um out from it, as the memory clock step places its
# buffers.
proc level_location {names} {
    lassign [loads_center $names] x y
    set inst [[db_term [lindex $names 0]] getInst]
    if {[[$inst getMaster] isBlock]} {
        return [beside_memory $inst $x $y 26.0]
    }
    return [list $x $y]
}

set inserted 0
set placed {}
set short {}
dict for {net_name names} $early {
    set before [window_latencies [lmap name $names {get_pins $name}]]
    set levels {}
    set reached 0
    for {set level 0} {$level < $max_levels && !$reached} {incr level} {
        # The resizer adds a number to the name given.
        set buffer_name eco_clock_window_${inserted}_
        insert_buffer -buffer_cell [lindex $cells 0] -load_pins [sink_loads $names] \
            -location [level_location $names] \
            -buffer_name $buffer_name -net_name eco_clock_window_net_${inserted}_
        incr inserted
        set buffer [[[db_term [lindex $names 0]] getNet] getFirstOutput]
        set buffer [$buffer getInst]
        if {![string match ${buffer_name}* [$buffer getName]]} {
            error "eco: the new buffer $buffer_name does not drive [lindex $names 0], [$buffer getName] does"
        }
        lappend levels [$buffer getName]
        foreach cell $cells {
            if {[[$buffer getMaster] getName] ne $cell} {
                $buffer swapMaster [[ord::get_db] findMaster $cell]
            }
            set after [window_latencies [lmap name $names {get_pins $name}]]
            if {[earliest $after] >= $floor} {
                set reached 1
                break
            }
        }
        # Where the weakest size comes short, the level keeps it and the
        # next level adds the rest.
    }
    set after [window_latencies [lmap name $names {get_pins $name}]]
    puts [format "eco: %s: %d sinks from %.3f-%.3f to %.3f-%.3f ns with %s" $net_name [llength $names] \
        [earliest $before] [latest $before] [earliest $after] [latest $after] \
        [join [lmap b $levels {format "%s %s" $b [[[[ord::get_db_block] findInst $b] getMaster] getName]}] ", "]]
    if {[latest $after] > $top} {
        puts [format "eco: %s above %.3f ns, its levels are taken out" $net_name $top]
        take_out_levels $levels
        continue
    }
    if {!$reached} {
        lappend short [format "%s (%.3f ns short)" $net_name [expr {$floor - [earliest $after]}]]
    }
    dict set placed $net_name [list $names $levels]
}

# The setup guard, with the derates
derated
set removed 0
dict for {net_name entry} $placed {
    lassign $entry names levels
    set insts [lsort -unique [lmap name $names {[db_term $name] getInst}]]
    set slack [launch_slack $insts]
    if {$slack < $setup_margin} {
        puts [format "eco: %s: launch setup %.3f ns below the margin, its levels are taken out" $net_name $slack]
        take_out_levels $levels
        dict unset placed $net_name
        incr removed
    }
}
report_worst_slack -max -digits 3

nominal
set latencies [clk_latencies]
set low [earliest $latencies]
set high [latest $latencies]
set kept 0
dict for {net_name entry} $placed {
    incr kept [llength [lindex $entry 1]]
}
puts [format "eco: %d buffer levels on %d clock nets (%d nets taken out by the setup guard);\
    clk from %.3f to %.3f ns (%.3f ns of skew), %.3f to %.3f before" \
    $kept [dict size $placed] $removed $low $high [expr {$high - $low}] $start_low $start_high]
set result_latencies [clock_sink_latencies res_div [all_registers -clock_pins]]
puts [format "eco: res_div from %.3f to %.3f ns, %.3f to %.3f before" \
    [earliest $result_latencies] [latest $result_latencies] $result_start_low $result_start_high]
if {[llength $short]} {
    puts "eco: below the window with $max_levels levels: [join $short {, }]"
}

legalize_changed $masters
puts "eco: [release_changed $signatures] nets to route again"

write_db $results/$stage.odb
