# Taps and power grid
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_1_floorplan.odb

# Taps, with rows a halo short of every macro
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

connect_supplies

# Standard cell grid: M1/M2 rails, sparse M5 straps, and the M8/M9 mesh
# that carries the supply pins on M9
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing 0.4 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing 0.4 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# pdngen's default via arrays above M6 break the deck's cut spacing (V6 at
# 34 nm for 45, and the M8/M9 arrays), so the stacks get wider cut pitches.
# A stack under a whole 1.6 um M8 strap leaves M6 pads taller than the 640 nm
# that M6.W.2 allows, so it keeps to four rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: their M4 rails join dense M5 straps over them, which the mesh feeds
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_m5_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 4

pdngen

# M8 and M9 carry no resistance in the platform, which stops the grid check.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/power_grid_$net.rpt
}

save_stage 2_2_power.odb
