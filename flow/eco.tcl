# Repair round on the routed database: slew, hold and antennas
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] routing.tcl]

load_stage 5_2_detail_route.odb
set ::clock_tree_built 1

read_routed $build_dir/5_2_detail_route.spef [list $func_sdc]
set_dont_use $dont_use

# The detailed route's markers, which its iterations could not clear
set stuck [marker_nets $build_dir/5_2_detail_route_drc.rpt]

set before [route_misses]
dict set before markers [dict size $stuck]
puts "before the round: $before"
if {[lsearch -not [dict values $before] 0] < 0} {
    puts "nothing to repair"
    save_stage 5_3_eco.odb
    exit
}

# Slew and hold only: see repair_routed.
repair_routed 5_3_eco $stuck $round_hold_margin 0

connect_supplies
save_stage 5_3_eco.odb

# Extraction rewrites the wires it measures, so it comes after the database is saved.
extract_routed $build_dir/5_3_eco
puts "after the round: [route_misses]"
report_timing_to $build_dir/5_3_eco_timing.rpt
