# Settings and shared steps of the vrx flow, in the order of its stages

# Paths
set project_root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [file normalize [expr {[info exists ::env(VRX_BUILD)] ? $::env(VRX_BUILD) : "$project_root/build/flow/base"}]]
set func_sdc $project_root/constraints/func.sdc
set shift_sdc $project_root/constraints/shift.sdc

# Libraries: LVT first, SLVT where timing needs it, and the SRAMs
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set srams {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set lib_dir $platform_dir/lib/NLDM
set corner_libs {}
foreach {corner stem} {slow SS fast FF} {
    set libs {}
    foreach vt {LVT SLVT} {
        lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${stem}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${stem}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${stem}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${stem}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${stem}_nldm_220123.lib
    }
    foreach sram $srams {
        lappend libs $lib_dir/$sram.lib
    }
    dict set corner_libs $corner $libs
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Outline
# Fixed at RTL freeze: 48% of run 014's 22,907 um2 of cells, taps and macros
# at 1.4:1 gives 258.48 x 184.63 um. Both sides are snapped down to the edge
# grid below, 258.336 x 183.60 um (1.407:1), so the die stays under 50,000 um2.
set core_width 258.336
set core_height 183.60
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set site asap7sc7p5t
set row_height 0.27
# Rows every 0.27 um and M4 tracks every 0.048 um meet every 2.16 um, so a
# core edge on that grid puts the pins of a macro flush with it on tracks.
set core_grid_y 2.16
set core_grid_x 0.432
set core_margin_y 2.16
set core_margin_x 3.024

# Macros
set macro_orientations {R0 MY}
set macro_edge_distance 14.0
set macro_halo 2.16
set east_band 24.0
set context_gap 20.0
set window_pattern {*window* *desc_fetch*}
set channel_track_pitch 0.048

# Pins
set pin_layer_west_east M4
set pin_layer_north_south M5
set pin_depth 0.24
set pin_corner_keepout 2.0

# Power grid
set supply_pin_layer M9
set m5_strap_pitch 10.8
# The offset puts a strap near the middle of each staging channel, so that
# no channel row ends more than about 6 um from one. At 1.0 the rows beside
# the middle staging SRAMs ran 9 um of 18 nm rails to the nearest strap.
set m5_strap_offset 4.6
# A staging SRAM draws about 12 mA on the workload. At 2.7 um the middle
# pairs kept two straps each, since the neighbour's halo takes the third,
# and their six stacks to M8 lost 14 mV. At 1.8 um they keep three.
set macro_m5_strap_pitch 1.8
set mesh_width 1.6
set mesh_pitch 10.8

# Routing
set signal_layers M2-M7
# Clock nets that drive no register (the trunk, taps and gates) route on M6
# and M7, as the clock tree stage estimates them. Leaf nets take the signal
# layers.
set clock_layers M6-M7
set top_signal_layer M7
# The SRAMs block M1 to M4, so over them M6 is the only horizontal layer, and
# under the M8 straps their grid's via stacks take a third of it. The buses
# that cross the outer SRAM of each pair overflow M6 and M4 at the stock
# reduction of 0.25, while the vertical layers stay below a fifth used.
# M2 keeps half its tracks for the V1 landings of the cell pins, where the
# router's first pass put most of its markers at 0.25.
set route_layer_adjustments {M2 0.5 M3 0.25 M4 0.15 M5 0.25 M6 0.05 M7 0.25}
set congestion_iterations 50
set setup_margin 0
set hold_margin 0
# The repair round aims past the limits, because its reroute and sign-off's
# own extraction move slack and slew by a few percent (run 019: setup +0.1 ps
# in the round, 42 slew misses at sign-off). Sign-off read run 021's ingress
# port registers' hold 5 ps worse at SS than the flow did.
set round_setup_margin 10
set round_hold_margin 8
# The timing ECO after the round leaves hold margin for flat timing at the
# tile, where hold inside a block reads a few ps worse than alone, and for
# sign-off, which read run 021's ingress port registers 5 ps worse at SS
# than the flow did.
set eco_hold_margin 8
set slew_margin 10
set antenna_iterations 5
set route_end_iteration 64
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Parasitics from the routed wires, read for each corner, which a single
# read would give to one corner only
proc extract_routed {stem} {
    global platform_dir corner_libs
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $stem.spef
    foreach corner [dict keys $corner_libs] {
        read_spef -corner $corner $stem.spef
    }
}

# ASAP7's technology LEF has no antenna rules, and check_antennas then
# spends many minutes on the widest nets to find nothing.
proc antenna_rules {} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} {
            return 1
        }
    }
    puts "the technology LEF has no antenna rules, so antennas are neither checked nor repaired"
    return 0
}

# Placement
set density_addon 0.20
set timing_report_paths 5

# Clock tree
# The trunk runs on M6 (east-west) and M7 (north-south) at 0.16 um, five
# times the layers' width and the narrowest wide wire in their width tables.
# Twice the width broke M6.W.3 at the trunk's jogs (run 018), since the deck
# bars an even multiple of the minimum width across the layer's direction, as
# M7.W.3 does on M7. The extraction rules hold one width a layer, so the
# routed trunk extracts at the layer's own resistance, whatever its width
# (run 018: 1,954 ohm on 120 um of spine). The tree is estimated at that
# value too, since estimates at half of it placed the SRAM clocks 50 ps
# early and left hold misses at their inputs after routing. Buffers stand
# 180 um apart.
set clock_trunk_rule_width {M6 0.16 M7 0.16}
set clock_trunk_rule_spacing {M6 0.072 M7 0.072}
set clock_trunk_rc [list -h_resistance 0.0118619 -h_capacitance 0.176146 \
    -v_resistance 0.0125311 -v_capacitance 0.147030]
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_spacing 180.0
set clock_tap_buffer BUFx24_ASAP7_75t_SL
set clock_gate_cell ICGx8DC_ASAP7_75t_SL
set clock_tap_columns 9
set clock_tap_rows 6

# Scan chains, stitched after global placement
set scan_chains 16
set scan_chain_clocks {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13} ctl_clk {14 15}}
set scan_band_height 4.32
set scan_port_buffer BUFx2_ASAP7_75t_L

# Read the cells, SRAMs and both corners.
proc read_libraries {{with_lefs 1}} {
    global tech_lef cell_lefs srams platform_dir corner_libs
    if {$with_lefs} {
        read_lef $tech_lef
        foreach lef $cell_lefs {
            read_lef $lef
        }
        foreach sram $srams {
            read_lef $platform_dir/lef/$sram.lef
        }
    }
    # The kit's Liberty has timing groups on output pins, which OpenSTA notes
    # by the hundred.
    suppress_message STA 1212
    # The SRAMs' one typical view is read for both corners, which OpenSTA
    # notes as a library read twice.
    suppress_message STA 1140
    define_corners {*}[dict keys $corner_libs]
    dict for {corner libs} $corner_libs {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

proc load_stage {odb} {
    global build_dir
    read_db $build_dir/$odb
    read_libraries 0
}

proc save_stage {odb} {
    global build_dir
    write_db $build_dir/$odb
    puts "saved $build_dir/$odb"
}

# The SDC must name only what exists, so a warning about a missing object stops the stage.
proc read_constraints {sdc} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 [list source $sdc]} message]
    set said [sta::redirect_string_end]
    puts -nonewline $said
    if {$failed} {
        error "reading $sdc: $message"
    }
    set missing [regexp -all -inline -line {^.*(?:STA-0366|STA-0350|STA-0351|STA-0352|STA-0353|STA-0354|not found).*$} $said]
    if {[llength $missing]} {
        error "$sdc names objects that do not exist:\n[join $missing \n]"
    }
}

proc set_parasitics {} {
    global platform_dir signal_layers clock_layers clock_trunk_rc
    source $platform_dir/setRC.tcl
    # The platform estimates clock wires at 51 ohm/um, but the trunk runs on
    # M6 and M7 at double width.
    set_wire_rc -clock {*}$clock_trunk_rc
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Every instance's supply pins on VDD and VSS
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] supply pins are on no net, such as [lrange $loose 0 4]"
    }
}

# Unconstrained ports and endpoints, unclocked registers and loops stop the
# stage. A scan input stays out only while it is open, before the chains are
# stitched.
proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
    set said [sta::redirect_string_end]
    set findings {}
    foreach line [split $said \n] {
        if {[regexp {^Warning: (.*)$} $line -> heading]} continue
        set item [string trim $line]
        if {$item eq ""} continue
        if {[string match */SI $item] && [[sta::sta_to_db_pin [get_pins $item]] getNet] eq "NULL"} continue
        lappend findings "$heading: $item"
    }
    if {[llength $findings]} {
        error "check_setup found [llength $findings] unconstrained objects:\n[join [lrange $findings 0 19] \n]"
    }
    puts "check_setup: every port and endpoint is constrained"
}

# Macros lie inside the core, on the manufacturing grid, in R0 or MY, flush
# with each core edge or at least the edge distance from it, and apart.
proc check_macros {} {
    global macro_orientations macro_edge_distance
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {![$inst isPlaced]} {
            lappend faults "$name is not placed"
            continue
        }
        if {[$inst getOrient] ni $macro_orientations} {
            lappend faults "$name is in [$inst getOrient], not one of $macro_orientations"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        set edges [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
        foreach {edge gap} $edges {
            if {$gap < 0} {
                lappend faults "$name reaches over the core's $edge edge"
            } elseif {$gap > 0 && [microns $gap] < $macro_edge_distance - 0.001} {
                lappend faults [format "%s stands %.3f um from the core's %s edge, neither flush nor %g um away" $name [microns $gap] $edge $macro_edge_distance]
            }
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults]} {
        error "illegal macros:\n[join $faults \n]"
    }
    puts "[expr {[llength $boxes] / 2}] macros are legal"
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value grid} {
    return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

# Slow-corner setup and fast-corner hold, written to a report file
proc report_timing_to {file} {
    global timing_report_paths
    sta::redirect_file_begin $file
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_checks -path_delay max -scenes slow -group_path_count $timing_report_paths -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 1 -digits 1
    sta::redirect_file_end
    puts [format "worst setup slack %.1f ps, total %.1f ps; worst hold slack %.1f ps" \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}
