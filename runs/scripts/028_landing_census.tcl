# Run 028 census: kept M2 wires that end on a pin shape with a gcell line
# between that end and the pin's stored access point. VRX_CENSUS_DB names
# the database, VRX_CENSUS_OUT the list written, one landing a line.
read_db $::env(VRX_CENSUS_DB)
set block [ord::get_db_block]

# The router's gcell lines stand every 570 dbu on this block.
set gcell 570

proc placed {orient origin_x origin_y x y} {
    switch $orient {
        R0 { return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]] }
        MX { return [list [expr {$origin_x + $x}] [expr {$origin_y - $y}]] }
        MY { return [list [expr {$origin_x - $x}] [expr {$origin_y + $y}]] }
        R180 { return [list [expr {$origin_x - $x}] [expr {$origin_y - $y}]] }
    }
}

# Gcell lines between two coordinates, the first one's side included
proc lines_between {from to} {
    global gcell
    set lines {}
    if {$from <= $to} {
        for {set line [expr {int(ceil(double($from) / $gcell))}]} {$line * $gcell < $to} {incr line} {
            lappend lines $line
        }
    } else {
        for {set line [expr {int(floor(double($from) / $gcell))}]} {$line * $gcell > $to} {incr line -1} {
            lappend lines $line
        }
    }
    return $lines
}

# M2 shapes of a master's pin
set shapes_of {}
proc pin_shapes {mterm} {
    global shapes_of
    set key [[$mterm getMaster] getName]/[$mterm getName]
    if {![dict exists $shapes_of $key]} {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M2"} {
                    lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
        dict set shapes_of $key $boxes
    }
    return [dict get $shapes_of $key]
}

# Wire points on M2, net by net
set decoder [odb::dbWireDecoder]
set found {}
set landings 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set points {}
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {($op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT)
            && [[$decoder getLayer] getName] eq "M2"} {
            lappend points {*}[lrange [$decoder getPoint] 0 1]
        }
    }
    if {![llength $points]} continue

    foreach iterm [$net getITerms] {
        set boxes [pin_shapes [$iterm getMTerm]]
        set access [$iterm getPrefAccessPoints]
        if {![llength $boxes] || ![llength $access]} continue
        set inst [$iterm getInst]
        lassign [$inst getOrigin] origin_x origin_y
        set orient [$inst getOrient]
        lassign [placed $orient $origin_x $origin_y {*}[[lindex $access 0] getPoint]] access_x access_y
        foreach {x0 y0 x1 y1} $boxes {
            lassign [placed $orient $origin_x $origin_y $x0 $y0] ax ay
            lassign [placed $orient $origin_x $origin_y $x1 $y1] bx by
            foreach {x y} $points {
                if {$x < min($ax, $bx) || $x > max($ax, $bx) || $y < min($ay, $by) || $y > max($ay, $by)} continue
                set lines {}
                foreach line [lines_between $x $access_x] {
                    lappend lines x[expr {$line % 7}]
                }
                foreach line [lines_between $y $access_y] {
                    lappend lines y[expr {$line % 7}]
                }
                if {[llength $lines]} {
                    incr landings
                    dict lappend found [$net getName] "[$inst getName]/[[$iterm getMTerm] getName] [lsort -unique $lines]"
                }
            }
        }
    }
}

puts "[dict size $found] nets with a landing cut off from its access point ($landings landings)"
set file [open $::env(VRX_CENSUS_OUT) w]
dict for {name pins} $found {
    foreach pin $pins {
        puts $file "$name $pin"
    }
}
close $file
