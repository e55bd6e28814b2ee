# Liberty and parasitics of a block at one corner, for the checks' timing sessions

# Reads the standard-cell Liberty of every flavor that the block uses at the
# corner (SS, TT or FF), then each macro's one typical view, and returns the
# macro names as a dict.
proc read_block_liberty {block stem} {
    set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set flavors {R RVT L LVT SL SLVT SRAM SRAM}
    set used_flavors {}
    set macros {}
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        if {[$master isBlock]} {
            dict set macros [$master getName] 1
        } elseif {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix]} {
            dict set used_flavors [dict get $flavors $suffix] 1
        }
    }
    suppress_message STA 1212
    foreach flavor [dict keys $used_flavors] {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set found [lsort [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavor}_${stem}_nldm_*.lib*]]
            if {![llength $found]} {
                error "no $group Liberty for $flavor at $stem"
            }
            read_liberty [lindex $found 0]
        }
    }
    foreach macro [dict keys $macros] {
        if {![file exists $library_dir/$macro.lib]} {
            error "no Liberty for the macro $macro"
        }
        read_liberty $library_dir/$macro.lib
    }
    return $macros
}

# The corner's SPEF from SPEF_CORNER or SPEF, else placement estimates
proc read_corner_parasitics {corner} {
    set spef ""
    foreach name [list SPEF_[string toupper $corner] SPEF] {
        if {$spef eq "" && [info exists ::env($name)]} {
            set spef $::env($name)
        }
    }
    if {$spef ne ""} {
        read_spef $spef
    } else {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        estimate_parasitics -placement
        puts "NOTE no SPEF, so wires are estimated from placement"
    }
}
