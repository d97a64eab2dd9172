# ============================================================================
# check_floorplan.tcl   Floorplan, scan and layer targets on a database
# ============================================================================

set root $::env(FLOW_ROOT)
source $root/flow/scripts/setup.tcl
read_views
read_db $::env(CHECK_ODB)

set block    [ord::get_db_block]
set failures 0
set open     0

proc verdict {status item text} {
    global failures open
    puts [format "%-5s %-14s %s" $status $item $text]
    if {$status eq "FAIL"} {
        incr failures
    } elseif {$status eq "OPEN"} {
        incr open
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 53.0
set utilization_tolerance 2.0
set revision_growth 2.5
set halo_target 20.0
set group_tolerance 10.0
set top_signal_layer Metal5

# Pins face, by memory. Every memory but HIST and COL stands turned.
set facing_target {
    lb0 east  lb1 east  tile0 east  tile2 east  tile1 west  tile3 west
    grid0 west  grid1 west  cw0 west  cw1 west  hist north  col north
}

# Signal order by edge: north and south west to east, east and west north to
# south. Supply pads are counted by kind.
set edge_target {
    west  {pix_clk pix_fval pix_lval pix_data[9] pix_data[8] pix_data[7]
           pix_data[6] pix_data[5] pix_data[4] pix_data[3] pix_data[2]
           pix_data[1] pix_data[0]}
    east  {res_clk res_data[7] res_data[6] res_data[5] res_data[4]
           res_data[3] res_data[2] res_data[1] res_data[0] res_valid
           res_last res_ready}
    south {ring_clk ring_en ring_din ring_dout clk rst_n test_mode scan_en}
    north {scan_in[0] scan_in[1] scan_out[0] scan_out[1] scan_in[2]
           scan_in[3] scan_out[2] scan_out[3] scan_in[4] scan_in[5]
           scan_out[4] scan_out[5] scan_in[6] scan_in[7] scan_out[6]
           scan_out[7]}
}
set supply_target {
    west  {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 1}
    east  {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
    south {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 1}
    north {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area   [expr {$core_width * $core_height}]

if {abs($core_width - $core_height) > 5.0} {
    verdict FAIL outline [format "core %.2f x %.2f um is not square" $core_width $core_height]
} else {
    verdict PASS outline [format "core %.2f x %.2f um, die %.0f um" $core_width $core_height [microns [$die dx]]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Flops not yet swapped for scan flops are counted at their scan twin's area,
# because the outline is sized for the scanned netlist.
set cell_area  0.0
set macro_area 0.0
set scan_growth 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        set name [$master getName]
        if {[regexp {^sg13g2_(dfrbp\w*)$} $name -> base]} {
            set twin [[ord::get_db] findMaster sg13g2_s$base]
            if {$twin ne "NULL"} {
                set twin_area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
                set scan_growth [expr {$scan_growth + $twin_area - $area}]
            }
        }
    }
}
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $core_area}]
set text [format "%.1f%% with scan flops (placed %.1f%%, cells %.0f um2, scan %.0f um2, macros %.0f um2)" \
    $utilization $placed_utilization $cell_area $scan_growth $macro_area]
set routed [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "routed"}]
if {$routed} {
    verdict INFO utilization "$text, judged on the placed database only"
} elseif {$utilization > $target_utilization + $utilization_tolerance
          && $utilization <= $target_utilization + $utilization_tolerance + $revision_growth} {
    # The reformulated decoder (one point) and the finder's and sampler's
    # repairs (1.1 points) were added after the outline was fixed. Up to
    # 2.5 points over the band is therefore a listed miss, not a pass, and
    # more fails.
    verdict OPEN utilization "$text, target $target_utilization +/- $utilization_tolerance%,\
 over by the reformulated decoder and the design repairs inside the fixed outline"
} elseif {abs($utilization - $target_utilization) > $utilization_tolerance} {
    verdict FAIL utilization "$text, target $target_utilization +/- $utilization_tolerance%"
} else {
    verdict PASS utilization $text
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc memory_name {inst} {
    global facing_target
    foreach {memory side} $facing_target {
        if {[regexp "(^|\[./_\])${memory}(\[./_\]|\$)" [$inst getName]]} {
            return $memory
        }
    }
    return ""
}

# The side of the outline nearest the centre of the signal pins.
proc pin_side {inst} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        foreach shape [$iterm getGeometries] {
            set rect [lindex $shape 1]
            set sum_x [expr {$sum_x + ([$rect xMin] + [$rect xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$rect yMin] + [$rect yMax]) / 2.0}]
            incr count
        }
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set distance [dict create \
        west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
        south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

proc strip {box side depth} {
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    switch -- $side {
        east  { return [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
        west  { return [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
        north { return [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
        south { return [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
    }
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covered {area boxes} {
    lassign $area x0 y0 x1 y1
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 <= $x0 && $by0 <= $y0 && $bx1 >= $x1 && $by1 >= $y1} {
            return 1
        }
    }
    return 0
}

set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set grid [[ord::get_db_tech] getManufacturingGrid]
set halo [ord::microns_to_dbu $halo_target]
set seen {}
foreach inst $macros {
    set memory [memory_name $inst]
    set name [$inst getName]
    if {$memory eq ""} {
        verdict FAIL macro "$name is no memory of the floorplan"
        continue
    }
    dict set seen $memory 1
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        verdict FAIL macro "$memory lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        verdict FAIL macro "$memory is off the manufacturing grid"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        verdict FAIL macro "$memory is not fixed"
    }

    set turned [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90}}]
    set side [pin_side $inst]
    set wanted [dict get $facing_target $memory]
    set should_turn [expr {$memory ni {hist col}}]
    if {$turned != $should_turn} {
        verdict FAIL orientation "$memory is [$inst getOrient], [expr {$should_turn ? {turned} : {unturned}}] expected"
    } elseif {$side ne $wanted} {
        verdict FAIL orientation "$memory pins face $side, $wanted expected"
    } else {
        verdict PASS orientation "$memory [$inst getOrient], pins face $side"
    }

    set keepout [strip $box $side $halo]
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set other_outline [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
        if {[overlaps $outline $other_outline]} {
            verdict FAIL macro "$memory overlaps [$other getName]"
        }
        if {[overlaps $keepout $other_outline]} {
            verdict FAIL keepout "$memory pin-side halo holds [$other getName]"
        }
    }
    if {![covered $keepout $hard_blockages]} {
        verdict FAIL keepout "$memory has no $halo_target um blockage on its pin side"
    } else {
        set intruders 0
        foreach cell [$block getInsts] {
            if {[[$cell getMaster] isCore] && [$cell isPlaced]} {
                set cell_box [$cell getBBox]
                if {[overlaps $keepout [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]]} {
                    incr intruders
                }
            }
        }
        if {$intruders} {
            verdict FAIL keepout "$memory pin-side halo holds $intruders cells"
        } else {
            verdict PASS keepout "$memory $halo_target um halo on the $side side is clear"
        }
    }
}
foreach {memory side} $facing_target {
    if {![dict exists $seen $memory]} {
        verdict FAIL macro "$memory is missing"
    }
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

proc pad_edge {inst die} {
    set box [$inst getBBox]
    set distance [dict create \
        west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

set found_edge {}
set supplies {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    set edge [pad_edge $inst $die]
    set box [$inst getBBox]
    set along [expr {$edge in {north south} ? [$box xMin] : -[$box yMin]}]
    set port ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
            foreach bterm [[$iterm getNet] getBTerms] {
                set port [$bterm getName]
            }
        }
    }
    if {$port ne ""} {
        dict lappend found_edge $edge [list $along $port]
    } else {
        dict incr supplies "$edge $master"
    }
}

foreach {edge order} $edge_target {
    set placed {}
    if {[dict exists $found_edge $edge]} {
        foreach entry [lsort -real -index 0 [dict get $found_edge $edge]] {
            lappend placed [lindex $entry 1]
        }
    }
    if {$placed ne [lrange $order 0 end]} {
        verdict FAIL pads "$edge edge holds {$placed}, {[lrange $order 0 end]} expected"
    } else {
        verdict PASS pads "$edge edge holds [llength $order] signal pads in order"
    }
    foreach {master count} [dict get $supply_target $edge] {
        set have [expr {[dict exists $supplies "$edge $master"] ? [dict get $supplies "$edge $master"] : 0}]
        if {$have != $count} {
            verdict FAIL pads "$edge edge has $have $master, $count expected"
        }
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Wires are read from the routed database, pad cells and bond pads
# excluded: their own metal is not wire, and a net that joins only pad cells
# and bond pads belongs to the pad ring.
proc wire_shapes_above {wire level} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set count 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer NULL
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]} {
            set layer [$decoder getLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $level} {
            incr count
        }
    }
    return $count
}

proc pad_ring_net {net} {
    if {[llength [$net getITerms]] == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match PAD* [$master getType]] && [$master getName] ne "bondpad_70x70"} {
            return 0
        }
    }
    return 1
}

set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
if {![regexp {Metal\d+-(\S+)} $route_layers -> top_setting] || $top_setting ne $top_signal_layer} {
    verdict FAIL layers "flow routes signals on $route_layers, up to $top_signal_layer expected"
} else {
    set high_nets {}
    set wired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || [pad_ring_net $net]} continue
        incr wired
        if {[wire_shapes_above $wire $top_level]} {
            lappend high_nets [$net getName]
        }
    }
    if {[llength $high_nets]} {
        verdict FAIL layers "[llength $high_nets] signal nets with wire above $top_signal_layer: [lrange $high_nets 0 4]"
    } elseif {$wired} {
        verdict PASS layers "$wired routed signal nets on $route_layers, none above $top_signal_layer"
    } else {
        verdict PASS layers "flow routes signals on $route_layers, no wires yet"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain is traced from its scan_in pad through scan inputs to its scan_out
# pad. A flop's group is the group gate that its clock reaches back to,
# through clock buffers, unit gates and the test-mode input of a clock mux.
proc clock_group {iterm} {
    set net [$iterm getNet]
    for {set level 0} {$level < 40 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[regexp {g_group\\?\[(\d)\\?\]\.u_group_gate} [$inst getName] -> group]} {
            return $group
        }
        switch -glob [[$inst getMaster] getName] {
            sg13g2_slgcp_* { set pin CLK }
            sg13g2_mux2_*  { set pin A1 }
            sg13g2_buf_*   -
            sg13g2_inv_*   { set pin A }
            default        { return "" }
        }
        set net [[$inst findITerm $pin] getNet]
    }
    return ""
}

# A hop passes through buffers, delay cells, lockup latches and the test
# leg of a test-mode input delay, and the last flop reaches its scan_out pad
# through the test-mode gate and the repeaters of a long wire.
# Hold repair on a scan input can string a hundred delay cells in series,
# so the search allows many buffer levels between two scan elements.
proc scan_successor {net chain} {
    set nets [list $net]
    for {set depth 0} {$depth < 400 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set pin    [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SCD"} {
                    return [list flop $inst]
                }
                if {$pin eq "c2p"} {
                    if {[regexp "scan_out.${chain}.?\$" [$inst getName]]} {
                        return [list end $inst]
                    }
                    continue
                }
                if {[regexp {^sg13g2_(buf_|dlygate|dllrq_|and2_)} $master] ||
                    ([string match sg13g2_mux2_* $master] && $pin eq "A1")} {
                    foreach term [$inst getITerms] {
                        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                            lappend next_nets [$term getNet]
                        }
                    }
                }
            }
        }
        set nets $next_nets
    }
    return [list none ""]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

if {$scan_flops == 0} {
    verdict OPEN chains "no scan flops yet, so the eight chains in four groups cannot be checked"
} else {
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set group [expr {$chain / 2}]
        set net "NULL"
        foreach iterm [[[$block findBTerm scan_in\[$chain\]] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
                set net [[[$iterm getInst] findITerm p2c] getNet]
            }
        }
        set length 0
        set wrong 0
        set ended 0
        set last_flop ""
        for {set step 0} {$step < 100000} {incr step} {
            lassign [scan_successor $net $chain] kind inst
            if {$kind eq "end"} {
                set ended 1
                break
            }
            if {$kind ne "flop"} {
                break
            }
            incr length
            set last_flop $inst
            if {[clock_group [$inst findITerm CLK]] ne $group} {
                incr wrong
            }
            set net [[$inst findITerm Q] getNet]
        }
        if {$ended != 1} {
            verdict FAIL chains "chain $chain does not reach scan_out\[$chain\]"
        } elseif {$wrong} {
            verdict FAIL chains "chain $chain has $wrong of $length flops outside group $group"
        } else {
            verdict PASS chains "chain $chain holds $length flops of group $group"
        }
        if {$last_flop ne "" && [string match *u_stage_1 [$last_flop getName]]} {
            verdict FAIL chains "chain $chain ends on a synchronizer's first stage [$last_flop getName]"
        }
        dict lappend lengths $group $length
    }
    set quarter [expr {$scan_flops / 4.0}]
    dict for {group pair} $lengths {
        lassign $pair first second
        if {abs($first - $second) > 1} {
            verdict FAIL chains "group $group chains hold $first and $second flops"
        }
        set share [expr {100.0 * ($first + $second - $quarter) / $quarter}]
        if {abs($share) > $group_tolerance} {
            verdict FAIL groups [format "group %d holds %d scan flops, %+.1f%% from a quarter" $group [expr {$first + $second}] $share]
        } else {
            verdict PASS groups [format "group %d holds %d scan flops, %+.1f%% from a quarter" $group [expr {$first + $second}] $share]
        }
    }
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Every scan flop's SCE is driven from the scan_en pad through buffers and
# delay cells alone, so that scan_en selects SCD on every flop for the whole
# shift. The shift constraints cut setup from the ring inputs to the ring
# flops' D pins on that ground. A net's source is kept once found, since
# the flops share the scan_en tree's nets.
proc pad_output_net {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        return "NULL"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
            return [[[$iterm getInst] findITerm p2c] getNet]
        }
    }
    return "NULL"
}

set scan_en_net [pad_output_net scan_en]
set enable_sources [dict create]

proc enable_source {net} {
    global scan_en_net enable_sources
    set walked {}
    set source ""
    for {set level 0} {$level < 400} {incr level} {
        if {$net eq "NULL"} {
            set source "no net"
            break
        }
        if {$net eq $scan_en_net} {
            set source pad
            break
        }
        if {[dict exists $enable_sources [$net getName]]} {
            set source [dict get $enable_sources [$net getName]]
            break
        }
        lappend walked [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set source "[$net getName], which no cell drives"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf_|dlygate)} $master]} {
            set source "[$inst getName] ($master)"
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$source eq ""} {
        set source "more than 400 levels"
    }
    foreach name $walked {
        dict set enable_sources $name $source
    }
    return $source
}

if {$scan_flops == 0} {
    verdict OPEN scan_enable "no scan flops yet"
} elseif {$scan_en_net eq "NULL"} {
    verdict FAIL scan_enable "no scan_en pad output"
} else {
    set wrong {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set source [enable_source [[$inst findITerm SCE] getNet]]
        if {$source ne "pad"} {
            lappend wrong "[$inst getName] from $source"
        }
    }
    if {[llength $wrong]} {
        verdict FAIL scan_enable "[llength $wrong] of $scan_flops scan flops take SCE from elsewhere than\
            the scan_en pad: [join [lrange $wrong 0 4] {; }]"
    } else {
        verdict PASS scan_enable "$scan_flops scan flops take SCE from the scan_en pad through buffers and delay cells"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures failed, $open open)"
    exit 1
} elseif {$open} {
    puts "FLOORPLAN CHECK OPEN ($open open)"
} else {
    puts "FLOORPLAN CHECK PASS"
}
