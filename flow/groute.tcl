# Global route

source flow/settings.tcl
set out [stage_dir groute]
set started [clock seconds]

read_db $build_dir/cts/$design.odb
read_corner_views {ss ff}
set ::clock_tree_built 1
read_modes {ss ff}
free_scan_enable
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route with less room on the lower layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $out/congestion.rpt [list global_route -congestion_report_file $out/congestion_markers.rpt -verbose]

# Repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $tie_padding_masters -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_markers.rpt

# Protect the gates from antennas
repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $out/antenna.rpt

# Write the congestion map, usage over capacity of each gcell and layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set map_layers [lmap name $routing_layer_names {[$block getTech] findLayer $name}]
set map [open $out/congestion_map.txt w]
puts $map "# x_um y_um, then usage/capacity on $routing_layer_names"
for {set column 0} {$column < [llength $grid_x]} {incr column} {
    for {set row 0} {$row < [llength $grid_y]} {incr row} {
        set line [format "%.2f %.2f" [expr {[lindex $grid_x $column] / double($dbu)}] [expr {[lindex $grid_y $row] / double($dbu)}]]
        foreach layer $map_layers {
            append line [format " %d/%d" [expr {round([$grid getUsage $layer $column $row])}] \
                [expr {round([$grid getCapacity $layer $column $row])}]]
        }
        puts $map $line
    }
}
close $map
write_guides $out/$design.guide

estimate_parasitics -global_routing
report_stage groute $out $started

# Save the stage
write_db $out/$design.odb
write_def $out/$design.def
puts "groute: written to $out"
