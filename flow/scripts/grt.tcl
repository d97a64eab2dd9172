# ============================================================================
# grt.tcl   Global route and repair on its wires
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

# The slow corner alone: with both loaded, the forwarded result clock's
# latency mixes them, and setup repair chased res_data at -4.1 ns where
# the slow corner alone reads +0.1 ns.
load_stage $results/4_cts.odb slow
set ::clock_tree_built 1
read_sdc $root/flow/constraints/cardston_func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_route_layers

# The tree's non-default rules double the clock wires' spacing. When the
# router gives up on them it starts its iterations again, so they are taken
# off before routing.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# CUGR in place of FastRoute. FastRoute's model gives the turned memories
# zero horizontal capacity in a band near their pin edge, so it took about
# 520 nets round the memory columns, clock nets among them, by up to 1 mm.
# On the same tree database CUGR left 194 such nets and read -0.861 ns
# before repair, against -1.921 ns.
global_route -use_cugr -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Repair on the global route
# ----------------------------------------------------------------------------

# Repair before routing ran on placement estimates, and the first sign-off
# found 519 pins over their slew limit and 185 over their capacitance
# limit on the routed database. The global route's wires are much nearer
# the final ones, so slew and capacitance are repaired on them (162 and 79
# pins in a trial run). Extracted, the run of 8ca4931 still broke the
# limits on long decoder and placement-buffer nets with 10% margins, so
# the margins are 30%. The incremental global route after the repair had
# not ended after 25 minutes, against 5 for the whole design, so the design
# is routed again.
unset_case_analysis [list [get_ports test_mode] [pad_core_pin test_mode]]
unset_case_analysis [get_pins -hierarchical */A_BIST_EN]
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 30

# Setup is repaired on the route's wires as well. The first result port's
# forwarded clock read 5 ns worse here than extracted, so this repair was
# left out until the result clock was made beside the east pads. Nets that
# the first route took round a macro column, such as a Chien-Forney sum
# 250 um across GRID0 that read 0.45 pF, need it most.
read_sdc $root/flow/constraints/cardston_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -max_passes 4 -skip_buffering
repair_timing -setup -setup_margin 0.05 -max_passes 2

# Diodes beside the memory inputs and the gates on memory outputs, after
# the repairs that may buffer those nets, so that the route joins each
# one by the wire beside its gate (block_diodes.tcl).
source $root/flow/scripts/block_diodes.tcl
place_block_diodes grt_diode
global_connect
detailed_placement
check_placement -verbose
report_block_diodes $reports/5_1_grt_diodes.txt

# CUGR keeps the first route's usage, and a second route in the same
# session overflowed 12,691 times, so the repaired design is routed again
# in a session of its own (grt_route.tcl).
write_db $results/5_1_grt_repair.odb
