# Slew misses as the timer reports them, for the repairs on the routed database

# Pins over the slew limit, from the timer's own report
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set said [sta::redirect_string_end]
    set pins {}
    foreach line [split $said \n] {
        if {[regexp {^\s*(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] != [sta::max_slew_violation_count]} {
        error "read [llength $pins] slew violators, the timer counts [sta::max_slew_violation_count]"
    }
    return [lsort -unique $pins]
}

# Worst slew slack over a net's pins, in ps, against the cells' 320 ps
# max_transition
set slew_limit 320
proc net_slew_slack {net} {
    global slew_limit
    set worst 1e9
    foreach pin [get_pins -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew_limit - $slew < $worst} {
            set worst [expr {$slew_limit - $slew}]
        }
    }
    return $worst
}
