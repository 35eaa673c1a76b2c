# FIRST_ERROR change on the 1.0 layout

source flow/settings.tcl
set start_dir [setting_from_env ECO_START $build_dir/final]
set start_chains [setting_from_env ECO_START_CHAINS $build_dir/place/scan_chains.txt]
set out [setting_from_env ECO_OUT $build_dir/eco/final]
file mkdir $out
set started [clock seconds]

read_db $start_dir/$design.odb
read_corner_views {ss ff}
set ::clock_tree_built 1
read_modes {ss ff}
free_scan_enable
source $platform_dir/setRC.tcl
set_dont_use $dont_use
foreach corner {ss ff} {
    read_corner_spef $corner $start_dir/$corner.spef
}

set db [ord::get_db]
set block [ord::get_db_block]
set start_insts [llength [$block getInsts]]

# Find an instance, or stop
proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "first_error: no instance $name in the start layout"
    }
    return $inst
}

# Give the net on an instance pin, or stop
proc pin_net {name pin} {
    set iterm [[instance $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "first_error: $name/$pin is not connected"
    }
    return [$iterm getNet]
}

# Give the output net of a register by its RTL name
proc register_q {name} {
    return [pin_net $name Q]
}

# Make a net, or stop if the name is taken
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "first_error: net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

# Add a cell at a point in um, with its pins on the given nets
# A gate takes its output net's name with _cell added, because a netlist can't hold a cell and a net of one name.
proc add_cell {master name x y connections} {
    if {[string first "\$" $name] < 0} {
        if {[regexp {^(.*)(\\\[[0-9]+\\\])$} $name -> stem index]} {
            set name ${stem}_cell$index
        } else {
            set name ${name}_cell
        }
    }
    set cell_master [$::db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "first_error: no master $master"
    }
    if {[$::block findInst $name] ne "NULL"} {
        error "first_error: instance $name exists already"
    }
    set inst [odb::dbInst_create $::block $cell_master $name]
    $inst setLocation [$::block micronsToDbu $x] [$::block micronsToDbu $y]
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::added $inst
    return $inst
}

# Move an instance pin onto another net
proc reconnect {name pin net} {
    set iterm [[instance $name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# Give an instance's location in um
proc location {name} {
    set box [[instance $name] getBBox]
    return [list [$::block dbuToMicrons [$box xMin]] [$::block dbuToMicrons [$box yMin]]]
}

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

# Give the slew at every SRAM address pin at ss, worst first
proc address_slews {} {
    set slews {}
    foreach pin [lmap pin [get_pins */u_sram/addr*] {get_full_name $pin}] {
        with_output_to_variable text [list report_slews -scenes ss -digits 4 [get_pins $pin]]
        if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
            error "first_error: no slew at $pin"
        }
        lappend slews [list $pin [expr {max($rise, $fall)}]]
    }
    return [lsort -real -decreasing -index 1 $slews]
}

# Give the figures that the change must not spoil
proc figures {label} {
    set values [list \
        setup [worst_slack -max] hold [worst_slack -min] \
        slew_violations [sta::max_slew_violation_count] cap_violations [sta::max_capacitance_violation_count] \
        address_slew [lindex [address_slews] 0 1]]
    puts [format "first_error: %s, setup WNS %.3f ns, hold WNS %.3f ns over every mode and corner, %d slew and %d load violations, worst SRAM address slew %.4f ns" \
        $label {*}[lmap {name value} $values {set value}]]
    return $values
}

set before_figures [figures "start"]

# Register names of the 1.0 layout that the change reads
set ingress_clock_ref {u_ingress.chain_error_reg$_DFF_PN0_}
set mismatch [pin_net $ingress_clock_ref D]
set chain_error [register_q $ingress_clock_ref]
set fill_buffer [register_q {u_ingress.fill_buffer$_DFFE_PN0P_}]
set flag [register_q {u_reg_bridge/chain_error_flag$_DFFE_PN0P_}]
set clear_seen [register_q {u_reg_bridge/err_clear_seen$_DFF_PN0_}]
set clear_sync [register_q {u_reg_bridge/u_err_clear_sync/stage2_reg$_DFF_PN0_}]
set access_write [register_q {u_reg_bridge/access_write$_DFFE_PP_}]
set bank_gate u_reg_bridge/u_bank_gate/u_icg
set bank_enable [pin_net $bank_gate GATE]
for {set bit 0} {$bit < 12} {incr bit} {
    set address($bit) [register_q "u_reg_bridge/access_addr\\\[$bit\\\]\$_DFFE_PP_"]
}
for {set bit 0} {$bit < 3} {incr bit} {
    set state($bit) [register_q "u_reg_bridge/access_state\\\[$bit\\\]\$_DFFE_PN0P_"]
}

# Find each sample's chain index bit where the ingress loads it into chain0
# The load mux of chain0 takes the selected skid or input register on B2.
for {set bit 0} {$bit < 5} {incr bit} {
    set chain0($bit) [register_q "u_ingress.chain0\\\[$bit\\\]\$_DFFE_PP_"]
    set chain1($bit) [register_q "u_ingress.chain1\\\[$bit\\\]\$_DFFE_PP_"]
    set load_mux [[[pin_net "u_ingress.chain0\\\[$bit\\\]\$_DFFE_PP_" D] getFirstOutput] getInst]
    if {![string match *__a22o_* [[$load_mux getMaster] getName]] \
        || [[$load_mux findITerm A2] getNet] ne $chain0($bit)} {
        error "first_error: the D input of chain0\[$bit\] is not the expected a22o load mux"
    }
    set head_chain($bit) [[$load_mux findITerm B2] getNet]
    puts "first_error: sample chain bit $bit is [$head_chain($bit) getName]"
}

# Open the routed layout for edits
remove_fillers
global_route -start_incremental
set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set added {}

# Hold each mismatching sample's two chain indices in the ingress
# The index flops are of drive 2, because their outputs run about 300 um to the register bridge.
# The mismatch term comes from a one-drive cell, so a buffer takes the ten new loads.
lassign [location $ingress_clock_ref] x y
set mismatch_copy [new_net u_ingress.first_error_mismatch]
add_cell sky130_fd_sc_hd__buf_4 u_ingress.first_error_mismatch $x $y [list A $mismatch X $mismatch_copy]
for {set bit 0} {$bit < 5} {incr bit} {
    set burst_flop "u_ingress.error_burst_chain_reg\\\[$bit\\\]\$_DFFE_PP_"
    set sample_flop "u_ingress.error_sample_chain_reg\\\[$bit\\\]\$_DFFE_PP_"
    set burst_q($bit) [new_net "u_ingress.error_burst_chain_reg\\\[$bit\\\]"]
    set sample_q($bit) [new_net "u_ingress.error_sample_chain_reg\\\[$bit\\\]"]
    set burst_chain [new_net "u_ingress.first_error_burst_chain\\\[$bit\\\]"]
    set burst_next [new_net "u_ingress.first_error_burst_next\\\[$bit\\\]"]
    set sample_next [new_net "u_ingress.first_error_sample_next\\\[$bit\\\]"]
    add_cell sky130_fd_sc_hd__mux2_1 "u_ingress.first_error_burst_mux\\\[$bit\\\]" $x $y \
        [list A0 $chain0($bit) A1 $chain1($bit) S $fill_buffer X $burst_chain]
    add_cell sky130_fd_sc_hd__mux2_1 "u_ingress.first_error_burst_hold\\\[$bit\\\]" $x $y \
        [list A0 $burst_q($bit) A1 $burst_chain S $mismatch_copy X $burst_next]
    add_cell sky130_fd_sc_hd__mux2_1 "u_ingress.first_error_sample_hold\\\[$bit\\\]" $x $y \
        [list A0 $sample_q($bit) A1 $head_chain($bit) S $mismatch_copy X $sample_next]
    add_cell sky130_fd_sc_hd__sdfxtp_2 $burst_flop $x $y [list D $burst_next Q $burst_q($bit)]
    add_cell sky130_fd_sc_hd__sdfxtp_2 $sample_flop $x $y [list D $sample_next Q $sample_q($bit)]
}

# Decide when the register bridge takes the first error
lassign [location {u_reg_bridge/chain_error_flag$_DFFE_PN0P_}] x y
set err_clear [new_net u_reg_bridge/first_error_clear]
set take_open [new_net u_reg_bridge/first_error_open]
set take [new_net u_reg_bridge/first_error_load]
add_cell sky130_fd_sc_hd__and2b_1 u_reg_bridge/first_error_clear $x $y [list A_N $clear_seen B $clear_sync X $err_clear]
add_cell sky130_fd_sc_hd__or2b_1 u_reg_bridge/first_error_open $x $y [list A $err_clear B_N $flag X $take_open]
add_cell sky130_fd_sc_hd__and2_4 u_reg_bridge/first_error_load $x $y [list A $chain_error B $take_open X $take]

# Buffer CHAIN_ERROR for the twelve new loads of the read path
set flag_copy [new_net u_reg_bridge/first_error_valid]
add_cell sky130_fd_sc_hd__buf_2 u_reg_bridge/first_error_valid $x $y [list A $flag X $flag_copy]

# Open the bank gate for it
lassign [location $bank_gate] x y
set gate_enable [new_net u_reg_bridge/first_error_bank_enable]
add_cell sky130_fd_sc_hd__or2_1 u_reg_bridge/first_error_bank_enable $x $y [list A $bank_enable B $take X $gate_enable]
reconnect $bank_gate GATE $gate_enable

# Hold the first error's indices behind the bank gate
for {set bit 0} {$bit < 5} {incr bit} {
    foreach field {burst sample} {
        set flop "u_reg_bridge/first_${field}_chain\\\[$bit\\\]\$_DFFE_PP_"
        set first_q($field,$bit) [new_net "u_reg_bridge/first_${field}_chain\\\[$bit\\\]"]
        set next [new_net "u_reg_bridge/first_error_${field}_next\\\[$bit\\\]"]
        set source [expr {$field eq "burst" ? $burst_q($bit) : $sample_q($bit)}]
        add_cell sky130_fd_sc_hd__mux2_1 "u_reg_bridge/first_error_${field}_hold\\\[$bit\\\]" $x $y \
            [list A0 $first_q($field,$bit) A1 $source S $take X $next]
        add_cell sky130_fd_sc_hd__sdfxtp_1 $flop $x $y [list D $next Q $first_q($field,$bit)]
    }
}

# Decode a read of 0x103 in the decode state (access_state 1)
lassign [location "u_reg_bridge/access_addr\\\[0\\\]\$_DFFE_PP_"] x y
set low [new_net u_reg_bridge/first_error_decode_low]
set middle [new_net u_reg_bridge/first_error_decode_middle]
set high [new_net u_reg_bridge/first_error_decode_high]
set ones [new_net u_reg_bridge/first_error_decode_ones]
set select [new_net u_reg_bridge/first_error_select]
add_cell sky130_fd_sc_hd__nor4_1 u_reg_bridge/first_error_decode_low $x $y \
    [list A $address(2) B $address(3) C $address(4) D $address(5) Y $low]
add_cell sky130_fd_sc_hd__nor4_1 u_reg_bridge/first_error_decode_middle $x $y \
    [list A $address(6) B $address(7) C $address(9) D $address(10) Y $middle]
add_cell sky130_fd_sc_hd__nor4_1 u_reg_bridge/first_error_decode_high $x $y \
    [list A $address(11) B $access_write C $state(1) D $state(2) Y $high]
add_cell sky130_fd_sc_hd__and4_1 u_reg_bridge/first_error_decode_ones $x $y \
    [list A $address(0) B $address(1) C $address(8) D $state(0) X $ones]
add_cell sky130_fd_sc_hd__and4_4 u_reg_bridge/first_error_select $x $y \
    [list A $low B $middle C $high D $ones X $select]

# Merge the register into the answer
# A read of 0x103 loaded 0 in 1.0, so the field bits are ORed in. The error bit loaded 1 and is cleared.
foreach {bit field index} {0 burst 0 1 burst 1 2 burst 2 3 burst 3 4 burst 4 8 sample 0 9 sample 1 10 sample 2 11 sample 3 12 sample 4 31 valid 0} {
    set flop "u_reg_bridge/ack_rdata_reg\\\[$bit\\\]\$_DFFE_PP_"
    lassign [location $flop] x y
    set answer [pin_net $flop D]
    set merged [new_net "u_reg_bridge/first_error_read\\\[$bit\\\]"]
    if {$field eq "valid"} {
        add_cell sky130_fd_sc_hd__a21o_1 "u_reg_bridge/first_error_read\\\[$bit\\\]" $x $y \
            [list A1 $select A2 $flag_copy B1 $answer X $merged]
    } else {
        add_cell sky130_fd_sc_hd__a31o_1 "u_reg_bridge/first_error_read\\\[$bit\\\]" $x $y \
            [list A1 $select A2 $flag_copy A3 $first_q($field,$index) B1 $answer X $merged]
    }
    reconnect $flop D $merged
}
set flop {u_reg_bridge/ack_error_reg$_DFFE_PP_}
lassign [location $flop] x y
set error_answer [pin_net $flop D]
set error_merged [new_net u_reg_bridge/first_error_error]
add_cell sky130_fd_sc_hd__and2b_1 u_reg_bridge/first_error_error $x $y [list A_N $select B $error_answer X $error_merged]
reconnect $flop D $error_merged
# Give the net of the input buffer behind a port
proc port_copy {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "first_error: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match *__*buf_* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    error "first_error: no input buffer behind $port"
}

# Give the instances on a net whose master matches a pattern
proc loads_of {net pattern} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -unique $found]
}

# Pass reads of 0x103 from the ring stop to the core
# The ring stop's 1.0 decode of the core registers takes addr[8], addr[3:2] = 0 and addr[1:0] != 3 into one
# and3. Its addr[1:0] input is tied high, which drops the term, so 0x100 to 0x103 reach the core. A tie cell
# is used rather than a second pin on the addr[3:2] net, because the block model's writer and the timer
# disagreed by 29 ps on an and3 with two inputs on one net.
set address_0 [port_copy "ring_in_addr\[0\]"]
set address_1 [port_copy "ring_in_addr\[1\]"]
set address_8 [port_copy "ring_in_addr\[8\]"]
set low_pair {}
foreach inst [loads_of $address_0 *__nand2_*] {
    if {[string match u_ring_node/* [$inst getName]] && [[$inst findITerm B] getNet] eq $address_1} {
        lappend low_pair $inst
    }
}
if {[llength $low_pair] != 1} {
    error "first_error: [llength $low_pair] ring-stop gates take addr\[1:0\] into one nand2, expected one"
}
set low_pair_net [[[lindex $low_pair 0] findITerm Y] getNet]
set decode {}
foreach inst [loads_of $low_pair_net *__and3_*] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $address_8} {
            lappend decode $inst
        }
    }
}
if {[llength $decode] != 1} {
    error "first_error: [llength $decode] ring-stop and3 gates join addr\[8\] and addr\[1:0\] != 3, expected one"
}
set decode [lindex $decode 0]
foreach pin {A B C} {
    if {[[$decode findITerm $pin] getNet] eq $low_pair_net} {
        set dropped_pin $pin
    }
}
set tie_high [new_net u_ring_node/first_error_core_decode]
lassign [location [$decode getName]] x y
add_cell sky130_fd_sc_hd__conb_1 u_ring_node/first_error_core_decode $x $y [list HI $tie_high]
reconnect [$decode getName] $dropped_pin $tie_high
puts "first_error: [$decode getName]/$dropped_pin moved from [$low_pair_net getName] to a tie cell"

puts "first_error: [llength $added] cells added by the change"

# Legalize the new cells alone
# Unchanged cells are locked, so no 1.0 cell moves and the router keeps their wires.
proc place_new_cells {} {
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::masters $name] \
            && [dict get $::masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set_placement_padding -masters $::tie_padding_masters -left 1 -right 1
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
place_new_cells

# Give a placed instance the clock and scan enable of its nearest register among the candidates
proc nearest_register {inst candidates} {
    set box [$inst getBBox]
    set best ""
    set best_distance 0
    foreach name $candidates {
        set other [[instance $name] getBBox]
        set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

proc join_clock_and_scan {flop candidates} {
    set inst [instance $flop]
    set neighbour [nearest_register $inst $candidates]
    [$inst findITerm CLK] connect [pin_net $neighbour CLK]
    [$inst findITerm SCE] connect [pin_net $neighbour SCE]
    puts "first_error: $flop clocked beside $neighbour on [[pin_net $neighbour CLK] getName]"
}

# Clock the new flops from their unit's gated clock
set ingress_registers {}
set bank_registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [[$inst getMaster] isSequential] == 0 || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    if {[string match {u_ingress.*} $name]} {
        lappend ingress_registers $name
    } elseif {[string match {u_reg_bridge/ack_rdata_reg*} $name] || [string match {u_reg_bridge/access_addr*} $name]} {
        lappend bank_registers $name
    }
}
puts "first_error: [llength $ingress_registers] ingress and [llength $bank_registers] bank registers to clock beside"
for {set bit 0} {$bit < 5} {incr bit} {
    foreach field {burst sample} {
        join_clock_and_scan "u_ingress.error_${field}_chain_reg\\\[$bit\\\]\$_DFFE_PP_" $ingress_registers
        join_clock_and_scan "u_reg_bridge/first_${field}_chain\\\[$bit\\\]\$_DFFE_PP_" $bank_registers
    }
}

# Stitch the new flops into the scan chains after a register of their own unit and clock
# Chain 6 takes the ingress flops after chain0[1], chain 7 the bridge flops after ack_rdata_reg[10].
proc stitch {after flops} {
    set previous [register_q $after]
    set scan_inputs {}
    foreach iterm [$previous getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend scan_inputs $iterm
        }
    }
    if {[llength $scan_inputs] != 1} {
        error "first_error: [llength $scan_inputs] scan inputs follow $after, expected one"
    }
    set next_scan_in [lindex $scan_inputs 0]
    $next_scan_in disconnect
    foreach flop $flops {
        [[instance $flop] findITerm SCD] connect $previous
        set previous [register_q $flop]
    }
    $next_scan_in connect $previous
    return [[$next_scan_in getInst] getName]
}

set ingress_flops {}
set bridge_flops {}
foreach field {burst sample} {
    for {set bit 0} {$bit < 5} {incr bit} {
        lappend ingress_flops "u_ingress.error_${field}_chain_reg\\\[$bit\\\]\$_DFFE_PP_"
        lappend bridge_flops "u_reg_bridge/first_${field}_chain\\\[$bit\\\]\$_DFFE_PP_"
    }
}
set chain_insertions [list \
    {u_ingress.chain0\[1\]$_DFFE_PP_} $ingress_flops \
    {u_reg_bridge/ack_rdata_reg\[10\]$_DFFE_PP_} $bridge_flops]
foreach {after flops} $chain_insertions {
    set follower [stitch $after $flops]
    puts "first_error: [llength $flops] flops stitched between $after and $follower"
}

# Write the chain listing with the new flops in place
set listing [open $start_chains]
set lines [split [string trimright [read $listing] \n] \n]
close $listing
set chain_file [open $out/scan_chains.txt w]
foreach line $lines {
    puts $chain_file $line
    foreach {after flops} $chain_insertions {
        if {[lindex [split $line " "] 2] eq $after} {
            foreach flop $flops {
                puts $chain_file "[lindex $line 0] [lindex $line 1] $flop"
            }
        }
    }
}
close $chain_file

# Count the cells that the start layout lacks, fill left out
proc cells_added {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {![dict exists $::masters [$inst getName]] && ![string match *__fill_* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Route the nets whose pins changed or moved, and give back their names
proc route_touched {label} {
    set after [net_signatures]
    set touched {}
    dict for {name pins} $after {
        if {![dict exists $::before $name] || [dict get $::before $name] ne $pins} {
            set net [$::block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend touched $name
        }
    }
    puts "first_error: $label, [cells_added] cells added, [llength $touched] nets to route"
    global_route -end_incremental
    lassign [split $::signal_layers -] bottom_layer top_layer
    set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $::route_iterations -output_drc $::out/drc.rpt -verbose 1]
    detailed_route {*}$route_options

    # Repeat the antenna repair while rerouted nets break the rules
    for {set round 1} {$round <= 3 && [check_antennas -report_file $::out/antenna.rpt] > 0} {incr round} {
        repair_antennas $::diode_cell -iterations 5 -ratio_margin $::antenna_margin
        detailed_route {*}$route_options
    }
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
    return $touched
}

# Time every mode at both corners on freshly extracted wires
proc extract_and_time {} {
    foreach corner {ss ff} {
        extract_parasitics -ext_model_file [lindex [dict get $::corners $corner] 1]
        write_spef $::out/$corner.spef
        read_corner_spef $corner $::out/$corner.spef
    }
}

global_connect
set touched [route_touched "first round"]
extract_and_time
set first_round [figures "after the first round"]

report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical_first_round.rpt

# Mend hold, slew and load in a second round, only where the first left a miss
# No margin is added, because every repair here is a new cell beside 1.0 logic that already meets hold.
set slew_misses [expr {[dict get $first_round slew_violations] + [dict get $first_round cap_violations]}]
if {[dict get $first_round hold] < 0 || $slew_misses > 0} {
    remove_fillers
    global_route -start_incremental
    set before [net_signatures]
    if {$slew_misses > 0} {
        repair_design
    }
    if {[dict get $first_round hold] < 0} {
        repair_timing -hold -hold_margin 0
    }
    place_new_cells
    set touched [lsort -unique [concat $touched [route_touched "second round"]]]
    extract_and_time
}
set touched_file [open $out/touched_nets.txt w]
puts $touched_file [join [lsort $touched] \n]
close $touched_file
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $out/antenna.rpt]

# Save the layout before extraction, which drops the router's patches
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
puts "first_error: written to $out"

# Time the changed layout on the wires of the saved database
extract_and_time
report_stage first_error $out $started
set after_figures [figures "after the change"]

# List the slew at every SRAM address pin at ss
set report [open $out/sram_address_slew.rpt w]
puts $report [format "%-32s %8s" pin slew_ns]
set over 0
foreach entry [lsort -index 0 [address_slews]] {
    lassign $entry pin slew
    if {$slew > $address_slew_limit} {
        incr over
    }
    puts $report [format "%-32s %8.4f" $pin $slew]
}
close $report
puts "first_error: $over SRAM address pins over $address_slew_limit ns at ss, listed in $out/sram_address_slew.rpt"

# Write the before and after figures for the run record
set summary [open $out/first_error_summary.rpt w]
puts $summary [format "%-18s %10s %10s" figure start changed]
foreach {name value} $before_figures {
    puts $summary [format "%-18s %10s %10s" $name $value [dict get $after_figures $name]]
}
puts $summary [format "%-18s %10d" cells_added [cells_added]]
puts $summary [format "%-18s %10d" nets_touched [llength $touched]]
puts $summary [format "%-18s %10d" runtime_s [expr {[clock seconds] - $started}]]
close $summary

if {$violations > 0 || $antennas > 0} {
    error "first_error: $violations routing and $antennas antenna violations"
}
