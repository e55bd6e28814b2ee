# Repair round on the routed database: slew, setup, hold and antennas
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] routing.tcl]

load_stage 5_2_detail_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_parasitics

set_dont_use $dont_use
foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner $build_dir/5_2_detail_route.spef
}

set before [route_misses]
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

# Rerouted long nets can break antenna rules again.
route_in_detail $build_dir/5_3_eco_drc.rpt
connect_supplies
save_stage 5_3_eco.odb

# Extraction rewrites the wires it measures, so it comes after the database is saved.
extract_routed $build_dir/5_3_eco
puts "after the round: [route_misses]"
report_timing_to $build_dir/5_3_eco_timing.rpt
