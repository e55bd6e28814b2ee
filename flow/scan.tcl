# Scan flops: every flop becomes its scan twin, with SE on scan_en
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_2_power.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scan_replace fails on ASAP7, so the swap is done in the database. Each new
# flop keeps its instance name, so the registers still match the RTL's. The
# scan inputs stay open until the chains are stitched by location.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net scan_en"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge size flavor]} {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name] && ![string match SDF* $name]} {
            lappend kept "[$inst getName] ($name)"
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $kept]} {
    error "flops with no scan twin: [lrange $kept 0 9]"
}
puts "swapped $swapped flops for their scan twins"

connect_supplies
save_stage 2_3_scan.odb
