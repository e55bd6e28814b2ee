# Global routing on M2 to M7, repair on its estimates, and antenna repair
source [file join [file dirname [info script]] settings.tcl]

load_stage 4_1_cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_parasitics
set_dont_use $dont_use

# The function mode holds scan_en constant, and the tree's shift pass sees
# it unbuffered, so no repair so far has buffered its 20,000 loads, and the
# detailed router took over 27 GB with it as one net. It is released for
# one repair on placement estimates.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Track reductions
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A routing that overflows stops here, with its database kept for a look at
# the congested places.
set congestion_report $build_dir/5_1_global_route_congestion.rpt
if {[catch {global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion_report -verbose} message]} {
    write_db $build_dir/5_1_global_route_failed.odb
    error "global routing overflows, see $congestion_report: $message"
}

# Slew, capacitance and fanout
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# Setup and hold on the route's estimates. scan_en is released for the hold
# repair, so that its paths to the SE pins and clock gates' test enables,
# which only the shift mode times, are repaired too. Hold does not depend on
# the period, and both modes count inputs from the same mean clock arrival.
# These estimates read run 026's block at -88.6 ps with 984 endpoints
# failing, where the placement estimates after the tree had read -50.7 ps
# with 159. The clock cells stay as built, as in
# the tree's repair. The changed nets are routed again only after the
# repair: with the incremental route open during it, a trial on run 026
# stopped on GRT-0228 (an edge usage of 65535) after 26 minutes.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && [regexp {^(clk_|ctl_clk_)|_delay_|_clock$|_drive$} [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend clock_cells $inst
    }
}
repair_timing -setup -setup_margin $setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
foreach inst $clock_cells {
    $inst setDoNotTouch 0
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
unset_case_analysis [get_ports scan_en]
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

# Antennas
if {[antenna_rules]} {
    repair_antennas -iterations $antenna_iterations
    check_antennas -report_file $build_dir/5_1_global_route_antennas.rpt
    check_placement -verbose
}
connect_supplies

estimate_parasitics -global_routing
save_stage 5_1_global_route.odb
report_timing_to $build_dir/5_1_global_route_timing.rpt
report_design_area
report_wire_length -global_route -summary

# Congestion map over the macros. Display controls work only inside the
# GUI, which draws off screen here.
set ::env(QT_QPA_PLATFORM) offscreen
gui::show {
    gui::set_display_controls * visible false
    gui::set_display_controls Instances/Macro visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -width 1400 $::build_dir/5_1_global_route_congestion.png
} false
