# Detailed routing and the repair round's checks, shared by both revisions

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
