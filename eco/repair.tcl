# ECO, third stage: repair round on the routed ECO, inside what the base freezes
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow routing.tcl]
source [file join [file dirname [info script]] frozen.tcl]

load_stage 5_2_detail_route.odb
set ::clock_tree_built 1

read_routed $build_dir/5_2_detail_route.spef [list $func_sdc $project_root/eco/func.sdc]
set_dont_use $dont_use

set base [read_base]
set pins [pin_table]
set moved [lmap pin $pins {lindex $pin 0}]

# The detailed route's markers, which its iterations could not clear
set stuck [marker_nets $build_dir/5_2_detail_route_drc.rpt]

set before [route_misses]
dict set before markers [dict size $stuck]
puts "before the round: $before"

if {[lsearch -not [dict values $before] 0] < 0} {
    puts "nothing to repair"
} else {
    # Slew and hold only, as in the base round: see repair_routed.
    repair_routed 5_3_eco $stuck $round_hold_margin 0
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
