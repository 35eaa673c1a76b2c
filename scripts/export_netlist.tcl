# Netlist from a placed layout

source flow/settings.tcl
set layout [setting_from_env EXPORT_LAYOUT $build_dir/place/$design.odb]
set netlist [setting_from_env EXPORT_NETLIST $build_dir/place/$design.v]

if {![file exists $layout]} {
    puts "export_netlist: $layout is missing"
    exit 1
}
puts "export_netlist: reading $layout"
read_db $layout

file mkdir [file dirname $netlist]
write_verilog $netlist
puts "export_netlist: wrote $netlist"
