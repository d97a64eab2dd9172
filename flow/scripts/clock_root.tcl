# ============================================================================
# clock_root.tcl   Group gates and rotation counter at the clock root
# ============================================================================

# Sourced by floorplan.tcl after the macros. The four group gates and the
# rotation counter stand together, so each group's tree starts from one
# point. clock_bands.tcl moves them to the flop-weighted centre once the
# flops are placed.

set root_x      900.0
set root_y      1140.0
set root_patterns {
    {g_group\\?\[0\\?\]\.u_group_gate\.u_cell}
    {g_group\\?\[1\\?\]\.u_group_gate\.u_cell}
    {g_group\\?\[2\\?\]\.u_group_gate\.u_cell}
    {g_group\\?\[3\\?\]\.u_group_gate\.u_cell}
    {u_clock_control\.rotation\\?\[0\\?\]\$_DFF_PN0_}
    {u_clock_control\.rotation\\?\[1\\?\]\$_DFF_PN0_}
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set x     [expr {[$core xMin] + [ord::microns_to_dbu $root_x]}]
set y     [expr {[$core yMin] + [ord::microns_to_dbu [expr {floor($root_y / 3.78) * 3.78}]]}]
set gap   [ord::microns_to_dbu 1.92]

# The cells take the orientation of the row they stand in, so that their
# rails meet the row's.
set orient ""
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
        set orient [$row getOrient]
    }
}
if {$orient eq ""} {
    error "clock_root: no row at the root"
}

foreach pattern $root_patterns {
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp "${pattern}(_\\d+)?\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "clock_root: [llength $found] instances match $pattern"
    }
    set inst [lindex $found 0]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
}
