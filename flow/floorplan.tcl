# Floorplan: fixed outline, macros in their regions, keep-outs and pins
source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $::env(VRX_NETLIST)
link_design vrx
read_constraints $func_sdc
set block [ord::get_db_block]

proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Netlist area against the fixed outline
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "netlist %.0f um2 of cells and %.0f um2 of macros in a core of %.3f x %.3f um (%.1f%%)" \
    $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_x1 + $core_margin_x}]
set die_height [expr {$core_y1 + $core_margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_parasitics

# Macros by role
proc macros_of {master patterns {keep 1}} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set hit 1
            }
        }
        if {$hit == $keep} {
            lappend names [$inst getName]
        }
    }
    set found {}
    foreach name [lsort -dictionary $names] {
        lappend found [[ord::get_db_block] findInst $name]
    }
    return $found
}

set windows [macros_of fakeram_256x128 $window_pattern]
set contexts [concat [macros_of fakeram_256x128 $window_pattern 0] [macros_of fakeram_256x64 {*}]]
set staging [macros_of fakeregfile_128x64 {*}]
if {[llength $windows] != 4 || [llength $contexts] != 2 || [llength $staging] != 8} {
    error "expected 4 window, 2 context and 8 staging SRAMs; found [llength $windows], [llength $contexts] and [llength $staging]"
}

# A channel carries the signal pins of the macros on both its sides. Half of
# them leave it along the channel on M5 and half over the macros on M6, so it
# is as wide as half its pins take on M5 tracks.
proc signal_pins {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![tied $net]} {
            incr count
        }
    }
    return $count
}

proc channel_width {insts} {
    global channel_track_pitch macro_halo core_grid_x
    set pins 0
    foreach inst $insts {
        incr pins [signal_pins $inst]
    }
    set width [expr {$pins * $channel_track_pitch / 2.0}]
    return [snap [expr {max($width, 2 * $macro_halo)}] $core_grid_x]
}

# Places a macro at x (snapped up to the grid) and y in the core, and returns
# the x of its east side.
proc place_at {inst x y orientation} {
    global core_x0 core_y0 core_grid_x
    set x [snap $x $core_grid_x]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]] -orientation $orientation
    $inst setPlacementStatus FIRM
    return [expr {$x + [microns [[$inst getMaster] getWidth]]}]
}

proc width_of {inst} {
    return [microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
    return [microns [[$inst getMaster] getHeight]]
}

set channels {}

# Window SRAMs in the north-east, flush with the north edge, two mirrored pairs back to back
set window_channel [channel_width [lrange $windows 0 1]]
set width [width_of [lindex $windows 0]]
set height [height_of [lindex $windows 0]]
set window_x1 [expr {$core_width - $east_band}]
set window_x0 [snap [expr {$window_x1 - 4 * $width - 2 * $window_channel}] $core_grid_x]
set x $window_x0
set y [expr {$core_height - $height}]
foreach {west east} $windows {
    set channel_x [place_at $west $x $y MY]
    lappend channels [list $channel_x $y [expr {$channel_x + $window_channel}] $core_height]
    set x [place_at $east [expr {$channel_x + $window_channel}] $y R0]
}

# Context SRAMs north of center, west of the windows, facing each other
lassign $contexts config ring
set context_channel [channel_width $contexts]
set config_width [width_of $config]
set ring_width [width_of $ring]
set context_x0 [snap [expr {$window_x0 - $context_gap - $config_width - $context_channel - $ring_width}] $core_grid_x]
set config_y [expr {$core_height - [height_of $config]}]
set channel_x [place_at $config $context_x0 $config_y MY]
lappend channels [list $channel_x $config_y [expr {$channel_x + $context_channel}] $core_height]
set ring_y [expr {floor(($config_y + ([height_of $config] - [height_of $ring]) / 2) / $core_grid_y) * $core_grid_y}]
place_at $ring [expr {$channel_x + $context_channel}] $ring_y R0

# Staging SRAMs in the south-east, flush with the south edge, in columns of
# two: lanes 0 and 1 face lanes 2 and 3 across a channel, 4 and 5 face 6 and 7
set staging_channel [channel_width [lrange $staging 0 3]]
set width [width_of [lindex $staging 0]]
set height [height_of [lindex $staging 0]]
set staging_x1 [expr {$core_width - $east_band}]
set window_bottom [expr {$core_height - [height_of [lindex $windows 0]]}]
if {2 * $height + 2 * $macro_halo > $window_bottom} {
    error [format "the staging columns (%.1f um) and the windows (from %.1f um) leave no rows between them" [expr {2 * $height}] $window_bottom]
}
set x [snap [expr {$staging_x1 - 4 * $width - 2 * $staging_channel}] $core_grid_x]
foreach {west_low west_high east_low east_high} $staging {
    set channel_x [place_at $west_low $x 0 MY]
    place_at $west_high $x $height MY
    set x [place_at $east_low [expr {$channel_x + $staging_channel}] 0 R0]
    place_at $east_high [expr {$channel_x + $staging_channel}] $height R0
}
puts [format "channels: windows %.2f um, context %.2f um, staging %.2f um" $window_channel $context_channel $staging_channel]
check_macros

# Keep-outs: the placer leaves the window and context channels to pin access
# and hold buffers. The staging channels stay open, since the scatter's
# capture registers belong at the read pins there; blocked, they settle west
# of the SRAM column and their read data cross it on M6.
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    create_blockage -region [list [expr {$core_x0 + $x0}] [expr {$core_y0 + $y0}] [expr {$core_x0 + $x1}] [expr {$core_y0 + $y1}]] -soft
}

# Pins, by interface, on the tracks of their layer
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
    }
    return [lsort -unique -dictionary $found]
}

proc place_edge_pins {names edge from to} {
    global pin_layer_west_east pin_layer_north_south pin_depth die_width die_height
    if {$edge in {west east}} {
        set layer $pin_layer_west_east
    } else {
        set layer $pin_layer_north_south
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set tracks [[ord::get_db_block] findTrackGrid $tech_layer]
    set grid [expr {$edge in {west east} ? [$tracks getGridY] : [$tracks getGridX]}]
    set offset [microns [lindex $grid 0]]
    set pitch [microns [expr {[lindex $grid 1] - [lindex $grid 0]}]]
    set width [microns [$tech_layer getWidth]]
    set step [expr {max(1, floor(($to - $from) / [llength $names] / $pitch)) * $pitch}]
    set start [expr {$from + (($to - $from) - $step * ([llength $names] - 1)) / 2.0}]
    set position [expr {$offset + round(($start - $offset) / $pitch) * $pitch}]
    set inside [expr {$pin_depth / 2.0}]
    foreach name $names {
        switch $edge {
            west  { set location [list $inside $position]; set size [list $pin_depth $width] }
            east  { set location [list [expr {$die_width - $inside}] $position]; set size [list $pin_depth $width] }
            south { set location [list $position $inside]; set size [list $width $pin_depth] }
            north { set location [list $position [expr {$die_height - $inside}]]; set size [list $width $pin_depth] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        set position [expr {$position + $step}]
    }
}

set west_pins [ports_matching {rx_*}]
set east_pins [ports_matching {dmaw_*}]
set north_pins [ports_matching {dmar_req_* dmar_cpl_*}]
set south_pins [concat [ports_matching {clk ctl_clk rst_n ctl_rst_n}] [ports_matching {msix_*}] [ports_matching {csr_*}] \
    [ports_matching {test_mode scan_en}] [ports_matching {scan_in* scan_out*}]]
set placed [concat $west_pins $east_pins $north_pins $south_pins]
set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni $placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "ports with no edge: $missing"
}

place_edge_pins $west_pins west $pin_corner_keepout [expr {$die_height - $pin_corner_keepout}]
place_edge_pins $east_pins east $pin_corner_keepout [expr {$die_height / 2.0}]
place_edge_pins $north_pins north [expr {$core_x0 + $window_x0}] [expr {$die_width - $pin_corner_keepout}]
place_edge_pins $south_pins south $pin_corner_keepout [expr {$core_x0 + $context_x0}]

save_stage 2_1_floorplan.odb
