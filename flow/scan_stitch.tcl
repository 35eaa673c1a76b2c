# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a clock net, through buffers and clock gates
set clock_roots [dict create]
proc clock_root {net} {
    set path {}
    while {$net ne "NULL"} {
        if {[dict exists $::clock_roots $net]} {
            set root [dict get $::clock_roots $net]
            break
        }
        lappend path $net
        set bterm [$net get1stBTerm]
        if {$bterm ne "NULL"} {
            set root [$bterm getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set root none
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            set root none
            break
        }
        set net [$input getNet]
    }
    if {$net eq "NULL"} {
        set root none
    }
    foreach seen $path {
        dict set ::clock_roots $seen $root
    }
    return $root
}

# Collect the scan flops with their domain and place
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL"} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk ring_clk}} {
        error "scan_stitch: [$inst getName] is clocked from $root"
    }
    set box [$inst getBBox]
    set negative [regexp {_sdf[a-z]*n_} [$master getName]]
    lappend flops [list $inst $root $negative [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
puts "scan_stitch: $flop_count scan flops"

# Cut the die into bands of equal flop count, one chain each
# Each chain runs east along the lower half of its band and back west along
# the upper half, so that it starts and ends near the scan pins.
set flops [lsort -integer -index 4 $flops]
set chains {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains ? 1 : 0)}]
    set band [lrange $flops $first [expr {$first + $size - 1}]]
    incr first $size
    set half [expr {$size / 2}]
    set outward [lsort -integer -index 3 [lrange $band 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -decreasing -index 3 [lrange $band $half end]]
    set path [concat $outward $homeward]

    # Shift the ring domain first, then the core domain, negative edges first in each
    set order {}
    foreach domain {ring_clk clk} {
        foreach negative {1 0} {
            foreach flop $path {
                if {[lindex $flop 1] eq $domain && [lindex $flop 2] == $negative} {
                    lappend order $flop
                }
            }
        }
    }

    # End on a flop that is no synchronizer first stage
    set last [expr {[llength $order] - 1}]
    if {[string match $first_stage_pattern [[lindex $order $last 0] getName]]} {
        set domain [lindex $order $last 1]
        for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
            set flop [lindex $order $index]
            if {[lindex $flop 1] eq $domain && ![string match $first_stage_pattern [[lindex $flop 0] getName]]} {
                break
            }
        }
        if {$index < 0} {
            error "scan_stitch: chain $chain holds only synchronizer first stages at its end"
        }
        set order [concat [lreplace $order $index $index] [list $flop]]
    }
    lappend chains $order
}

# Match the chains to the scan ports from south to north
set ports {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set pin [[$block findBTerm "scan_in\[$index\]"] getBBox]
    lappend ports [list $index [$pin yMin]]
}
set ports [lsort -integer -index 1 $ports]

# Return the net on an output pin, making one if it has none
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# Take a port net away from the tie or buffer that drives it
proc free_port_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        $iterm disconnect
        set used 0
        set inputs {}
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set used 1
            }
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend inputs [$other getNet]
            }
        }
        if {$used} {
            continue
        }
        odb::dbInst_destroy $inst
        foreach input_net $inputs {
            set driver [$input_net getFirstOutput]
            if {$driver eq "NULL" || [$input_net getITermCount] > 1 || [$input_net getBTermCount] > 0} {
                continue
            }
            set tie [$driver getInst]
            odb::dbNet_destroy $input_net
            set idle 1
            foreach pin [$tie getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    set idle 0
                }
            }
            if {$idle} {
                odb::dbInst_destroy $tie
            }
        }
    }
}

# Wire each chain from scan_in to scan_out
set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $scan_out_buffer]
set hop_buffers 0
set report [open $out/scan_chains.rpt w]
set listing [open $out/scan_chains.txt w]
foreach order $chains port $ports {
    set index [lindex $port 0]
    set in_bterm [$block findBTerm "scan_in\[$index\]"]
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $in_bterm connect $net
    }

    set previous_domain ""
    set lockups 0
    foreach flop $order {
        lassign $flop inst domain negative x y

        # Hold the data for half a ring cycle where the chain enters the core domain
        if {$previous_domain eq "ring_clk" && $domain eq "clk"} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${index}_q"]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            puts $listing "$index lockup [$latch getName]"
            incr lockups
        }

        # Buffer a long hop so that the scan wire does not load a functional net
        if {$previous_domain ne ""} {
            lassign [$previous_inst getLocation] previous_x previous_y
            if {abs($x - $previous_x) + abs($y - $previous_y) > $scan_hop_limit * $dbu} {
                set hop_buffer [odb::dbInst_create $block $buffer_master "scan_hop_buf_$hop_buffers"]
                [$hop_buffer findITerm A] connect $net
                set net [odb::dbNet_create $block "scan_hop_$hop_buffers"]
                [$hop_buffer findITerm X] connect $net
                $hop_buffer setLocation $previous_x $previous_y
                $hop_buffer setPlacementStatus PLACED
                incr hop_buffers
            }
        }

        set scan_in_pin [$inst findITerm SCD]
        $scan_in_pin disconnect
        $scan_in_pin connect $net
        set net [output_net [$inst findITerm Q] "scan_q_[$inst getId]"]
        puts $listing "$index $domain [$inst getName]"
        set previous_domain $domain
        set previous_inst $inst
    }

    set out_bterm [$block findBTerm "scan_out\[$index\]"]
    set port_net [$out_bterm getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_out_$index"]
        $out_bterm connect $port_net
    }
    free_port_net $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buf_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[$previous_inst getLocation]
    $buffer setPlacementStatus PLACED

    puts $report [format "chain %d: %5d flops, %d lockup, ends on %s" $index [llength $order] $lockups \
        [$previous_inst getName]]
}
puts $report "$hop_buffers buffers on hops over $scan_hop_limit um"
close $report
close $listing
puts "scan_stitch: $scan_chains chains stitched, $hop_buffers long hops buffered"

# Split a list of {iterm x y} into groups of at most max_size by halving the longer side
proc split_loads {loads max_size} {
    if {[llength $loads] <= $max_size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $max_size] \
        [split_loads [lrange $sorted $half end] $max_size]]
}

# Buffer scan_en as a tree by location
set scan_en_bterm [$block findBTerm scan_en]
set scan_en_net [$scan_en_bterm getNet]
set enable_master [$db findMaster $scan_en_buffer]
set loads {}
foreach iterm [$scan_en_net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set level 0
set buffers 0
while {[llength $loads] > 1} {
    incr level
    set next {}
    foreach group [split_loads $loads $scan_en_fanout] {
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]] / [llength $group])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]]] / [llength $group])}]
        set buffer [odb::dbInst_create $block $enable_master "scan_en_buf_${level}_$buffers"]
        set net [odb::dbNet_create $block "scan_en_${level}_$buffers"]
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $scan_en_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr buffers
    }
    set loads $next
}
puts "scan_stitch: scan_en tree of $buffers buffers in $level levels"
