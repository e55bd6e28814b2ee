# Global placement, timing driven, with the real constraints
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_3_scan.odb
read_constraints $func_sdc
set_parasitics
set_dont_use $dont_use
check_macros
check_constrained

# Synthesis buffers go, every switching port gets its own buffer, and each
# tied pin its own tie cell, which the placer then moves beside it.
remove_buffers
buffer_ports
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# One tie cell for each staging SRAM's write mask. A cell for each of its 64
# pins crowds the pin edge where the write data's hold buffers must go.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set mask_net ""
    foreach iterm [$inst getITerms] {
        if {![string match wmask_in* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        set tie [[$net getFirstOutput] getInst]
        if {![string match TIEHI* [[$tie getMaster] getName]] || [$net getITermCount] != 2} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not tied high by a cell of its own"
        }
        if {$mask_net eq ""} {
            set mask_net $net
            continue
        }
        $iterm disconnect
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        $iterm connect $mask_net
    }
    puts "[$inst getName]: write mask on one tie cell"
}

set lower_bound [gpl::get_global_placement_uniform_density]
set density [expr {$lower_bound + (1.0 - $lower_bound) * $density_addon + 0.01}]
puts [format "placement density %.3f over a lower bound of %.3f" $density $lower_bound]
global_placement -timing_driven -routability_driven -density $density

# Scan chains, stitched by the flops' places
source [file join [file dirname [info script]] scan_chains.tcl]

estimate_parasitics -placement
save_stage 3_1_global_place.odb
report_timing_to $build_dir/3_1_global_place_timing.rpt
