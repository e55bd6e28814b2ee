# Run 025 experiment: useful skew by clock-tree pads on run 021's repaired,
# routed database (5_3_eco.odb with its SPEF), timed only, not routed.
# openroad -exit -threads 2 runs/scripts/025_branch_skew.tcl with VRX_BUILD
# naming the build folder that holds the database.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow routing.tcl]

# Useful skew on the routed tree. Each
# branch that the clock tree stage padded (a tap, a clock gate, a port
# buffer) moves by one pad: a pad comes out where the branch's registers
# launch failing paths and their incoming paths have the slack for it, and a
# new one goes in where they capture failing paths and launch with slack.
# Hold on the side that loses stays above the ECO's hold margin, and the
# branch stays within skew_window of the registers' mean clock arrival.
set skew_window 40.0
set skew_setup_margin 10.0
set skew_pad BUFx4_ASAP7_75t_L
set skew_pad_delay 26.0

proc branch_flops {pin} {
    set flops {}
    set inst [$pin getInst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach sink [clock_sinks [$iterm getNet]] {
                lappend flops $sink
            }
        }
    }
    return $flops
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            return [list macro]
        }
        if {[regexp {^(BUF|ICG)} [$master getName]]} {
            set below [clock_sinks [[$inst getFirstOutput] getNet]]
            if {"macro" in $below} {
                return [list macro]
            }
            lappend sinks {*}$below
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}

proc flop_slacks {flops} {
    set in_setup 1e9
    set out_setup 1e9
    set in_hold 1e9
    set out_hold 1e9
    set arrivals {}
    foreach inst $flops {
        set name [$inst getName]
        lappend arrivals [get_property [get_pins $name/CLK] arrival_max_rise]
        foreach pin [get_pins -quiet $name/D] {
            set in_setup [expr {min($in_setup, [get_property $pin slack_max])}]
            set in_hold [expr {min($in_hold, [get_property $pin slack_min])}]
        }
        foreach pin [concat [get_pins -quiet $name/Q] [get_pins -quiet $name/QN]] {
            set out_setup [expr {min($out_setup, [get_property $pin slack_max])}]
            set out_hold [expr {min($out_hold, [get_property $pin slack_min])}]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list $in_setup $out_setup $in_hold $out_hold $mean]
}

proc skew_branches {} {
    global skew_window skew_setup_margin skew_pad skew_pad_delay eco_hold_margin
    set block [ord::get_db_block]
    # Pad chains end at their branch's pin; the last pad is the one at the pin.
    set last_pads {}
    foreach inst [$block getInsts] {
        if {![string match *_delay_* [$inst getName]]} continue
        foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
            if {[$iterm isInputSignal] && ![string match *_delay_* [[$iterm getInst] getName]]} {
                dict set last_pads [$inst getName] $iterm
            }
        }
    }
    set all {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend all [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        }
    }
    set mean_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set max_all [tcl::mathfunc::max {*}$all]
    puts [format "skew: %d padded branches, registers' mean clock arrival %.1f ps, latest %.1f ps" [dict size $last_pads] $mean_all $max_all]
    set early {}
    set late {}
    dict for {pad pin} $last_pads {
        set flops [branch_flops $pin]
        if {[llength $flops] == 0 || "macro" in $flops} continue
        lassign [flop_slacks $flops] in_setup out_setup in_hold out_hold mean
        set pad_inst [$block findInst $pad]
        set pad_in [get_property [get_pins $pad/A] arrival_max_rise]
        set pad_out [get_property [get_pins $pad/Y] arrival_max_rise]
        set delay [expr {$pad_out - $pad_in}]
        set branch "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        if {$in_setup < 0 || $out_setup < 0} {
            puts [format "skew: %s, %d registers at %.1f ps, pad %.1f ps, setup in %.1f out %.1f, hold in %.1f out %.1f" \
                $branch [llength $flops] $mean $delay $in_setup $out_setup $in_hold $out_hold]
        }
        if {$out_setup < 0 && $in_setup - $delay >= $skew_setup_margin && $out_hold - $delay >= $eco_hold_margin &&
            $mean - $delay >= $mean_all - $skew_window} {
            lappend early $pad
            puts [format "skew: %s earlier by %.1f ps, %d registers, setup in %.1f out %.1f, hold out %.1f" $branch $delay [llength $flops] $in_setup $out_setup $out_hold]
        } elseif {$in_setup < 0 && $out_setup - $skew_pad_delay >= $skew_setup_margin && $in_hold - $skew_pad_delay >= $eco_hold_margin &&
            $mean + $skew_pad_delay <= $mean_all + $skew_window} {
            lappend late $pin
            puts [format "skew: %s later by about %.1f ps, %d registers, setup in %.1f out %.1f, hold in %.1f" $branch $skew_pad_delay [llength $flops] $in_setup $out_setup $in_hold]
        }
    }
    foreach pad $early {
        [$block findInst $pad] setDoNotTouch 0
        if {[llength [get_cells $pad]] != 1} {
            error "skew: no pad $pad"
        }
        remove_buffers $pad
    }
    # The legalizer must be set up before insert_buffer places a cell.
    if {[llength $late]} {
        legalize_changes [cell_states]
    }
    foreach pin $late {
        set inst [$pin getInst]
        set name "[$inst getName]_skew"
        set box [$inst getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        insert_buffer -buffer_cell $skew_pad -net [[$pin getNet] getName] -load_pins [get_pins "[$inst getName]/[[$pin getMTerm] getName]"] \
            -location [list $x $y] -buffer_name ${name}_pad -net_name ${name}_net
        # insert_buffer may number the names that it is given.
        set net [$pin getNet]
        $net setSigType CLOCK
        [[$net getFirstOutput] getInst] setDoNotTouch 1
    }
    puts "skew: [llength $early] branches earlier by a pad, [llength $late] later by a new one"
}

load_stage 5_3_eco.odb
set ::clock_tree_built 1
read_routed $build_dir/5_3_eco.spef [list $func_sdc]
set_dont_use $dont_use
puts [format "start: setup %.1f tns %.1f hold %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
set t0 [clock seconds]
skew_branches
puts "skew time [expr {[clock seconds]-$t0}] s"
puts [format "after skew: setup %.1f tns %.1f hold %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
