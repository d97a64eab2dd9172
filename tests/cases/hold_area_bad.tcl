# ============================================================================
# hold_area_bad.tcl   Database with hold buffers over 9% of the area
# ============================================================================

# Delay cells named as hold repair names them are put in front of register
# data pins until they hold 9% of the standard-cell area, as an over-eager
# hold margin would give. The hold area check must fail.

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
read_views
read_db $::env(CHECK_ODB)

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

proc area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set cell_area 0.0
set registers {}
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isCore] && ![$cell isFiller]} {
        set cell_area [expr {$cell_area + [area $cell]}]
    }
    if {[string match sg13g2_*df* [$cell getName]] && [$inst findITerm D] ne "NULL"} {
        lappend registers $inst
    }
}

# Buffers in front of data pins
set hold_area 0.0
set index 900000
foreach register $registers {
    if {$hold_area > 0.09 * ($cell_area + $hold_area)} {
        break
    }
    while {[$block findInst hold$index] ne "NULL"} {
        incr index
    }
    set data_pin [$register findITerm D]
    set net [$data_pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    set buffer [odb::dbInst_create $block $master hold$index]
    lassign [$register getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $data_pin disconnect
    [$buffer findITerm A] connect $net
    set buffered [odb::dbNet_create $block hold_fault_net_$index]
    [$buffer findITerm X] connect $buffered
    $data_pin connect $buffered
    set hold_area [expr {$hold_area + [area $master]}]
    incr index
}
puts [format "hold_area_bad: %.0f um2 of hold buffers on %.0f um2 of cells" $hold_area $cell_area]

file mkdir [file dirname $::env(CHECK_BAD_ODB)]
write_db $::env(CHECK_BAD_ODB)
