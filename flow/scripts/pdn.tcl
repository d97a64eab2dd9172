# ============================================================================
# pdn.tcl   Core ring, straps and SRAM supply stripes
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

load_stage $results/2_1_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD -pin_pattern {^vdd$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
add_global_connection -net VSS -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}   -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}   -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

set ring_width    30.0
set ring_spacing  5.0
set ring_offset   10.0
set strap_width   6.0
set strap_pitch   75.6
set strap_offset  20.0

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset \
    -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width \
    -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# Turned macros have their Metal4 supply pins running east-west at 5.62 um,
# VDD first with its lower edge 4.26 um above the macro. The offset names the
# stripe centre. Stripes lie on every fourth pin of each net, so they take an
# eighth of Metal5 over the column.
define_pdn_grid -name sram_turned -macro -cells $sram_masters \
    -orient {R90 MXR90} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram_turned -layer Metal5 -width 2.81 -spacing 2.81 \
    -pitch 44.96 -offset 5.665 -starts_with POWER
add_pdn_connect -grid sram_turned -layers {Metal4 Metal5}
add_pdn_connect -grid sram_turned -layers {Metal5 TopMetal1}

# Unturned macros have upright pins, so any Metal5 stripe crosses them.
define_pdn_grid -name sram_upright -macro -cells $sram_masters \
    -orient {R0 MX} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram_upright -layer Metal5 -width 2.81 -spacing 2.81 \
    -pitch 44.96 -offset 10.0
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            incr floating
        }
    }
}
if {$floating} {
    error "pdn: $floating supply pins unconnected"
}

write_db $results/2_2_pdn.odb
