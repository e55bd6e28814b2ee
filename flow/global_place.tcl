# Global placement, timing driven, with the real constraints
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_3_scan.odb
read_constraints $func_sdc
set_parasitics
set_dont_use $dont_use
check_macros
check_constrained

# Synthesis buffers go, every switching port gets its own buffer, and each
# tied pin its own tie cell, which the placer then moves beside it.
remove_buffers
buffer_ports
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

set lower_bound [gpl::get_global_placement_uniform_density]
set density [expr {$lower_bound + (1.0 - $lower_bound) * $density_addon + 0.01}]
puts [format "placement density %.3f over a lower bound of %.3f" $density $lower_bound]
global_placement -timing_driven -routability_driven -density $density

# Scan chains, stitched by the flops' places
source [file join [file dirname [info script]] scan_chains.tcl]

estimate_parasitics -placement
save_stage 3_1_global_place.odb
report_timing_to $build_dir/3_1_global_place_timing.rpt
