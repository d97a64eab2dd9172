# ============================================================================
# timing.tcl   Placed timing and constraint checks of one mode
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

set mode  $::env(FLOW_MODE)
set stage $::env(FLOW_STAGE)

# One corner a session, because with two loaded the forwarded clock's
# latency is taken from the fast corner against slow data.
set corner $::env(FLOW_CORNER)
load_stage $results/$stage.odb $corner
set tree_built [expr {$stage ne "3_place"}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $root/flow/constraints/cardston_$mode.sdc
estimate_parasitics -placement

# Before the tree is built, the result clocks alone are propagated, so that
# the forwarded clock's pad delay counts against the result bus.
if {$tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set forwarded [get_clocks -quiet {res_div res_clk}]
    if {[llength $forwarded]} {
        set_propagated_clock $forwarded
    }
}

# ----------------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------------

set setup_report $reports/${stage}_${mode}_check_setup.txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -loops -generated_clocks > $setup_report
set handle [open $setup_report]
set findings [read $handle]
close $handle
puts $findings

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set summary $reports/${stage}_${mode}_timing.txt
report_worst_slack -max -digits 3 > $summary
report_tns -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/${stage}_${mode}_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 \
    > $reports/${stage}_${mode}_hold_paths.txt

# ----------------------------------------------------------------------------
# Worst path by unit
# ----------------------------------------------------------------------------

# The unit is the instance below u_core, taken from the endpoint's name.
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set pin  [[$path_end vertex] pin]
    set name [get_full_name $pin]
    if {![regexp {^u_core[./](u_[a-z0-9_]+)} $name -> unit]} {
        set unit top
    }
    if {![dict exists $worst $unit]} {
        dict set worst $unit [list [$path_end slack] $name]
    }
}

set handle [open $reports/${stage}_${mode}_units.txt w]
puts $handle [format "%-28s %10s   %s" Unit "Slack (ns)" Endpoint]
dict for {unit entry} $worst {
    lassign $entry slack name
    puts $handle [format "%-28s %10.3f   %s" $unit [sta::time_sta_ui $slack] $name]
}
close $handle
file delete $reports/${stage}_${mode}_unit_paths.txt
dict for {unit entry} $worst {
    report_checks -path_delay max -to [lindex $entry 1] -digits 3 \
        >> $reports/${stage}_${mode}_unit_paths.txt
}

puts [exec cat $summary $reports/${stage}_${mode}_units.txt]

if {[regexp {Warning} $findings]} {
    error "timing: $mode mode has unconstrained or unclocked points, see $setup_report"
}
