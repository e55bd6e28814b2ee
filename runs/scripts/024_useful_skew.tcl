# Run 024: useful skew on the failing register endpoints, judged at global
# route. Reads 5_1_global_route.odb from VRX_BUILD and writes nothing there.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
load_stage 5_1_global_route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_parasitics
set_dont_use $dont_use
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Each delay buffer gives about 24 ps at SS. A register is delayed by its
# miss plus a margin, within its own outgoing slack and 10 ps under the
# tree's 350 ps insertion limit.
set margin 25.0
set insertion_limit 340.0
set step 24.0
set max_levels 3

# Failing register endpoints; SRAM inputs take no skew here.
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
puts "[expr {[llength $ends]/2}] failing endpoints"
set plan {}
set skipped 0
foreach {ep slack} $ends {
  if {[file tail $ep] ne "D"} { incr skipped; continue }
  set iname [file dirname $ep]
  set q [get_pins -quiet $iname/QN]
  if {$q eq ""} {set q [get_pins -quiet $iname/Q]}
  set qs [expr {[get_property $q slack_max] * 1.0}]
  set ck [get_pins $iname/CLK]
  set arr [expr {[get_property $ck arrival_max_rise] * 1.0}]
  set need [expr {-$slack + $margin}]
  set room [expr {min($qs - 15.0, $insertion_limit - $arr)}]
  set d [expr {min($need, $room)}]
  set levels [expr {min($max_levels, int(ceil($d / $step)))}]
  if {$d < $step * 0.5 || $levels < 1} { incr skipped; continue }
  if {$levels * $step > $room} { incr levels -1 }
  if {$levels < 1} { incr skipped; continue }
  dict lappend plan [get_full_name [get_nets -of_objects $ck]] [list $iname $levels]
}
puts "skew plan: [dict size $plan] leaf nets, $skipped endpoints left out"
set hist {}
dict for {net flops} $plan { foreach f $flops { dict incr hist [lindex $f 1] } }
puts "levels: $hist"

set block [ord::get_db_block]
proc centre_of {pins} {
  set xs 0; set ys 0
  foreach p $pins {
    set it [sta::sta_to_db_pin [get_pins $p]]
    set box [[$it getInst] getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set n [llength $pins]
  return [list [microns [expr {round($xs / $n)}]] [microns [expr {round($ys / $n)}]]]
}
# the legalizer must be set up before insert_buffer places a cell
detailed_placement
# One chain a leaf net: buffer k drives the registers of level k and
# buffer k+1.
set added 0
set index 0
dict for {net flops} $plan {
  set current $net
  for {set level 1} {$level <= $max_levels} {incr level} {
    set pins {}
    foreach f $flops { if {[lindex $f 1] >= $level} { lappend pins [lindex $f 0]/CLK } }
    if {![llength $pins]} break
    set name clk_skew_${index}_$level
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $current -load_pins $pins -location [centre_of $pins] -buffer_name $name -net_name ${name}_net
    set current [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
    incr added
  }
  incr index
}
puts "$added skew buffers"
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
puts "after skew:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "after hold repair:"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
