# ============================================================================
# power.tcl   Vectorless power estimate for grid sizing
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

read_views
define_corners typical
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_db $results/3_place.odb
set_parasitic_estimates
read_sdc $root/flow/constraints/cardston_func.sdc
estimate_parasitics -placement

# Every input toggles in one cycle of five and registers follow their
# inputs, until the workload gives real activity.
set_power_activity -input -activity 0.2
report_power -digits 4 > $reports/3_place_power.txt
puts [exec cat $reports/3_place_power.txt]
