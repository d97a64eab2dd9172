# ============================================================================
# utilization_bad_core.tcl   Database whose core is shrunk below its cells
# ============================================================================

# The core area is set to 1,000 um square, far less than the cells and
# macros placed in it. The utilization check must reject the database.

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl
read_views
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set side  [ord::microns_to_dbu 1000.0]
set x [$core xMin]
set y [$core yMin]
$block setCoreArea [odb::new_Rect $x $y [expr {$x + $side}] [expr {$y + $side}]]

file mkdir [file dirname $::env(CHECK_BAD_ODB)]
write_db $::env(CHECK_BAD_ODB)
