# Port buffers and the repeaters behind them, for both revisions

proc is_repeater {inst} {
    return [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
}

proc only_sink {net} {
    set sinks [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    if {[llength $sinks] != 1 || [llength [$net getBTerms]]} {
        return ""
    }
    return [lindex $sinks 0]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq $direction} {
            return $iterm
        }
    }
    return ""
}
