# Hand-off views of the final layout

source flow/settings.tcl
set corner [setting_from_env HANDOFF_CORNER ss]
set out [stage_dir handoff]
puts "handoff: $corner corner into $out"

# Read the final layout with one corner's Liberty
read_physical_views
read_liberty [lindex [dict get $corners $corner] 0]
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $build_dir/final/$design.odb

# Write the corner-free views once, from the slow session
if {$corner eq "ss"} {
    write_abstract_lef $out/$design.lef
    write_verilog $out/$design.v
    file copy -force $build_dir/final/$design.gds $out/$design.gds
    puts "handoff: LEF, netlist and GDS written"
}

# Extract this corner's wires
extract_parasitics -ext_model_file [lindex [dict get $corners $corner] 1]
write_spef $out/${design}_$corner.spef
read_spef $out/${design}_$corner.spef

# Constrain without driving cells, so the model does not count the port drivers into its arcs
set sdc_text [read_text $build_dir/synth/$design.sdc]
set model_sdc $out/${design}_model.sdc
set channel [open $model_sdc w]
foreach line [split $sdc_text \n] {
    if {![string match "*set_driving_cell*" $line]} {
        puts $channel $line
    }
}
close $channel
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Write the block timing model, one corner per session
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
puts "handoff: timing model and parasitics of $corner written"

# Keep the block's own constraints beside the views
if {$corner eq "ss"} {
    file copy -force $build_dir/synth/$design.sdc $out/$design.sdc
}
