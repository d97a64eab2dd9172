# ============================================================================
# picture.tcl   Outline, pads, macros and cells as rectangles
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
read_views
read_db $::env(PICTURE_ODB)

set block  [ord::get_db_block]
set handle [open $::env(PICTURE_BOXES) w]

proc emit {handle kind box} {
    puts $handle [format "%s %.1f %.1f %.1f %.1f" $kind \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

emit $handle die [$block getDieArea]
emit $handle core [$block getCoreArea]
foreach blockage [$block getBlockages] {
    emit $handle [expr {[$blockage isSoft] ? "soft" : "halo"}] [$blockage getBBox]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match sg13g2_IOPadV* $name] || [string match sg13g2_IOPadIOV* $name]} {
        set kind supply
    } elseif {[string match sg13g2_IOPad* $name]} {
        set kind pad
    } elseif {[$master isCore]} {
        set kind cell
    } else {
        continue
    }
    emit $handle $kind [$inst getBBox]
}
close $handle
