# Timing ECO

source flow/settings.tcl
set out [stage_dir final]
set started [clock seconds]

read_db $build_dir/route/$design.odb
read_corner_views {ss ff}
set ::clock_tree_built 1
read_modes {ss ff}
free_scan_enable
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]

# Read the extracted wires, from sign-off where given, else from the route stage
foreach corner {ss ff} {
    set spef [dict get $eco_spef $corner]
    if {$spef eq ""} {
        set spef $build_dir/route/$corner.spef
    }
    read_corner_spef $corner $spef
    puts "eco: $corner wires from $spef"
}

# Count the slew and load misses that a cell can mend
# The SRAM address pins are left out, because their drivers and nets are held
# and no repair can reach them.
proc mendable_violations {} {
    set count 0
    foreach kind {-max_slew -max_capacitance} {
        with_output_to_variable text [list report_check_types $kind -violators -digits 4]
        foreach line [split $text \n] {
            if {[string match *VIOLATED* $line] && ![regexp {/u_sram/addr[01]\[} $line]} {
                incr count
            }
        }
    }
    return $count
}

set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set electrical [mendable_violations]
puts [format "eco: before, setup WNS %.3f ns, hold WNS %.3f ns over every mode and corner, %d slew and load misses" \
    $setup_wns $hold_wns $electrical]

# Give each net a signature of its pins' shapes, to find the nets that an edit touched
proc net_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [$iterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Outputs of the output hold step under its margin need an edit too
set outputs_short 0
if {[llength $output_hold_ports] > 0} {
    source flow/capture_port.tcl
    set outputs_short [output_hold_needed]
}

# The route stage stops on any routing violation, so a copy starts clean
set violations 0
if {$setup_wns >= 0 && $hold_wns >= 0 && $electrical == 0 && !$outputs_short} {
    puts "eco: nothing to fix, the routed layout is copied"
} else {
    # Open the routed layout for edits
    remove_fillers
    global_route -start_incremental
    set before [net_signatures]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # Delay the capture inputs by the capture-port step, ahead of repair
    if {[llength $capture_hold_ports] > 0} {
        source flow/capture_port.tcl
        hold_capture_inputs eco
    }

    # Delay the outputs of the output hold step, ahead of repair
    if {[llength $output_hold_ports] > 0} {
        hold_output_ports eco
    }

    # Repair on the extracted wires
    if {$electrical > 0} {
        repair_design
    }
    if {$setup_wns < 0} {
        repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
    }
    if {$hold_wns < 0} {
        repair_timing -hold -hold_margin $eco_hold_margin
    }

    # Legalize the new and resized cells alone
    # Unchanged cells are locked so that the router keeps their wires.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] \
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set_placement_padding -masters $tie_padding_masters -left 1 -right 1
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Take the wires off every net whose pins changed or moved
    set after [net_signatures]
    set touched 0
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr touched
        }
    }
    puts "eco: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, $touched nets to route again"

    # Route the touched nets
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $route_iterations -output_drc $out/drc.rpt -verbose 1

    # Repeat the antenna repair while rerouted nets break the rules
    for {set round 1} {$round <= 3 && [check_antennas -report_file $out/antenna.rpt] > 0} {incr round} {
        repair_antennas $diode_cell -iterations 5 -ratio_margin $antenna_margin
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -droute_end_iter $route_iterations -output_drc $out/drc.rpt -verbose 1
    }

    set violations [detailed_route_num_drvs]
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

set antennas [check_antennas -report_file $out/antenna.rpt]

# Save the final layout before extraction, which drops the router's patches
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
puts "eco: written to $out"

# Time the final layout on extracted wires
foreach corner {ss ff} {
    extract_parasitics -ext_model_file [lindex [dict get $corners $corner] 1]
    write_spef $out/$corner.spef
    read_corner_spef $corner $out/$corner.spef
}
report_stage eco $out $started

# List the slew at every SRAM address pin at ss
set report [open $out/sram_address_slew.rpt w]
puts $report [format "%-32s %8s" pin slew_ns]
set over 0
foreach pin [lsort [lmap pin [get_pins */u_sram/addr*] {get_full_name $pin}]] {
    with_output_to_variable text [list report_slews -scenes ss -digits 4 [get_pins $pin]]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "eco: no slew at $pin"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > $address_slew_limit} {
        incr over
    }
    puts $report [format "%-32s %8.4f" $pin $slew]
}
close $report
puts "eco: $over SRAM address pins over $address_slew_limit ns at ss, listed in $out/sram_address_slew.rpt"

if {$violations > 0 || $antennas > 0} {
    error "eco: $violations routing and $antennas antenna violations"
}
