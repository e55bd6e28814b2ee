# Fill, final checks, and the database, DEF and netlist for sign-off and hand-off
source [file join [file dirname [info script]] settings.tcl]

load_stage 5_4_timing.odb

# Fill every gap in the rows. The filler takes fill of the gap's neighbours'
# threshold flavour, so SLVT cells need SLVT fill (DPL-0050).
filler_placement [concat $fill_cells FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
check_placement -verbose

# Checks
connect_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/6_final_power_grid_$net.rpt
}
if {![design_is_routed]} {
    error "nets are left unrouted"
}
if {[antenna_rules]} {
    set antennas [check_antennas -report_file $build_dir/6_final_antennas.rpt]
    if {$antennas} {
        error "$antennas nets break the antenna rules"
    }
}
report_design_area

# A Verilog module holds instances and nets in one name space, and the clock
# tree stage gave some buffers the names of the nets they drive.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "renamed $renamed nets that share a name with an instance"

save_stage 6_final.odb
write_def $build_dir/6_final.def

# Fill and taps carry no logic, so the netlist leaves them out.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        dict set physical [$master getName] 1
    }
}
write_verilog -remove_cells [dict keys $physical] $build_dir/6_final.v
puts "wrote $build_dir/6_final.v without [join [dict keys $physical] {, }]"
