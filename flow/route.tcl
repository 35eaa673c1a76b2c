# Detailed route and fill

source flow/settings.tcl
set out [stage_dir route]
set started [clock seconds]

read_db $build_dir/groute/$design.odb
read_corner_views {ss ff}
set ::clock_tree_built 1
read_modes {ss ff}
free_scan_enable
source $platform_dir/setRC.tcl

# Route in detail only a layout that nearly meets timing on its global routes
foreach line [split [read_text $build_dir/groute/timing_summary.rpt] \n] {
    if {[regexp {^(\S+)_setup_wns\s+(\S+)} $line -> mode wns] && $wns < $route_setup_floor} {
        error "route: $mode setup WNS $wns ns at global route is under $route_setup_floor ns, so the layout is not routed"
    }
}

# Route in detail on the signal layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $out/drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations routing violations left"

# Fill the rows and join the fillers to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $out/antenna.rpt]

# Save the stage before extraction, which drops the router's patches
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
puts "route: written to $out"

# Time the routed layout on extracted wires
foreach corner {ss ff} {
    extract_parasitics -ext_model_file [lindex [dict get $corners $corner] 1]
    write_spef $out/$corner.spef
    read_corner_spef $corner $out/$corner.spef
}
report_stage route $out $started

if {$violations > 0 || $antennas > 0} {
    error "route: $violations routing and $antennas antenna violations"
}
