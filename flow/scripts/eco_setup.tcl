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
# and 35 pin swaps.
array set repair_keys {-setup_margin 0.3}
rsz::set_max_utilization [rsz::parse_max_util repair_keys]
set setup_margin [rsz::parse_time_margin_arg -setup_margin repair_keys]
est::check_parasitics
rsz::repair_setup $setup_margin 1.0 200 -1 1 0 0 "unbuffer,sizeup,swap,buffer,clone" "" \
    0 0 0 0 0 0 0 0
unset_dont_touch $kept

sta::arrivals_invalid
report_worst_slack -max -digits 3
report_tns -digits 3

legalize_changed $masters
puts "eco: [release_changed $signatures] nets to route again"

write_db $results/$stage.odb
