# Repair round on the routed database: useful skew, slew, hold and antennas
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] routing.tcl]

# Useful skew for the completion tag compare. On run 033's sign-off its
# registers missed setup by up to 48.5 ps from dmar_cpl_tag (33 endpoints),
# clocked 53 ps before the mean arrival that the port budget counts from,
# with 97 ps or more on their own outgoing paths and 35 ps of hold. One
# BUFx4 level gave 24 ps at SS on run 033's route.
set skew_pattern {u_desc_fetch.tag_equal*}
set skew_buffer BUFx4_ASAP7_75t_L
set skew_step 24
set skew_out_margin 20
set skew_levels 3

# A chain of delay buffers on a leaf net clocks the named registers that
# miss setup later, by one buffer a level. A register gets the levels that
# cover its miss plus half a step, at most max_levels, and no more than its
# outgoing paths can give with out_margin left. Hold at their inputs is
# left to the round's repair.
proc skew_registers {pattern buffer step out_margin max_levels} {
    set plan {}
    foreach cell [get_cells $pattern] {
        set name [get_full_name $cell]
        set in [get_property [get_pins $name/D] slack_max]
        if {$in >= 0} continue
        set out [get_property [get_pins -of_objects $cell -filter "direction==output"] slack_max]
        set levels [expr {int(ceil((-$in + $step / 2.0) / $step))}]
        set levels [expr {min($levels, $max_levels, int(floor(($out - $out_margin) / $step)))}]
        if {$levels < 1} {
            puts [format "skew: %s left out (setup %.1f ps, outgoing %.1f ps)" $name $in $out]
            continue
        }
        set leaf [get_full_name [get_nets -of_objects [get_pins $name/CLK]]]
        dict lappend plan $leaf [list $name/CLK $levels]
        puts [format "skew: %s %d levels (setup %.1f ps, outgoing %.1f ps)" $name $levels $in $out]
    }

    set added 0
    set index 0
    dict for {leaf pins} $plan {
        set net $leaf
        for {set level 1} {$level <= $max_levels} {incr level} {
            set loads {}
            foreach pin $pins {
                if {[lindex $pin 1] >= $level} {
                    lappend loads [lindex $pin 0]
                }
            }
            if {![llength $loads]} break
            set name clk_skew_${index}_$level
            insert_buffer -buffer_cell $buffer -net $net -load_pins [get_pins $loads] \
                -location [pins_centre $loads] -buffer_name $name -net_name ${name}_net
            # insert_buffer may number the net name that it is given.
            set net [get_full_name [get_nets -of_objects [get_pins [lindex $loads 0]]]]
            incr added
        }
        incr index
    }
    puts "skew: $added buffers on [dict size $plan] leaf nets"
}

# Mean of the cells' centres, in microns
proc pins_centre {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        set box [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $pins]
    return [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

# Half perimeter of a net's pins, in microns
proc net_span {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    if {![llength $boxes]} {
        return 0
    }
    set x0 [[lindex $boxes 0] xMin]
    set y0 [[lindex $boxes 0] yMin]
    set x1 [[lindex $boxes 0] xMax]
    set y1 [[lindex $boxes 0] yMax]
    foreach box $boxes {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [ord::dbu_to_microns [expr {$x1 - $x0 + $y1 - $y0}]]
}

# Clock nets and long nets keep their wires; a kept wire that stops the
# router is taken up by route_keeping_wires. Routed again after the hold
# repair, as landing nets, 250 of run 033's leaf and gate nets changed their
# arrivals: its round ended at -20.3 ps of hold at FF (90 endpoints) where
# the repair had read +8.0 ps, the worst behind a port clock gate whose
# input wire went from 27.0 to 56.5 ps. Run 034's round, which kept clock
# nets only, took setup from -8.0 to -131.5 ps: a net into a window SRAM's
# write data, 112 um on M6 and M7 after the detailed route, came back as
# 320 um on M2 to M6 from a global route with every kept wire as a blockage.
set landing_keep_span 50
rename landing_nets landing_nets_all
proc landing_nets {} {
    global landing_keep_span
    set nets {}
    set clocks 0
    set long 0
    dict for {name net} [landing_nets_all] {
        if {[$net getSigType] eq "CLOCK"} {
            incr clocks
        } elseif {[net_span $net] > $landing_keep_span} {
            incr long
        } else {
            dict set nets $name $net
        }
    }
    puts "among them $clocks clock nets and $long nets over $landing_keep_span um keep their wires"
    return $nets
}

load_stage 5_2_detail_route.odb
set ::clock_tree_built 1

read_routed $build_dir/5_2_detail_route.spef [list $func_sdc]
set_dont_use $dont_use

# The detailed route's markers, which its iterations could not clear
set stuck [marker_nets $build_dir/5_2_detail_route_drc.rpt]

set before [route_misses]
dict set before markers [dict size $stuck]
puts "before the round: $before"
if {[lsearch -not [dict values $before] 0] < 0} {
    puts "nothing to repair"
    save_stage 5_3_eco.odb
    exit
}

# The skew buffers are legalized before the repair, and their nets routed
# with its changes. The first legalization moves nothing and readies the
# legalizer for insert_buffer.
set before_skew [cell_states]
legalize_changes $before_skew
skew_registers $skew_pattern $skew_buffer $skew_step $skew_out_margin $skew_levels
legalize_changes $before_skew
set stuck [dict merge $stuck [lindex [rewired_nets $before_skew] 0]]
report_worst_slack -max -digits 1
report_tns -max -digits 1

# Slew and hold only: see repair_routed, which releases scan_en for its
# hold repair. The repair leaves a hold miss whose fix would cost setup, and
# at the function clock the scan_en tree's paths miss setup by up to 2.2 ns
# (run 035's global route): there its repair left the SE pins at -65.1 ps
# (RSZ-0066). Their setup is the shift mode's, which has 5.6 ns to spare,
# so the repair does not see it. scan_en's paths are also repaired as if
# it came 20 ps early: run 034's round read +1.9 ps at the SE pins before
# its route, the sign-off -13.2 ps at FF after it (61 pins).
set_false_path -setup -from [get_ports scan_en]
set_input_delay {*}$core -min -20 [get_ports scan_en]
repair_routed 5_3_eco $stuck $round_hold_margin 0
set_input_delay {*}$core -min 0 [get_ports scan_en]
unset_path_exceptions -setup -from [get_ports scan_en]

connect_supplies
save_stage 5_3_eco.odb

# Extraction rewrites the wires it measures, so it comes after the database is saved.
extract_routed $build_dir/5_3_eco
puts "after the round: [route_misses]"
report_timing_to $build_dir/5_3_eco_timing.rpt

# Hold from scan_en, which only the shift mode times
unset_case_analysis [get_ports scan_en]
puts "hold with scan_en released:"
report_worst_slack -min -digits 1
set_case_analysis 0 [get_ports scan_en]
