# Placement

source flow/settings.tcl
set out [stage_dir place]

read_db $build_dir/pdn/$design.odb
read_timing_views
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place for timing at the real period
# scan_en is left alone here, because it gets its own tree once the chains are stitched.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets scan_en]
report_design_area

# Stitch the scan chains by location and buffer scan_en
source flow/scan_stitch.tcl

# Give every tie load its own tie cell
foreach tie $tie_cells {
    repair_tie_fanout $tie
}

# Mend slew and load, chiefly on the new scan wires
repair_design

# Keep tie cells off their neighbours to avoid an npc.2 spacing fault
set_placement_padding -masters [lindex [split [lindex $tie_cells 0] /] 0] -left 1 -right 1
detailed_placement
check_placement -verbose
report_design_area

# Time the placement at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/timing_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set summary [open $out/timing_summary.rpt w]
puts $summary "setup wns [format %.3f $wns] ns"
puts $summary "setup tns [format %.3f $tns] ns"
close $summary
puts "place: setup WNS [format %.3f $wns] ns, TNS [format %.3f $tns] ns at the slow corner"

# Save the stage
write_db $out/$design.odb
write_def $out/$design.def
puts "place: written to $out"
