# Utilization, core aspect ratio and die shape of a routed database

set lowest_utilization 0.46
set highest_utilization 0.50
set target_aspect_ratio 1.4
set aspect_tolerance 0.02

proc fail {text} {
    puts "outline: FAIL $text"
    exit 1
}

if {![info exists ::env(ODB)]} {
    fail "no database given (ODB)"
}

if {[catch {
    read_db $::env(ODB)
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]

    # Standard cells with their taps, and macros. Fill and decap cells are
    # left out, since a routed block is full of them.
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
        if {$type eq "BLOCK"} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
        }
    }

    set core [$block getCoreArea]
    set core_width [expr {double([$core dx]) / $micron}]
    set core_height [expr {double([$core dy]) / $micron}]
    set rectangle [[$block getDieAreaPolygon] isRect]
} message]} {
    fail "cannot measure $::env(ODB): $message"
}

if {$core_width <= 0 || $core_height <= 0} {
    fail "$::env(ODB) has no core rows"
}

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect_ratio [expr {$core_width / $core_height}]
set faults {}
if {$utilization < $lowest_utilization || $utilization > $highest_utilization} {
    lappend faults "utilization outside [expr {round(100 * $lowest_utilization)}] to [expr {round(100 * $highest_utilization)}]%"
}
if {abs($aspect_ratio / $target_aspect_ratio - 1) > $aspect_tolerance} {
    lappend faults "aspect ratio more than [expr {round(100 * $aspect_tolerance)}]% from $target_aspect_ratio"
}
if {!$rectangle} {
    lappend faults "die not a rectangle"
}

set figures [format "utilization %.2f%% (%.0f um2 of cells and taps, %.0f um2 of macros, no fill or decap), core %.3f x %.3f um, aspect ratio %.3f, die %s" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_width $core_height $aspect_ratio \
    [expr {$rectangle ? "a rectangle" : "not a rectangle"}]]
if {[llength $faults]} {
    fail "[join $faults {, }]: $figures"
}
puts "outline: PASS $figures"
