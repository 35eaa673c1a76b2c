# Power grid

source flow/settings.tcl
set out [stage_dir pdn]

read_db $build_dir/scan/$design.odb
read_timing_views

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect cell and macro supplies
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid
# The macros block met1 to met4, so the rails and met4 straps stop at their
# halos. The met5 straps run on over the macros and reach both die edges.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap4_width -pitch $strap4_pitch -offset $strap4_offset
add_pdn_stripe -grid core -layer met5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro grid, met5 down to the macros' met4 rings
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [join $sram_cells |] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Count the met4 straps of each net in every channel of both macro rows
set layer4 [[$block getTech] findLayer met4]
set straps {}
foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer4 && [$box getDY] > [$box getDX]} {
                lappend straps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

set rows [dict create north {} south {}]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        set box [$inst getBBox]
        set row [expr {[$box yMin] > [[$block getCoreArea] yCenter] ? "north" : "south"}]
        dict lappend rows $row [list [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
    }
}

set core [$block getCoreArea]
set report [open $out/pdn.rpt w]
set bare 0
dict for {row boxes} $rows {
    set boxes [lsort -integer -index 0 $boxes]
    set row_ly [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set row_uy [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set channel_lx [$core xMin]
    foreach box [concat $boxes [list [list [$core xMax] 0 [$core xMax] 0]]] {
        set channel_ux [lindex $box 0]
        set count [dict create $power_net 0 $ground_net 0]
        foreach strap $straps {
            lassign $strap net lx ly ux uy
            if {$lx >= $channel_lx && $ux <= $channel_ux && $ly < $row_uy && $uy > $row_ly} {
                dict incr count $net
            }
        }
        puts $report [format "%-6s channel %9.2f to %9.2f um: %s %d, %s %d" $row \
            [expr {$channel_lx / double($dbu)}] [expr {$channel_ux / double($dbu)}] \
            $power_net [dict get $count $power_net] $ground_net [dict get $count $ground_net]]
        if {[dict get $count $power_net] == 0 || [dict get $count $ground_net] == 0} {
            incr bare
        }
        set channel_lx [lindex $box 2]
    }
}
close $report
if {$bare > 0} {
    error "pdn: $bare channels have no met4 strap pair"
}
puts "pdn: every channel has a met4 strap pair"

# Check that each supply is joined up
check_power_grid -net $power_net -floorplanning
check_power_grid -net $ground_net -floorplanning

# Save the stage
write_db $out/$design.odb
write_def $out/$design.def
puts "pdn: written to $out"
