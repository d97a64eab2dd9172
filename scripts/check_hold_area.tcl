# ============================================================================
# check_hold_area.tcl   Hold buffer share of the standard-cell area
# ============================================================================

set root $::env(FLOW_ROOT)
source $root/flow/scripts/setup.tcl
set_thread_count 2

set odb $::env(CHECK_ODB)

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set hold_limit 8.0

# repair_timing -hold names every buffer that it inserts hold<N>.
set hold_pattern {^hold[0-9]+$}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {![file readable $odb]} {
    puts "FAIL  input  no database at $odb"
    puts "HOLD AREA CHECK FAIL"
    exit 1
}
read_views
read_db $odb
set block [ord::get_db_block]

proc area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Standard cells are the core cells that are not spacers, so fill and decap
# cells are left out.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + [area $master]}]
    incr cell_count
    set name [lindex [split [$inst getName] /] end]
    if {[regexp $hold_pattern $name]} {
        set hold_area [expr {$hold_area + [area $master]}]
        dict incr hold_masters [$master getName]
    }
}

if {$cell_count == 0 || $cell_area <= 0.0} {
    puts "FAIL  input  no standard cells in $odb"
    puts "HOLD AREA CHECK FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set hold_count 0
dict for {master count} $hold_masters {
    incr hold_count $count
}
set share [expr {100.0 * $hold_area / $cell_area}]
set result [expr {$share < $hold_limit ? "PASS" : "FAIL"}]

puts ""
puts "Hold buffer area, instances named hold<N>"
puts "Database    $odb"
puts [format "Limit       under %.1f%% of the standard-cell area" $hold_limit]
puts ""
puts [format "%-24s %8s %14s" Cells Count "Area (um2)"]
puts [string repeat - 48]
dict for {master count} $hold_masters {
    set each [area [[ord::get_db] findMaster $master]]
    puts [format "%-24s %8d %14.1f" "  $master" $count [expr {$count * $each}]]
}
puts [format "%-24s %8d %14.1f" "Hold buffers" $hold_count $hold_area]
puts [format "%-24s %8d %14.1f" "Standard cells" $cell_count $cell_area]
puts ""
puts [format "Hold buffer share  %.2f%%  %s" $share $result]
if {$hold_count == 0} {
    puts "Note: no hold buffers, so this database has not been through hold repair or needed none."
}
puts ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$result eq "FAIL"} {
    puts "HOLD AREA CHECK FAIL"
    exit 1
}
puts "HOLD AREA CHECK PASS"
