# ============================================================================
# cts.tcl   Clock tree and setup repair
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/scripts/clock_balance.tcl

# One corner: with two loaded, the forwarded result clock's latency mixes
# them and setup repair chases misses that single-corner timing never sees.
load_stage $results/3_place.odb slow
read_sdc $root/flow/constraints/cardston_func.sdc

# The functional constraints hold scan_en low. Freed here, the shift paths
# through every scan input are timed on the core clock and get hold repair.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [pad_core_pin scan_en]

set_dont_use $dont_use_cells
set_routing_layers -signal $route_layers

# ----------------------------------------------------------------------------
# Placement repair chains
# ----------------------------------------------------------------------------

# Placement takes out the rebuffer chains of its own repair, and the
# single rebuffer cells left are taken out here, since repair after the
# tree buffers those nets again on the tree's timing.
set rebuffers {}
foreach inst [get_cells -quiet rebuffer*] {
    lappend rebuffers [get_full_name $inst]
}
if {[llength $rebuffers]} {
    remove_buffers {*}$rebuffers
}
puts "cts: [llength $rebuffers] rebuffer cells removed"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds clock nets too, so leaves are clustered
# in eights. Buffers every 100 um gave 14 levels and 4.4 ns of insertion, so
# the trunk is buffered every 250 um.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 250 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: [split_wide_clock_nets clock_split] clock nets over the fanout limit split"

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 3

# ----------------------------------------------------------------------------
# Group drivers, multiplexed branches and root registers
# ----------------------------------------------------------------------------

# Each group's tree covers its own band, so the groups are not balanced by
# delay ahead of their gates. The pixel and ring branches are rebuilt and
# joined to their group trees where they meet the group's mean, and the
# root registers are brought to the groups' mean, since in capture mode
# they are port registers of scan_en.
drive_group_gates
estimate_parasitics -placement
report_groups [group_stats [group_members] clk] tree

set muxes [group_muxes]
build_branches [concat {*}[dict values $muxes]]
tap_branches $muxes clk
balance_root clk
puts "cts: [sinks_to_leaves] far sinks moved from trunk nets to leaves, [llength [sinks_on_trunks]] left"
puts "cts: [split_wide_clock_nets clock_split_late] clock nets over the fanout limit split after the balance"
detailed_placement
estimate_parasitics -placement
report_groups [group_stats [group_members] clk] placed

# ----------------------------------------------------------------------------
# Fanout trees
# ----------------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/scripts/fanout_trees.tcl
puts "cts: [build_fanout_trees] fanout trees built"
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# The constraints are read again with the tree built, so that they
# propagate every clock through it.
set ::clock_tree_built 1
read_sdc $root/flow/constraints/cardston_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [pad_core_pin scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Rebuffering after the tree strung ten buf_1 in series on the decoder's
# worst path (1.1 ns), so this repair sizes, swaps and clones only.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -max_passes 6 -skip_buffering
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# A clock net over the fanout limit fails sign-off's electrical check, so
# the stage stops on one.
set wide [wide_clock_nets]
if {[llength $wide]} {
    error "cts: [llength $wide] clock nets over the fanout limit: [lrange $wide 0 9]"
}

write_db $results/4_1_cts.odb
