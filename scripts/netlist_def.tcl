# Unplaced DEF of the IHP reference netlist

# Read the kit's views and the netlist
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef $pdk/sg13g2_sram/lef/$sram.lef
}
read_verilog $::env(NETLIST)
link_design mitosis_cre

# Give it an outline only, because the reference is never placed
initialize_floorplan -die_area {0 0 3000 3000} -core_area {10 10 2990 2990} -site CoreSite
write_def $::env(NETLIST_DEF)
puts "netlist_def: wrote $::env(NETLIST_DEF)"
