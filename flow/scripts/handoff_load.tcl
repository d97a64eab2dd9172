# ============================================================================
# handoff_load.tcl   Hand-off netlist timed with its parasitics and constraints
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

set views  $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
source $::env(FLOW_ROOT)/flow/scripts/handoff_record.tcl

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_views
read_timing_views $corner
read_verilog $views/cardston.v
link_design cardston
note netlist cardston.v PASS "[llength [get_cells *]] instances linked at the $corner corner"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $views/cardston_$corner.spef

# Drivers left without parasitics may only be ports, pad pins on a port's
# net and outputs that drive nothing, none of which has a routed wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name] || ![string match */* $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net in {"" NULL} || [llength [get_ports -quiet -of_objects $net]]} {
        continue
    }
    if {[llength [get_pins -of_objects $net]] > 1} {
        lappend missing $name
    }
}
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
set result [expr {[llength $missing] || ![info exists unannotated] ? "FAIL" : "PASS"}]
note spef cardston_$corner.spef $result "[llength $missing] loaded nets without parasitics[expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}]"

# ----------------------------------------------------------------------------
# Constraints and slack
# ----------------------------------------------------------------------------

# Analysis settings as at sign-off
read_sdc $views/cardston_${mode}_written.sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set clocks [llength [all_clocks]]
set setup  [worst_slack -max]
set hold   [worst_slack -min]
set result [expr {$clocks ? "PASS" : "FAIL"}]
note sdc cardston_${mode}_written.sdc $result [format "%s at %s: %d clocks, worst setup slack %.3f ns, worst hold slack %.3f ns" \
    $mode $corner $clocks $setup $hold]
finish
