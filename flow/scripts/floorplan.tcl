# ============================================================================
# floorplan.tcl   Die, core, pad ring and SRAM columns
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

read_views
read_timing_views
read_verilog $results/1_synth.v
link_design $design

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

set die_side [expr {$core_side + 2.0 * $die_margin}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $die_margin $die_margin \
                    [expr {$die_margin + $core_side}] [expr {$die_margin + $core_side}]]

# Signal tracks on the cell grid, 0.48 um across and 0.42 um up. The platform
# pitches miss the cell pins and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# Synthesis buffers
# ----------------------------------------------------------------------------

# The delay cells of the test-mode input delays are buffers by function, so
# they are held while the synthesis buffers go. Held cells get no supply
# from global_connect later, so the hold is released again.
set delay_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_dlygate4sd3_1"} {
        lappend delay_cells $inst
    }
}
foreach inst $delay_cells {
    $inst setDoNotTouch 1
}
remove_buffers
foreach inst $delay_cells {
    $inst setDoNotTouch 0
}
puts "floorplan: [llength $delay_cells] test-mode delay cells kept"

# ----------------------------------------------------------------------------
# Pads and macros
# ----------------------------------------------------------------------------

source $root/flow/scripts/pads.tcl
source $root/flow/scripts/macros.tcl
source $root/flow/scripts/clock_root.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $root/flow/scripts/scan_swap.tcl

write_db $results/2_1_floorplan.odb
