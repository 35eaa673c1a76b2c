# Synthesis of mitosis_cre

# Usage: gatesyn tools/synth.tcl sky130|ihp OUT_DIR [FUNC_SDC [LEVEL_SCRIPT]]
# FUNC_SDC names the level's functional constraints (the kit's 80 MHz file by default), and LEVEL_SCRIPT a Tcl
# file of the level's synthesis settings, sourced just before mapping.
lassign $argv kit out_dir level_sdc level_script
set top mitosis_cre
set pdk $::env(PDK_ROOT)
file mkdir $out_dir
puts "synth: $kit into $out_dir"

# Pick the kit's views
switch -- $kit {
    sky130 {
        set cell_dir $pdk/sky130A/libs.ref/sky130_fd_sc_hd
        set sram_dir $pdk/sky130A/libs.ref/sky130_sram_macros
        set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
        set liberty [list $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
        foreach sram $srams {
            lappend liberty $sram_dir/lib/${sram}_TT_1p8V_25C.lib
        }
        set tech_lef $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
        set lefs [list $cell_dir/lef/sky130_fd_sc_hd.lef]
        foreach sram $srams {
            lappend lefs $sram_dir/lef/$sram.lef
        }
        set file_list rtl/sky130.f
        set sdc constraints/mitosis_cre_func.sdc
        set barred {*__probe* *__lpflow_* *__edfx*}
        set kept_cells {*__sdlclkp_* *__clkinv_16 *__mux2_1 sky130_sram_*}
        set tie_low {sky130_fd_sc_hd__conb_1 LO}
        set tie_high {sky130_fd_sc_hd__conb_1 HI}
    }
    ihp {
        set cell_dir $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell
        set sram_dir $pdk/ihp-sg13g2/libs.ref/sg13g2_sram
        set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
        set liberty [list $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
        foreach sram $srams {
            lappend liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
        }
        set tech_lef $cell_dir/lef/sg13g2_tech.lef
        set lefs [list $cell_dir/lef/sg13g2_stdcell.lef]
        foreach sram $srams {
            lappend lefs $sram_dir/lef/$sram.lef
        }
        set file_list rtl/ihp.f
        set sdc constraints/mitosis_cre_ihp_func.sdc
        set barred {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
        set kept_cells {sg13g2_slgcp_* sg13g2_mux2_1 RM_IHPSG13_*}
        set tie_low {sg13g2_tielo L_LO}
        set tie_high {sg13g2_tiehi L_HI}
    }
    default {
        error "synth: unknown kit '$kit', expected sky130 or ihp"
    }
}

# Read the cells and macros, macros last
foreach file $liberty {
    read_liberty $file
}
read_lef -tech $tech_lef
read_lef -library $lefs
set_dont_use -quiet $barred
set_tie_cells -low $tie_low -high $tie_high -per_port

# Read the sources in file-list order
set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line] && ![string match //* $line]} {
        lappend sources $line
    }
}
close $list
puts "synth: [llength $sources] sources from $file_list"
read_rtl -top $top {*}$sources

# Keep the wrappers, synchronizers and register path with their ports as written, so that the layout and the
# crossing check find them by instance name (u_cap_mem0/u_sram, */stage1_reg*). Flatten the datapath units,
# because budgeting their wide buses at kept borders cost about 0.7 ns of the core period.
set_keep_hierarchy -in_place {mem_512x32 mem_256x32 sync_2ff reset_sync clock_gate ring_node reg_bridge}

# Keep registers by name and polarity, for equivalence against the RTL and for sign-off's register match
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Use four threads
set_thread_count 4

# Constrain with the functional mode
if {$level_sdc ne ""} {
    set sdc $level_sdc
}
puts "synth: constraints $sdc"
read_sdc -read_dir /opt/signoff $sdc

# Keep the instantiated clock gates, SRAM address drivers, reset bypass muxes and SRAMs as placed. A clock
# gate that is always enabled would otherwise be dropped.
foreach pattern $kept_cells {
    set cells [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern" *]
    puts "synth: keeping [llength $cells] cells of $pattern"
    if {[llength $cells]} {
        set_dont_touch $cells
    }
}

# The level's own settings
set synth_options {}
if {$level_script ne ""} {
    puts "synth: level settings $level_script"
    source $level_script
}

# Map to cells, keeping the inner stages for the equivalence checker
synthesize -stages $out_dir/stages {*}$synth_options

# Write the netlist and its records
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -group_path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt

# Count cells, with buffers and ties apart
set total 0
set buffers 0
set ties 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    incr total
    set name [get_property $cell ref_name]
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match *conb* $name] || [string match *tie* $name]} {
        incr ties
    }
}
set counts [open $out_dir/cells.txt w]
puts $counts "cells $total"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "logic_cells [expr {$total - $buffers - $ties}]"
close $counts
puts "synth: $total cells, [expr {$total - $buffers - $ties}] without buffers and ties"
