# Hand-off constraints check

source flow/settings.tcl
set mode [setting_from_env HANDOFF_MODE func]
set corner [setting_from_env HANDOFF_CORNER ss]
set handoff_dir [setting_from_env HANDOFF_DIR $build_dir/handoff]
set sdc [setting_from_env HANDOFF_SDC $handoff_dir/${design}_${mode}_$corner.sdc]
set signoff_report [setting_from_env SIGNOFF_REPORT $build_dir/signoff/$design/report.json]
set work [setting_from_env CHECK_WORK $build_dir/checks/handoff_sdc_${mode}_$corner]
set slack_tolerance 0.010
file mkdir $work

# Judge setup at ss and hold at ff, as sign-off does
set judged [dict create ss {setup max} ff {hold min}]
if {![dict exists $judged $corner] || ![dict exists $corners $corner]} {
    puts "handoff-sdc-check: FAIL, no check is defined at corner $corner"
    exit 1
}
lassign [dict get $judged $corner] check path_delay
set library [lindex [dict get $corners $corner] 0]
if {![regexp {__(\w+)\.lib$} $library -> signoff_corner]} {
    puts "handoff-sdc-check: FAIL, can't name the sign-off corner of $library"
    exit 1
}
puts "handoff-sdc-check: $sdc in $mode mode, $check at $signoff_corner"

set results {}
proc record {item passed detail} {
    lappend ::results $item $passed
    puts [format "handoff-sdc-check: %-14s %s  %s" $item [expr {$passed ? "PASS" : "FAIL"}] $detail]
}

# Run a command with the tool's messages logged, and give the warnings and errors that it printed
proc logged {name command} {
    set log $::work/$name.log
    log_begin $log
    set failed [catch {uplevel #0 $command} message]
    log_end
    set faults [lsearch -all -inline -regexp [split [read_text $log] \n] {^(Warning|Error)}]
    if {$failed} {
        lappend faults "Error: $message"
    }
    return $faults
}

# Accept only plain SDC commands on ports, pins, cells and clocks
set sdc_commands {
    create_clock create_generated_clock current_design set_case_analysis set_clock_groups set_clock_latency
    set_clock_transition set_clock_uncertainty set_disable_timing set_driving_cell set_false_path
    set_input_delay set_input_transition set_load set_max_capacitance set_max_delay set_max_fanout
    set_max_transition set_min_delay set_multicycle_path set_output_delay set_propagated_clock
    set_timing_derate set_units
}
set object_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells list all_inputs all_outputs all_clocks current_design}
set text_faults {}
if {[catch {read_text $sdc} sdc_text]} {
    lappend text_faults "can't read $sdc"
} else {
    set number 0
    set statement ""
    foreach line [split $sdc_text \n] {
        incr number
        append statement [string trimright $line \\] " "
        if {[string index $line end] eq "\\"} {
            continue
        }
        set statement [string trim $statement]
        if {$statement ne "" && [string index $statement 0] ne "#"} {
            set command [lindex [split $statement] 0]
            if {$command ni $sdc_commands} {
                lappend text_faults "line $number runs $command"
            }
            foreach {-> inner} [regexp -all -inline {(?:^|[\s\[])\[([^\s\]]+)} $statement] {
                if {$inner ni $object_commands} {
                    lappend text_faults "line $number calls $inner"
                }
            }
            if {[string first "\$" $statement] >= 0} {
                lappend text_faults "line $number reads a variable"
            }
            if {[string match "*-reference_pin*" $statement]} {
                lappend text_faults "line $number times a port against a reference pin"
            }
        }
        set statement ""
    }
}
record self-contained [expr {[llength $text_faults] == 0}] \
    [expr {[llength $text_faults] ? [join [lrange $text_faults 0 4] "; "] : "plain SDC commands only"}]

# Read the hand-off netlist, this corner's Liberty and parasitics, and the constraints
set read_faults {}
set spef $handoff_dir/${design}_$corner.spef
foreach lib [concat [list $library] $sram_libs] {
    lappend read_faults {*}[logged liberty [list read_liberty $lib]]
}
lappend read_faults {*}[logged netlist [list read_verilog $handoff_dir/$design.v]]
lappend read_faults {*}[logged link [list link_design $design]]
lappend read_faults {*}[logged spef [list read_spef $spef]]
lappend read_faults {*}[logged sdc [list read_sdc $sdc]]
record read [expr {[llength $read_faults] == 0}] \
    [expr {[llength $read_faults] ? [join [lrange $read_faults 0 4] "; "] : "no warning or error"}]

# Give the macros whose every clock pin the mode's case analysis holds at a constant
proc stopped_macros {} {
    set stopped {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell ref_name] ni $::sram_cells} {
            continue
        }
        set clocks [lsearch -all -inline -regexp [lmap pin [get_pins -of_objects $cell] {get_full_name $pin}] \
            {/clk[0-9]+$}]
        set held [expr {[llength $clocks] > 0}]
        foreach name $clocks {
            if {[sta::pin_sim_logic_value [get_pins $name]] ni {0 1}} {
                set held 0
            }
        }
        if {$held} {
            lappend stopped [get_full_name $cell]
        }
    }
    return $stopped
}

# Tell whether every start of an endpoint's paths is an output of a stopped macro
proc behind_stopped_macros {name stopped} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        return 0
    }
    set starts [get_fanin -to $pin -startpoints_only -flat]
    if {[llength $starts] == 0} {
        return 0
    }
    foreach start $starts {
        if {[get_property $start is_port] || [get_full_name [get_cells -of_objects $start]] ni $stopped} {
            return 0
        }
    }
    return 1
}

# Look for endpoints that no constraint reaches
# Where the mode's case analysis holds every clock pin of a macro at a constant, as revision B's memory gates
# do in shift, the macro launches nothing, and an endpoint that only its outputs reach cannot change in that
# mode: such endpoints are counted, not faulted. Every other line that check_setup prints is a fault.
set setup_faults {}
foreach line [logged setup [list check_setup -verbose -unconstrained_endpoints -no_clock]] {
    if {[string match "Error*" $line]} {
        lappend setup_faults $line
    }
}
set accepted 0
if {[catch {read_text $work/setup.log} setup_text]} {
    lappend setup_faults "no check_setup log"
} else {
    set stopped [stopped_macros]
    set header ""
    set sections [dict create]
    foreach line [lsearch -all -inline -regexp [split $setup_text \n] {\S}] {
        if {[regexp {^\s} $line]} {
            dict lappend sections $header [string trim $line]
        } else {
            set header $line
            dict set sections $header {}
        }
    }
    dict for {header names} $sections {
        set left {}
        foreach name $names {
            if {[string match "*unconstrained endpoints*" $header] && [behind_stopped_macros $name $stopped]} {
                incr accepted
            } else {
                lappend left $name
            }
        }
        if {[llength $names] == 0 || [llength $left] > 0} {
            lappend setup_faults $header {*}$left
        }
    }
}
set held_note [expr {$accepted ? ", $accepted endpoints behind macros whose clocks the mode holds still" : ""}]
record constrained [expr {[llength $setup_faults] == 0}] \
    [expr {[llength $setup_faults] ? "[llength $setup_faults] lines from check_setup, first: [lindex $setup_faults 0]" : "every endpoint constrained$held_note"}]

# Compare the worst slack with the sign-off figure of this mode and corner
# A figure that is missing or not a number fails, and so does a session that times no path.
set key ${check}_slack_${mode}_${signoff_corner}_ns
if {[catch {
    package require json
    set figures [dict get [json::json2dict [read_text $signoff_report]] figures]
    if {![dict exists $figures $key]} {
        error "$signoff_report has no $key"
    }
    set reference [dict get $figures $key]
    if {![string is double -strict $reference]} {
        error "$key is '$reference', not a number"
    }
    set measured [worst_slack -$path_delay]
    if {abs($measured) > 1e6} {
        error "no $check path was timed"
    }
    report_checks -path_delay $path_delay -group_path_count 5 -format full_clock_expanded -digits 4 > $work/$check.rpt
    set gap [expr {abs($measured - $reference)}]
    record slack [expr {$gap <= $slack_tolerance}] \
        [format "%s WNS %.4f ns against sign-off %.4f ns (%s), %.1f ps apart, %.0f ps allowed" \
            $check $measured $reference $key [expr {$gap * 1000}] [expr {$slack_tolerance * 1000}]]
} message]} {
    record slack 0 "no figure: $message"
}

# Give the verdict
set failed [llength [lsearch -all [dict values $results] 0]]
if {$failed || [dict size $results] != 4} {
    puts "handoff-sdc-check: FAIL, $failed of [dict size $results] items failed for $mode at $corner"
    exit 1
}
puts "handoff-sdc-check: PASS, $mode at $corner"
exit 0
