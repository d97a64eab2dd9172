# ============================================================================
# macro_buffers.tcl   One input buffer per memory on shared nets
# ============================================================================

# Sourced by place.tcl after electrical repair. A net that reaches the
# input pins of two memories runs from one pin edge to the other, and the
# router left such a net (LB0 and LB1's address bit 5) with an antenna
# ratio of 457 at 8ca4931. Each memory gets its own buffer beside its pins,
# so no net joins two macros.

set block       [ord::get_db_block]
set buffer_cell sg13g2_buf_4
set standoff    26.0

proc timer_name {name} {
    return [string map {"\\" "" "\[" "\\\[" "\]" "\\\]"} $name]
}

set shared {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set by_macro {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
            dict lappend by_macro [$inst getName] $iterm
        }
    }
    if {[dict size $by_macro] > 1} {
        lappend shared [list $net $by_macro]
    }
}

set inserted 0
foreach entry $shared {
    lassign $entry net by_macro
    dict for {macro iterms} $by_macro {
        # Beside the pin edge, outside the 20 um keep-out
        set xs 0
        set ys 0
        foreach iterm $iterms {
            set box [$iterm getBBox]
            incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
            incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set x [ord::dbu_to_microns [expr {$xs / [llength $iterms]}]]
        set y [ord::dbu_to_microns [expr {$ys / [llength $iterms]}]]
        set macro_box [[$block findInst $macro] getBBox]
        set left  [ord::dbu_to_microns [$macro_box xMin]]
        set right [ord::dbu_to_microns [$macro_box xMax]]
        set low   [ord::dbu_to_microns [$macro_box yMin]]
        set high  [ord::dbu_to_microns [$macro_box yMax]]
        set distances [list [expr {$x - $left}] [expr {$right - $x}] [expr {$y - $low}] [expr {$high - $y}]]
        switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
            0 { set x [expr {$left - $standoff}] }
            1 { set x [expr {$right + $standoff}] }
            2 { set y [expr {$low - $standoff}] }
            3 { set y [expr {$high + $standoff}] }
        }
        set pins [lmap iterm $iterms {
            get_pins "[timer_name $macro]/[[$iterm getMTerm] getName]"
        }]
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
            -buffer_name macro_input_$inserted
        incr inserted
    }
}
puts "macro_buffers: [llength $shared] nets shared by memories, $inserted buffers beside their pins"
