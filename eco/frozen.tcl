# What the ECO keeps from the base, and what it may change

# The ECO's pins, {name offset layer} each, from the integration notes'
# table. They must be every dmar_req_ and dmar_cpl_ port of the design.
proc pin_table {} {
    global project_root
    set table $project_root/doc/pins_eco.inc
    set pins {}
    set file [open $table]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s+(\d+), (\S+), ([0-9.]+), (M\d+)$} $line -> order name offset layer]} {
            lappend pins [list $name $offset $layer]
        }
    }
    close $file
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match dmar_req_* [$bterm getName]] || [string match dmar_cpl_* [$bterm getName]]} {
            lappend ports [$bterm getName]
        }
    }
    if {[lsort [lmap pin $pins {lindex $pin 0}]] ne [lsort $ports]} {
        error "$table lists [llength $pins] pins and the design has [llength $ports] dmar_req_ and dmar_cpl_ ports, not the same"
    }
    return $pins
}

proc is_standard_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}}]
}

proc place_of {inst} {
    return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

proc pin_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    return $shapes
}

# The clock tree: every cell that a clock passes through from its port, and
# every pin on each of its nets. A clock gate is entered only at its clock pin.
proc clock_tree {} {
    set block [ord::get_db_block]
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend nets [[$block findBTerm [get_full_name $source]] getNet]
        }
    }
    set cells {}
    set pins {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $pins [$net getName]]} continue
        set on {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend on "[$inst getName]/[[$iterm getMTerm] getName]"
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} continue
            if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            dict set cells [$inst getName] [place_of $inst]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
        dict set pins [$net getName] [lsort $on]
    }
    return [list $cells $pins]
}

proc snapshot {} {
    set block [ord::get_db_block]
    set cells {}
    set macros {}
    set flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [$inst getName] "[place_of $inst] [$inst getPlacementStatus]"
        } elseif {[is_standard_cell $inst]} {
            dict set cells [$inst getName] [place_of $inst]
            if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
                incr flops
            }
        }
    }
    set pins {}
    foreach bterm [$block getBTerms] {
        dict set pins [$bterm getName] [pin_shapes $bterm]
    }
    lassign [clock_tree] clock_cells clock_nets
    return [dict create cells $cells macros $macros flops $flops pins $pins clock_cells $clock_cells clock_nets $clock_nets]
}

# Repair leaves the clock cells and nets alone. A clock gate stays free,
# since its enable pin sits on a data net that may need a buffer; the dont_use
# list keeps it from being resized.
proc freeze_clock_tree {start} {
    set block [ord::get_db_block]
    dict for {name place} [dict get $start clock_cells] {
        if {![string match ICG* [lindex $place 0]]} {
            [$block findInst $name] setDoNotTouch 1
        }
    }
    dict for {name pins} [dict get $start clock_nets] {
        [$block findNet $name] setDoNotTouch 1
    }
}

# Clock tree, macros, flops and every pin but the moved ones are as in the base.
proc check_frozen {start moved} {
    set now [snapshot]
    set faults {}
    foreach part {clock_cells clock_nets macros} {
        set was [dict get $start $part]
        set is [dict get $now $part]
        foreach name [lsort -unique [concat [dict keys $was] [dict keys $is]]] {
            if {![dict exists $is $name]} {
                lappend faults "$part: $name removed"
            } elseif {![dict exists $was $name]} {
                lappend faults "$part: $name added"
            } elseif {[dict get $was $name] ne [dict get $is $name]} {
                lappend faults "$part: $name was {[dict get $was $name]}, is {[dict get $is $name]}"
            }
        }
    }
    if {[dict get $now flops] != [dict get $start flops]} {
        lappend faults "flops: [dict get $start flops] in the base, [dict get $now flops] now"
    }
    dict for {name shapes} [dict get $start pins] {
        if {$name ni $moved && [dict get $now pins $name] ne $shapes} {
            lappend faults "pins: $name moved"
        }
    }
    if {[llength $faults]} {
        error "the ECO changed what the base freezes ([llength $faults]):\n[join [lrange $faults 0 19] \n]"
    }
    puts "frozen: [dict size [dict get $now clock_cells]] clock cells, [dict size [dict get $now clock_nets]] clock nets, [dict size [dict get $now macros]] macros, [dict get $now flops] flops and [expr {[dict size [dict get $now pins]] - [llength $moved]}] other pins as in the base"
}

# Each moved pin stands at its table's offset from the north-east corner.
proc check_pins {pins} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set faults {}
    foreach pin $pins {
        lassign $pin name offset layer
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set at [microns [expr {[$die yMax] - ([$box yMin] + [$box yMax]) / 2}]]
        set shape [lindex [pin_shapes [$block findBTerm $name]] 0]
        if {[$box xMax] != [$die xMax] || abs($at - $offset) > 0.0005 || [lindex $shape 0] ne $layer} {
            lappend faults "$name: $shape, [format %.3f $at] um from the corner"
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] pins are not where the table puts them:\n[join [lrange $faults 0 9] \n]"
    }
    puts "pins: [llength $pins] on the east edge at their table's offsets"
}

# Cells added, resized and moved, against 6% of the base's standard cells
proc report_changes {start} {
    set limit 0.06
    set was [dict get $start cells]
    set is {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_standard_cell $inst]} {
            dict set is [$inst getName] [place_of $inst]
        }
    }
    set added 0
    set resized 0
    set moved 0
    dict for {name place} $is {
        if {![dict exists $was $name]} {
            incr added
            continue
        }
        set before [dict get $was $name]
        if {[lindex $before 0] ne [lindex $place 0]} {
            incr resized
        }
        if {[lrange $before 1 end] ne [lrange $place 1 end]} {
            incr moved
        }
    }
    set removed 0
    foreach name [dict keys $was] {
        if {![dict exists $is $name]} {
            incr removed
        }
    }
    set changed [expr {$added + $resized + $moved}]
    set share [expr {100.0 * $changed / [dict size $was]}]
    puts [format "changes: %d added, %d resized, %d moved, together %d or %.2f%% of the base's %d standard cells (limit %.0f%%); %d removed" \
        $added $resized $moved $changed $share [dict size $was] [expr {100 * $limit}] $removed]
    if {$changed > $limit * [dict size $was]} {
        error "the ECO changes more than [format %g [expr {100 * $limit}]]% of the standard cells"
    }
}

# Worst setup and hold paths of the moved ports
proc report_moved_ports {} {
    set inputs [get_ports {dmar_req_ready dmar_cpl_valid dmar_cpl_data[*] dmar_cpl_tag[*] dmar_cpl_error}]
    set outputs [get_ports {dmar_req_valid dmar_req_addr[*] dmar_req_len[*] dmar_req_tag[*] dmar_cpl_ready}]
    foreach delay {max min} {
        report_checks -from $inputs -path_delay $delay -group_path_count 3 -format end -digits 1
        report_checks -to $outputs -path_delay $delay -group_path_count 3 -format end -digits 1
    }
}

# The base as the ECO's first stage found it, with its clock tree frozen
proc read_base {} {
    global build_dir
    set file [open $build_dir/5_1_base.dict]
    set base [read $file]
    close $file
    freeze_clock_tree $base
    return $base
}
