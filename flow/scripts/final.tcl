# ============================================================================
# final.tcl   Filler cells and the final database
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

read_views
read_db $results/5_3_eco.odb

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

# Plain fill only: the kit's decap cells break Metal1 spacing beside wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
