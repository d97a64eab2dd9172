# ============================================================================
# pads.tcl   Pad ring by edge, in pinout order
# ============================================================================

# ----------------------------------------------------------------------------
# Pinout
# ----------------------------------------------------------------------------

# North and south run west to east, east and west run north to south. A
# supply entry takes that edge's pads of the kind in instance-name order.
set pinout {
    west  {pix_clk pix_fval pix_lval vdd pix_data[9] pix_data[8] pix_data[7]
           vss pix_data[6] pix_data[5] pix_data[4] vdd pix_data[3] pix_data[2]
           pix_data[1] pix_data[0]}
    east  {res_clk vss res_data[7] res_data[6] res_data[5] res_data[4] vdd
           res_data[3] res_data[2] res_data[1] res_data[0] vss res_valid
           res_last res_ready iovdd iovss}
    south {ring_clk ring_en ring_din ring_dout vdd clk vss rst_n test_mode
           vdd scan_en}
    north {iovdd scan_in[0] scan_in[1] scan_out[0] scan_out[1] vss scan_in[2]
           scan_in[3] scan_out[2] scan_out[3] vdd scan_in[4] scan_in[5]
           scan_out[4] scan_out[5] vss scan_in[6] scan_in[7] scan_out[6]
           scan_out[7] iovss}
}

set supply_masters {
    vdd   sg13g2_IOPadVdd
    vss   sg13g2_IOPadVss
    iovdd sg13g2_IOPadIOVdd
    iovss sg13g2_IOPadIOVss
}

# ----------------------------------------------------------------------------
# Pad lookup
# ----------------------------------------------------------------------------

# A signal pad is the pad instance on the port's net.
proc signal_pad {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "pads: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match PAD* [[$inst getMaster] getType]]} {
            return [$inst getName]
        }
    }
    error "pads: port $port reaches no pad cell"
}

proc supply_pads {block master edge} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match *${edge}* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# I/O rows
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height 180
make_fake_io_site -name IOLibCSite -width 180 -height 180
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $io_offset

# ----------------------------------------------------------------------------
# Pad placement
# ----------------------------------------------------------------------------

# Pads are spread evenly over the row, so each sits at the middle of its slot.
set die_side   [expr {[ord::dbu_to_microns [[$block getDieArea] dx]]}]
set row_start  [expr {$io_offset + 180.0}]
set row_length [expr {$die_side - 2.0 * $row_start}]
set pad_width  80.0

foreach {edge order} $pinout {
    set row IO_[string toupper $edge]
    set slot [expr {$row_length / [llength $order]}]
    set used {}
    set position 0
    foreach entry $order {
        if {[dict exists $supply_masters $entry]} {
            set master [dict get $supply_masters $entry]
            set taken [llength [lsearch -all $used $entry]]
            set candidates [supply_pads $block $master $edge]
            if {$taken >= [llength $candidates]} {
                error "pads: too few $entry pads named for the $edge edge"
            }
            set name [lindex $candidates $taken]
            lappend used $entry
        } else {
            set name [signal_pad $block $entry]
        }
        set offset [expr {round($row_start + ($position + 0.5) * $slot - $pad_width / 2.0)}]
        if {$edge in {east west}} {
            set offset [expr {round($die_side - $offset - $pad_width)}]
        }
        place_pad -row $row -location $offset $name
        incr position
    }
}

foreach {kind master} $supply_masters {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && ![$inst isPlaced]} {
            error "pads: [$inst getName] has no place in the pinout"
        }
    }
}

# ----------------------------------------------------------------------------
# Corners, filler and bond pads
# ----------------------------------------------------------------------------

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 \
        sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set pad_names {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pad_names [$inst getName]
    }
}
place_bondpad -bond bondpad_70x70 $pad_names -offset {5.0 -70.0}
remove_io_rows
