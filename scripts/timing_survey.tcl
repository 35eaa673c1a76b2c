# Timing survey of a stage

source flow/settings.tcl
set layout [setting_from_env SURVEY_LAYOUT $build_dir/place/$design.odb]
set wires [setting_from_env SURVEY_WIRES placement]
set count [setting_from_env SURVEY_COUNT 12]
puts "timing_survey: $layout, wires by $wires"
if {![file exists $layout]} {
    puts "timing_survey: $layout is missing"
    exit 1
}

# Read the layout and the slow corner
read_db $layout
read_corner_views {ss}
if {$wires ne "placement"} {
    set ::clock_tree_built 1
}

# Estimate or read the wires ahead of the constraints, whose port budgets follow the clock arrivals
switch -- $wires {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    default {
        read_spef -corner ss $wires
    }
}
read_modes {ss}

# Group the failing endpoints by unit (a correlator lane, a unit, a port)
set failing [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
set units [dict create]
foreach path_end $failing {
    set name [get_full_name [get_property $path_end endpoint]]
    set parts [split [regsub {/[^/]*$} $name {}] {./}]
    set unit [join [lrange $parts 0 [expr {[string match u_correlator* $name] ? 1 : 0}]] .]
    set slack [get_property $path_end slack]
    set worst [expr {[dict exists $units $unit] ? min($slack, [lindex [dict get $units $unit] 0]) : $slack}]
    set number [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 1] + 1 : 1}]
    dict set units $unit [list $worst $number]
}
puts [format "timing_survey: func WNS %.3f ns, TNS %.3f ns, %d failing endpoints" [worst_slack -max] \
    [total_negative_slack -max] [llength $failing]]
foreach entry [lsort -real -index 1 [lmap {unit figures} $units {list $unit {*}$figures}]] {
    puts [format "timing_survey:   %-36s %8.3f %6d" {*}$entry]
}

# List the worst endpoints with their start
foreach path_end [lrange $failing 0 [expr {$count - 1}]] {
    puts [format "timing_survey:   %8.3f %s -> %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
