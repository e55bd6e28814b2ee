# ECO, first stage: DMA read pins to the upper east edge, repair of their nets, and a global route of the nets it touches
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow routing.tcl]
source [file join [file dirname [info script]] .. flow ports.tcl]
source [file join [file dirname [info script]] frozen.tcl]

read_db $::env(VRX_BASE_ODB)
read_libraries 0
set ::clock_tree_built 1
read_constraints $func_sdc
read_constraints $project_root/eco/func.sdc
set_parasitics
set_dont_use $dont_use
set block [ord::get_db_block]

# The base as it stands, to count and check against
remove_fillers
set start [snapshot]
puts "base: [dict size [dict get $start cells]] standard cells, [dict size [dict get $start clock_cells]] clock cells, [dict size [dict get $start clock_nets]] clock nets, [dict get $start flops] flops"
freeze_clock_tree $start
set before [cell_states]

# Pin order from the integration notes' table
set pins [pin_table]
set moved [lmap pin $pins {lindex $pin 0}]
puts "[llength $pins] pins from the table"

# Each port's buffer, or the tie cell of a constant output, goes beside its
# pin. The repeaters behind a buffer were placed for the north edge, so they
# are taken out and the repair buffers the new wire.
set port_buffers {}
set repeaters {}
foreach pin $pins {
    set name [lindex $pin 0]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    if {![llength $cells]} {
        # an input that the design leaves unread
        continue
    }
    set buffer [lindex $cells 0]
    set tied [expr {[llength $cells] == 1 && [[$buffer getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}}]
    if {[llength $cells] != 1 || !([is_repeater $buffer] || $tied)} {
        error "$name has neither a single port buffer nor a tie cell of its own"
    }
    dict set port_buffers $name $buffer

    if {$tied} {
        continue
    } elseif {[$bterm getIoType] eq "INPUT"} {
        set next [[signal_pin $buffer OUTPUT] getNet]
        while {[set sink [only_sink $next]] ne "" && [is_repeater [$sink getInst]]} {
            lappend repeaters [$sink getInst]
            set next [[signal_pin [$sink getInst] OUTPUT] getNet]
        }
    } else {
        set next [[signal_pin $buffer INPUT] getNet]
        while {[only_sink $next] ne "" && [set source [driver $next]] ne "" && [is_repeater [$source getInst]]} {
            lappend repeaters [$source getInst]
            set next [[signal_pin [$source getInst] INPUT] getNet]
        }
    }
}

# remove_buffers takes every buffer of the design when given no name that
# matches, so each name must match exactly one cell.
set names [lmap inst $repeaters {$inst getName}]
if {[llength $names]} {
    if {[llength [get_cells $names]] != [llength $names]} {
        error "[llength $names] repeaters to remove, but [llength [get_cells $names]] cells match their names"
    }
    remove_buffers {*}$names
}

# Pins on their tracks, in the upper half of the east edge
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
foreach pin $pins {
    lassign $pin name offset layer
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set tracks [lindex [[$block findTrackGrid $tech_layer] getGridY] 0]
    set pitch [expr {[lindex [[$block findTrackGrid $tech_layer] getGridY] 1] - $tracks}]
    set y [dbu [expr {$die_height - $offset}]]
    if {($y - $tracks) % $pitch} {
        error "$name at $offset um from the corner is off the $layer tracks"
    }
    if {[microns $y] < $die_height / 2.0 || $offset < $pin_corner_keepout} {
        error "$name at $offset um from the corner is outside the upper half of the east edge"
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - $pin_depth / 2.0}] [microns $y]] \
        -pin_size [list $pin_depth [microns [$tech_layer getWidth]]] -force_to_die_boundary -placed_status
}

# Port buffers beside their pins
set core [$block getCoreArea]
dict for {name buffer} $port_buffers {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setLocation [expr {[$core xMax] - [[$buffer getMaster] getWidth]}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
}
puts "[dict size $port_buffers] port buffers and tie cells moved beside their pins; [llength $repeaters] repeaters behind them removed"

# The new wires between the pins and the registers are long, and placement
# estimates give them a fraction of the delay that their global routes have.
# They alone are buffered to a wire length first, with every other net held.
# The global route's estimates cannot serve the repair here, because the
# base's stored routes miss some pins of its last repairs (RSZ-0074).
estimate_parasitics -placement
set port_nets {}
dict for {name buffer} $port_buffers {
    set bterm [$block findBTerm $name]
    dict set port_nets [[$bterm getNet] getName] 1
    set inner [signal_pin $buffer [expr {[$bterm getIoType] eq "INPUT" ? "OUTPUT" : "INPUT"}]]
    if {$inner ne "" && [$inner getNet] ne "NULL"} {
        dict set port_nets [[$inner getNet] getName] 1
    }
}
set held {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![$net isSpecial] && ![dict exists $port_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set port_wire_length 80
repair_design -max_wire_length $port_wire_length
foreach net $held {
    $net setDoNotTouch 0
}
puts "[dict size $port_nets] nets of the moved pins buffered to $port_wire_length um"

# Repair of the whole design. Buffers elsewhere stay, since removing them
# would change cells that the move does not need.
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

legalize_changes $before

# Nets of changed cells and of the moved pins lose their wires, and so do the
# nets under a non-default rule and the nets that land on a pin across a
# gcell line from its access point (landing_nets). They are routed from a
# new global route between the base's other wires, which the route keeps.
lassign [rewired_nets $before] touched swapped
foreach name $moved {
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}
set touched [dict merge $touched [rule_nets]]
remove_wires $touched
set landing [landing_nets]
remove_wires $landing
puts "[dict size $touched] nets lose their wires, $swapped threshold swaps keep theirs, [dict size $landing] landing nets are routed again"
route_unwired $build_dir/5_1_global_route_congestion.rpt

# The ECO's own limits
check_frozen $start $moved
check_pins $pins
report_changes $start

# The base as it stood, for the later stages' checks
set file [open $build_dir/5_1_base.dict w]
puts $file $start
close $file

save_stage 5_1_global_route.odb

# The router estimates only the nets that it routes, so the timing report
# comes from a second global route of every net, after the database is
# saved, with the base's wires dropped in this session only.
foreach net [$block getNets] {
    if {![$net isSpecial] && [set wire [$net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -allow_congestion -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing
report_parasitic_annotation
report_moved_ports
report_timing_to $build_dir/5_1_global_route_timing.rpt
