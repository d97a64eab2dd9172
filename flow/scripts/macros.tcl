# ============================================================================
# macros.tcl   SRAM columns, halos and channel blockages
# ============================================================================

# ----------------------------------------------------------------------------
# Placement table
# ----------------------------------------------------------------------------

# Lower-left corner in core coordinates after turning, and the side the
# pins face. Tall macros stand as columns flush with the north edge, and the
# codeword buffers also flush with the east edge.
set column_gap 40.0
set macro_table {
    lb1    0.00     700.00   east
    lb0    0.00     above    east
    tile0  570.00   north    east
    tile2  570.00   below    east
    tile1  1056.00  north    west
    tile3  1056.00  below    west
    grid0  1737.00  north    west
    grid1  1737.00  below    west
    cw0    east     north    west
    cw1    east     below    west
    hist   0.00     0.00     north
    col    1056.00  0.00     north
}

# Pins lie on the south edge of the unturned macro. R90 turns them east and
# MXR90 west, and both keep the supply pins at the same rows.
set orientation_for {east R90 west MXR90 north MX south R0}

# ----------------------------------------------------------------------------
# Macro lookup
# ----------------------------------------------------------------------------

proc find_macro {block memory} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./_\])${memory}(\[./_\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] SRAM instances match $memory"
    }
    return [lindex $found 0]
}

proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_x     [ord::dbu_to_microns [$core xMin]]
set core_y     [ord::dbu_to_microns [$core yMin]]
set core_top   [ord::dbu_to_microns [$core yMax]]
set core_right [ord::dbu_to_microns [$core xMax]]
set row_height 3.78
set site_width 0.48

set column_bottom {}
set column_top {}
foreach {memory x y facing} $macro_table {
    set inst   [find_macro $block $memory]
    set master [$inst getMaster]
    set orient [dict get $orientation_for $facing]
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {$orient in {R90 MXR90}} {
        lassign [list $height $width] width height
    }

    if {$x eq "east"} {
        set left [expr {$core_right - $width}]
    } else {
        set left [expr {$core_x + $x}]
    }
    switch -- $y {
        north   { set bottom [expr {$core_top - $height}] }
        below   { set bottom [expr {[dict get $column_bottom $x] - $column_gap - $height}] }
        above   { set bottom [expr {[dict get $column_top $x] + $column_gap}] }
        default { set bottom [expr {$core_y + $y}] }
    }
    set left   [expr {$core_x + [snap [expr {$left - $core_x}] $site_width]}]
    set bottom [expr {$core_y + [snap [expr {$bottom - $core_y}] $row_height]}]
    dict set column_bottom $x $bottom
    dict set column_top $x [expr {$bottom + $height}]

    # Placed through odb, because place_macro checks the core bounds with the
    # unturned size and refuses columns near the east edge.
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom]
    $inst setPlacementStatus FIRM
    dict set placed $memory [list $inst $facing]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

cut_rows

# ----------------------------------------------------------------------------
# Pin-side halos
# ----------------------------------------------------------------------------

# A hard blockage keeps cells out of the strip in front of the pins, where
# every macro pin needs its escape route.
dict for {memory entry} $placed {
    lassign $entry inst facing
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    switch -- $facing {
        east  { set area [list $x1 $y0 [expr {$x1 + $halo}] $y1] }
        west  { set area [list [expr {$x0 - $halo}] $y0 $x0 $y1] }
        north { set area [list $x0 $y1 $x1 [expr {$y1 + $halo}]] }
        south { set area [list $x0 [expr {$y0 - $halo}] $x1 $y0] }
    }
    odb::dbBlockage_create $block {*}$area
}

# A cell whose n-well comes within 1.8 um of a memory's n-well breaks NW.b1,
# as tie cells placed at three macro corners did. A 3 um ring of hard
# blockage round every macro keeps all cells that far off.
set well_halo [ord::microns_to_dbu 3.0]
dict for {memory entry} $placed {
    set box [[lindex $entry 0] getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $well_halo}] [expr {[$box yMin] - $well_halo}] \
        [expr {[$box xMax] + $well_halo}] [expr {[$box yMax] + $well_halo}]
}

# ----------------------------------------------------------------------------
# Gaps inside columns
# ----------------------------------------------------------------------------

# A soft blockage over the 40 um gap between the two macros of a column
# leaves it to buffers, because logic there would crowd the channel mouths.
foreach {upper lower} {lb0 lb1 tile0 tile2 tile1 tile3 grid0 grid1 cw0 cw1} {
    set top_box    [[lindex [dict get $placed $upper] 0] getBBox]
    set bottom_box [[lindex [dict get $placed $lower] 0] getBBox]
    set blockage [odb::dbBlockage_create $block [$top_box xMin] [$bottom_box yMax] \
        [$top_box xMax] [$top_box yMin]]
    $blockage setSoft
}
