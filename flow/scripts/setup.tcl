# ============================================================================
# setup.tcl   Libraries, corners and stage settings for OpenROAD
# ============================================================================

set design      cardston
set root        $::env(FLOW_ROOT)
set results     $::env(FLOW_RESULTS)
set reports     $::env(FLOW_REPORTS)
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit         $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

set sram_masters {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc read_views {} {
    global platform kit sram_masters
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    foreach master $sram_masters {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

# The SRAM fast view is characterized at -55 C, the nearest to the cells' -40 C.
proc read_timing_views {{corners {slow fast}}} {
    global kit sram_masters
    set views {
        slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
        typ  {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
        fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
    }
    define_corners {*}$corners
    foreach corner $corners {
        lassign [dict get $views $corner] cells pads memories
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib
        read_liberty -corner $corner $kit/sg13g2_io/lib/$pads.lib
        foreach master $sram_masters {
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$memories.lib
        }
    }
}

# Clock nets are routed on Metal4 and Metal5, so the tree is estimated with
# Metal4's resistance, a quarter of the platform's clock figure.
proc set_parasitic_estimates {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer Metal4
}

proc load_stage {odb {corners {slow fast}}} {
    read_views
    read_timing_views $corners
    read_db $odb
    set_parasitic_estimates
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_side       2280.0
set die_margin      400.0
set io_offset       140.0
set site            CoreSite
set macro_halo      20.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers   Metal1-Metal5
set route_layers    Metal2-Metal5
set supply_layers   {TopMetal1 TopMetal2}

# Global route of the whole design and of an ECO's changed nets.
# Metal2 carries the cell pins and Metal3 the short hops, so they are held
# back most. With 0.65 and 0.5 on them the router did not clear overflow in
# 60 iterations. Metal5 alone crosses the memory columns, so it is not held
# back. With 5% held back there, the Chien-Forney sums went round GRID0 and
# read -6.99 ns on the tree database of 4cf2556, against -1.95 ns without.
# The overflow left lies over the turned memories' Metal4 band, where the
# router's model has no horizontal capacity and the detailed router still
# crosses, so the routes stop after fifteen iterations and report it.
proc set_global_route_layers {} {
    global route_layers
    set_routing_layers -signal $route_layers -clock Metal4-Metal5
    set_global_routing_layer_adjustment Metal2 0.50
    set_global_routing_layer_adjustment Metal3 0.35
    set_global_routing_layer_adjustment Metal4 0.10
    set_global_routing_layer_adjustment Metal5 0.0
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density   0.60
set dont_use_cells  {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
