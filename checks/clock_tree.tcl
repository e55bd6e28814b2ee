# Clock insertion delay, skew and clock-path slew of a database with a built tree

set insertion_limit 350.0
set skew_limit 80.0
set judged_corner slow
set corner_libraries {slow SS typical TT fast FF}
set default_modes {func=constraints/func.sdc shift=constraints/shift.sdc}

source [file join [file dirname [info script]] corner.tcl]

proc fail {text} {
    puts "clock_tree: FAIL $text"
    exit 1
}

if {![info exists ::env(ODB)]} {
    fail "no database given (ODB)"
}
set database $::env(ODB)

# A register clock pin that no clock edge reaches counts as held when a clock
# gate lies between it and the tree. OpenSTA passes no rising edge through a
# gate whose enable is held at 1, as scan_en holds them in shift mode.
proc behind_clock_gate {pin} {
    while {1} {
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} {
            return 0
        }
        set instance [get_cells -of_objects $driver]
        set cell [get_property $instance ref_name]
        if {[string match ICG* $cell]} {
            return 1
        }
        if {![regexp {^(BUF|INV|HB)} $cell]} {
            return 0
        }
        set pin [get_pins -of_objects $instance -filter "direction==input"]
    }
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# One mode at one corner, in a session of its own
if {[info exists ::env(CLOCK_TREE_SESSION)]} {
    lassign $::env(CLOCK_TREE_SESSION) mode corner sdc
    if {[catch {
        read_db $database
        set block [ord::get_db_block]

        # Liberty of every flavor in use, and the macros' one typical view
        set macros [read_block_liberty $block [dict get $corner_libraries $corner]]

        # The SDC's clock-path slew limits are noted as it sets them.
        set clock_path_limits {}
        rename set_max_transition sdc_set_max_transition
        proc set_max_transition {args} {
            if {"-clock_path" in $args} {
                lassign [lsearch -all -inline -not -glob $args -*] value objects
                foreach object $objects {
                    dict lappend ::clock_path_limits [get_name $object] $value
                }
            }
            sdc_set_max_transition {*}$args
        }
        set ::clock_tree_built 1
        source $sdc
        set_propagated_clock [all_clocks]

        read_corner_parasitics $corner

        # Sinks of each clock: register clock pins, and macro clock pins.
        # OpenSTA counts the SRAMs among the registers.
        set sinks {}
        foreach pin [all_registers -clock_pins] {
            if {[dict exists $macros [get_property [get_cells -of_objects $pin] ref_name]]} continue
            foreach clock [get_property $pin clocks] {
                dict lappend sinks [get_name $clock] register $pin
            }
        }
        foreach cell [get_cells -hierarchical *] {
            if {![dict exists $macros [get_property $cell ref_name]]} continue
            foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
                if {![sta::is_clock $pin]} continue
                foreach clock [get_property $pin clocks] {
                    dict lappend sinks [get_name $clock] macro $pin
                }
            }
        }

        # Slew at every pin of the tree, against the limit of its clocks
        set tree_slew {}
        set tree_over {}
        if {[dict size $clock_path_limits]} {
            foreach pin [get_pins -hierarchical *] {
                if {![sta::is_clock $pin]} continue
                set slew [get_property $pin slew_max]
                foreach clock [get_property $pin clocks] {
                    set name [get_name $clock]
                    if {![dict exists $clock_path_limits $name]} continue
                    set limit [tcl::mathfunc::min {*}[dict get $clock_path_limits $name]]
                    if {![dict exists $tree_slew $name] || $slew > [lindex [dict get $tree_slew $name] 0]} {
                        dict set tree_slew $name [list $slew [get_full_name $pin]]
                    }
                    if {$slew > $limit} {
                        dict incr tree_over $name
                    }
                }
            }
        }

        foreach clock [all_clocks] {
            set name [get_name $clock]
            set source [lindex [get_property $clock sources] 0]
            set origin [expr {$source eq "" ? 0.0 : [get_property $source arrival_max_rise]}]
            if {![finite $origin]} {
                set origin 0.0
            }
            set result [dict create clock $name registers 0 macros 0 held 0 lost {} \
                insertion -1 insertion_pin "" early "" late "" slew_limit "" slew -1 slew_pin "" slew_over 0]
            if {[dict exists $sinks $name]} {
                foreach {kind pin} [dict get $sinks $name] {
                    set arrival [get_property $pin arrival_max_rise]
                    if {![finite $arrival]} {
                        if {$kind eq "register" && [behind_clock_gate $pin]} {
                            dict incr result held
                        } else {
                            dict lappend result lost [get_full_name $pin]
                        }
                        continue
                    }
                    set delay [expr {$arrival - $origin}]
                    dict incr result ${kind}s
                    if {$delay > [dict get $result insertion]} {
                        dict set result insertion $delay
                        dict set result insertion_pin [get_full_name $pin]
                    }
                    if {$kind eq "register"} {
                        if {[dict get $result early] eq "" || $delay < [dict get $result early]} {
                            dict set result early $delay
                        }
                        if {[dict get $result late] eq "" || $delay > [dict get $result late]} {
                            dict set result late $delay
                        }
                    }
                }
            }
            if {[dict exists $clock_path_limits $name]} {
                dict set result slew_limit [tcl::mathfunc::min {*}[dict get $clock_path_limits $name]]
                if {[dict exists $tree_slew $name]} {
                    lassign [dict get $tree_slew $name] slew pin
                    dict set result slew $slew
                    dict set result slew_pin $pin
                }
                if {[dict exists $tree_over $name]} {
                    dict set result slew_over [dict get $tree_over $name]
                }
            }
            puts "RESULT $result"
        }
    } message]} {
        puts "ERROR $message"
        exit 1
    }
    exit 0
}

# Every mode at every corner
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : $default_modes}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks/clock_tree"}]
file mkdir $out
set table [open $out/clock_tree.txt w]
puts $table [format "%-8s %-6s %-10s %10s %8s %9s %9s %6s %5s  %s" mode corner clock insertion skew slew limit sinks held "latest sink"]
set faults {}
set notes {}
set worst_insertion -1
set worst_skew -1
set worst_slew -1
set worst_slew_text "clock-path slew not limited by the SDC"
foreach entry $modes {
    lassign [split $entry =] mode sdc
    if {![file exists $sdc]} {
        fail "no SDC $sdc for mode $mode"
    }
    foreach corner [dict keys $corner_libraries] {
        set log $out/${mode}_$corner.log
        set ::env(CLOCK_TREE_SESSION) [list $mode $corner $sdc]
        set status [catch {exec timeout 3600 openroad -exit -no_init -no_splash -threads 2 [file normalize [info script]] > $log 2>@1}]
        set handle [open $log]
        set lines [split [read $handle] \n]
        close $handle
        set results [lsearch -all -inline $lines "RESULT *"]
        if {$status || ![llength $results]} {
            set reason [lindex [lsearch -all -inline $lines "ERROR *"] 0]
            fail "the session for mode $mode at the $corner corner stopped: [string range $reason 6 end] (see $log)"
        }
        foreach line [lsearch -all -inline $lines "NOTE *"] {
            if {[string range $line 5 end] ni $notes} {
                lappend notes [string range $line 5 end]
            }
        }
        foreach line $results {
            set result [string range $line 7 end]
            set clock [dict get $result clock]
            set place "$mode $corner $clock"
            set sinks [expr {[dict get $result registers] + [dict get $result macros]}]
            if {$sinks == 0} {
                if {[dict get $result held] == 0} {
                    lappend faults "$place reaches no register"
                }
                continue
            }
            set insertion [dict get $result insertion]
            set skew [expr {[dict get $result registers] ? [dict get $result late] - [dict get $result early] : 0}]
            set slew [dict get $result slew]
            set limit [dict get $result slew_limit]
            puts $table [format "%-8s %-6s %-10s %10.1f %8.1f %9s %9s %6d %5d  %s" $mode $corner $clock $insertion $skew \
                [expr {$slew < 0 ? "-" : [format %.1f $slew]}] [expr {$limit eq "" ? "-" : $limit}] $sinks \
                [dict get $result held] [dict get $result insertion_pin]]

            set lost [dict get $result lost]
            if {[llength $lost]} {
                lappend faults "[llength $lost] clock pins of $place get no clock edge, such as [lindex $lost 0]"
            }
            if {[dict get $result held]} {
                set note "registers behind clock gates held open by constants get no clock edge in OpenSTA and are left out in mode $mode"
                if {$note ni $notes} {
                    lappend notes $note
                }
            }
            if {[dict get $result slew_over]} {
                lappend faults [format "%d clock tree pins of %s over the %s ps slew limit, worst %.1f ps at %s" \
                    [dict get $result slew_over] $place $limit $slew [dict get $result slew_pin]]
            }
            if {$limit ne "" && $slew > $worst_slew} {
                set worst_slew $slew
                set worst_slew_text [format "clock-path slew %.1f ps (limit %s)" $slew $limit]
            }
            if {$corner ne $judged_corner} continue
            if {$insertion > $insertion_limit} {
                lappend faults [format "insertion %.1f ps over %.0f (%s at %s)" $insertion $insertion_limit $place [dict get $result insertion_pin]]
            }
            if {$skew > $skew_limit} {
                lappend faults [format "skew %.1f ps over %.0f (%s)" $skew $skew_limit $place]
            }
            set worst_insertion [expr {max($worst_insertion, $insertion)}]
            set worst_skew [expr {max($worst_skew, $skew)}]
        }
    }
}
close $table
if {$worst_insertion < 0} {
    lappend faults "no clock reaches a register at the $judged_corner corner"
}

set tail "$worst_slew_text; modes [join [lmap entry $modes {lindex [split $entry =] 0}] {, }], table in $out/clock_tree.txt"
if {[llength $notes]} {
    append tail "; note: [join $notes {; }]"
}
if {[llength $faults]} {
    fail "[join $faults {; }]; $tail"
}
puts [format "clock_tree: PASS insertion %.1f ps (limit %.0f) and skew %.1f ps (limit %.0f) at the %s corner; %s" \
    $worst_insertion $insertion_limit $worst_skew $skew_limit $judged_corner $tail]
