# ============================================================================
# clock_bad_skew.tcl   Database with a delay chain before one clock pin
# ============================================================================

# Eight delay cells are put in front of the clock pin of one pixel capture
# register. They add several nanoseconds to one sink of pix_clk, so the
# clock check must fail on that domain.

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
read_views
read_db $::env(CHECK_ODB)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set target "NULL"
foreach inst [$block getInsts] {
    if {[string match u_core.u_input.u_capture.data_q* [$inst getName]] &&
        [string match sg13g2_*df* [[$inst getMaster] getName]]} {
        set target $inst
        break
    }
}
if {$target eq "NULL"} {
    error "no pixel capture register to delay"
}

# Chain of delay cells
set clock_pin [$target findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$target getLocation] x y
for {set stage 0} {$stage < 8} {incr stage} {
    set cell [odb::dbInst_create $block $master skew_fault_$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block skew_fault_net_$stage]
    [$cell findITerm X] connect $net
}
$clock_pin connect $net
puts "clock_bad_skew: [$target getName] delayed by eight [$master getName]"

file mkdir [file dirname $::env(CHECK_BAD_ODB)]
write_db $::env(CHECK_BAD_ODB)
