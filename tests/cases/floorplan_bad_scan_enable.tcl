# ============================================================================
# floorplan_bad_scan_enable.tcl   A ring scan flop with SCE on test_mode
# ============================================================================

# The first scan flop of the configuration ring takes its scan enable from
# the test_mode pad instead of the scan_en tree. The floorplan check must
# fail on the scan enable.

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
read_views
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set victim NULL
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [string match u_core.u_ring.* [$inst getName]]} {
        set victim $inst
        break
    }
}
set test_mode NULL
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
        set test_mode [[[$iterm getInst] findITerm p2c] getNet]
    }
}
if {$victim eq "NULL" || $test_mode eq "NULL"} {
    puts "no ring scan flop or no test_mode pad output found"
    exit 1
}

set sce [$victim findITerm SCE]
$sce disconnect
$sce connect $test_mode
puts "[$victim getName] SCE moved to [$test_mode getName]"

file mkdir $::env(FLOW_ROOT)/build/flow/bad
write_db $::env(FLOW_ROOT)/build/flow/bad/floorplan_bad_scan_enable.odb
