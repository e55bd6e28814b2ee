# Run 028 experiment: run 025's hold-only repair on run 021's repaired
# database, routed with the wires of unchanged nets kept, and the nets of
# pins that lose their access point routed again. VRX_BUILD names the build
# folder that holds 5_3_eco.odb and its SPEF.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow routing.tcl]

proc report_corner_slacks {} {
    global corner_libs
    foreach corner [dict keys $corner_libs] {
        foreach delay {max min} {
            puts "$corner $delay"
            report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format slack_only -digits 1
        }
    }
}

load_stage 5_3_eco.odb
set ::clock_tree_built 1
read_routed $build_dir/5_3_eco.spef [list $func_sdc]
set_dont_use $dont_use
report_timing_to $build_dir/5_4_keep_before.rpt
report_corner_slacks

# Hold and slew repair
set before [cell_states]
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_design -slew_margin $slew_margin
legalize_changes $before
report_timing_to $build_dir/5_4_keep_placed.rpt

# New guides for touched nets
lassign [rewired_nets $before] touched swapped
set touched [dict merge $touched [rule_nets]]
remove_wires $touched
puts "[dict size $touched] nets get new guides, $swapped threshold swaps keep theirs"
route_unwired $build_dir/5_4_keep_congestion.rpt
save_stage 5_4_keep_guided.odb

# Detailed route, other wires kept
set tries [route_keeping_wires 5_4_keep 4]
puts "routed in $tries tries, [drt::detailed_route_num_drvs] markers"
connect_supplies
save_stage 5_4_keep.odb

# Routed timing
extract_routed $build_dir/5_4_keep
read_routed $build_dir/5_4_keep.spef [list $func_sdc]
puts "after: [route_misses]"
report_timing_to $build_dir/5_4_keep_timing.rpt
report_corner_slacks
