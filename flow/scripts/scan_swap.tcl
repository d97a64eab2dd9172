# ============================================================================
# scan_swap.tcl   Replace flip-flops by scan flip-flops
# ============================================================================

# Sourced by floorplan.tcl before the power grid, because the kit's scan
# flops are swapped by creating a new instance of the same name.

set scan_master_for {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# The shift rotation counter runs on the ungated clock, which fires every
# test clock cycle, and the result divider is held low in test modes so that
# res_clk stays still. Both stay outside the chains.
set scan_excluded {
    u_core.u_clock_control.rotation*
    u_core.u_result.result_divide*
}

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set scan_enable_net ""
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] getName] eq "sg13g2_IOPadIn"} {
        set scan_enable_net [[$pad findITerm p2c] getNet]
    }
}
if {$scan_enable_net eq ""} {
    error "scan_swap: no input pad on scan_en"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_master_for $master_name]} {
        continue
    }
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_excluded {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept $name
        continue
    }

    set connections {}
    foreach pin {D CLK RESET_B Q} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "scan_swap: $name/$pin is unconnected"
        }
        lappend connections $pin $net
    }
    odb::dbInst_destroy $inst

    set scan_master [$db findMaster [dict get $scan_master_for $master_name]]
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable_net
    incr swapped
}

puts "scan_swap: $swapped flops swapped, [llength $kept] kept: $kept"
if {[llength $kept] != 3} {
    error "scan_swap: expected the two rotation flops and the divider outside the chains"
}
