# ECO, third stage: repair round on the routed ECO, inside what the base freezes
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow routing.tcl]
source [file join [file dirname [info script]] frozen.tcl]

load_stage 5_2_detail_route.odb
set ::clock_tree_built 1

# Routed parasitics before and after the SDC, as in the base's round
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/5_2_detail_route.spef
}
read_constraints $func_sdc
read_constraints $project_root/eco/func.sdc
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/5_2_detail_route.spef
}
set_parasitics
set_dont_use $dont_use

set file [open $build_dir/5_1_base.dict]
set base [read $file]
close $file
set pins [pin_table]
set moved [lmap pin $pins {lindex $pin 0}]
freeze_clock_tree $base

set before [route_misses]
puts "before the round: $before"

if {[lsearch -not [dict values $before] 0] < 0} {
    puts "nothing to repair"
} else {
    set stage [snapshot]
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin

    # Only the cells that this round adds, resizes or moves are legalized.
    set locked [lock_unchanged $stage]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched [changed_nets $stage]
    dict for {name net} $touched {
        if {[set wire [$net getWire]] ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "[dict size $touched] nets rerouted"
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $congestion_iterations -congestion_report_file $build_dir/5_3_eco_congestion.rpt

    route_in_detail $build_dir/5_3_eco_drc.rpt
}

# The ECO's own limits, against the base
check_frozen $base $moved
check_pins $pins
report_changes $base

connect_supplies
save_stage 5_3_eco.odb

# Extraction rewrites the wires it measures, so it comes after the database is saved.
extract_routed $build_dir/5_3_eco
puts "after the round: [route_misses]"
report_moved_ports
report_timing_to $build_dir/5_3_eco_timing.rpt
