# Hand-off views of a final database, at one corner and in one mode a session
source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VRX_VIEW_CORNER)
set mode $::env(VRX_VIEW_MODE)
set spef $::env(VRX_VIEW_SPEF)
set view_dir $::env(VRX_VIEW_DIR)
file mkdir $view_dir

# One corner a session: with several loaded, write_timing_model gives the
# fast view the slow corner's clock-to-output, which hides hold at the tile.
read_db $build_dir/6_final.odb
suppress_message STA 1212
define_corners $corner
foreach vt {LVT SLVT} {
    foreach lib [list asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                     asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                     asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $lib_dir/$lib
    }
}
foreach sram $srams {
    read_liberty $lib_dir/$sram.lib
}
read_spef $spef

set clock_tree_built 1

# Shift mode gives only its constraints.
if {$mode eq "shift"} {
    read_constraints $project_root/constraints/shift.sdc
    write_sdc -no_timestamp $view_dir/vrx_shift.sdc
    puts "wrote $view_dir/vrx_shift.sdc"
    exit
}

# The model must not count the SDC's port driver into every arc, so it is
# written from copies of the function-mode SDCs (the ECO's budgets after the
# base file) without set_driving_cell. The copies stay beside the stages, out
# of the hand-off folder.
set view_sdcs {}
foreach sdc $::env(VRX_VIEW_SDCS) {
    lappend view_sdcs [file join $project_root $sdc]
}
set index 0
foreach sdc $view_sdcs {
    set sdc_copy $build_dir/views_func_without_driver_${corner}_$index.sdc
    set source_file [open $sdc]
    set copy_file [open $sdc_copy w]
    foreach line [split [read $source_file] \n] {
        if {![string match set_driving_cell* [string trim $line]]} {
            puts $copy_file $line
        }
    }
    close $source_file
    close $copy_file
    read_constraints $sdc_copy
    incr index
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vrx_$corner $view_dir/vrx_$corner.lib
puts "wrote $view_dir/vrx_$corner.lib"

# Function-mode constraints as resolved on this layout, and the abstract,
# written once, with the slow corner
if {$corner eq "SS"} {
    foreach sdc $view_sdcs {
        read_constraints $sdc
    }
    write_sdc -no_timestamp $view_dir/vrx_func.sdc
    write_abstract_lef -bloat_occupied_layers $view_dir/vrx.lef
    puts "wrote $view_dir/vrx_func.sdc and vrx.lef"
}
