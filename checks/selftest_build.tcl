# Small placed database from a test case of the checks, for their self-test

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}

# The case sets netlist, top, die and core, and may set placements
# (instance, x and y in um) and an outline for the die.
set placements {}
source $::env(CASE)
read_verilog $netlist
link_design $top
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
if {[llength [[ord::get_db_block] getBTerms]]} {
    place_pins -hor_layers M4 -ver_layers M5
}

# Listed instances where the case puts them, the rest side by side in rows
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set row_height [expr {round(0.27 * $micron)}]
set x [$core_box xMin]
set y [$core_box yMin]
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $placements $name]} {
        lassign [dict get $placements $name] place_x place_y
        $instance setLocation [expr {round($place_x * $micron)}] [expr {round($place_y * $micron)}]
        $instance setPlacementStatus FIRM
        continue
    }
    if {$x + [[$instance getMaster] getWidth] > [$core_box xMax]} {
        set x [$core_box xMin]
        incr y $row_height
    }
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
    incr x [expr {[[$instance getMaster] getWidth] + round(1.08 * $micron)}]
}

if {[info exists die_outline]} {
    set points [odb::new_Points]
    foreach {point_x point_y} $die_outline {
        odb::Points_push $points [odb::new_Point [expr {round($point_x * $micron)}] [expr {round($point_y * $micron)}]]
    }
    $block setDieArea [odb::new_Polygon $points]
}

write_db $::env(OUT_ODB)

# Wires estimated from placement, as a stand-in for an extracted SPEF
if {[info exists ::env(OUT_SPEF)]} {
    suppress_message STA 1212
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
    }
    foreach macro {fakeram_256x64 fakeregfile_128x64} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
}
