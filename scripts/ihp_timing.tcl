# IHP reference timing after synthesis

set pdk $::env(PDK_ROOT)
set netlist $::env(NETLIST)
set reports $::env(REPORTS)

# Read the slow corner
read_liberty $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_verilog $netlist
link_design mitosis_cre

# Load the wires with the library's default model, since no layout follows
set_wire_load_model -name 1k
read_sdc constraints/mitosis_cre_ihp_func.sdc

# Report
check_setup -verbose
report_checks -path_delay max -group_path_count 10 -format end > $reports/timing_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/timing_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/timing_hold.txt
report_tns
report_wns
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Fail on negative setup slack
set worst [worst_slack -max]
if {$worst < 0.0} {
    puts "ihp-check: FAIL, setup slack [format %.3f $worst] ns at slow_1p08V_125C"
    exit 1
}
puts "ihp-check: PASS, setup slack [format %.3f $worst] ns at slow_1p08V_125C"
