# ============================================================================
# place.tcl   Global placement, repair and legalization
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

# The forwarded result clock is left out of placement. Declared on the
# res_clk port, it stopped the placer's timing-driven rebuffering in the
# timer's required times (RequiredCmp) on two placements of the result
# port, and with ideal clocks the result outputs miss by the divider's and
# pad's own delay, which the clock's propagated latency cancels after the
# tree. Without it, the third placement ran to its end.
proc read_placement_constraints {} {
    global root
    read_sdc $root/flow/constraints/cardston_func.sdc
    delete_generated_clock [get_clocks res_clk]
}

load_stage $results/2_2_pdn.odb slow
read_placement_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Clock bands and scan chains
# ----------------------------------------------------------------------------

source $root/flow/scripts/clock_bands.tcl
source $root/flow/scripts/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# test_mode and each memory's A_BIST_EN are constant in every mode, so
# repair would leave their die-wide nets unbuffered. They are freed here and
# on the global route. Unbuffered, test_mode took 187 antenna diodes and a
# 6.3 ns slew in the run of 8ca4931.
unset_case_analysis [list [get_ports test_mode] [pad_core_pin test_mode]]
unset_case_analysis [get_pins -hierarchical */A_BIST_EN]

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
source $root/flow/scripts/macro_buffers.tcl

# Freed, test_mode selects the test clocks, and setup repair chased a
# scan-out path 6.5 ns short in a trial, so the constraints are read again.
read_placement_constraints

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Every clock stays ideal here. With the result clocks alone propagated
# from the half-rate gate and the divider, repair_timing aborted in the
# timer's required times (RequiredCmp) on the first placement of the new
# result port.
# XOR cells come in one drive strength, so repair mostly buffers and
# resizes the drivers of long XOR chains.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -max_passes 4

# Rebuffering strings buf_1 cells in series, each driving only the next
# (75 of them on the decoder's worst path, 3.2 ns). Such chains are taken
# out, and a second repair sizes, swaps and clones only.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
        continue
    }
    set loads {}
    foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend loads [[$load getInst] getName]
        }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} {
        lappend chained [$inst getName]
    }
}
puts "place: [llength $chained] chained rebuffer cells removed"
if {[llength $chained]} {
    remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -max_passes 4 -sequence "unbuffer,sizeup,swap,clone,split"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $results/3_place.odb
