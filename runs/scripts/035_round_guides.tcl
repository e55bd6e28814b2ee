# Run 035: the round's global route of its nets, with the route's track
# reductions or none (VRX_ADJUST=0), judged on the round's database. The nets
# (VRX_NETS, from 035_round_nets.py) lose their wires, the others keep them.
# Writes the guide lengths to VRX_GUIDES; the database is not saved.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow routing.tcl]
load_stage 5_3_eco.odb
set file [open $::env(VRX_NETS)]
set names [read $file]
close $file
set block [ord::get_db_block]
set nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set nets $name $net
    }
}
puts "[dict size $nets] of [llength $names] nets found"
remove_wires $nets
if {$::env(VRX_ADJUST) eq "0"} {
    set none {}
    foreach {layer adjustment} $route_layer_adjustments {
        lappend none $layer 0
    }
    set route_layer_adjustments $none
}
route_unwired $::env(VRX_GUIDES).congestion.rpt
report_wire_length -net [dict keys $nets] -global_route -file $::env(VRX_GUIDES)
