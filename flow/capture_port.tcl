# Port hold steps: the capture inputs' and the outputs'

# Give the nets from a capture input's port buffer to its register
proc capture_input_nets {port} {
    set block [ord::get_db_block]
    set nets {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        for {set depth 0} {$depth < 4} {incr depth} {
            set output ""
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    set output [$pin getNet]
                }
            }
            if {$output eq "" || [$inst findITerm CLK] ne "NULL"} {
                break
            }
            lappend nets $output
            set next ""
            foreach load [$output getITerms] {
                if {[$load isInputSignal]} {
                    set next [$load getInst]
                }
            }
            if {$next eq ""} {
                break
            }
            set inst $next
        }
    }
    return $nets
}

# Give the worst hold slack at ff from a capture input
proc capture_hold_slack {port} {
    set paths [find_timing_paths -path_delay min -corner ff -from [get_ports $port] -group_path_count 1 \
        -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "capture port: no hold path from $port at ff"
    }
    return [get_property [lindex $paths 0] slack]
}

# Delay the capture inputs short of hold, one buffer each, and hold their nets and cells from repair
# The flow's hold repair would pad these ends to its own margin, which costs the ss setup of the same path
# about 2.5 times over. Each input gets one small buffer after its port buffer where the ff hold slack is under
# the margin, and never a second one.
proc hold_capture_inputs {stage} {
    set block [ord::get_db_block]
    set ports {}
    foreach pattern $::capture_hold_ports {
        foreach port [get_ports $pattern] {
            lappend ports [get_full_name $port]
        }
    }
    set inserted 0
    set held 0
    foreach port [lsort -dictionary $ports] {
        set name [string map {[ _ ] {}} $port]_hold
        set slack [capture_hold_slack $port]
        # The buffer's name gets a number appended, so look for it by prefix
        if {$slack < $::capture_hold_margin && [llength [get_cells -quiet ${name}*]] == 0} {
            # Place it at the net's load, so that the port buffer, not the small buffer, drives the wire
            set first [lindex [capture_input_nets $port] 0]
            set load ""
            foreach iterm [$first getITerms] {
                if {[$iterm isInputSignal]} {
                    set load [$iterm getInst]
                }
            }
            lassign [$load getLocation] x y
            set dbu [$block getDbUnitsPerMicron]
            set buffer [insert_buffer -net [get_nets [$first getName]] -buffer_cell $::capture_hold_buffer \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $name -net_name $name]
            [sta::sta_to_db_inst $buffer] setDoNotTouch 1
            incr inserted
            puts [format "%s: %s hold slack %.3f ns at ff, one %s added" $stage $port $slack $::capture_hold_buffer]
        }
        foreach net [capture_input_nets $port] {
            $net setDoNotTouch 1
            [[$net getFirstOutput] getInst] setDoNotTouch 1
            incr held
        }
    }
    puts "$stage: [llength $ports] capture inputs, $inserted hold buffers added, $held nets and their drivers held from repair"
    return $inserted
}

# Rebuild each capture input's and-or load mux in the form of the other capture inputs
# On revision B, 21 capture inputs met their register through an a22o_1, which took 0.33 ns at ss, where the
# other inputs passed an inverter and an o21ai_1 in 0.19 ns. With the hold buffer that ff then needed, they
# missed setup at ss by up to 0.09 ns. Three nand2 were fast enough at ss but too fast at ff to go without the
# hold buffer. The same function as an inverter of the input, an inverter of its select, a nand2 of the other
# pair and an o21ai_1 gives these inputs the path of the others.
proc rebuild_capture_muxes {} {
    set block [ord::get_db_block]
    set masters [dict map {role name} $::capture_mux_cells {[ord::get_db] findMaster $name}]
    set rebuilt 0
    foreach pattern $::capture_hold_ports {
        foreach port [get_ports $pattern] {
            set port [get_full_name $port]
            foreach net [capture_input_nets $port] {
                foreach iterm [$net getITerms] {
                    set mux [$iterm getInst]
                    if {![$iterm isInputSignal] || ![regexp {__a22o_[0-9]+$} [[$mux getMaster] getName]]} {
                        continue
                    }

                    # Take the input's pair and the other pair of the and-or
                    set capture_pin [[$iterm getMTerm] getName]
                    set side [string index $capture_pin 0]
                    set select [[$mux findITerm $side[expr {[string index $capture_pin 1] == 1 ? 2 : 1}]] getNet]
                    set other [expr {$side eq "A" ? "B" : "A"}]
                    set other_nets [list [[$mux findITerm ${other}1] getNet] [[$mux findITerm ${other}2] getNet]]
                    set output [[$mux findITerm X] getNet]
                    lassign [$mux getLocation] x y
                    set name [string map {[ _ ] {}} $port]_mux
                    odb::dbInst_destroy $mux

                    # Invert the input and its select, nand the other pair, and join them in the o21ai
                    set cells [dict create]
                    set nets [dict create]
                    dict for {role master} $masters {
                        set cell [odb::dbInst_create $block $master ${name}_$role]
                        $cell setLocation $x $y
                        $cell setPlacementStatus PLACED
                        dict set cells $role $cell
                        if {$role ne "output"} {
                            dict set nets $role [odb::dbNet_create $block ${name}_${role}_out]
                            [$cell getFirstOutput] connect [dict get $nets $role]
                        }
                    }
                    [[dict get $cells input] findITerm A] connect $net
                    [[dict get $cells select] findITerm A] connect $select
                    [[dict get $cells other] findITerm A] connect [lindex $other_nets 0]
                    [[dict get $cells other] findITerm B] connect [lindex $other_nets 1]
                    set join [dict get $cells output]
                    [$join findITerm A1] connect [dict get $nets input]
                    [$join findITerm A2] connect [dict get $nets select]
                    [$join findITerm B1] connect [dict get $nets other]
                    [$join findITerm Y] connect $output
                    incr rebuilt
                    break
                }
            }
        }
    }
    puts "place: $rebuilt capture load muxes rebuilt as\
        [join [lmap name [dict values $::capture_mux_cells] {string map {sky130_fd_sc_hd__ {}} $name}] {, }]"
}

# Put each output's register at its pin, driving the port buffer alone, and one buffer for its other loads
# Placement rebuffers the register's net with the loads inside the block, so the port buffer is joined to the
# register's output again here, and the chain left without loads is taken out.
proc place_pin_registers {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    dict for {port pattern} $::pin_registers {
        set bterm [$block findBTerm $port]
        set port_buffer [[[$bterm getNet] getFirstOutput] getInst]
        set register [sta::sta_to_db_inst [get_cells $pattern]]
        set register_net [[$register findITerm Q] getNet]

        # Join the port buffer to the register
        set input [$port_buffer findITerm A]
        set old_net [$input getNet]
        $input disconnect
        $input connect $register_net
        set removed 0
        while {$old_net ne $register_net && [llength [$old_net getBTerms]] == 0} {
            set loads [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            set driver [[$old_net getFirstOutput] getInst]
            if {[llength $loads] > 0 || ![regexp {__(buf|inv|clkbuf|clkinv)_} [[$driver getMaster] getName]]} {
                break
            }
            set next_net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old_net
            incr removed
            set old_net $next_net
        }

        # Move the register's other loads behind a buffer of their own
        set buffer_name [$port_buffer getName]
        set loads {}
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $buffer_name/A]] -filter "direction == input"] {
            if {[get_full_name $pin] ne "$buffer_name/A"} {
                lappend loads $pin
            }
        }
        set fanout_buffer [insert_buffer -load_pins $loads -buffer_cell $::pin_register_fanout_buffer \
            -buffer_name ${port}_fanout -net_name ${port}_fanout]

        # Take the fast register and the strong port buffer
        set register_master [regsub {_[0-9]+$} [[$register getMaster] getName] _$::pin_register_drive]
        $register swapMaster [$db findMaster $register_master]
        $port_buffer swapMaster [$db findMaster $::pin_register_buffer]

        # Keep both cells and their net from repair
        # Hold repair would shrink them back to the weakest cells to pad the output's hold at ff, which the
        # output's setup at ss pays for about 2.5 times over.
        $register setDoNotTouch 1
        $port_buffer setDoNotTouch 1
        $register_net setDoNotTouch 1

        # Place the cells in a row inward from the pin
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set step 0
        foreach inst [list $port_buffer $register [sta::sta_to_db_inst $fanout_buffer]] {
            incr step [expr {8 * $dbu}]
            set x [expr {min(max($pin_x, [$core xMin] + $step), [$core xMax] - $step)}]
            set y [expr {min(max($pin_y, [$core yMin] + $step), [$core yMax] - $step)}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        puts "place: $port driven by [$register getName] ($register_master) through $::pin_register_buffer at its pin,\
            [llength $loads] other loads behind $::pin_register_fanout_buffer, $removed cells of the old chain removed"
    }
}

# Give the worst hold slack at ff to an output
proc output_hold_slack {port} {
    set paths [find_timing_paths -path_delay min -corner ff -to [get_ports $port] -group_path_count 1 \
        -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        error "output hold: no hold path to $port at ff"
    }
    return [get_property [lindex $paths 0] slack]
}

# Give the outputs named by the output hold step's patterns, in order
proc output_hold_list {} {
    set ports {}
    foreach pattern $::output_hold_ports {
        foreach port [get_ports $pattern] {
            if {[get_property $port direction] eq "output"} {
                lappend ports [get_full_name $port]
            }
        }
    }
    return [lsort -dictionary -unique $ports]
}

# Tell whether an output of the step reads its ff hold under the margin without a buffer of the step
proc output_hold_needed {} {
    foreach port [output_hold_list] {
        set name [string map {[ _ ] {}} $port]_hold
        if {[output_hold_slack $port] < $::output_hold_margin && [llength [get_cells -quiet ${name}*]] == 0} {
            return 1
        }
    }
    return 0
}

# Delay each output short of hold by one buffer between its register's net and its port buffer
# The port buffer and its net are held from repair, so the step lifts the hold for the buffer's insertion alone
# and sets it again, with the new buffer held too.
proc hold_output_ports {stage} {
    set block [ord::get_db_block]
    set ports [output_hold_list]
    set inserted 0
    foreach port $ports {
        set name [string map {[ _ ] {}} $port]_hold
        set slack [output_hold_slack $port]
        if {$slack >= $::output_hold_margin || [llength [get_cells -quiet ${name}*]] > 0} {
            continue
        }
        set port_buffer [[[$block findBTerm $port] getNet] getFirstOutput]
        if {$port_buffer eq "NULL"} {
            error "$stage: $port has no driver"
        }
        set port_buffer [$port_buffer getInst]
        set input [$port_buffer findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "$stage: the driver [$port_buffer getName] of $port has no input A"
        }
        set net [$input getNet]
        lassign [$port_buffer getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        set touch [list [$port_buffer isDoNotTouch] [$net isDoNotTouch]]
        $port_buffer setDoNotTouch 0
        $net setDoNotTouch 0
        set buffer [insert_buffer -load_pins [list [get_pins [$port_buffer getName]/A]] \
            -buffer_cell $::output_hold_buffer \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $name -net_name $name]
        $port_buffer setDoNotTouch [lindex $touch 0]
        $net setDoNotTouch [lindex $touch 1]
        [sta::sta_to_db_inst $buffer] setDoNotTouch 1
        incr inserted
        puts [format "%s: %s hold slack %.3f ns at ff, one %s added ahead of %s" $stage $port $slack \
            $::output_hold_buffer [$port_buffer getName]]
    }
    puts "$stage: [llength $ports] outputs in the output hold step, $inserted hold buffers added"
    return $inserted
}
