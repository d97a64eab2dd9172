# ============================================================================
# eco_repair.tcl   Electrical and setup repair on extracted wires
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
source $::env(FLOW_ROOT)/flow/scripts/eco_procs.tcl

set stage $::env(FLOW_OUTPUT)
load_routed $::env(FLOW_INPUT)
report_worst_slack -min -digits 3

set signatures [net_signatures]
set masters [cell_masters]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

free_mode_pins

set violators [electrical_violators $reports/${stage}_electrical_before.txt]
puts "eco: [llength $violators] pins over their limits on the routed wires"

repair_design -slew_margin 20 -cap_margin 20

set buffered [buffer_drivers [electrical_violators $reports/${stage}_electrical_repaired.txt] eco_drive]
puts "eco: $buffered drivers buffered after repair_design"

set violators [electrical_violators $reports/${stage}_electrical_buffered.txt]
puts "eco: [llength $violators] pins over their limits on estimates"

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Freed, test_mode selects the test clocks, so the constraints are read
# again before setup repair. Sizing and pin swaps only: a new buffer brings
# a new net on the critical path, whose route is not known here.
read_constraints func
repair_timing -setup -setup_margin 0.05 -max_passes 4 -sequence "sizeup,swap"

report_worst_slack -max -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

legalize_changed $masters
puts "eco: [release_changed $signatures] nets to route again"

write_db $results/$stage.odb
