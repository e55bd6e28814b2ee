# scan_en timing in the shift mode: every scan flop's SE pin and every clock
# gate's test enable must be timed from the port, at setup and at hold

set corner_libraries {slow SS fast FF}

source [file join [file dirname [info script]] corner.tcl]

proc fail {text} {
    puts "scan_enable: FAIL $text"
    exit 1
}

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

if {![info exists ::env(ODB)]} {
    fail "no database given (ODB)"
}
set database $::env(ODB)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/shift.sdc"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/checks/scan_enable"}]

# One corner, in a session of its own
if {[info exists ::env(SCAN_ENABLE_CORNER)]} {
    set corner $::env(SCAN_ENABLE_CORNER)
    if {[catch {
        read_db $database
        set block [ord::get_db_block]
        read_block_liberty $block [dict get $corner_libraries $corner]
        set ::clock_tree_built 1
        source $sdc
        set_propagated_clock [all_clocks]
        read_corner_parasitics $corner

        # Test enables of scan flops and clock gates
        set targets {}
        foreach instance [$block getInsts] {
            set master [[$instance getMaster] getName]
            if {[string match SDF* $master] || [string match ICG* $master]} {
                lappend targets [get_pins [$instance getName]/SE]
            }
        }

        set untimed {}
        set setup {}
        set hold {}
        set early {}
        set late {}
        foreach pin $targets {
            set name [get_full_name $pin]
            set slack_max [get_property $pin slack_max]
            set slack_min [get_property $pin slack_min]
            if {![finite $slack_max] || ![finite $slack_min]} {
                lappend untimed $name
                continue
            }
            if {$setup eq "" || $slack_max < [lindex $setup 0]} {
                set setup [list $slack_max $name]
            }
            if {$hold eq "" || $slack_min < [lindex $hold 0]} {
                set hold [list $slack_min $name]
            }
            set arrival_min [get_property $pin arrival_min_rise]
            set arrival_max [get_property $pin arrival_max_rise]
            if {$early eq "" || $arrival_min < $early} {
                set early $arrival_min
            }
            if {$late eq "" || $arrival_max > $late} {
                set late $arrival_max
            }
        }
        puts "RESULT [dict create targets [llength $targets] untimed [llength $untimed] \
            first_untimed [lindex $untimed 0] setup $setup hold $hold early $early late $late]"
    } message]} {
        puts "ERROR $message"
        exit 1
    }
    exit 0
}

# Both corners, side by side
if {![file exists $sdc]} {
    fail "no SDC $sdc"
}
file mkdir $out
set faults {}
set lines_out {}
set script [file normalize [info script]]
set commands {}
foreach corner [dict keys $corner_libraries] {
    file delete $out/$corner.status
    lappend commands "(SCAN_ENABLE_CORNER=$corner timeout 3600 openroad -exit -no_init -no_splash -threads 1 $script\
        > $out/$corner.log 2>&1; echo \$? > $out/$corner.status) &"
}
exec sh -c "[join $commands \n]\nwait"
foreach corner [dict keys $corner_libraries] {
    set log $out/$corner.log
    set status [expr {[file exists $out/$corner.status] ? [string trim [exec cat $out/$corner.status]] : 1}]
    set handle [open $log]
    set lines [split [read $handle] \n]
    close $handle
    set results [lsearch -all -inline $lines "RESULT *"]
    if {$status || [llength $results] != 1} {
        set reason [lindex [lsearch -all -inline $lines "ERROR *"] 0]
        fail "the session at the $corner corner stopped: [string range $reason 6 end] (see $log)"
    }
    set result [string range [lindex $results 0] 7 end]
    set targets [dict get $result targets]
    set untimed [dict get $result untimed]
    if {$targets == 0} {
        lappend faults "no SE pin of a scan flop or clock gate in the database"
        continue
    }
    if {$untimed > 0} {
        lappend faults "$untimed of $targets SE pins untimed at the $corner corner, first [dict get $result first_untimed]"
        continue
    }
    lassign [dict get $result setup] setup setup_pin
    lassign [dict get $result hold] hold hold_pin
    # Without a SPEF the clock wires take the platform's 51 ohm/um, so these
    # slacks only show that the pins are timed.
    set basis [expr {[llength [lsearch -all -inline $lines "NOTE no SPEF*"]] ? "placement estimates" : "SPEF"}]
    lappend lines_out [format "%-5s %6d SE pins, setup slack %8.1f ps at %s, hold slack %6.1f ps at %s, arrival %.1f to %.1f ps (%s)" \
        $corner $targets $setup $setup_pin $hold $hold_pin [dict get $result early] [dict get $result late] $basis]
}
set table [open $out/scan_enable.txt w]
puts $table [join $lines_out \n]
close $table
foreach line $lines_out {
    puts "scan_enable: $line"
}
if {[llength $faults]} {
    fail [join $faults "; "]
}
puts "scan_enable: PASS every SE pin is timed from scan_en in the mode of $sdc at both corners"
