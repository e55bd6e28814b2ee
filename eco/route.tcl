# ECO, second stage: detailed routing of the nets that lost their wires, and antennas
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow routing.tcl]
source [file join [file dirname [info script]] frozen.tcl]

load_stage 5_1_global_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
read_constraints $project_root/eco/func.sdc
set_parasitics

# The first stage gave the changed nets new guides between the base's
# wires, which the route keeps.
route_keeping_wires 5_2_detail_route 4
connect_supplies
save_stage 5_2_detail_route.odb

# Extraction rewrites the wires it measures, so it comes after the database is saved.
extract_routed $build_dir/5_2_detail_route
report_moved_ports
report_timing_to $build_dir/5_2_detail_route_timing.rpt
