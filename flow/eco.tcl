# Repair round on the routed database: slew, setup, hold and antennas
source [file join [file dirname [info script]] settings.tcl]

load_stage 5_2_detail_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_parasitics

# A trial route stops after fewer passes and keeps its violations.
if {[info exists ::env(VRX_ROUTE_PASSES)] && $::env(VRX_ROUTE_PASSES) ne ""} {
    set route_end_iteration $::env(VRX_ROUTE_PASSES)
}
set_dont_use $dont_use
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/5_2_detail_route.spef
}

# What is left to repair. The kit's Liberty sets no fanout limit, and
# OpenSTA's fanout count crashes without one.
set antennas [antenna_rules]
proc misses {} {
    return [dict create setup [expr {[sta::worst_slack -max] < 0}] hold [expr {[sta::worst_slack -min] < 0}] \
        slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        antennas [expr {$::antennas ? [check_antennas] : 0}]]
}

set before [misses]
puts "before the round: $before"
if {[lsearch -not [dict values $before] 0] < 0} {
    puts "nothing to repair"
    save_stage 5_3_eco.odb
    exit
}

# Every instance's master and place, to find the nets that the repair touches
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Nets of new, resized or moved cells lose their wires, so that the router
# takes them from the new guides rather than from stale pins.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] &&
        [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "[dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $build_dir/5_3_eco_congestion.rpt

set route_options [list -droute_end_iter $route_end_iteration \
    -output_drc $build_dir/5_3_eco_drc.rpt -verbose 1]
detailed_route {*}$route_options

# Rerouted long nets can break antenna rules again.
if {$antennas} {
    set round 0
    while {[check_antennas] && $round < $antenna_iterations} {
        repair_antennas
        detailed_route {*}$route_options
        incr round
    }
}

puts "the repair round left [drt::detailed_route_num_drvs] routing violations"
if {![design_is_routed]} {
    error "the repair round left nets unrouted"
}
connect_supplies
save_stage 5_3_eco.odb

# Extraction rewrites the wires it measures, so it comes after the database is saved.
extract_routed $build_dir/5_3_eco
puts "after the round: [misses]"
report_timing_to $build_dir/5_3_eco_timing.rpt
