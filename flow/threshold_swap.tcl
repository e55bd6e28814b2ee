# Threshold swaps on the repaired, routed database: setup and slew on the
# round's own extraction. A swap keeps the cell's place and pin shapes, so
# every wire stays and nothing is routed again.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] slew.tcl]

load_stage 5_3_eco.odb
set ::clock_tree_built 1
set spef $build_dir/5_3_eco.spef
read_routed $spef [list $func_sdc]
set_dont_use $dont_use

# Slew slack that a swapped driver aims for: 10% of the 320 ps limit
set swap_slew_margin 32

proc slvt_count {} {
    set count 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr count
        }
    }
    return [format "%d SLVT of %d cells (%.1f%%)" $count $cells [expr {100.0 * $count / $cells}]]
}

# The timer's parasitics for every net again from the extraction: the
# resizer estimates the nets of the cells that it swaps.
proc read_extraction {} {
    global spef corner_libs
    foreach corner [dict keys $corner_libs] {
        read_spef -corner $corner $spef
    }
}

# LVT drivers of the nets over the slew limit go to their SLVT twins.
proc swap_slew_drivers {} {
    set db [ord::get_db]
    set swapped 0
    set nets {}
    foreach pin [slew_violators] {
        set object [get_pins -quiet $pin]
        if {$object eq ""} continue
        set net [get_nets -quiet -of_objects $object]
        if {$net ne ""} {
            dict set nets [get_full_name $net] $net
        }
    }
    dict for {name net} $nets {
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} continue
        set inst [get_cells -of_objects $drivers]
        set cell_name [get_name [get_lib_cells -of_objects $inst]]
        if {![regsub {_ASAP7_75t_L$} $cell_name {_ASAP7_75t_SL} twin_name]} continue
        set twin [get_lib_cells -quiet */$twin_name]
        if {$twin eq "" || [$db findMaster $twin_name] eq "NULL"} continue
        set before [net_slew_slack $net]
        replace_cell $inst [lindex $twin 0]
        incr swapped
        puts [format "slew: %s %s to %s, slack %.1f to %.1f ps" $name $cell_name $twin_name $before [net_slew_slack $net]]
    }
    puts "slew: $swapped drivers swapped on [dict size $nets] nets"
}

# Every change must be a threshold swap in place with the same pin shapes.
proc check_swaps {before} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swaps 0
    if {[llength [$block getInsts]] != [dict size $before]} {
        error "the swaps added or removed cells"
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            error "$name is new"
        }
        set old [dict get $before $name]
        set state [cell_state $inst]
        if {$old eq $state} continue
        if {[lrange $old 1 3] ne [lrange $state 1 3] ||
            [master_shapes [$db findMaster [lindex $old 0]]] ne [master_shapes [$inst getMaster]]} {
            error "$name changed beyond a threshold swap: $old to $state"
        }
        incr swaps
    }
    return $swaps
}

set before [cell_states]
puts "before the swaps: [route_misses], [slvt_count]"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Setup by threshold swaps only, then slew. Hold is repaired in the round;
# a swap only speeds a path, so what it costs is read below. The slew
# swaps come last: repair_timing stops (EST-0104) after a replace_cell of
# the timer's own.
# Without an incremental global route open, the first swap crashed in the
# global router's callback on the cell's nets (SIGSEGV in addDirtyNet, run
# 036's round database). It is never ended, so no guide changes.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $round_setup_margin \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering \
    -skip_buffer_removal -skip_last_gasp
swap_slew_drivers
set swaps [check_swaps $before]

read_extraction
puts "after $swaps swaps: [route_misses], [slvt_count]"
report_timing_to $build_dir/5_4_timing_timing.rpt
report_tns -min -digits 1

connect_supplies
save_stage 5_4_timing.odb
file copy -force $spef $build_dir/5_4_timing.spef
