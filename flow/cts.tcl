# Clock tree

source flow/settings.tcl
set out [stage_dir cts]
set started [clock seconds]

read_db $build_dir/place/$design.odb
read_corner_views {ss ff}
read_modes {ss ff}
free_scan_enable
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build both trees
# The SRAM clock pins stay on the tree as sinks, so that it balances them with
# the registers. Hung on a register leaf after the tree, the pins in the outer
# channels took up to 0.9 ns of slew at ss through their long wires.
set_placement_padding -masters $tie_padding_masters -left 1 -right 1
clock_tree_synthesis -buf_list $clock_buffers -no_inverters -max_skew $max_skew
report_cts -out_file $out/cts.rpt

# Clock the capture registers late, where the level asks for it
# The tree builder ignores latency set on pins, so each leaf that feeds capture registers gets a short chain of
# buffers in front of them alone, the first cell named driving the registers. Their clock then comes after the
# mean arrival, which the capture port's budget counts from, and the data that they pass on has room for it.
if {[llength $capture_clock_buffers] > 0} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves [dict create]
    foreach pin [get_pins -of_objects [get_cells $capture_registers] -filter "name == CLK"] {
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {leaf pins} $leaves {
        set xs {}
        set ys {}
        foreach pin $pins {
            lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set location [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
            [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
        set loads $pins
        foreach cell $capture_clock_buffers {
            set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
                -buffer_name capture_clock -net_name capture_clock]
            set loads [get_pins [get_full_name $buffer]/A]
        }
        puts "cts: [llength $pins] capture registers on $leaf clocked through $capture_clock_buffers"
    }

}

# Clock the registers that the level names through a buffer of their own from the input of their leaf buffer
# Their clock then comes about one buffer delay ahead of the leaf, earlier than the tree's mean, which an output
# register that launches into the port's budget can use. Hung on the leaf's input net alone, the register at the
# west pin took 154 ps of clock-pin slew at tt (run g16).
if {[llength $early_clock_registers] > 0} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach pin [get_pins -of_objects [get_cells $early_clock_registers] -filter "name == CLK"] {
        set iterm [sta::sta_to_db_pin $pin]
        set leaf [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match *clkbuf* [[$leaf getMaster] getName]]} {
            error "cts: [get_full_name $pin] hangs on [$leaf getName], not on a clock buffer"
        }
        set upper [[$leaf findITerm A] getNet]
        set register [$iterm getInst]
        set held [$register isDoNotTouch]
        $register setDoNotTouch 0
        $iterm disconnect
        $iterm connect $upper
        lassign [$register getLocation] x y
        insert_buffer -buffer_cell $early_clock_buffer -load_pins [list $pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name early_clock -net_name early_clock
        $register setDoNotTouch $held
        puts "cts: [get_full_name $pin] clocked through $early_clock_buffer from [$upper getName], ahead of [$leaf getName]"
    }
}

# Take port budgets from the built tree
set ::clock_tree_built 1
read_modes {ss ff}
free_scan_enable
estimate_parasitics -placement

# Delay the capture inputs by the capture-port step, ahead of repair
if {[llength $capture_hold_ports] > 0} {
    source flow/capture_port.tcl
    hold_capture_inputs cts
    estimate_parasitics -placement
}

# Repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 3 > $out/clock_skew.rpt
report_clock_latency -digits 3 > $out/clock_latency.rpt

# Check the SRAM clock arrivals against the registers' mean
set mean [mean_register_arrival clk ss]
set report [open $out/sram_clocks.rpt w]
puts $report [format "%-28s %9s %9s %9s" pin arrival offset slew]
puts $report [format "%-28s %9.3f" "registers of clk, mean" $mean]
set off_window {}
foreach pin [get_pins */u_sram/clk*] {
    set arrival [rise_arrival $pin clk ss]
    set offset [expr {$arrival - $mean}]
    puts $report [format "%-28s %9.3f %9.3f %9.3f" [get_full_name $pin] $arrival $offset [get_property $pin slew_max]]
    if {abs($offset) > $sram_clock_window} {
        lappend off_window [get_full_name $pin]
    }
}
close $report
if {[llength $off_window] > 0} {
    error "cts: [llength $off_window] SRAM clock pins lie over $sram_clock_window ns from the registers' mean: $off_window"
}
puts "cts: every SRAM clock pin within $sram_clock_window ns of the registers' mean arrival of [format %.3f $mean] ns at ss"

report_stage cts $out $started

# Save the stage
write_db $out/$design.odb
write_def $out/$design.def
puts "cts: written to $out"
