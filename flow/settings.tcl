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
set build_dir [setting_from_env LAYOUT_BUILD build]

# Kit views
set flow_home [setting_from_env FLOW_HOME /opt/orfs/flow]
set pdk_root [setting_from_env PDK_ROOT /opt/pdk]
set platform_dir $flow_home/platforms/sky130hd
set sram_dir $pdk_root/sky130A/libs.ref/sky130_sram_macros
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set sram_lefs {}
set sram_libs {}
foreach cell $sram_cells {
    lappend sram_lefs $sram_dir/lef/$cell.lef
    lappend sram_libs $sram_dir/lib/${cell}_TT_1p8V_25C.lib
}
set slow_lib $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set site unithd
set dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# Outline
# The core is 6326 sites by 713 rows (3:2). The south row needs 2,909 um for
# its macros, channels and the 180 um pin gap, and at that width the placed
# database reads 45.7 % utilization (cells, taps and macros over the core).
# The core corner must lie on the site grid counted from the die origin.
set core_width 2909.96
set core_height 1939.36
set core_margin_x 10.12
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
set macro_halo 10

# Put each macro's upper edge 0.8 um above a line of the 6.9 um global routing
# grid. SRAM edges 2.5 um or more above such a line overflowed in global routing.
set gcell_pitch 6.9
set macro_top_offset 0.8

# Pins and taps
set pin_hor_layer met3
set pin_ver_layer met2
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set address_driver sky130_fd_sc_hd__clkinv_16
set address_feed sky130_fd_sc_hd__buf_8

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

# Scan
set scan_chains 8
set lockup_cell sky130_fd_sc_hd__dlxtn_1
set scan_out_buffer sky130_fd_sc_hd__buf_4
set scan_hop_limit 150
set scan_en_buffer sky130_fd_sc_hd__buf_8
set scan_en_fanout 24
set first_stage_pattern *stage1_reg*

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

# Make a stage's output folder
proc stage_dir {stage} {
    set dir $::build_dir/$stage
    file mkdir $dir
    return $dir
}
