# ============================================================================
# eco_setup.tcl   Setup repair on the wires of the last ECO route
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/scripts/eco_procs.tcl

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
# Hold cells and delay cells are kept, so that buffer removal cannot take
# away hold delay that the hold steps placed.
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

repair_timing -setup -setup_margin 0.1 -max_passes 20 -sequence "unbuffer,sizeup,swap,buffer"
unset_dont_touch $kept

sta::arrivals_invalid
report_worst_slack -max -digits 3
report_tns -digits 3

legalize_changed $masters
puts "eco: [release_changed $signatures] nets to route again"

write_db $results/$stage.odb
