# ============================================================================
# eco_check.tcl   Limits, antennas and route markers at one corner
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/scripts/eco_procs.tcl

set corner $::env(FLOW_CORNER)
set stage  $::env(FLOW_INPUT)
load_stage $results/$stage.odb $corner
read_constraints func
read_corner_spefs $::env(FLOW_SPEF) $corner

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Electrical limits
# ----------------------------------------------------------------------------

free_mode_pins

set failures 0
set violators [electrical_violators $reports/${stage}_electrical_$corner.txt]
foreach violator $violators {
    lassign $violator kind pin limit value
    puts [format "FAIL  %-12s %-8s %8s  %s" $kind $limit $value $pin]
    incr failures
}

# A net named like a cell has its inner SPEF nodes read as that cell's
# pins, and the reader then drops their capacitance with a warning.
set cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] 1
}
set shared 0
foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $cells [$net getName]]} {
        incr shared
    }
}
if {$shared} {
    puts [format "FAIL  %-12s %d nets named like a cell" names $shared]
    incr failures
}

# ----------------------------------------------------------------------------
# Antennas and route markers
# ----------------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $reports/${stage}_antenna_$corner.txt]
if {$antenna_nets} {
    puts [format "FAIL  %-12s %d nets over their antenna ratio" antenna $antenna_nets]
    incr failures
}

# Each memory input and each gate on a memory output has a diode within
# reach (block_diodes.tcl), since check_antennas does not see the memory's
# inner gates and wires.
source $root/flow/scripts/block_diodes.tcl
if {[catch {report_block_diodes $reports/${stage}_diodes_$corner.txt} message]} {
    puts [format "FAIL  %-12s %s" diodes $message]
    incr failures
}

# A missing report fails like a marker, since the route is then unknown.
set drc_report $::env(FLOW_DRC)
if {![file exists $drc_report]} {
    puts [format "FAIL  %-12s no detailed route report %s" drc $drc_report]
    incr failures
} elseif {[set markers [route_violations $drc_report]]} {
    puts [format "FAIL  %-12s %d markers in %s" drc $markers $drc_report]
    incr failures
}

if {$failures} {
    error "eco: $failures failures at the $corner corner"
}
puts "eco: no pin over its slew, capacitance or fanout limit, no antenna net, no memory gate without a diode and no route marker at the $corner corner"
