# Run 030 trial: each port's own buffer beside its pin at detailed
# placement. In the trial this procedure stood in flow/ports.tcl, and
# flow/detail_place.tcl called "port_buffers_to_pins 10 {clk ctl_clk
# scan_en}" ahead of its repair_design; the flow does neither.

# Each port's own buffer that stands more than the given distance (um) from
# its pin goes beside the pin, inside the core on the pin's edge; the repair
# that follows buffers the longer wire behind it. Clock ports and ports held
# by case analysis keep their cells. Timing-driven placement puts some port
# buffers beside their loads: in run 027, dmar_cpl_tag[0] drove 147 um of
# wire from its pin (107 ps at SS) at the head of the worst routed path, and
# 532 ports' first cells stood over 40 um from their pins.
proc port_buffers_to_pins {distance skip} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set limit [dbu $distance]
    set moved 0
    set shared 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $skip} {
            continue
        }
        set cells [lmap iterm [$net getITerms] {$iterm getInst}]
        if {[llength $cells] != 1 || ![is_repeater [lindex $cells 0]]} {
            if {[llength $cells] > 1} {
                incr shared
            }
            continue
        }
        set buffer [lindex $cells 0]
        set pin [$bterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set box [$buffer getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set distance_now [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$distance_now <= $limit} {
            continue
        }
        set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
        if {[$pin yMax] >= [$die yMax]} {
            set y [expr {[$core yMax] - $height}]
        } elseif {[$pin yMin] <= [$die yMin]} {
            set y [$core yMin]
        } elseif {[$pin xMin] <= [$die xMin]} {
            set x [$core xMin]
        } elseif {[$pin xMax] >= [$die xMax]} {
            set x [expr {[$core xMax] - $width}]
        } else {
            error "pin [$bterm getName] lies on no edge of the die"
        }
        $buffer setLocation $x $y
        incr moved
    }
    puts "$moved port buffers moved beside their pins; $shared ports drive several cells and keep them"
    return $moved
}
