# CLEAR change, written as the final layout

source flow/settings.tcl
set start_dir [setting_from_env ECO_START $build_dir/g100/final]
set out [setting_from_env ECO_OUT $build_dir/meco/final]
set started [clock seconds]

read_physical_views
read_def $out/spliced.def
read_corner_views {ss ff}
set ::clock_tree_built 1
read_modes {ss ff}
free_scan_enable
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# Check the wiring of the changed nets
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas > 0} {
    error "clear_counters: $antennas antenna violations, listed in $out/antenna.rpt"
}
set floating 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        puts "clear_counters: net [$net getName] has pins but no wiring"
        incr floating
    }
}
if {$floating > 0} {
    error "clear_counters: $floating nets have no wiring"
}

# Save the layout
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
puts "clear_counters: written to $out"

# Time every mode at both corners on freshly extracted wires
foreach corner {ss ff} {
    extract_parasitics -ext_model_file [lindex [dict get $corners $corner] 1]
    write_spef $out/$corner.spef
    read_corner_spef $corner $out/$corner.spef
}
set summary [open $out/clear_counters_summary.rpt w]
foreach mode [dict keys $modes] {
    set index [lsearch [dict keys $modes] $mode]
    set setup [worst_slack -max -corner [lindex [corner_scenes ss] $index]]
    set hold [worst_slack -min -corner [lindex [corner_scenes ff] $index]]
    puts $summary [format "%-18s %.3f" ${mode}_setup_wns $setup]
    puts $summary [format "%-18s %.3f" ${mode}_hold_wns $hold]
    puts [format "clear_counters: %s setup WNS %.3f ns at ss, hold WNS %.3f ns at ff" $mode $setup $hold]
}
puts $summary [format "%-18s %d" slew_violations [sta::max_slew_violation_count]]
puts $summary [format "%-18s %d" cap_violations [sta::max_capacitance_violation_count]]
close $summary

# Report the changed nets' paths
set changed_pins {}
foreach name [split [string trim [read_text $out/changed_nets.txt]] \n] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend changed_pins [$iterm getName]
        }
    }
}
report_checks -path_delay max -through [get_pins $changed_pins] -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/changed_setup.rpt
report_checks -path_delay min -through [get_pins $changed_pins] -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/changed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# List the slew at every SRAM address pin at ss, whose drivers and nets the change leaves alone
set report [open $out/sram_address_slew.rpt w]
puts $report [format "%-32s %8s" pin slew_ns]
foreach pin [lsort [lmap pin [get_pins */u_sram/addr*] {get_full_name $pin}]] {
    with_output_to_variable text [list report_slews -scenes ss -digits 4 [get_pins $pin]]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "clear_counters: no slew at $pin"
    }
    puts $report [format "%-32s %8.4f" $pin [expr {max($rise, $fall)}]]
}
close $report
puts "clear_counters: [llength $changed_pins] changed input pins timed, final in [expr {[clock seconds] - $started}] s"
