# ============================================================================
# check_clocks.tcl   Clock insertion delay and skew at the slow corner
# ============================================================================

set root $::env(FLOW_ROOT)
source $root/flow/scripts/setup.tcl
set_thread_count 2

set mode $::env(CHECK_MODE)
set odb  $::env(CHECK_ODB)
set spef ""
if {[info exists ::env(CHECK_SPEF_SLOW)]} {
    set spef $::env(CHECK_SPEF_SLOW)
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set insertion_limit 3.5
set skew_limit      0.6

# Clock rows by mode, with what each row is judged on
switch -- $mode {
    func {
        set rows {
            clk       {insertion skew}
            pix_clk   {insertion skew}
            ring_clk  {insertion skew}
            res_div   {skew}
            res_ports {insertion}
        }
    }
    shift {
        set rows {
            shift_g0  {skew}
            shift_g1  {skew}
            shift_g2  {skew}
            shift_g3  {skew}
        }
    }
    default {
        puts "FAIL  input  mode '$mode' is neither func nor shift"
        exit 1
    }
}

set failures 0

proc input_failure {text} {
    global mode
    puts "FAIL  input  $text"
    puts "CLOCK CHECK FAIL ($mode)"
    exit 1
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------

if {![file readable $odb]} {
    input_failure "no database at $odb"
}

read_views
read_timing_views slow
read_db $odb
read_sdc $root/flow/constraints/cardston_$mode.sdc
set_propagated_clock [all_clocks]

# The limits apply to nominal slow-corner delays, so the SDC's OCV derates
# are removed. With them, each late arrival reads 5% long.
unset_timing_derate

# The annotation report lists outputs on no net (the tree's dummy loads)
# among its bare drivers, so those are passed over.
proc on_net {name} {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst term]} {
        return 1
    }
    set block [ord::get_db_block]
    foreach candidate [list $inst [string map {\[ \\[ \] \\]} $inst]] {
        set db_inst [$block findInst $candidate]
        if {$db_inst ne "NULL"} {
            set iterm [$db_inst findITerm $term]
            return [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL"}]
        }
    }
    return 1
}

if {$spef ne ""} {
    if {![file readable $spef]} {
        input_failure "no SPEF at $spef"
    }
    if {[file mtime $spef] < [file mtime $odb]} {
        input_failure "SPEF $spef is older than the database"
    }
    read_spef -corner slow $spef
    set parasitics "extracted, $spef"

    # A SPEF of another database leaves core nets bare. Only the nets from a
    # port to its bond pad, which has no timing view, may stay unannotated.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        input_failure "unparsed parasitic annotation report"
    }
    set core_bare {}
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {[regexp {^\S+$} $name] && ![regexp {/pad$} $name] &&
            [[ord::get_db_block] findBTerm $name] eq "NULL" && [on_net $name]} {
            lappend core_bare $name
        }
    }
    if {[llength $core_bare] || $partial} {
        input_failure "SPEF leaves [llength $core_bare] core drivers bare and $partial partly bare\
            (first [lindex $core_bare 0])"
    }
} else {
    # The estimate leaves ideal clock nets without wires, so it must follow
    # set_propagated_clock.
    set_parasitic_estimates
    estimate_parasitics -placement
    set parasitics "estimated from placement (no SPEF given)"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register clock pins include the SRAM A_CLK pins. A_BIST_CLK shares its net
# and has no check in these modes.
set sinks [all_registers -clock_pins]
if {![llength $sinks]} {
    input_failure "no register clock pins in $odb"
}

# ----------------------------------------------------------------------------
# Arrival at every sink
# ----------------------------------------------------------------------------

# clock_latency.tcl measures the rising arrival at each pin for each clock
# that reaches it; the ECO stage's memory clock step reads the same figures.
source $root/flow/scripts/clock_latency.tcl
if {[catch {sink_latencies $sinks} measured]} {
    input_failure $measured
}
lassign $measured latencies unclocked

# ----------------------------------------------------------------------------
# Result port output registers
# ----------------------------------------------------------------------------

# The result clock is judged where it launches the result bus. Each output
# pad is traced back through buffers to the register that drives it. The
# database escapes brackets in names and the timer does not, so names are
# compared without backslashes.
proc plain {name} {
    return [string map {"\\" ""} $name]
}

set block [ord::get_db_block]
set registers {}
foreach inst [all_registers -cells] {
    dict set registers [plain [get_full_name $inst]] 1
}

proc driving_register {net} {
    global registers
    for {set level 0} {$level < 20 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[dict exists $registers [plain [$inst getName]]]} {
            return [plain [$inst getName]]
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

if {$mode eq "func"} {
    set port_registers {}
    set ports {res_valid res_last}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend ports "res_data\[$bit\]"
    }
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            input_failure "no port $port"
        }
        set register ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "pad"} {
                set c2p [[$iterm getInst] findITerm c2p]
                if {$c2p ne "NULL"} {
                    set register [driving_register [$c2p getNet]]
                }
            }
        }
        if {$register eq ""} {
            input_failure "no output register found behind port $port"
        }
        dict set port_registers $register $port
    }
    set entries {}
    if {[dict exists $latencies res_div]} {
        foreach entry [dict get $latencies res_div] {
            regexp {^(.*)/[^/]+$} [plain [lindex $entry 0]] -> inst
            if {[dict exists $port_registers $inst]} {
                lappend entries $entry
            }
        }
    }
    dict set latencies res_ports $entries
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

puts ""
puts "Clock check, $mode mode, slow corner (sg13g2 slow 1p08V 125C)"
puts "Database    $odb"
puts "Parasitics  $parasitics"
puts "Delays      nominal, OCV derates removed, rising edge at the clock pin"
puts [format "Limits      insertion %.2f ns from the pad, skew %.2f ns" $insertion_limit $skew_limit]
puts "Sinks       [llength $sinks] register and SRAM clock pins, $unclocked reached by no clock"
puts ""
puts [format "%-10s %6s %9s %9s %9s %9s  %-17s %s" \
    Clock Sinks "Min (ns)" "Max (ns)" "Mean (ns)" "Skew (ns)" Judged Result]
puts [string repeat - 82]

set latest {}
foreach {row judged} $rows {
    set entries {}
    if {[dict exists $latencies $row]} {
        set entries [dict get $latencies $row]
    }
    if {![llength $entries]} {
        puts [format "%-10s %6d %9s %9s %9s %9s  %-17s %s" $row 0 - - - - [join $judged ", "] FAIL]
        incr failures
        continue
    }
    set sorted [lsort -real -index 1 $entries]
    set low  [lindex $sorted 0 1]
    set high [lindex $sorted end 1]
    set sum 0.0
    foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 1]}]
    }
    set mean [expr {$sum / [llength $entries]}]
    set skew [expr {$high - $low}]
    set result PASS
    if {"insertion" in $judged && $high > $insertion_limit} {
        set result FAIL
    }
    if {"skew" in $judged && $skew > $skew_limit} {
        set result FAIL
    }
    if {$result eq "FAIL"} {
        incr failures
    }
    puts [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f  %-17s %s" \
        $row [llength $entries] $low $high $mean $skew [join $judged ", "] $result]
    lappend latest $row [lindex $sorted 0] [lindex $sorted end]
}

puts ""
puts "Earliest and latest sink of each row:"
foreach {row first last} $latest {
    puts [format "  %-10s %8.3f  %s" $row [lindex $first 1] [lindex $first 0]]
    puts [format "  %-10s %8.3f  %s" "" [lindex $last 1] [lindex $last 0]]
}
puts ""

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "CLOCK CHECK FAIL ($mode, $failures rows failed)"
    exit 1
}
puts "CLOCK CHECK PASS ($mode)"
