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

set before_round [cell_states]

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $round_setup_margin
repair_timing -hold -hold_margin $round_hold_margin
# Setup repair resizes and clones drivers, and their loads change again.
repair_design -slew_margin $slew_margin

legalize_changes $before_round

# Nets of new, resized or moved cells and of reconnected pins, the nets under
# a non-default rule, and those of the detailed route's markers lose their
# wires.
lassign [rewired_nets $before_round] touched swapped
set touched [dict merge $touched [rule_nets] $stuck]
remove_wires $touched
puts "[dict size $touched] nets get new guides, $swapped threshold swaps keep theirs"
route_unwired $build_dir/5_3_eco_congestion.rpt

# Every net is routed again along the kept guides (remove_every_wire), and
# rerouted long nets can break antenna rules again, which route_in_detail
# repairs.
remove_every_wire
route_in_detail $build_dir/5_3_eco_drc.rpt

reroute_markers $build_dir/5_3_eco_drc.rpt $build_dir/5_3_eco_congestion.rpt

connect_supplies
save_stage 5_3_eco.odb

# Extraction rewrites the wires it measures, so it comes after the database is saved.
extract_routed $build_dir/5_3_eco
puts "after the round: [route_misses]"
report_timing_to $build_dir/5_3_eco_timing.rpt
