# Detailed routing on M2 to M7, antenna repair, and the routed timing report
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] routing.tcl]

load_stage 5_1_global_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_parasitics

route_in_detail $build_dir/5_2_detail_route_drc.rpt
connect_supplies
save_stage 5_2_detail_route.odb
write_def $build_dir/5_2_detail_route.def
report_design_area
report_wire_length -detailed_route -summary

# Extraction rewrites the wires it measures, so it comes after the database is saved.
extract_routed $build_dir/5_2_detail_route
report_timing_to $build_dir/5_2_detail_route_timing.rpt
