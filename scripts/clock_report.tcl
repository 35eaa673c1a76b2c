# Clock tree report

source flow/settings.tcl
set mode [setting_from_env CLOCK_MODE func]
set layout [setting_from_env CLOCK_LAYOUT $build_dir/final/$design.odb]
set out [file dirname $layout]
set mode_sdc [dict get $modes $mode]
set corner_names {ss tt ff}
puts "clock_report: $layout in $mode mode at $corner_names"

if {![file exists $layout]} {
    puts "clock_report: $layout is missing"
    exit 1
}
read_db $layout
read_corner_views $corner_names
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Extract the wires once for each corner
foreach corner $corner_names {
    extract_parasitics -ext_model_file [lindex [dict get $corners $corner] 1]
    write_spef $out/clock_$corner.spef
    read_spef -corner $corner $out/clock_$corner.spef
    file delete $out/clock_$corner.spef
}

# Read the clock slew limits that the constraints set
set limits [dict create]
write_sdc $out/clock_$mode.sdc
foreach line [split [read_text $out/clock_$mode.sdc] \n] {
    if {[string match "set_max_transition *-clock_path*" $line]
        && [regexp {\[get_clocks \{?([^\]\}]+)\}?\]} $line -> names]} {
        set limit [lsearch -inline -regexp [lrange [split $line] 1 end] {^[0-9.]+([eE][-+]?[0-9]+)?$}]
        foreach name $names {
            dict set limits $name $limit
        }
    }
}
file delete $out/clock_$mode.sdc

# Collect the pins of a clock's tree, from its port to the sinks
proc tree_pins {port} {
    set block [ord::get_db_block]
    set pins {}
    set queue [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || $net in $seen} {
            continue
        }
        lappend seen $net
        foreach iterm [$net getITerms] {
            lappend pins [$iterm getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![regexp {__(clk)?(buf|inv)_} [$master getName]] && [$master findMTerm GCLK] eq "NULL"} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [lsort -unique $pins]
}

# Give the worst rise or fall slew at a pin in one corner
proc worst_slew {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner -digits 4 [get_pins $pin]]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        return ""
    }
    return [expr {max($rise, $fall)}]
}

set summary [open $out/clock_report_$mode.rpt w]
set slews [open $out/clock_slews_$mode.rpt w]
puts $summary [format "%-4s %-9s %6s %9s %9s %9s %9s %9s %9s" corner clock sinks min_ns mean_ns max_ns skew_ns \
    tool_skew worst_slew]
puts $slews [format "%-48s %-9s %8s %8s %8s" pin clock {*}$corner_names]
set over 0

foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_name [lindex [get_property $clock sources] 0]]
    set registers [all_registers -clock $clock -clock_pins]
    set pins [tree_pins $port]
    puts "clock_report: $name, [llength $registers] register pins, [llength $pins] tree pins"

    # Slew at every pin of the tree
    set worst [dict create]
    foreach pin $pins {
        set row [format "%-48s %-9s" $pin $name]
        foreach corner $corner_names {
            set slew [worst_slew $pin $corner]
            if {$slew eq ""} {
                append row [format " %8s" -]
                continue
            }
            append row [format " %8.4f" $slew]
            if {![dict exists $worst $corner] || $slew > [dict get $worst $corner]} {
                dict set worst $corner $slew
            }
            if {[dict exists $limits $name] && $slew > [dict get $limits $name]} {
                incr over
                append row " over"
            }
        }
        puts $slews $row
    }

    # Insertion delay and skew at the registers
    foreach corner $corner_names {
        set arrivals {}
        foreach pin $registers {
            if {![catch {rise_arrival $pin $name $corner} arrival]} {
                lappend arrivals $arrival
            }
        }
        if {[llength $arrivals] == 0} {
            puts "clock_report: no register of $name is timed at $corner"
            exit 1
        }
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        with_output_to_variable text [list report_clock_skew -clocks $clock -scenes $corner -digits 4]
        set tool_skew -
        regexp {([-0-9.]+)\s+setup skew} $text -> tool_skew
        set line [format "%-4s %-9s %6d %9.3f %9.3f %9.3f %9.3f %9s %9.4f" $corner $name [llength $arrivals] \
            $low $mean $high [expr {$high - $low}] $tool_skew [dict get $worst $corner]]
        puts $summary $line
        puts "clock_report: $line"
    }
}
close $summary
close $slews

if {[dict size $limits] == 0} {
    puts "clock_report: the $mode constraints set no clock slew limit"
} elseif {$over > 0} {
    puts "clock_report: FAIL, $over clock pin slews over the limit, listed in $out/clock_slews_$mode.rpt"
    exit 1
}
puts "clock_report: $mode written to $out/clock_report_$mode.rpt and $out/clock_slews_$mode.rpt"
