# ============================================================================
# handoff_abstract.tcl   LEF abstract and netlists of the final database
# ============================================================================

source $::env(FLOW_ROOT)/flow/scripts/setup.tcl

set handoff $::env(HANDOFF_DIR)
read_db $results/6_final.odb

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set lef $handoff/cardston.lef
write_abstract_lef -bloat_occupied_layers $lef

# ----------------------------------------------------------------------------
# Bond pad openings
# ----------------------------------------------------------------------------

# The abstract blocks all of TopMetal2, bond pads included. Every pin shape
# is cut out of that obstruction, so a package or board flow can reach it.
set openings {}
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend openings [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

set handle [open $lef]
set text [read $handle]
close $handle
if {![regexp -indices {OBS\n(?:.*\n)*?(\s*LAYER TopMetal2 ;\n\s*RECT[^\n]*\n)} $text -> span]} {
    error "handoff_abstract: no TopMetal2 obstruction in $lef"
}
lassign [regexp -inline {RECT\s+(\S+) (\S+) (\S+) (\S+)} [string range $text {*}$span]] -> x1 y1 x2 y2
set blocked [odb::newSetFromRect {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]]
set blocked [odb::subtractSet $blocked [odb::orSets $openings]]

set shapes "    LAYER TopMetal2 ;\n"
foreach rect [odb::getRectangles $blocked] {
    append shapes [format "     RECT  %s %s %s %s ;\n" \
        {*}[lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {ord::dbu_to_microns $value}]]
}
set handle [open $lef w]
puts -nonewline $handle [string replace $text {*}$span $shapes]
close $handle

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

write_verilog $handoff/cardston.v
write_verilog -include_pwr_gnd $handoff/cardston_lvs.v
