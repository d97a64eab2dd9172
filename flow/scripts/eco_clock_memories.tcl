# ============================================================================
# eco_clock_memories.tcl   A buffer level ahead of early memory clock pins
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/scripts/eco_procs.tcl
source $::env(FLOW_ROOT)/flow/scripts/clock_latency.tcl

set stage $::env(FLOW_OUTPUT)
load_routed $::env(FLOW_INPUT)

# The clock check judges nominal delays, so the SDC's OCV derates are
# removed here too.
unset_timing_derate

# Each memory's clock comes through its own clock gate and two buffer
# levels, which is shorter than the registers' branches. On the routed
# and extracted database of 85c6aa2 the clock check read clk from
# 2.555 ns at the COL memory to 3.242 ns at a sampler lane register
# (0.687 ns of skew against 0.6), and six memories stood below 2.642 ns,
# ahead of every register (the earliest at 2.727 ns). Each memory clock
# pin below the window of the latest sink gets one more buffer level
# beside it, so that it joins the registers' window. Its read paths then
# start later; on that database the memories' worst read setup was
# 0.45 ns, and the buffers add about 0.1 ns.
set skew_limit 0.6
set guard      0.05
set standoff   26.0
set cells      {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}

proc memory_clock_pins {latencies} {
    set pins {}
    dict for {name latency} $latencies {
        set pin [get_pins $name]
        set term [sta::sta_to_db_pin $pin]
        if {[[[$term getInst] getMaster] isBlock] && [[$term getMTerm] getName] eq "A_CLK"} {
            lappend pins $name
        }
    }
    return $pins
}

proc latest {latencies} {
    return [tcl::mathfunc::max {*}[dict values $latencies]]
}

set latencies [clk_latencies]
set high [latest $latencies]
set floor [expr {$high - $skew_limit + $guard}]
set ceiling [expr {$high - $guard}]
puts [format "eco: clk latest sink %.3f ns, memory clock pins are held from %.3f to %.3f ns" $high $floor $ceiling]

set signatures [net_signatures]
set masters [cell_masters]
set inserted 0
set short {}

foreach name [memory_clock_pins $latencies] {
    set before [dict get $latencies $name]
    if {$before >= $floor} {
        puts [format "eco: %s at %.3f ns, left as it is" $name $before]
        continue
    }
    set term [sta::sta_to_db_pin [get_pins $name]]
    set inst [$term getInst]

    # The new buffer drives every pin of this memory on the net, A_BIST_CLK
    # too, which shares the net with A_CLK.
    set loads [cell_loads_on_net $term]

    # 26 um out from the memory edge nearest the pin, outside its placement
    # blockage, as the memory input buffers of the placement stage stand.
    set box [$term getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [beside_memory $inst $x $y $standoff] x y
    insert_buffer -buffer_cell [lindex $cells 0] -load_pins $loads -location [list $x $y] \
        -buffer_name eco_memory_clock_$inserted -net_name eco_memory_clock_net_$inserted
    incr inserted
    set buffer [[[$term getNet] getFirstOutput] getInst]
    if {![string match eco_memory_clock_* [$buffer getName]]} {
        error "eco: the new buffer does not drive $name"
    }

    # The strongest buffer that brings the pin into the window is kept. A
    # weaker one adds more delay. The trials swap the buffer's master in
    # place, so that no net changes between them.
    # Where no size reaches the window, the one that comes nearest it is
    # kept.
    set kept ""
    set nearest ""
    set gap 1e9
    foreach cell $cells {
        if {[[$buffer getMaster] getName] ne $cell} {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
        }
        set after [dict get [clk_latencies [get_pins $name]] $name]
        puts [format "eco: %s %.3f ns with %s (%s), %.3f before" $name $after $cell [$buffer getName] $before]
        if {$after >= $floor && $after <= $ceiling} {
            set kept $cell
            break
        }
        set distance [expr {$after < $floor ? $floor - $after : $after - $ceiling}]
        if {$distance < $gap} {
            set gap $distance
            set nearest $cell
        }
    }
    if {$kept eq ""} {
        $buffer swapMaster [[ord::get_db] findMaster $nearest]
        lappend short [format "%s (%s, %.3f ns short)" $name $nearest $gap]
    }
}

set latencies [clk_latencies]
set memories [memory_clock_pins $latencies]
set low [tcl::mathfunc::min {*}[lmap pin $memories {dict get $latencies $pin}]]
puts [format "eco: %d buffers beside memory clock pins, earliest memory %.3f ns, latest sink %.3f ns" \
    $inserted $low [latest $latencies]]
if {[llength $short]} {
    puts "eco: outside the window with each buffer size: [join $short {, }]"
}

legalize_changed $masters
puts "eco: [release_changed $signatures] nets to route again"

write_db $results/$stage.odb
