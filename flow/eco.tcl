# Repair round on the routed database: slew, setup, hold and antennas
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] routing.tcl]

load_stage 5_2_detail_route.odb
set ::clock_tree_built 1

# The SDC picks the register at the mean clock arrival for the port budgets
# as it is read, so the routed parasitics go in first. Read the other way
# round, the budgets counted from a register picked without wires, and hold
# read -38.9 ps at 683 endpoints instead of -25.0 ps at 253. The SPEF is read
# again after the SDC, because the port loads that it sets are timed only
# from the next read.
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/5_2_detail_route.spef
}
read_constraints $func_sdc
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/5_2_detail_route.spef
}
set_parasitics
set_dont_use $dont_use

set before [route_misses]
puts "before the round: $before"
if {[lsearch -not [dict values $before] 0] < 0} {
    puts "nothing to repair"
    save_stage 5_3_eco.odb
    exit
}

# Every cell's master, place and nets, to find the nets that the repair touches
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

set block [ord::get_db_block]
set before_round {}
foreach inst [$block getInsts] {
    dict set before_round [$inst getName] [cell_state $inst]
}

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Only the cells that the round adds, resizes or moves are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_round $name] &&
        [lrange [dict get $before_round $name] 0 2] eq [lrange [cell_state $inst] 0 2]} {
        $inst setPlacementStatus FIRM
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, resized or moved cells lose their wires, so that the router
# takes them from the new guides rather than from stale pins, and so do the
# old and new nets of a reconnected pin. A cell that only changed its
# threshold flavour in place, with the same pin shapes, keeps its wires.
set db [ord::get_db]
set touched {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    set state_nets [lindex $state 3]
    set nets $state_nets
    if {[dict exists $before_round $name]} {
        set old [dict get $before_round $name]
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
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "[dict size $touched] nets rerouted, $swapped threshold swaps keep their wires"

# A fresh global route of the nets without wires, with the wires of all
# others as blockages. The incremental route on the same 3,834 nets stayed
# in its maze rerouting of the overflow for over 40 minutes, where this one
# cleared the overflow in 13 extra passes and under 4 minutes.
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $build_dir/5_3_eco_congestion.rpt

# Rerouted long nets can break antenna rules again.
route_in_detail $build_dir/5_3_eco_drc.rpt
connect_supplies
save_stage 5_3_eco.odb

# Extraction rewrites the wires it measures, so it comes after the database is saved.
extract_routed $build_dir/5_3_eco
puts "after the round: [route_misses]"
report_timing_to $build_dir/5_3_eco_timing.rpt
