# Scan flop swap

source flow/settings.tcl
set out [stage_dir scan]

read_db $build_dir/floorplan/$design.odb
read_timing_views

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en_net
}

# Collect the flops first, since the swap changes the instance list
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
puts "scan: [llength $flops] flops to swap"

# Swap each flop for its scan twin
# The twins have two more pins, which the database cannot swap in place, so
# each flop is rebuilt under its own name with the same connections.
set swapped [dict create]
foreach inst $flops {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    regsub {^sky130_fd_sc_hd__} $master_name {sky130_fd_sc_hd__s} twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan: $name ($master_name) has no scan twin $twin_name"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_en_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    dict incr swapped "$master_name -> $twin_name"
}

# Make sure no plain flop is left
set left 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left > 0} {
    error "scan: $left flops kept their plain master"
}

# Report the swaps
set report [open $out/scan_insert.rpt w]
dict for {pair count} $swapped {
    puts $report [format "%6d  %s" $count $pair]
}
puts $report [format "%6d  in all" [llength $flops]]
close $report
puts "scan: [llength $flops] flops swapped"

# Save the stage
write_db $out/$design.odb
write_def $out/$design.def
puts "scan: written to $out"
