# Holds the flow's settings and the placed design to the floorplan and scan targets
source [file join [file dirname [info script]] settings.tcl]

# Targets of the specification
set target_die_area {49500 50000}
set target_aspect_ratio 1.4
# The outline is fixed since RTL freeze at 48% of run 014's routed block, and
# the RTL changes after freeze (about 35,000 more synthesized cells, parked
# packets included) fill 55.2% of it at placement. The bound keeps room for
# the tree and repair. Run 021 placed at 55.2% routed globally without
# overflow (27% of the tracks used).
set target_placed_utilization 0.56
set target_top_signal_layer M7
set target_supply_pin_layer M9
set target_orientations {R0 MY}
set target_edge_distance 14.0
set target_tap_distance 30.0
set target_slvt_share 0.25
set target_chains 16
set target_control_chains {14 15}
set target_edges {
    rx_*        west
    dmaw_*      east_lower
    dmar_req_*  north_east
    dmar_cpl_*  north_east
    clk         south_west
    ctl_clk     south_west
    rst_n       south_west
    ctl_rst_n   south_west
    csr_*       south
    msix_*      south
    test_mode   south
    scan_*      south
}

set database [expr {[info exists ::env(VRX_CHECK_ODB)] ? $::env(VRX_CHECK_ODB) : "3_2_detail_place.odb"}]
load_stage $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# A test case may change a setting or the database here.
if {[info exists ::env(VRX_CHECK_CASE)]} {
    source $::env(VRX_CHECK_CASE)
}

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "FAIL $text"
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Flow settings
set planned_die_area [expr {($core_width + 2 * $core_margin_x) * ($core_height + 2 * $core_margin_y)}]
if {$planned_die_area < [lindex $target_die_area 0] || $planned_die_area > [lindex $target_die_area 1]} {
    fault [format "the flow's outline gives a die of %.0f um2, outside %s um2" $planned_die_area [join $target_die_area " to "]]
}
if {abs($core_width / $core_height - $target_aspect_ratio) > 0.01 * $target_aspect_ratio} {
    fault [format "the flow's core is %.3f x %.3f um, not %.2f:1" $core_width $core_height $target_aspect_ratio]
}
foreach {name layers} [list signal_layers $signal_layers clock_layers $clock_layers] {
    set top [lindex [split $layers -] end]
    if {[layer_number $top] > [layer_number $target_top_signal_layer]} {
        fault "the flow's $name reach $top, above $target_top_signal_layer"
    }
}
if {[layer_number $top_signal_layer] > [layer_number $target_top_signal_layer]} {
    fault "the flow's top signal layer is $top_signal_layer, above $target_top_signal_layer"
}
if {$supply_pin_layer ne $target_supply_pin_layer} {
    fault "the flow puts the supply pins on $supply_pin_layer, not $target_supply_pin_layer"
}
foreach orientation $macro_orientations {
    if {$orientation ni $target_orientations} {
        fault "the flow allows macros in $orientation"
    }
}
if {$macro_edge_distance < $target_edge_distance} {
    fault "the flow keeps macros $macro_edge_distance um from the core edges, under $target_edge_distance"
}
if {$tap_distance > $target_tap_distance} {
    fault "the flow spaces taps $tap_distance um apart, over $target_tap_distance"
}

# Outline and utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - $target_aspect_ratio) > 0.01 * $target_aspect_ratio} {
    fault [format "the core is %.2f x %.2f um, an aspect ratio of %.3f, not %.2f" $core_width $core_height $ratio $target_aspect_ratio]
}
set die_ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($die_ratio - $target_aspect_ratio) > 0.01 * $target_aspect_ratio} {
    fault [format "the die's aspect ratio is %.3f, not %.2f" $die_ratio $target_aspect_ratio]
}
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
if {$die_area < [lindex $target_die_area 0] || $die_area > [lindex $target_die_area 1]} {
    fault [format "the die is %.0f um2, outside %s um2" $die_area [join $target_die_area " to "]]
}
set used 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$master isBlock]} {
        incr cells
        incr slvt [string match *_ASAP7_75t_SL [$master getName]]
    }
}
set placed_utilization [expr {$used / ($core_width * $core_height)}]
if {$placed_utilization > $target_placed_utilization} {
    fault [format "placed utilization is %.1f%%, over %.0f%% before the tree and repair" [expr {100 * $placed_utilization}] [expr {100 * $target_placed_utilization}]]
}
set slvt_share [expr {double($slvt) / $cells}]
if {$slvt_share > $target_slvt_share} {
    fault [format "%.1f%% of %d cells are SLVT, over %.0f%%" [expr {100 * $slvt_share}] $cells [expr {100 * $target_slvt_share}]]
}

# Macros: orientation, grid, edges, overlaps
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni $target_orientations} {
        fault "macro $name is in [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fault "macro $name is off the manufacturing grid"
    }
    foreach {edge gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap < 0 || ($gap > 0 && [microns $gap] < $target_edge_distance - 0.001)} {
            fault [format "macro %s stands %.3f um from the core's %s edge" $name [microns $gap] $edge]
        }
    }
    foreach {other other_box} $macros {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fault "macro $name overlaps $other"
        }
    }
    lappend macros $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Keep-outs: no cell inside a macro's halo, and a soft blockage over each
# window and context channel
set halo [dbu $macro_halo]
set crowded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach {name macro_box} $macros {
        lassign $macro_box x0 y0 x1 y1
        if {[$box xMin] < $x1 + $halo && $x0 - $halo < [$box xMax] && [$box yMin] < $y1 + $halo && $y0 - $halo < [$box yMax]} {
            incr crowded
        }
    }
}
if {$crowded} {
    fault "$crowded cells stand inside a macro's halo of $macro_halo um"
}
set soft 0
foreach blockage [$block getBlockages] {
    incr soft [$blockage isSoft]
}
if {$soft != 3} {
    fault "$soft soft blockages, not one over each of the three window and context channels"
}

# Pins: each port on its edge, and every signal pin at or below the top signal layer
set die_x1 [$die xMax]
set die_y1 [$die yMax]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} $target_edges {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $target_supply_pin_layer} {
                    fault "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    if {$side eq ""} {
        fault "port $name belongs to no edge"
        continue
    }
    if {[llength $pins] != 1} {
        fault "port $name has [llength $pins] pins"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] > [layer_number $target_top_signal_layer]} {
        fault "port $name is on [$layer getName]"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ok [switch $side {
        west       { expr {[$box xMin] == 0} }
        east_lower { expr {[$box xMax] == $die_x1 && $y <= $die_y1 / 2} }
        north_east { expr {[$box yMax] == $die_y1 && $x >= $die_x1 / 2} }
        south      { expr {[$box yMin] == 0} }
        south_west { expr {[$box yMin] == 0 && $x <= $die_x1 / 10} }
    }]
    if {!$ok} {
        fault [format "port %s stands at (%.3f, %.3f), not on the %s edge" $name [microns $x] [microns $y] $side]
    }
}

# Routing layers of the database
set top_routing [$block getMaxRoutingLayer]
if {$top_routing > 0 && $top_routing > [layer_number $target_top_signal_layer]} {
    fault "the database routes signals up to level $top_routing"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number $target_top_signal_layer]} {
            fault "net [$net getName] has wire on [$layer getName]"
            break
        }
    }
}

# The next cell on a chain: the scan input or scan output that a flop's
# output reaches through buffers and inverters.
proc chain_next {net} {
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend waiting [$out getNet]
                    }
                }
            }
        }
        # A port register that ends a chain also drives its own output port,
        # which may lie fewer buffers away than the scan output.
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                return $bterm
            }
        }
    }
    return ""
}

# The port behind a pin, through buffers, inverters and clock gates. An
# inverted port's name starts with !
proc port_behind {iterm} {
    set net [$iterm getNet]
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "!" : ""}][$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set pin [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set pin [$inst findITerm A]
            set inverted [expr {$inverted ^ [string match *INV* $master]}]
        } else {
            break
        }
        set net [$pin getNet]
    }
    return ""
}

proc clock_of {flop} {
    return [port_behind [$flop findITerm CLK]]
}

# Scan: every flop is a scan flop on scan_en, and stitched chains run from
# scan_in to scan_out on one clock each
set flops {}
set plain 0
set stitched 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend flops $inst
        if {[port_behind [$inst findITerm SE]] ne "scan_en"} {
            fault "scan flop [$inst getName] has its SE off scan_en"
        }
        incr stitched [expr {[[$inst findITerm SI] getNet] ne "NULL"}]
    } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        incr plain
    }
}
if {$plain} {
    fault "$plain flops or latches have no scan twin"
}

if {$stitched == 0} {
    puts "note: the [llength $flops] scan flops are not stitched yet, so the chains were not traced"
} else {
    set on_chains 0
    for {set chain 0} {$chain < $target_chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            fault "no port scan_in\[$chain\]"
            continue
        }
        set next [chain_next [$port getNet]]
        set clocks {}
        set length 0
        while {$next ne "" && [string match "*dbInst*" $next]} {
            incr length
            lappend clocks [clock_of $next]
            set next [chain_next [[$next findITerm QN] getNet]]
        }
        set on_chains [expr {$on_chains + $length}]
        if {$next eq "" || [$next getName] ne "scan_out\[$chain\]"} {
            fault "chain $chain from scan_in\[$chain\] does not reach scan_out\[$chain\]"
        }
        set wanted [expr {$chain in $target_control_chains ? "ctl_clk" : "clk"}]
        if {[lsort -unique $clocks] ne $wanted} {
            fault "chain $chain has flops on [lsort -unique $clocks], not on $wanted alone"
        }
        puts "chain $chain: $length flops"
    }
    if {$on_chains != [llength $flops]} {
        fault "[expr {[llength $flops] - $on_chains}] scan flops are on no chain"
    }
}

puts [format "core %.2f x %.2f um, utilization %.1f%%, %d cells of which %.1f%% SLVT, %d macros, %d scan flops" \
    $core_width $core_height [expr {100 * $placed_utilization}] $cells [expr {100 * $slvt_share}] [expr {[llength $macros] / 2}] [llength $flops]]
if {[llength $faults]} {
    puts "check_floorplan: [llength $faults] faults"
    exit 1
}
puts "check_floorplan: the design meets the floorplan and scan targets"
