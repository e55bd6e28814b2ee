# Clock tree: a placed trunk from the clock pins to taps over the core, two levels below each tap, then timing repair
source [file join [file dirname [info script]] settings.tcl]

load_stage 3_2_detail_place.odb
read_constraints $func_sdc
set_parasitics
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

proc centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A point inside a macro's halo moves to the nearest point outside it, so
# that clock cells stay where they were put when they are made legal.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu $macro_halo]}] \
            [expr {[$box xMax] + [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]]
    }
}

proc clear_of_macros {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [expr {$x0 - $x}] 0 [expr {$x1 - $x}] 0 0 [expr {$y0 - $y}] 0 [expr {$y1 - $y}]]
        set best ""
        foreach {dx dy} $moves {
            if {$best eq "" || abs($dx) + abs($dy) < $best} {
                set best [expr {abs($dx) + abs($dy)}]
                set step [list $dx $dy]
            }
        }
        set x [expr {$x + [lindex $step 0]}]
        set y [expr {$y + [lindex $step 1]}]
    }
    return [list $x $y]
}

# A clock buffer at x, y (in dbu) on input_net, driving a new clock net of
# its name with _net added, since Verilog keeps instances and nets in one
# name space
proc clock_buffer {name master x y input_net} {
    global block db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lassign [clear_of_macros $x $y] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# SRAMs
# Their clock pins come off the clock net before the tree is built, or the
# builder puts all 14 on one macro tree, clocked well ahead of the registers.
set clock_net [[$block findBTerm clk] getNet]
set control_net [[$block findBTerm ctl_clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
    }
}
foreach iterm $sram_pins {
    $iterm disconnect
}
puts "[llength $sram_pins] SRAM clock pins are off the clock net until the tree is built"

# Tap regions
# The core is cut into a grid of cells, and a tap serves the flops of one
# cell. The cells are small enough that two levels of buffers reach every
# flop from its tap.
set tap_columns $clock_tap_columns
set tap_rows $clock_tap_rows
set cell_width [expr {double([$core dx]) / $tap_columns}]
set cell_height [expr {double([$core dy]) / $tap_rows}]

proc cell_of {point} {
    global core cell_width cell_height tap_columns tap_rows
    lassign $point x y
    set column [expr {min($tap_columns - 1, max(0, int(($x - [$core xMin]) / $cell_width)))}]
    set row [expr {min($tap_rows - 1, max(0, int(($y - [$core yMin]) / $cell_height)))}]
    return "c${column}_r$row"
}

# Flops of clk by cell, directly on the clock net or behind a clock gate
set direct_of {}
set gated_of {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                dict lappend gated_of [cell_of [pin_place $load]] [list $inst $load]
            }
        }
    } else {
        dict lappend direct_of [cell_of [pin_place $iterm]] $iterm
    }
}

# Sending port clock gates
# Each sending port register is loaded through a clock gate whose enable
# comes from its channel's ready input within the cycle. Such a gate is found
# by tracing each ready input through logic to clock gate enables.
set ready_ports {dmaw_ready dmar_req_ready msix_ready csr_rready csr_bready}
set port_gates {}
foreach port $ready_ports {
    set nets [list [[$block findBTerm $port] getNet]]
    set seen {}
    for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match ICG* [$master getName]]} {
                    if {[[$iterm getMTerm] getName] eq "ENA" && $inst ni $port_gates} {
                        lappend port_gates $inst
                    }
                    continue
                }
                if {[$master isBlock] || [$master isSequential] || [dict exists $seen $inst]} continue
                dict set seen $inst 1
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && $output ne ""} {
                    lappend next [$output getNet]
                }
            }
        }
        set nets $next
    }
}
puts "sending port clock gates: [lmap gate $port_gates {$gate getName}]"

# Every clock gate of both clocks takes the largest SLVT gate, which the
# copies below inherit.
set resized 0
foreach net [list $clock_net $control_net] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
            $inst swapMaster [$db findMaster $clock_gate_cell]
            incr resized
        }
    }
}
puts "$resized clock gates now $clock_gate_cell"

# Loads split in halves across their longer side until each group is small
proc split_groups {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set places [lmap load $loads {pin_place $load}]
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set order [lsort -real -indices [lmap place $places {lindex $place $axis}]]
    set half [expr {[llength $loads] / 2}]
    set sorted [lmap index $order {lindex $loads $index}]
    return [concat [split_groups [lrange $sorted 0 $half-1] $size] [split_groups [lrange $sorted $half end] $size]]
}

# A copy of a clock gate driving a new gated net, its enable and test pins
# on the original's nets
proc gate_copy {gate name} {
    global block
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_[string range $name [string length [$gate getName]] end]]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    return $copy
}

# A port gate's registers are split into groups of at most port_group, each
# with a copy of the gate beside it, which drives the group through one
# buffer of its own. The enable's budget counts from the registers' mean
# clock arrival and is checked at the gate's clock pin, which comes about
# 40 ps ahead of the gate's registers. The copies in a cell take their clock
# from a port buffer at the tap, and the balance below delays it until their
# registers come port_lateness after the others. A later gate clock would
# help the enable but move the port registers away from the mean, which
# sign-off holds within 5% of the period.
set port_group 24
set port_buffer BUFx8_ASAP7_75t_L
set port_copies_of {}
set copies 0
foreach gate $port_gates {
    set control [expr {[[$gate findITerm CLK] getNet] eq $control_net}]
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads_in {}
    foreach load [$gated_net getITerms] {
        if {[$load isInputSignal]} {
            dict lappend loads_in [expr {$control ? "ctl" : [cell_of [pin_place $load]]}] $load
        }
    }
    set first 1
    dict for {cell loads} $loads_in {
        foreach group [split_groups $loads $port_group] {
            if {$first} {
                set copy $gate
                set first 0
            } else {
                set copy [gate_copy $gate "[$gate getName]_$copies"]
                incr copies
            }
            lassign [clear_of_macros {*}[centre [lmap load $group {pin_place $load}]]] x y
            $copy setLocation [expr {round($x)}] [expr {round($y)}]
            $copy setPlacementStatus PLACED
            set net [clock_buffer "[$copy getName]_drive" $port_buffer $x $y [[$copy findITerm GCLK] getNet]]
            foreach load $group {
                $load disconnect
                $load connect $net
            }
            dict lappend port_copies_of $cell $copy
        }
    }
}
puts "$copies port clock gates copied, [llength [concat {*}[dict values $port_copies_of]]] in all"

# Other clock gates at the taps. A gate is copied into each cell that its
# flops reach, and a cell's share is split again into groups of at most
# gate_group flops, each with a copy of its own, so that no gate drives more
# than eight leaf buffers.
set gate_group 192
set gates_of {}
set groups {}
dict for {cell pairs} $gated_of {
    foreach pair $pairs {
        lassign $pair gate load
        if {$gate in $port_gates} continue
        dict lappend groups $gate $cell $load
    }
}

set clones 0
foreach gate [dict keys $groups] {
    set loads_in {}
    foreach {cell load} [dict get $groups $gate] {
        dict lappend loads_in $cell $load
    }
    set first 1
    dict for {cell loads} $loads_in {
        set part 0
        foreach group [split_groups $loads $gate_group] {
            if {$first} {
                set copy $gate
                set first 0
            } else {
                set copy [gate_copy $gate "[$gate getName]_${cell}_$part"]
                set net [[$copy findITerm GCLK] getNet]
                foreach load $group {
                    $load disconnect
                    $load connect $net
                }
                incr clones
            }
            dict lappend gates_of $cell $copy
            incr part
        }
    }
}
puts "$clones clock gates cloned for the cells that they reach"

# Trunk
# A root buffer at the clock pin drives a riser north to a spine, which runs
# east along the band between the staging and the window SRAMs, where no
# macro stands. Each column of cells takes a junction off the spine, which
# drives a north and a south branch buffer, each standing at the nearer tap
# of its side and driving both taps of that side. A spine buffer then drives
# at most four loads, where one with a rib for each tap drove nine. Buffers
# stand at most trunk_spacing apart. At a tap, a tap buffer drives the
# cell's flops, and the cell's clock gates take their clock from the same
# net as the tap buffer, so that a gated branch is no deeper than a free
# one.
set trunk_buffer $clock_trunk_buffer
set trunk_spacing $clock_trunk_spacing
set tap_buffer $clock_tap_buffer

set staging_top [$core yMin]
set window_bottom [$core yMax]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
        set staging_top [expr {max($staging_top, [[$inst getBBox] yMax])}]
    } elseif {$master eq "fakeram_256x128"} {
        set window_bottom [expr {min($window_bottom, [[$inst getBBox] yMin])}]
    }
}
set spine_y [expr {($staging_top + $window_bottom) / 2}]

# Buffers spread evenly between two points, north or south first; returns
# the net that reaches the end point.
proc trunk_line {prefix net from to} {
    global trunk_buffer trunk_spacing
    lassign $from x0 y0
    lassign $to x1 y1
    set rise [expr {abs($y1 - $y0)}]
    set length [expr {$rise + abs($x1 - $x0)}]
    set stages [expr {max(1, int(ceil($length / [dbu $trunk_spacing])))}]
    for {set stage 1} {$stage < $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        if {$along <= $rise} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}]
            set y $y1
        }
        set net [clock_buffer ${prefix}_$stage $trunk_buffer $x $y $net]
    }
    return $net
}

# Taps at the centre of their flops, directly clocked or gated
set taps {}
foreach cell [lsort [dict keys [dict merge $direct_of $gates_of $port_copies_of]]] {
    if {$cell eq "ctl"} continue
    foreach table {direct_of gates_of port_copies_of} {
        if {![dict exists [set $table] $cell]} {
            dict set $table $cell {}
        }
    }
    set places [lmap iterm [dict get $direct_of $cell] {pin_place $iterm}]
    foreach gate [concat [dict get $gates_of $cell] [dict get $port_copies_of $cell]] {
        foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend places [pin_place $load]
            }
        }
    }
    dict set taps $cell [concat [centre $places] [llength $places]]
}

set root_x [[[$block findBTerm clk] getBBox] xCenter]
set root_y [$core yMin]
set net [clock_buffer clk_trunk_root $trunk_buffer $root_x $root_y $clock_net]
set net [trunk_line clk_trunk_riser $net [list $root_x $root_y] [list $root_x $spine_y]]

# Columns at the mean x of their taps
set columns {}
dict for {cell tap} $taps {
    scan $cell "c%d_r%d" column row
    dict lappend columns $column $cell
}
set column_x {}
dict for {column cells} $columns {
    dict set column_x $column [expr {[tcl::mathop::+ {*}[lmap cell $cells {lindex [dict get $taps $cell] 0}]] / [llength $cells]}]
}

# Spine repeaters, evenly spaced, each net covering the stretch east of its
# driver up to the next. The last column's junction hangs on the last net.
set spine {}
set east_end [tcl::mathfunc::max {*}[dict values $column_x]]
set stretches [expr {max(1, int(ceil(($east_end - $root_x) / [dbu $trunk_spacing] - 0.05)))}]
for {set stretch 0} {$stretch < $stretches} {incr stretch} {
    set spine_x [expr {$root_x + ($east_end - $root_x) * $stretch / $stretches}]
    set net [clock_buffer clk_trunk_spine_$stretch $trunk_buffer $spine_x $spine_y $net]
    lappend spine $spine_x $net
}

proc spine_net_at {x} {
    global spine
    set found [lindex $spine 1]
    foreach {start net} $spine {
        if {$start <= $x} {
            set found $net
        }
    }
    return $found
}

# Each cell's flops onto its tap net, its clock gates onto the rib that
# feeds the tap buffer, and its port gate copies onto a port buffer
proc tap_buffers {name net x y flops gates copies} {
    global tap_buffer tap_nets gated_nets port_nets rib_of
    set pins {}
    if {[llength $flops]} {
        set tap_net [clock_buffer clk_tap_$name $tap_buffer $x $y $net]
        lappend tap_nets [$tap_net getName]
        lappend pins [[[$tap_net getFirstOutput] getInst] findITerm A]
        foreach iterm $flops {
            $iterm disconnect
            $iterm connect $tap_net
        }
    }
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        if {[$clock_pin getNet] ne "NULL"} {
            $clock_pin disconnect
        }
        $clock_pin connect $net
        lassign [clear_of_macros $x $y] gate_x gate_y
        $gate setLocation [expr {round($gate_x)}] [expr {round($gate_y)}]
        $gate setPlacementStatus PLACED
        lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
        lappend pins $clock_pin
    }
    if {[llength $copies]} {
        set port_net [clock_buffer clk_ports_$name $tap_buffer $x $y $net]
        lappend port_nets [$port_net getName]
        lappend pins [[[$port_net getFirstOutput] getInst] findITerm A]
        foreach copy $copies {
            [$copy findITerm CLK] disconnect
            [$copy findITerm CLK] connect $port_net
        }
    }
    dict set rib_of $name [list $net $pins]
}

# Junctions, branches and ribs
set tap_nets {}
set gated_nets {}
set port_nets {}
set rib_of {}
dict for {column cells} $columns {
    set x [dict get $column_x $column]
    set junction [clock_buffer clk_trunk_c${column} $trunk_buffer $x $spine_y [spine_net_at $x]]
    foreach side {north south} {
        set side_cells {}
        foreach cell $cells {
            set tap_y [lindex [dict get $taps $cell] 1]
            if {($side eq "north") == ($tap_y >= $spine_y)} {
                lappend side_cells [list $cell [expr {abs($tap_y - $spine_y)}]]
            }
        }
        if {![llength $side_cells]} continue
        set side_cells [lsort -real -index 1 $side_cells]
        lassign [dict get $taps [lindex $side_cells 0 0]] near_x near_y
        set branch [trunk_line clk_trunk_c${column}_$side $junction [list $x $spine_y] [list $near_x $near_y]]
        set branch [clock_buffer clk_trunk_c${column}_${side}_branch $trunk_buffer $near_x $near_y $branch]
        foreach pair $side_cells {
            set cell [lindex $pair 0]
            lassign [dict get $taps $cell] tap_x tap_y flops
            set net [trunk_line clk_trunk_$cell $branch [list $near_x $near_y] [list $tap_x $tap_y]]
            tap_buffers $cell $net $tap_x $tap_y [dict get $direct_of $cell] [dict get $gates_of $cell] [dict get $port_copies_of $cell]
            puts [format "tap %-6s at %6.1f %6.1f um: %5d flops, %2d clock gates, %2d port gate copies" $cell [microns $tap_x] [microns $tap_y] \
                $flops [llength [dict get $gates_of $cell]] [llength [dict get $port_copies_of $cell]]]
        }
    }
}

# ctl_clk has a small tree of its own, from a root buffer at its pin, with
# its flops and clock gates placed as for clk
set control_flops {}
set control_gates {}
foreach iterm [$control_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $port_gates} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend control_gates [$iterm getInst]
    } else {
        lappend control_flops $iterm
    }
}
set control_copies [expr {[dict exists $port_copies_of ctl] ? [dict get $port_copies_of ctl] : {}}]
set places [lmap iterm $control_flops {pin_place $iterm}]
foreach gate [concat $control_gates $control_copies] {
    lappend places [inst_centre $gate]
}
lassign [centre $places] control_x control_y
set net [clock_buffer ctl_clk_trunk_root $trunk_buffer [[[$block findBTerm ctl_clk] getBBox] xCenter] [$core yMin] $control_net]
tap_buffers ctl $net $control_x $control_y $control_flops $control_gates $control_copies

# Trunk wire
# The trunk nets route on M6 and M7 at double width and spacing, which
# halves their resistance, as the clock wire estimate assumes.
create_ndr -name clock_trunk -width $clock_trunk_rule_width -spacing $clock_trunk_rule_spacing
set trunk_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(clk_trunk_|ctl_clk_trunk_)} [[$driver getInst] getName]]} {
        lappend trunk_nets [$net getName]
    }
}
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
puts "[llength $trunk_nets] trunk nets under the rule clock_trunk"

# Leaves
# Below each tap buffer and clock gate, the flops are split into groups of
# at most leaf_group, each clocked by a leaf buffer at its centre, so that
# every flop is two levels below its tap.
set leaf_group 24
set leaf_buffer BUFx12f_ASAP7_75t_L
set leaf_count 0
foreach name [concat $tap_nets $gated_nets] {
    set net [$block findNet $name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach group [split_groups $loads $leaf_group] {
        set leaf [clock_buffer clk_leaf_$leaf_count $leaf_buffer {*}[centre [lmap load $group {pin_place $load}]] $net]
        foreach load $group {
            $load disconnect
            $load connect $leaf
        }
        incr leaf_count
    }
}
puts "$leaf_count leaf buffers for [llength [concat $tap_nets $gated_nets]] tap nets and gated nets"

# The trunk, the moved gates and the leaves take legal places.
detailed_placement
estimate_parasitics -placement

# The SDC was read before the tree existed, so its clocks are ideal, and
# OpenSTA would time every buffer of the tree with the ideal clock's zero
# slew (about 10 ps a stage too fast). The balance needs the real slews.
set_propagated_clock [all_clocks]

# Clock pins of the registers and SRAMs below a clock net
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|ICG)} $master]} {
            lappend sinks {*}[tree_sinks [[[$iterm getInst] getFirstOutput] getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# SRAM clock pins hang on the register tree at their own arrival. Each
# macro gets a leaf buffer beside its clock pins, fed from the rib of the
# nearest tap, and the balance below pads it like any other branch.
set pins_of {}
foreach iterm $sram_pins {
    dict lappend pins_of [$iterm getInst] $iterm
}
set sram_nets {}
dict for {macro pins} $pins_of {
    lassign [centre [lmap iterm $pins {pin_place $iterm}]] x y
    set nearest ""
    dict for {cell tap} $taps {
        lassign $tap tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest [lindex [dict get $rib_of $cell] 0]
            set best $distance
        }
    }
    set net [clock_buffer "[$macro getName]_clock" $leaf_buffer $x $y $nearest]
    foreach iterm $pins {
        $iterm connect $net
    }
    lappend sram_nets [$net getName]
    puts [format "%s on the rib %s, %.1f um from its tap" [$macro getName] [$nearest getName] [microns $best]]
}
estimate_parasitics -placement

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Mean clock arrival at the sinks below a net, at the slow corner
proc mean_arrival {net} {
    set arrivals [lmap iterm [tree_sinks $net] {get_property [sta_pin $iterm] arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Balance. Each tap's register tree, each clock gate's tree, each cell's
# port gate copies and each SRAM are a branch. A branch whose sinks come in early by more
# than balance_step gets delay buffers ahead of it (at its tap or port
# buffer or at its gate's clock pin), about one per pad_delay of its lag,
# and the rounds repeat until its mean arrival is within balance_step of the
# latest branch's mean before padding, or of port_lateness after it for the
# port gates. ctl_clk is balanced to clk the same way, since paths between
# the two are timed as synchronous.
set balance_step 15.0
set balance_rounds 4
set pad_buffer BUFx4_ASAP7_75t_L
set pad_delay 26.0
set port_lateness 10.0
set branches {}
foreach name [concat $tap_nets $gated_nets $port_nets $sram_nets] {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set pin [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    dict set branches $name [list $pin [mean_arrival $net]]
}
set target [tcl::mathfunc::max {*}[lmap {name branch} $branches {expr {$name in $port_nets ? 0 : [lindex $branch 1]}}]]
dict for {name branch} $branches {
    if {[lindex $branch 1] == $target} {
        puts [format "latest branch %s at %.1f ps" $name $target]
    }
}
for {set round 1} {$round <= $balance_rounds} {incr round} {
    set padded 0
    dict for {name branch} $branches {
        lassign $branch pin mean
        set aim [expr {$name in $port_nets ? $target + $port_lateness : $target}]
        if {$aim - $mean <= $balance_step} continue
        set net [$pin getNet]
        $pin disconnect
        lassign [inst_centre [$pin getInst]] x y
        set pads [expr {max(1, int(($aim - $mean) / $pad_delay))}]
        for {set pad 1} {$pad <= $pads} {incr pad} {
            set net [clock_buffer ${name}_delay_${round}_$pad $pad_buffer $x $y $net]
        }
        $pin connect $net
        incr padded
    }
    if {$padded == 0} break
    estimate_parasitics -placement
    dict for {name branch} $branches {
        dict set branches $name [list [lindex $branch 0] [mean_arrival [$block findNet $name]]]
    }
    puts [format "balance round %d: %d branches padded towards %.1f ps" $round $padded $target]
}
detailed_placement
estimate_parasitics -placement

# Trunk and taps at the slow corner
puts [format "%-6s %7s %7s %7s %7s %7s  (ps at the slow corner)" tap trunk below earliest mean latest]
dict for {name rib} $rib_of {
    lassign $rib net pins
    set trunk [get_property [sta_pin [$net getFirstOutput]] arrival_max_rise]
    set sinks {}
    foreach pin $pins {
        lappend sinks {*}[tree_sinks [[[$pin getInst] getFirstOutput] getNet]]
    }
    set arrivals [lmap iterm $sinks {get_property [sta_pin $iterm] arrival_max_rise}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts [format "%-6s %7.1f %7.1f %7.1f %7.1f %7.1f" $name $trunk [expr {$latest - $trunk}] \
        [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $latest]
}

# Timing repair on the built tree, with both corners loaded. The SDC is read
# again so that the clocks propagate and the port budgets count from the
# mean arrival at the registers. Setup repair is capped by setup_iterations,
# since the run tracker's own misses are left to its RTL.
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup_iterations 400
set cts_hold_margin 10
# Setup is repaired past zero, because the placement estimate reads the
# long select wires short. Run 021's worst path read -41.4 ps here and
# -73.4 ps after routing and the repair round.
set cts_setup_margin 30

# The clock cells stay as built. Repair would otherwise resize trunk
# buffers to bring a clock gate's clock later.
set clock_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [regexp {^(clk_|ctl_clk_)|_delay_|_clock$|_drive$} [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend clock_cells $inst
    }
}
puts "[llength $clock_cells] clock cells kept from repair"
repair_timing -setup -setup_margin $cts_setup_margin -max_iterations $setup_iterations

# The placement estimate gives the long write-data wires into the SRAMs
# about twice their routed delay (run 018: 38 ps where the route gave 18),
# so hold at the SRAM inputs is repaired with 30 ps more than the SDC's 8.
set sram_clock_pins [get_pins {*u_macro/wclk *u_macro/rclk *u_macro/clk}]
set_clock_uncertainty -hold 38 $sram_clock_pins
repair_timing -hold -hold_margin $cts_hold_margin
unset_clock_uncertainty -hold $sram_clock_pins
detailed_placement
check_placement -verbose

# Shift mode. Its hold checks are those of function mode, since OpenSTA
# checks every SI pin with scan_en at 0 too, on the same tree. A pass with
# the shift SDC confirms it and repairs what it finds. scan_en keeps the
# function SDC's case analysis here, as it has no buffers until global
# route. test_mode keeps its shift value when function mode is read again,
# which nothing reads.
read_constraints $shift_sdc
estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

foreach inst $clock_cells {
    $inst setDoNotTouch 0
}
read_constraints $func_sdc
connect_supplies
estimate_parasitics -placement
save_stage 4_1_cts.odb
report_timing_to $build_dir/4_1_cts_timing.rpt

# Tree reports at both corners, and the clock cells by kind
sta::redirect_file_begin $build_dir/4_1_cts_clock.rpt
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -scenes $corner -digits 1
}
sta::redirect_file_end
set kinds {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {kind pattern} {pad *_delay_* sram *_clock port *_drive trunk clk_trunk_* trunk ctl_clk_trunk_* tap clk_tap_* tap clk_ports_* \
        leaves clk_leaf_* gate ICG*} {
        if {[string match $pattern $name] || ($kind eq "gate" && [string match $pattern [[$inst getMaster] getName]])} {
            dict incr kinds $kind
            break
        }
    }
}
puts "clock cells: $kinds"
