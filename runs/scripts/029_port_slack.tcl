# Run 029: port-path slack at SS on a final database with the sign-off's
# extraction. VRX_BUILD names the build folder, VRX_SPEF the SS SPEF.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $build_dir/6_final.odb
define_corners SS
foreach lib [glob $lib_dir/*SS*.lib*] {
    if {![string match *RVT* $lib]} {
        read_liberty $lib
    }
}
foreach sram $srams {
    read_liberty $lib_dir/$sram.lib
}
set ::clock_tree_built 1
read_spef $::env(VRX_SPEF)
read_sdc $func_sdc
# The port loads that the SDC sets are timed from the next read.
read_spef $::env(VRX_SPEF)

puts "from inputs:"
report_checks -from [all_inputs] -group_path_count 3 -format end -digits 1
puts "to outputs:"
report_checks -to [all_outputs] -group_path_count 3 -format end -digits 1
puts "from inputs, hold:"
report_checks -path_delay min -from [all_inputs] -group_path_count 3 -format end -digits 1
