# Final layout stream

source flow/settings.tcl
set out $build_dir/final

read_db $out/$design.odb

# Stream with the cells' and SRAMs' own layouts
write_gds -tech $layer_map -cells [concat [list $cell_gds] $sram_gds] $out/${design}_stream.gds
puts "stream: wrote $out/${design}_stream.gds"
