# Repair round on the routed database: useful skew, slew, hold and antennas
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] slew.tcl]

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
# Run 035's three levels clocked tag_equal[18] 71.0 ps after the mean arrival
# at SS, where port registers stay within 44.4 ps of it (5% of the period),
# and past the 350 ps insertion limit. A register takes only the levels
# that keep it under both, less the margin, at the slow corner.
set skew_port_limit 44.4
set skew_insertion_limit 350
set skew_cap_margin 6
# Slew slack that an upsized driver leaves: the repair's 10% of the 320 ps limit
set upsize_slew_margin 32

# A chain of delay buffers on a leaf net clocks the named registers that
# miss setup later, by one buffer a level. A register gets the levels that
# cover its miss plus half a step, at most max_levels, and no more than its
# outgoing paths can give with out_margin left, nor than its clock arrival
# can take under the port and insertion limits with cap_margin left. Hold
# at their inputs is left to the round's repair.
proc skew_registers {pattern buffer step out_margin max_levels port_limit insertion_limit cap_margin} {
    set mean [mean_clock_arrival clk slow]
    puts [format "skew: mean clock arrival %.1f ps at the slow corner" $mean]
    set plan {}
    foreach cell [get_cells $pattern] {
        set name [get_full_name $cell]
        set in [get_property [get_pins $name/D] slack_max]
        if {$in >= 0} continue
        set out [get_property [get_pins -of_objects $cell -filter "direction==output"] slack_max]
        lassign [clock_arrivals $name/CLK] mid late
        set room [expr {min($mean + $port_limit - $mid, $insertion_limit - $late) - $cap_margin}]
        set levels [expr {int(ceil((-$in + $step / 2.0) / $step))}]
        set levels [expr {min($levels, $max_levels, int(floor(($out - $out_margin) / $step)), int(floor($room / $step)))}]
        set said [format "setup %.1f ps, outgoing %.1f ps, clock %.1f ps mid and %.1f ps late" $in $out $mid $late]
        if {$levels < 1} {
            puts "skew: $name left out ($said)"
            continue
        }
        set leaf [get_full_name [get_nets -of_objects [get_pins $name/CLK]]]
        dict lappend plan $leaf [list $name/CLK $levels]
        puts "skew: $name $levels levels ($said)"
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

# A clock pin's arrival at the slow corner, in ps: midway between early and
# late, as the port budgets' mean counts it, and late, as insertion counts it
proc clock_arrivals {pin} {
    # The arrivals must be found before the path walk.
    sta::worst_slack -max
    set vertex [lindex [[lindex [get_pins $pin] 0] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times clk slow]} {
        error "no rising clk arrival at $pin at the slow corner"
    }
    set mid [sta::time_sta_ui [dict get $times clk slow]]
    return [list $mid [get_property [get_pins $pin] arrival_max_rise]]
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

proc dont_use_cell {name} {
    global dont_use
    foreach pattern $dont_use {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Drivers of the nets over the slew limit, each taken to the smallest larger
# cell of its function and threshold flavour that leaves margin_ps of slew
# slack on the net, or to the largest. Run 035's round let repair_design
# buffer such nets: the new pieces, routed between kept wires, came back at
# up to three times their span and cost 103 ps of setup into the window
# SRAMs' write data. Nets that still miss are left to repair_design.
proc upsize_slew_drivers {margin_ps} {
    set nets {}
    foreach pin [slew_violators] {
        set object [get_pins -quiet $pin]
        if {$object eq ""} continue
        set net [get_nets -quiet -of_objects $object]
        if {$net eq ""} continue
        dict set nets [get_full_name $net] $net
    }
    set resized 0
    set met 0
    dict for {name net} $nets {
        set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $drivers] != 1} continue
        set inst [get_cells -of_objects $drivers]
        set cell [get_lib_cells -of_objects $inst]
        set cell_name [get_name $cell]
        if {![regexp {^(.*)x[p0-9]+f?(_ASAP7_75t_[A-Z]+)$} $cell_name -> function flavour]} continue
        set area [get_property $cell area]
        set ports [lsort [lmap port [get_lib_pins -of_objects $cell] {get_name $port}]]
        set sizes {}
        set seen {}
        foreach other [get_lib_cells -quiet */${function}x*$flavour] {
            set other_name [get_name $other]
            if {[dict exists $seen $other_name] || [dont_use_cell $other_name]} continue
            dict set seen $other_name 1
            if {![regexp {^(.*)x[p0-9]+f?_ASAP7_75t_[A-Z]+$} $other_name -> other_function] || $other_function ne $function} continue
            if {[lsort [lmap port [get_lib_pins -of_objects $other] {get_name $port}]] ne $ports} continue
            set other_area [get_property $other area]
            if {$other_area > $area} {
                lappend sizes [list $other_area $other_name $other]
            }
        }
        if {![llength $sizes]} {
            puts [format "slew: %s has no larger %s (%.1f ps)" $name $cell_name [net_slew_slack $net]]
            continue
        }
        set before [net_slew_slack $net]
        foreach size [lsort -real -index 0 $sizes] {
            replace_cell $inst [lindex $size 2]
            set slack [net_slew_slack $net]
            if {$slack >= $margin_ps} break
        }
        incr resized
        if {$slack >= $margin_ps} {
            incr met
        }
        puts [format "slew: %s %s to %s, slack %.1f to %.1f ps" $name $cell_name [lindex $size 1] $before $slack]
    }
    puts "slew: $resized drivers resized on [dict size $nets] nets, $met with margin"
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
skew_registers $skew_pattern $skew_buffer $skew_step $skew_out_margin $skew_levels \
    $skew_port_limit $skew_insertion_limit $skew_cap_margin
upsize_slew_drivers $upsize_slew_margin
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

# The round's nets are routed without the track reductions, which serve the
# full route's first pass. Run 035's round nets, routed again on its own
# database with every other wire kept, took 77.4 mm of guides without them
# against 83.9 mm with them, the longest 176.1 um against 279.9 um, with no
# overflow either way.
set route_layer_adjustments [lmap {layer adjustment} $route_layer_adjustments {list $layer 0}]
set route_layer_adjustments [concat {*}$route_layer_adjustments]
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
