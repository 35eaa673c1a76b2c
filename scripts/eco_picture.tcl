# Picture of a change on a layout

source flow/settings.tcl

set def_file [setting_from_env PICTURE_DEF $build_dir/eco/final/$design.def]
set png_file [setting_from_env PICTURE_PNG [file rootname $def_file]_change.png]
if {![file exists $def_file]} {
    puts "eco_picture: $def_file is missing"
    exit 1
}

# Read the changed layout
read_physical_views
read_def $def_file

# Highlight the cells that the change added or connected, the FIRST_ERROR change's by default
set cell_patterns [setting_from_env PICTURE_CELLS {u_ingress.first_error_* u_ingress.error_* u_reg_bridge/first_*}]
set net_patterns [setting_from_env PICTURE_NETS $cell_patterns]
set count 0
foreach pattern $cell_patterns {
    incr count [select -type Inst -name $pattern -highlight 0]
}
if {$count == 0} {
    puts "eco_picture: no cell of the change found in $def_file"
    exit 1
}
puts "eco_picture: $count cells of the change highlighted"

# Highlight the wires that the change added
foreach pattern $net_patterns {
    select -type Net -name $pattern -highlight 1
}

# Draw the region around the ingress and register bridge, with the cells and the new wires alone
set area [setting_from_env PICTURE_AREA {940 380 1400 680}]
save_image -area $area -resolution 0.4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $png_file
puts "eco_picture: wrote $png_file"
