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
puts "[dict size $touched] nets rerouted, $swapped threshold swaps keep their wires"
route_unwired $build_dir/5_3_eco_congestion.rpt

# Rerouted long nets can break antenna rules again. An unchanged cell's pin
# can also lose its access point beside the cells that the round placed, and
# the router then stops (DRT-1231, run 021, a scan flop's SE pin). The router
# names the pin only in its log, so the pin's net is found there, loses its
# wires, and the route runs again, three times at most.
set block [ord::get_db_block]
set log $build_dir/logs/5_3_eco.log
set attempt 0
while {[catch {route_in_detail $build_dir/5_3_eco_drc.rpt} message]} {
    incr attempt
    set file [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
    close $file
    set pin [lindex $pins end]
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$attempt > 3 || ![string match *DRT-1231* $message] || $inst eq "NULL"} {
        error $message
    }
    set net [[$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]] getNet]
    puts "route $attempt stopped at $pin, net [$net getName] rerouted"
    remove_wires [dict create [$net getName] $net]
    route_unwired $build_dir/5_3_eco_congestion.rpt
}

reroute_markers $build_dir/5_3_eco_drc.rpt $build_dir/5_3_eco_congestion.rpt

connect_supplies
save_stage 5_3_eco.odb

# Extraction rewrites the wires it measures, so it comes after the database is saved.
extract_routed $build_dir/5_3_eco
puts "after the round: [route_misses]"
report_timing_to $build_dir/5_3_eco_timing.rpt
