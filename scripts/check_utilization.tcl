# ============================================================================
# check_utilization.tcl   Core utilization with and without filler cells
# ============================================================================

set root $::env(FLOW_ROOT)
source $root/flow/scripts/setup.tcl
set_thread_count 2

set odb $::env(CHECK_ODB)

# The outline is sized for this figure. The floorplan description bars only
# the placed database, which the floorplan check holds to it, so the figure
# is reported here and not judged.
set sized_utilization 53.0

proc input_failure {text} {
    puts "FAIL  input  $text"
    puts "UTILIZATION CHECK FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {![file readable $odb]} {
    input_failure "no database at $odb"
}
read_views
read_db $odb
set block [ord::get_db_block]

proc area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0.0} {
    input_failure "core area of $odb is empty"
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Fill and decap cells are both spacers in the kit's LEF, so both count as
# filler. Pads lie outside the core and are left out.
set cell_area   0.0
set filler_area 0.0
set macro_area  0.0
set counts {cells 0 filler 0 macros 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area $master]}]
        dict incr counts macros
    } elseif {[$master isCore] && [$master isFiller]} {
        set filler_area [expr {$filler_area + [area $master]}]
        dict incr counts filler
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + [area $master]}]
        dict incr counts cells
    }
}

if {[dict get $counts cells] == 0} {
    input_failure "no standard cells in $odb"
}

set without_filler [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_filler    [expr {100.0 * ($cell_area + $filler_area + $macro_area) / $core_area}]

# More than the core holds means overlapping or misread cells.
if {$with_filler > 100.01} {
    input_failure [format "cells, filler and macros cover %.2f%% of the core" $with_filler]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

puts ""
puts "Core utilization"
puts "Database    $odb"
puts [format "Core        %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts ""
puts [format "%-28s %8s %14s %8s" Item Count "Area (um2)" Core]
puts [string repeat - 62]
foreach {label key value} [list "Standard cells" cells $cell_area "Filler and decap cells" filler $filler_area \
                               Macros macros $macro_area] {
    puts [format "%-28s %8d %14.0f %7.2f%%" $label [dict get $counts $key] $value [expr {100.0 * $value / $core_area}]]
}
puts [format "%-28s %8s %14.0f" Core "" $core_area]
puts ""
puts [format "Utilization without filler  %6.2f%%" $without_filler]
puts [format "Utilization with filler     %6.2f%%" $with_filler]
puts [format "Outline sized for           %6.2f%% (placed database, judged by the floorplan check)" $sized_utilization]
puts ""
puts "UTILIZATION CHECK PASS (reported, no bar for this database)"
