# ============================================================================
# eco_antenna_buffer.tcl   Buffers beside memory pins over an antenna ratio
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/scripts/eco_procs.tcl

set stage $::env(FLOW_OUTPUT)
load_stage $results/$::env(FLOW_INPUT).odb slow
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers -clock Metal4-Metal5

# A diode cannot stand inside a memory's 20 um placement blockage, so a
# long net into a memory pin can keep its Metal2 over the ratio after
# every antenna round (GRID0 A_DIN[34] at 446 in the flow of 85c6aa2). The
# pin then gets its own buffer 26 um out, as the memory input buffers of
# the placement stage do, and the long wire ends on the buffer's input.
check_antennas -report_file $reports/${stage}_antenna_before.txt

set pins {}
set pin ""
set stream [open $reports/${stage}_antenna_before.txt]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> inst term master]} {
        set pin [list $inst $term $master]
    } elseif {[regexp {^Net:} $line]} {
        set pin ""
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
        if {[[[ord::get_db] findMaster [lindex $pin 2]] isBlock] && $pin ni $pins} {
            lappend pins $pin
        }
    }
}
close $stream
puts "eco: [llength $pins] memory pins over their antenna ratio"

set signatures [net_signatures]
set masters [cell_masters]
set block [ord::get_db_block]
set standoff 26.0
set inserted 0
foreach entry $pins {
    lassign $entry inst_name term_name
    set inst [$block findInst [string map {"\\" ""} $inst_name]]
    set box [[$inst findITerm $term_name] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [beside_memory $inst $x $y $standoff] x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins "$inst_name/$term_name"] \
        -location [list $x $y] -buffer_name eco_antenna_$inserted
    incr inserted
}

if {$inserted} {
    legalize_changed $masters
    puts "eco: $inserted buffers beside memory pins, [release_changed $signatures] nets to route again"
}

write_db $results/$stage.odb
