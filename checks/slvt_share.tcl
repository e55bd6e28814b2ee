# SLVT cells as a share of the standard cells of a database, at most 25%

set limit 0.25

proc fail {text} {
    puts "slvt_share: FAIL $text"
    exit 1
}

if {![info exists ::env(ODB)]} {
    fail "no database given (ODB)"
}

if {[catch {
    read_db $::env(ODB)
    set block [ord::get_db_block]

    # Fill, decap and tap cells carry no logic and are not counted, nor are
    # macros.
    set cells 0
    set slvt 0
    set physical 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
            incr physical
        } elseif {[string match CORE* $type]} {
            incr cells
            incr slvt [string match *_SL [$master getName]]
        }
    }
} message]} {
    fail "cannot count the cells of $::env(ODB): $message"
}

if {$cells == 0} {
    fail "$::env(ODB) has no standard cells"
}

set share [expr {double($slvt) / $cells}]
set figures [format "%.1f%% SLVT, %d of %d standard cells (limit %.0f%%; %d fill, decap and tap cells not counted)" \
    [expr {100 * $share}] $slvt $cells [expr {100 * $limit}] $physical]
if {$share > $limit} {
    fail $figures
}
puts "slvt_share: PASS $figures"
