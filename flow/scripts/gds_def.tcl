# ============================================================================
# gds_def.tcl   DEF and die size for the GDS stream
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

set stage $::env(GDS_STAGE)
read_db $results/$stage.odb
write_def $results/${stage}_gds.def

# Die size and origin in um, for the seal ring
set die    [[ord::get_db_block] getDieArea]
set handle [open $::env(GDS_DIE) w]
puts $handle [format "%.3f %.3f %.3f %.3f" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
    [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]]]
close $handle
