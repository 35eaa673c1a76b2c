# Layout settings

# Read an environment override or take the default
proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Design and inputs
set design mitosis_cre
set netlist [setting_from_env LAYOUT_NETLIST build/synth/mitosis_cre.v]
set func_sdc [setting_from_env LAYOUT_SDC constraints/mitosis_cre_func.sdc]
set shift_sdc [setting_from_env LAYOUT_SHIFT_SDC constraints/mitosis_cre_shift.sdc]
set modes [dict create func $func_sdc shift $shift_sdc]
set build_dir [setting_from_env LAYOUT_BUILD build]

# Kit views
set flow_home [setting_from_env FLOW_HOME /opt/orfs/flow]
set pdk_root [setting_from_env PDK_ROOT /opt/pdk]
set platform_dir $flow_home/platforms/sky130hd
set sram_dir $pdk_root/sky130A/libs.ref/sky130_sram_macros
set cell_lib_dir $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_gds $platform_dir/gds/sky130_fd_sc_hd.gds
set layer_map $platform_dir/sky130hd.lyt
set sram_cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# The SRAM views are run-time copies with antenna gate area on every input,
# since the kit's LEF has none and the router would leave those nets unprotected.
set sram_lef_dir [setting_from_env LAYOUT_LEF $build_dir/lef]
set sram_lefs {}
set sram_libs {}
set sram_gds {}
foreach cell $sram_cells {
    lappend sram_lefs $sram_lef_dir/$cell.lef
    lappend sram_libs $sram_dir/lib/${cell}_TT_1p8V_25C.lib
    lappend sram_gds $sram_dir/gds/$cell.gds
}

# Corners: name, cell library, extraction rules
set corners [dict create \
    ss [list $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre] \
    tt [list $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre] \
    ff [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $pdk_root/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]]
set slow_lib [lindex [dict get $corners ss] 0]
set site unithd
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# Outline
# The core is 6326 sites by 713 rows (3:2). The south row needs 2,909 um for
# its macros, channels and the 180 um pin gap, and at that width the placed
# database reads 46 % utilization (cells, taps and macros over the core).
# The margins of 34 sites and 4 rows make the die 2,941.24 by 1,961.12 um,
# also 3:2. The core corner must lie on the site grid counted from the die origin.
set core_width 2909.96
set core_height 1939.36
set core_margin_x 15.64
set core_margin_y 10.88
set target_utilization 46
set utilization_tolerance 1
set aspect_ratio 1.5
set aspect_tolerance 0.01

# Macro rows, west to east
set north_row {u_cap_mem1 u_ref_mem1 u_avg_mem1 u_result_mem}
set south_row_west {u_cap_mem0 u_ref_mem0}
set south_row_east {u_avg_mem0 u_twiddle_mem}
set edge_channel 40
set macro_spacing 60
set min_pin_gap 180
set macro_halo 2

# Put each macro's upper edge 0.8 um above a line of the 6.9 um global routing
# grid. SRAM edges 2.5 um or more above such a line overflowed in global routing.
set gcell_pitch 6.9
set macro_top_offset 0.8

# Pins and taps
# A pin list, when given, fixes every signal pin (see scripts/pin_list.py)
set pin_list ""
set pin_hor_layer met3
set pin_ver_layer met2
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set address_driver sky130_fd_sc_hd__clkinv_16
# Cells that feed each address driver, from the address logic to the driver. A
# clkinv_16 gives the driver's input an edge of about 0.06 ns, where a buf_8
# gave 0.12 ns. The chain must not invert, because the driver does.
set address_feed {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.14
set strap4_offset 13.57
set strap5_width 1.6
set strap5_pitch 27.2
set strap5_offset 13.6

# Placement
set signal_layers met1-met4
set clock_layers met3-met4
set place_density 0.55
set tie_cells {sky130_fd_sc_hd__conb_1/HI sky130_fd_sc_hd__conb_1/LO}
set port_buffer sky130_fd_sc_hd__buf_4

# Scan
set scan_chains 8
set lockup_cell sky130_fd_sc_hd__dlxtn_1
set scan_out_buffer sky130_fd_sc_hd__buf_4
set scan_hop_limit 150
set scan_enable_port scan_en
set scan_en_buffer sky130_fd_sc_hd__buf_8
set scan_en_fanout 24
set first_stage_pattern *stage1_reg*

# Clock tree
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set macro_gate_buffers {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
set gated_macro_tree_options {}

# Capture registers of the west port, and the buffers that clock them after the tree's mean (none at 80 MHz)
set capture_registers {u_ingress.in_data* u_ingress.in_valid*}
set capture_clock_buffers {}

# Capture inputs whose hold delay comes from the capture-port step alone, not from repair (none at 80 MHz)
set capture_hold_ports {}
set capture_hold_buffer sky130_fd_sc_hd__buf_1
set capture_hold_margin 0.02
set capture_mux_cells {
    input sky130_fd_sc_hd__inv_2
    select sky130_fd_sc_hd__inv_1
    other sky130_fd_sc_hd__nand2_1
    output sky130_fd_sc_hd__o21ai_1
}

# Outputs that get one buffer ahead of their port buffer at the ECO stage where their ff hold slack reads under the
# margin (none below revision B of the grade)
set output_hold_ports {}
set output_hold_buffer sky130_fd_sc_hd__buf_1
set output_hold_margin 0.08

# Registers clocked through a buffer of their own from the input of their leaf, ahead of the mean (none at 80 MHz)
set early_clock_registers {}
set early_clock_buffer sky130_fd_sc_hd__clkbuf_8

# Outputs and their registers, placed at the pin on a strong driver (none at 80 MHz)
set pin_registers {}
set pin_register_buffer sky130_fd_sc_hd__buf_8
# The register's smallest drive is its fastest into the port buffer alone: at ss an sdfrtp_1 with a buf_8 gave
# 0.158 ns of slack on cap_ready, an sdfrtp_2 0.128 ns and an sdfrtp_4 -0.032 ns (run g13)
set pin_register_drive 1
set pin_register_fanout_buffer sky130_fd_sc_hd__buf_4
set sram_clock_window 0.3
set max_skew 0.25
set setup_margin 0.05
set hold_margin 0.15

# Global route
# Lower layers lose more capacity because they carry the cells' pins and the rails.
set layer_adjustments {met1 0.45 met2 0.35 met3 0.15 met4 0.15}
set routing_layer_names {met1 met2 met3 met4}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set tie_padding_masters sky130_fd_sc_hd__conb_1

# Detailed route and fill
# A miss of up to 2 % of the core period at global route is left to the ECO.
set route_setup_floor -0.25
set route_iterations 64
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# ECO
set eco_spef [dict create ss [setting_from_env LAYOUT_SPEF_SS ""] ff [setting_from_env LAYOUT_SPEF_FF ""]]
set address_slew_limit 0.04

# Pad hold less than at the tree, because the wires are extracted by now. The
# full margin took 1,005 hold buffers for 57 ends on a routed layout.
set eco_hold_margin 0.05

# Read the physical views
proc read_physical_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs {
        read_lef $lef
    }
}

# Read the slow corner, macros last
proc read_timing_views {} {
    read_liberty $::slow_lib
    foreach lib $::sram_libs {
        read_liberty $lib
    }
}

# Read several corners, each with the SRAMs' typical view
proc read_corner_views {names} {
    define_corners {*}$names
    foreach name $names {
        read_liberty -corner $name [lindex [dict get $::corners $name] 0]
        foreach lib $::sram_libs {
            read_liberty -corner $name $lib
        }
    }
}

# Give the scenes of a corner in every mode
# The first mode keeps the corner's name, the others put their own in front (shift_ss).
proc corner_scenes {corner} {
    set scenes {}
    foreach mode [dict keys $::modes] {
        lappend scenes [expr {$mode eq [lindex [dict keys $::modes] 0] ? $corner : "${mode}_$corner"}]
    }
    return $scenes
}

# Read every mode's constraints, making its scenes on the first call, and return the messages
proc read_modes {corner_names} {
    set text ""
    set known [lmap scene [get_scenes] {get_name $scene}]
    dict for {mode sdc} $::modes {
        set_mode $mode
        foreach corner $corner_names {
            set scene [lindex [corner_scenes $corner] [lsearch [dict keys $::modes] $mode]]
            if {$scene ni $known} {
                define_scene $scene -mode $mode -liberty [concat [list [lindex [dict get $::corners $corner] 0]] $::sram_libs]
            }
        }
        tee -variable messages [list read_sdc $sdc]
        append text $messages
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex [dict keys $::modes] 0]
    return $text
}

# Free scan_en from the main mode's case analysis
# Repairs leave a constant net alone, so its buffer tree would keep slews of
# several nanoseconds. Sign-off holds it constant in every mode, as the SDCs do.
proc free_scan_enable {} {
    set_mode [lindex [dict keys $::modes] 0]
    unset_case_analysis [get_ports $::scan_enable_port]
}

# Read a corner's extracted wires into its scene in every mode
proc read_corner_spef {corner spef} {
    foreach scene [corner_scenes $corner] {
        read_spef -corner $scene $spef
    }
}

# Make a stage's output folder
proc stage_dir {stage} {
    set dir $::build_dir/$stage
    file mkdir $dir
    return $dir
}

# Read a whole text file
proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Time a stage in every mode at both corners and write its summary
proc report_stage {stage out started} {
    set paths [list -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3]
    set figures {}
    foreach mode [dict keys $::modes] {
        set index [lsearch [dict keys $::modes] $mode]
        set slow [lindex [corner_scenes ss] $index]
        set fast [lindex [corner_scenes ff] $index]
        report_checks -path_delay max -corner $slow {*}$paths > $out/timing_setup_$mode.rpt
        report_checks -path_delay min -corner $fast {*}$paths > $out/timing_hold_$mode.rpt
        lappend figures ${mode}_setup_wns [worst_slack -max -corner $slow] ${mode}_setup_tns [total_negative_slack -max -corner $slow] \
            ${mode}_hold_wns [worst_slack -min -corner $fast] ${mode}_hold_tns [total_negative_slack -min -corner $fast]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
    lappend figures slew_violations [sta::max_slew_violation_count] cap_violations [sta::max_capacitance_violation_count] \
        runtime_s [expr {[clock seconds] - $started}]
    set summary [open $out/timing_summary.rpt w]
    foreach {name value} $figures {
        if {![string is integer $value]} {
            set value [format %.3f $value]
        }
        puts $summary [format "%-18s %s" $name $value]
    }
    close $summary
    report_design_area
    foreach mode [dict keys $::modes] {
        puts [format "%s: %s setup WNS %.3f ns, TNS %.3f ns at ss; hold WNS %.3f ns, TNS %.3f ns at ff" $stage $mode \
            [dict get $figures ${mode}_setup_wns] [dict get $figures ${mode}_setup_tns] \
            [dict get $figures ${mode}_hold_wns] [dict get $figures ${mode}_hold_tns]]
    }
    puts [format "%s: %d slew and %d load violations, %d s" $stage [dict get $figures slew_violations] \
        [dict get $figures cap_violations] [dict get $figures runtime_s]]
}

# Give a clock pin's rising-edge arrival, midway between early and late
proc rise_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Give the mean rising-edge arrival at a clock's registers, macros and clock gates left out
proc mean_register_arrival {clock corner} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [llength [get_pins -of_objects $cell -filter "name == GCLK"]] > 0} {
            continue
        }
        set total [expr {$total + [rise_arrival $pin $clock $corner]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Take the level's own settings last, so that they override the ones above
set level_settings [setting_from_env LAYOUT_LEVEL_SETTINGS ""]
if {$level_settings ne ""} {
    source $level_settings
}
