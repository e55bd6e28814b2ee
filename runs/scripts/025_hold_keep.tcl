# Run 025 experiment: hold and slew only on run 021's repaired database,
# the wires of unchanged nets kept. VRX_BUILD names the build folder that
# holds 5_3_eco.odb and its SPEF.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow routing.tcl]
load_stage 5_3_eco.odb
set ::clock_tree_built 1
read_routed $build_dir/5_3_eco.spef [list $func_sdc]
set_dont_use $dont_use
report_timing_to $build_dir/5_4_hold_before.rpt
set before [cell_states]
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $eco_hold_margin
repair_design -slew_margin $slew_margin
legalize_changes $before
report_timing_to $build_dir/5_4_hold_placed.rpt
lassign [rewired_nets $before] touched swapped
set touched [dict merge $touched [rule_nets]]
remove_wires $touched
puts "[dict size $touched] nets get new guides, $swapped threshold swaps keep theirs"
route_unwired $build_dir/5_4_hold_congestion.rpt
set t0 [clock seconds]
if {[catch {route_in_detail $build_dir/5_4_hold_drc.rpt} message]} {
    puts "keep-wires route stopped after [expr {[clock seconds] - $t0}] s: $message"
    exit 1
}
puts "keep-wires route took [expr {[clock seconds] - $t0}] s"
connect_supplies
save_stage 5_4_hold.odb
extract_routed $build_dir/5_4_hold
puts "after: [route_misses]"
report_timing_to $build_dir/5_4_hold_timing.rpt
