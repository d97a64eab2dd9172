# ============================================================================
# hold.tcl   Hold repair in one mode at one corner
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

# One corner a session: with both loaded, a generated clock's latency at
# the fast corner takes the slow corner's delay up to its source. Repair
# then put a nanosecond of delay cells on the soft reset requests for
# removal misses that neither corner has, and in shift mode over-delayed
# ring_en behind the group clocks.
set mode $::env(FLOW_MODE)
load_stage $results/$::env(FLOW_INPUT).odb $::env(FLOW_CORNERS)
set ::clock_tree_built 1
read_sdc $root/flow/constraints/cardston_$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Functional, shift and capture mode each time paths that the others
# don't: scan hops and the capture pulse across groups. Test-mode port
# budgets count from the clock edge at the pad, so an input needs about
# the tree's insertion delay as hold delay in those modes. The chip top's
# test-mode input delay gives most of it, on a leg that only test_mode
# selects, and this repair gives the rest.

# The reset bypass and scan_en are constant in functional mode, so only
# capture mode sees their slew and gives them a buffer tree.
if {$mode eq "capture"} {
    repair_design -slew_margin 20 -cap_margin 20
}
# In shift mode the flops take SCD, so paths from registers into their D
# pins need no repair. Inputs into D pins keep their hold check, since
# sign-off times every clocked port.
if {$mode eq "shift"} {
    set_false_path -hold -from [all_registers] \
        -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "lib_pin_name == D"]
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

write_db $results/$::env(FLOW_OUTPUT).odb
