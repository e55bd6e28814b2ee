# Routing and repair steps that both revisions share

# Detailed routing with rounds of antenna repair, each of which routes again.
# A trial route stops after fewer passes (VRX_ROUTE_PASSES) and keeps its
# violations.
proc route_in_detail {drc_report} {
    global route_end_iteration antenna_iterations
    set passes $route_end_iteration
    if {[info exists ::env(VRX_ROUTE_PASSES)] && $::env(VRX_ROUTE_PASSES) ne ""} {
        set passes $::env(VRX_ROUTE_PASSES)
    }
    set options [list -droute_end_iter $passes -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
    detailed_route {*}$options
    if {[antenna_rules]} {
        set round 0
        while {[check_antennas] && $round < $antenna_iterations} {
            repair_antennas
            detailed_route {*}$options
            incr round
        }
    }
    puts "detailed routing left [drt::detailed_route_num_drvs] routing violations"
    if {![design_is_routed]} {
        error "detailed routing left nets unrouted"
    }
}

# What is left to repair. The kit's Liberty sets no fanout limit, and
# OpenSTA's fanout count crashes without one.
proc route_misses {} {
    set antennas [expr {[antenna_rules] ? [check_antennas] : 0}]
    return [dict create setup [expr {[sta::worst_slack -max] < 0}] hold [expr {[sta::worst_slack -min] < 0}] \
        slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        antennas $antennas]
}

# Nets of the markers in a routing report
proc marker_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        # The names keep the report's escapes, which a Tcl list would
        # swallow: run 025's marker on read_data\[38\] was not found so.
        if {[regexp {^\s*srcs:} $line]} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {\\ {}} $name]]
                }
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    close $file
    return $nets
}

# Every cell's master, place and nets, to find the nets that a repair touches
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [cell_state $inst]
    }
    return $states
}

# Pin and obstruction shapes of a master on the metal and via layers. The
# threshold flavours differ only in their implant layers.
proc master_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] in {ROUTING CUT}} {
            lappend shapes [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    return $shapes
}

# Only the cells that a repair adds, resizes or moves are legalized: the
# others stand FIRM meanwhile.
proc legalize_changes {before} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
            [lrange [dict get $before $name] 0 2] eq [lrange [cell_state $inst] 0 2]} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Nets of new, resized or moved cells, against their states before, and the
# old and new nets of a reconnected pin. These lose their wires, so that the
# router takes them from new guides rather than from stale pins. A cell that
# only changed its threshold flavour in place, with the same pin shapes,
# keeps its wires. Returns the nets and the count of such swaps.
proc rewired_nets {before} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set touched {}
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [cell_state $inst]
        set state_nets [lindex $state 3]
        set nets $state_nets
        if {[dict exists $before $name]} {
            set old [dict get $before $name]
            if {$old eq $state} {
                continue
            }
            set old_nets [lindex $old 3]
            if {[lrange $old 1 2] eq [lrange $state 1 2] &&
                [master_shapes [$db findMaster [lindex $old 0]]] eq [master_shapes [$inst getMaster]]} {
                if {[lindex $old 0] ne [lindex $state 0]} {
                    incr swapped
                }
                set nets {}
                dict for {pin net_name} $old_nets {
                    if {![dict exists $state_nets $pin] || [dict get $state_nets $pin] ne $net_name} {
                        lappend nets $pin $net_name
                    }
                }
                dict for {pin net_name} $state_nets {
                    if {![dict exists $old_nets $pin] || [dict get $old_nets $pin] ne $net_name} {
                        lappend nets $pin $net_name
                    }
                }
            } else {
                lappend nets {*}$old_nets
            }
        }
        foreach {pin net_name} $nets {
            set net [$block findNet $net_name]
            if {$net ne "NULL"} {
                dict set touched $net_name $net
            }
        }
    }
    return [list $touched $swapped]
}

# A detailed route in a new session reads the clock trunk's old wires at the
# layer's own width, not at the trunk rule's: run 019's round put a new net
# 0.016 um from the M6 trunk without a marker. The nets under a non-default
# rule are therefore routed again with the nets that a change touches, so
# that the router sees their full width.
proc rule_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

proc remove_wires {nets} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Nets of the pins that a detailed route names in its log as having no
# access point. The names keep the log's escapes, as findInst wants them.
proc unreachable_pin_nets {log} {
    set block [ord::get_db_block]
    set file [open $log]
    set said [read $file]
    close $file
    set nets {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $said] {
        set split [string last / $pin]
        set owner [string range $pin 0 [expr {$split - 1}]]
        set terminal [string range $pin [expr {$split + 1}] end]
        set net NULL
        if {$owner eq "PIN"} {
            set port [$block findBTerm $terminal]
            if {$port ne "NULL"} {
                set net [$port getNet]
            }
        } else {
            set inst [$block findInst $owner]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $owner]]
            }
            if {$inst ne "NULL" && [$inst findITerm $terminal] ne "NULL"} {
                set net [[$inst findITerm $terminal] getNet]
            }
        }
        if {$net eq "NULL"} {
            puts "pin $pin is not in the design"
        } elseif {![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

# Detailed routing with the wires of unchanged nets kept. A kept wire can end
# on a scan flop's M2 pin shape on one side of a gcell line while the pin's
# access point lies on the other side. A worker whose edge is that line then
# finds the pin from the wire but no access point in its box, and the router
# stops (DRT-1231) at the end of that batch of workers, naming the pins only
# in its log. So each try's log is teed to a file, the nets of the named
# pins lose their wires and get new guides, and the route runs again, at
# most the given number of tries.
proc route_keeping_wires {stem tries} {
    global build_dir
    for {set try 1} {$try <= $tries} {incr try} {
        set log $build_dir/${stem}_route_$try.log
        set start [clock seconds]
        utl::teeFileBegin $log
        set failed [catch {route_in_detail $build_dir/${stem}_drc.rpt} message]
        utl::teeFileEnd
        set minutes [expr {([clock seconds] - $start) / 60.0}]
        if {!$failed} {
            puts [format "route try %d ended in %.1f minutes with %d markers" $try $minutes [drt::detailed_route_num_drvs]]
            return $try
        }

        set file [open $log]
        set said [read $file]
        close $file
        set pass "pin access"
        foreach {match number} [regexp -all -inline {Start (\d+)\S* \S+ (?:tiles )?iteration} $said] {
            set pass "pass $number"
        }
        set nets [unreachable_pin_nets $log]
        puts [format "route try %d stopped after %.1f minutes in %s: %s, nets %s" $try $minutes $pass $message [dict keys $nets]]
        if {![string match *DRT-1231* $message] || [dict size $nets] == 0 || $try == $tries} {
            error "route try $try: $message"
        }

        remove_wires $nets
        route_unwired $build_dir/${stem}_congestion.rpt
    }
}

# A fresh global route of the nets without wires, with the wires of all
# others as blockages. The incremental route stalls on a routed database in
# a new session: on the base round's 3,834 nets it stayed in its maze
# rerouting of the overflow for over 40 minutes, where this one cleared the
# overflow in 13 extra passes and under 4 minutes.
proc route_unwired {congestion_report} {
    global route_layer_adjustments congestion_iterations
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion_report
}

# A marker left after detailed routing goes with its nets' wires, which are
# routed again from a new global route, twice at most.
proc reroute_markers {drc_report congestion_report} {
    global congestion_iterations
    set reroute 0
    while {[drt::detailed_route_num_drvs] > 0 && $reroute < 2} {
        incr reroute
        set nets [marker_nets $drc_report]
        if {[dict size $nets] == 0} {
            break
        }
        puts "reroute $reroute: [drt::detailed_route_num_drvs] markers, nets [dict keys $nets]"
        remove_wires $nets
        global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion_report
        route_in_detail $drc_report
    }
}

# Routed parasitics over placement estimates, around the SDC. The resizer
# estimates each net that it changes only where estimates exist: read alone,
# the routed parasitics leave such nets with no wire at all (EST-0027), and
# run 021's round read -19.2 ps for paths that routed at -73.4 ps. The
# rounds read both since run 029. The SDC
# picks the register at the mean clock arrival for the port budgets as it is
# read, so the routed parasitics go in first. Read the other way round, the
# budgets counted from a register picked without wires, and hold read
# -38.9 ps at 683 endpoints instead of -25.0 ps at 253. The SPEF is read
# again after the SDC, because the port loads that it sets are timed only
# from the next read.
proc read_routed {spef sdcs {estimates 1}} {
    global corner_libs
    set_parasitics
    if {$estimates} {
        estimate_parasitics -placement
    }
    foreach corner [dict keys $corner_libs] {
        read_spef -corner $corner $spef
    }
    foreach sdc $sdcs {
        read_constraints $sdc
    }
    foreach corner [dict keys $corner_libs] {
        read_spef -corner $corner $spef
    }
}

# A pin shape's corners on the die, for a cell's orientation
proc placed_point {orient origin_x origin_y x y} {
    switch $orient {
        R0 { return [list [expr {$origin_x + $x}] [expr {$origin_y + $y}]] }
        MX { return [list [expr {$origin_x + $x}] [expr {$origin_y - $y}]] }
        MY { return [list [expr {$origin_x - $x}] [expr {$origin_y + $y}]] }
        R180 { return [list [expr {$origin_x - $x}] [expr {$origin_y - $y}]] }
        default { error "orientation $orient not handled" }
    }
}

# Whether a grid line lies between two coordinates, the first one's side
# included
proc grid_line_between {lines from to} {
    set low [expr {min($from, $to)}]
    set high [expr {max($from, $to)}]
    foreach line $lines {
        if {$line >= $low && $line <= $high && $line != $to} {
            return 1
        }
    }
    return 0
}

# M2 shapes of a master's pin, kept by master and pin
proc m2_pin_shapes {mterm} {
    global m2_shapes_of
    set key [[$mterm getMaster] getName]/[$mterm getName]
    if {![info exists m2_shapes_of] || ![dict exists $m2_shapes_of $key]} {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M2"} {
                    lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
        dict set m2_shapes_of $key $boxes
    }
    return [dict get $m2_shapes_of $key]
}

# Nets whose kept M2 wire ends on a pin shape with a gcell line between that
# end and the pin's stored access point. A router worker whose edge is that
# line finds the pin through the wire but no access point in its box, and
# the router stops (DRT-1231). Run 028 found the five stops of runs 021 and
# 025 so, and 6,457 such nets on run 021's repaired database.
proc landing_nets {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "no gcell grid to count landings against"
    }
    set lines_x [$grid getGridX]
    set lines_y [$grid getGridY]
    if {[llength $lines_x] < 2 || [llength $lines_y] < 2} {
        error "gcell grid has no lines"
    }
    set decoder [odb::dbWireDecoder]
    set nets {}
    set landings 0
    set accessed 0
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
            set boxes [m2_pin_shapes [$iterm getMTerm]]
            set access [$iterm getPrefAccessPoints]
            if {[llength $access]} {
                incr accessed
            }
            if {![llength $boxes] || ![llength $access]} continue
            set inst [$iterm getInst]
            lassign [$inst getOrigin] origin_x origin_y
            set orient [$inst getOrient]
            lassign [placed_point $orient $origin_x $origin_y {*}[[lindex $access 0] getPoint]] access_x access_y
            foreach {x0 y0 x1 y1} $boxes {
                lassign [placed_point $orient $origin_x $origin_y $x0 $y0] ax ay
                lassign [placed_point $orient $origin_x $origin_y $x1 $y1] bx by
                foreach {x y} $points {
                    if {$x < min($ax, $bx) || $x > max($ax, $bx) || $y < min($ay, $by) || $y > max($ay, $by)} continue
                    if {[grid_line_between $lines_x $x $access_x] || [grid_line_between $lines_y $y $access_y]} {
                        incr landings
                        dict set nets [$net getName] $net
                    }
                }
            }
        }
    }
    # Without the router's access points nothing could be counted.
    if {$accessed == 0} {
        error "no pin has a stored access point"
    }
    puts "[dict size $nets] nets land on a pin across a gcell line from its access point ($landings landings)"
    return $nets
}

# One repair on the routed database: slew, setup, hold at the given margin,
# and slew again, since setup repair resizes and clones drivers. Only the
# changed cells are legalized. Nets of new, resized or moved cells and of
# reconnected pins, the nets under a non-default rule, the markers' nets and
# the nets that land on a pin across a gcell line get new guides between the
# old wires, and the router keeps every other net's wires. Routing every net
# again cost run 027's round 67 ps of setup (-37.4 to -104.3 ps), where run
# 028 kept the wires at a cost of 1.9 ps. Rerouted long nets can break
# antenna rules again, which route_in_detail repairs. The reports are named
# from stem. With setup 0 the round leaves setup alone: on run 027's route,
# with placement estimates under the nets that it changed, the resizer took
# the worst path from -31.0 to -54.7 ps before the route (run 029). Hold
# buffers keep the setup margin too: run 029's worst routed path ran through
# two hold buffers of its round into a window SRAM's write data (-47.9 ps).
# scan_en is released for the hold repair, as at global route, so that its
# paths to the SE pins, which only the shift mode times, are repaired too.
proc repair_routed {stem stuck hold_margin {setup 1}} {
    global build_dir slew_margin round_setup_margin
    set before [cell_states]
    repair_design -slew_margin $slew_margin
    if {$setup} {
        repair_timing -setup -setup_margin $round_setup_margin
    }
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $round_setup_margin
    set_case_analysis 0 [get_ports scan_en]
    repair_design -slew_margin $slew_margin
    legalize_changes $before

    lassign [rewired_nets $before] touched swapped
    set touched [dict merge $touched [rule_nets] $stuck]
    remove_wires $touched
    set landing [landing_nets]
    remove_wires $landing
    puts "[dict size $touched] nets get new guides, $swapped threshold swaps keep theirs, [dict size $landing] landing nets are routed again"
    route_unwired $build_dir/${stem}_congestion.rpt
    route_keeping_wires $stem 4
    reroute_markers $build_dir/${stem}_drc.rpt $build_dir/${stem}_congestion.rpt
}
