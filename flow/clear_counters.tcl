# CLEAR clears the counters, metal-only on the base

# The change is routed in a session read from the base's DEF, because reading the routed database there crashed
# the router. Every net that the change leaves alone is turned into special wiring of the same shapes, so that the
# router sees it as fixed metal and cannot move it, as it moves neighbours and clock trunks otherwise. The changed
# nets alone are then routed, and scripts/splice_def.py puts their wiring into the base's DEF.

source flow/settings.tcl
set start_dir [setting_from_env ECO_START $build_dir/g100/final]
set out [setting_from_env ECO_OUT $build_dir/meco/final]
file mkdir $out
set started [clock seconds]

read_physical_views
read_def $start_dir/$design.def

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed [dict create]

# Find an instance by its name or pattern, read without the escapes of the names, or stop
proc instance {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "clear_counters: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

# Give the net on an instance pin, or stop
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "clear_counters: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# Move an instance pin onto a net, and note both nets as changed
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed [$net getName] 1
}

# Make a net for a spare's output
proc output_net {inst pin name} {
    set net [odb::dbNet_create $::block $name]
    [$inst findITerm $pin] connect $net
    dict set ::changed $name 1
    return $net
}

# Follow a net back through buffers to the register that drives it
proc root_driver {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# List the unused inverters of a cluster
proc free_inverters {prefix} {
    set free {}
    foreach kind {inv inv_a inv_b} {
        set inst [$::block findInst ${prefix}_$kind]
        if {$inst ne "NULL" && [$inst getName] ni $::used_spares} {
            lappend free $inst
        }
    }
    return $free
}

# Take the unused spare of the given kinds with the shortest way through it between the given points
# An AND2 needs its cluster's inverted clear, and a NAND2 an inverter of its own besides, so each is taken only
# where its cluster still has the inverters.
set used_spares {}
set cluster_clear_low [dict create]
set repeater_distance 150
proc take_spare {kinds points} {
    set best ""
    set nearest inf
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![regexp {^(spare_\d+)_(.*)$} $name -> prefix kind] || $name in $::used_spares} {
            continue
        }
        set wanted 0
        foreach pattern $kinds {
            if {[string match $pattern $kind]} {
                set wanted 1
            }
        }
        if {!$wanted} {
            continue
        }
        set inverters [expr {[dict exists $::cluster_clear_low $prefix] ? 0 : 1}]
        if {[string match and2* $kind]} {
            if {[llength [free_inverters $prefix]] < $inverters} {
                continue
            }
        } elseif {$kind eq "nand2"} {
            if {[llength [free_inverters $prefix]] < $inverters + 1} {
                continue
            }
        }
        lassign [$inst getLocation] sx sy
        set distance 0
        foreach point $points {
            lassign $point x y
            set distance [expr {$distance + abs($sx - $x) + abs($sy - $y)}]
        }
        if {$distance < $nearest} {
            set nearest $distance
            set best $inst
        }
    }
    if {$best eq ""} {
        error "clear_counters: no spare of the kinds $kinds is left"
    }
    lappend ::used_spares [$best getName]
    puts [format "clear_counters: %s taken, %.1f um of way through it" [$best getName] [expr {$nearest / $::dbu}]]
    return $best
}

# Give a cluster's inverted clear, from an inverter of that cluster
proc cluster_clear_low {prefix} {
    if {![dict exists $::cluster_clear_low $prefix]} {
        set inverter [lindex [free_inverters $prefix] 0]
        lappend ::used_spares [$inverter getName]
        move_pin $inverter A $::clear_local
        dict set ::cluster_clear_low $prefix [output_net $inverter Y clear_counters_clear_n_[string range $prefix 6 end]]
    }
    return [dict get $::cluster_clear_low $prefix]
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Time the placement at ss, to order the register inputs by slack
read_corner_views {ss}
set ::clock_tree_built 1
read_modes {ss}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

proc pin_slack {flop} {
    return [get_property [get_pins [$flop getName]/D] slack_max]
}

# Find the clear pulse, the start pulse and the ingress gate
set clear_register [instance {u_reg_bridge/clear_pulse$*}]
set clear [pin_net $clear_register Q]
set start_register [instance {u_reg_bridge/start_reg$*}]
set ingress_gate [instance {u_ingress.u_clock_gate/u_icg}]
set burst_flops {}
set discard_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend burst_flops [instance "u_ingress.burst_count_reg\\\[$bit\\\]\$*"]
    lappend discard_flops [instance "u_ingress.discard_count_reg\\\[$bit\\\]\$*"]
}
lassign [location $ingress_gate] gate_x gate_y

# Buffer the clear pulse beside its register, into the ingress
set buffer [take_spare {buf} [list [location $clear_register]]]
move_pin $buffer A $clear
set clear_local [output_net $buffer X clear_counters_clear]

# Gate a register input with the clear: an AND2 or a NAND2 and inverter with the inverted clear, or a MUX2 whose
# tied-low input the clear selects
proc clear_input {flop name} {
    set data [pin_net $flop D]
    set driver [[$data getFirstOutput] getInst]
    set gate [take_spare {and2_* mux2_* nand2} [list [location $driver] [location $flop]]]
    regexp {^(spare_\d+)_} [$gate getName] -> prefix

    # Drive a far gate through a spare buffer beside the register input's driver, whose weak output would miss
    # the slew limit on the long wire
    lassign [location $driver] driver_x driver_y
    lassign [location $gate] gate_x gate_y
    if {abs($gate_x - $driver_x) + abs($gate_y - $driver_y) > $::repeater_distance * $::dbu} {
        set repeater [take_spare {buf} [list [location $driver]]]
        move_pin $repeater A $data
        set data [output_net $repeater X ${name}_far]
    }
    if {[string match *mux2* [$gate getName]]} {
        move_pin $gate A0 $data
        move_pin $gate S $::clear_local
        move_pin $flop D [output_net $gate X $name]
    } elseif {[string match *nand2 [$gate getName]]} {
        set clear_low [cluster_clear_low $prefix]
        set inverter [lindex [free_inverters $prefix] 0]
        lappend ::used_spares [$inverter getName]
        move_pin $gate A $data
        move_pin $gate B $clear_low
        move_pin $inverter A [output_net $gate Y ${name}_n]
        move_pin $flop D [output_net $inverter Y $name]
    } else {
        move_pin $gate A $data
        move_pin $gate B [cluster_clear_low $prefix]
        move_pin $flop D [output_net $gate X $name]
    }
}

# Clear DISCARD_COUNT on start or clear
# Each bit's logic takes the start pulse on an input that forces the bit to 0, either at the bit's input gate or,
# inverted, one gate ahead of it. That input alone moves to start OR clear, or to start NOR clear, where its gate
# feeds that bit alone. Any other bit is gated like BURST_COUNT.
proc start_inputs {gate} {
    set found {}
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        set root [root_driver $net]
        if {$root eq [$::start_register getName]} {
            lappend found [list $gate [[$iterm getMTerm] getName] start]
        } elseif {$root ne "" && [string match *__inv_* [[[$::block findInst $root] getMaster] getName]]
            && [root_driver [[[$::block findInst $root] findITerm A] getNet]] eq [$::start_register getName]} {
            lappend found [list $gate [[$iterm getMTerm] getName] start_n]
        }
    }
    return $found
}

set start_pins {}
set gated_bits {}
set bit 0
foreach flop $discard_flops {
    set data [pin_net $flop D]
    set driver [[$data getFirstOutput] getInst]
    set found [start_inputs $driver]
    if {[llength $found] == 0} {
        foreach iterm [$driver getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [$net getFirstOutput] ne "NULL"
                && [llength [$net getITerms]] == 2} {
                lappend found {*}[start_inputs [[$net getFirstOutput] getInst]]
            }
        }
    }
    if {[llength $found] == 1 && [llength [$data getITerms]] == 2} {
        lappend start_pins {*}$found
    } else {
        lappend gated_bits $bit
    }
    incr bit
}
foreach {sense kind function} {start or2* X start_n nor2 Y} {
    set pins [lsearch -all -inline -index 2 $start_pins $sense]
    if {[llength $pins] == 0} {
        continue
    }
    set gate [take_spare [list $kind] [list [location [lindex $pins 0 0]]]]
    move_pin $gate A [pin_net $start_register Q]
    move_pin $gate B $clear_local
    set net [output_net $gate $function clear_counters_$sense]
    foreach entry $pins {
        lassign $entry pin_gate pin
        move_pin $pin_gate $pin $net
    }
    puts "clear_counters: [llength $pins] DISCARD_COUNT inputs take $sense with the clear, through [$gate getName]"
}
puts "clear_counters: DISCARD_COUNT bits [expr {[llength $gated_bits] ? $gated_bits : {none}}] gated apart"

# Gate every BURST_COUNT input and the other DISCARD_COUNT ones, least setup slack first, so that the nearest
# spares go where time is short
set gated {}
set bit 0
foreach flop $burst_flops {
    lappend gated [list $flop clear_counters_burst_$bit [pin_slack $flop]]
    incr bit
}
foreach bit $gated_bits {
    set flop [lindex $discard_flops $bit]
    lappend gated [list $flop clear_counters_discard_$bit [pin_slack $flop]]
}
foreach entry [lsort -real -index 2 $gated] {
    lassign $entry flop name slack
    puts [format "clear_counters: %s, %.3f ns of setup slack before the change" [$flop getName] $slack]
    clear_input $flop $name
}

# Open the ingress gate on clear
set enable [pin_net $ingress_gate GATE]
set enable_gate [take_spare {or2*} [list [location $ingress_gate]]]
move_pin $enable_gate A $enable
move_pin $enable_gate B $clear_local
move_pin $ingress_gate GATE [output_net $enable_gate X clear_counters_enable]

# Give the spares' old tie nets a second look
foreach name $used_spares {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [string match spare_* [[$iterm getNet] getName]]} {
            dict set changed [[$iterm getNet] getName] 1
        }
    }
    regexp {^(spare_\d+)_} $name -> prefix
    dict set changed ${prefix}_zero 1
}
set changed_nets [lsort [dict keys $changed]]
puts "clear_counters: [llength $used_spares] spares used, [llength $changed_nets] nets changed"
# List the spares used, each with the farthest cell that it drives, by Manhattan distance between origins
set listing [open $out/spares_used.txt w]
puts $listing "spare x_um y_um output_net farthest_load distance_um"
foreach name $used_spares {
    set inst [$block findInst $name]
    lassign [location $inst] x y
    set output ""
    set farthest ""
    set distance 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [[$iterm getNet] getName]
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lassign [location [$load getInst]] lx ly
                    if {abs($lx - $x) + abs($ly - $y) >= $distance} {
                        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
                        set farthest [[$load getInst] getName]
                    }
                }
            }
        }
    }
    puts $listing [format "%s %.2f %.2f %s %s %.1f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        $output $farthest [expr {double($distance) / $dbu}]]
}
close $listing

# Release the nets whose met1 or li1 wiring lies on a pin of a spare in use, because held metal there would leave
# the router no way into the pin. A clock net or a capture net is never released.
set pin_boxes {}
foreach name $used_spares {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [dict exists $changed [[$iterm getNet] getName]]} {
            set box [$iterm getBBox]
            lappend pin_boxes [list [expr {[$box xMin] - 100}] [expr {[$box yMin] - 100}] \
                [expr {[$box xMax] + 100}] [expr {[$box yMax] + 100}]]
        }
    }
}
proc overlaps_pin {x0 y0 x1 y1} {
    foreach box $::pin_boxes {
        lassign $box px0 py0 px1 py1
        if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
            return 1
        }
    }
    return 0
}
set capture_nets {}
foreach bterm [$block getBTerms] {
    if {![string match cap_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend capture_nets [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {__(clk)?buf_} [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set released {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]]} {
        continue
    }
    set box [$wire getBBox]
    if {$box eq "NULL" || ![overlaps_pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {![$shape isVia] && [[$shape getTechLayer] getName] in {li1 met1}
            && [overlaps_pin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]] || [$net getName] in $capture_nets} {
                error "clear_counters: clock or capture net [$net getName] lies on a spare's pin"
            }
            lappend released [$net getName]
            dict set changed [$net getName] 1
            break
        }
    }
}
puts "clear_counters: [llength $released] nets released from spare pins: $released"
set changed_nets [lsort [dict keys $changed]]
set listing [open $out/changed_nets.txt w]
puts $listing [join $changed_nets \n]
close $listing

# Hold every other net as special wiring of its own shapes
set held 0
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    $net setSpecial
    lappend held_nets $net
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getVia] $x $y NONE
            }
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    incr held
}
puts "clear_counters: $held nets held as special wiring"

# Route the changed nets
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
# Cure antennas by layer changes alone, since the router's cure would otherwise add diodes
detailed_route -output_drc $out/route_drc.rpt -verbose 1 -droute_end_iter $route_iterations -bridge_antennas
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    error "clear_counters: the router left $violations violations, listed in $out/route_drc.rpt"
}
set antennas [check_antennas -report_file $out/antenna_route.rpt]
if {$antennas > 0} {
    error "clear_counters: $antennas antenna violations on the changed nets, listed in $out/antenna_route.rpt"
}

# Drop the held nets' special wiring, whose router patches the DEF writer refuses, and write the changed nets
foreach net $held_nets {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
}
write_def $out/routed.def
puts "clear_counters: changed nets routed in [expr {[clock seconds] - $started}] s, written to $out/routed.def"
