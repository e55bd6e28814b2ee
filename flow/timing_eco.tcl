# Timing ECO on the repaired, routed database: the hold and slew misses
# that the round's own route left, with hold repaired to a margin
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] routing.tcl]

set eco [expr {[info exists ::env(VRX_VARIANT)] && $::env(VRX_VARIANT) eq "eco"}]
if {$eco} {
    source [file join $project_root eco frozen.tcl]
}

load_stage 5_3_eco.odb
set ::clock_tree_built 1

set sdcs [list $func_sdc]
if {$eco} {
    lappend sdcs $project_root/eco/func.sdc
}
read_routed $build_dir/5_3_eco.spef $sdcs
set_dont_use $dont_use

if {$eco} {
    set base [read_base]
    set pins [pin_table]
    set moved [lmap pin $pins {lindex $pin 0}]
}

set stuck [marker_nets $build_dir/5_3_eco_drc.rpt]
set before [route_misses]
dict set before markers [dict size $stuck]
dict set before hold_margin [expr {[sta::worst_slack -min] < $eco_hold_margin}]
puts "before the timing ECO: $before"
report_timing_to $build_dir/5_4_timing_before.rpt

if {[lsearch -not [dict values $before] 0] < 0} {
    puts "nothing to repair"
    save_stage 5_4_timing.odb
    file copy -force $build_dir/5_3_eco.spef $build_dir/5_4_timing.spef
    exit
}

# Slew and hold only, as in the round: see repair_routed.
repair_routed 5_4_timing $stuck $eco_hold_margin 0

if {$eco} {
    check_frozen $base $moved
    check_pins $pins
    report_changes $base
}

connect_supplies
save_stage 5_4_timing.odb

# Extraction rewrites the wires it measures, so it comes after the database is saved.
extract_routed $build_dir/5_4_timing
puts "after the timing ECO: [route_misses]"
report_timing_to $build_dir/5_4_timing_timing.rpt
