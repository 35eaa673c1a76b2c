# Layout picture

source flow/settings.tcl

set def_file [setting_from_env PICTURE_DEF $build_dir/place/$design.def]
set png_file [setting_from_env PICTURE_PNG [file rootname $def_file].png]
if {![file exists $def_file]} {
    puts "layout_picture: $def_file is missing"
    exit 1
}

# Read the layout
read_physical_views
read_def $def_file

# Draw cells, macros and pins, leaving out the supply nets, at um per pixel
set resolution [setting_from_env PICTURE_RESOLUTION 2.0]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $png_file
puts "layout_picture: wrote $png_file"
