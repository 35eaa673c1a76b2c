# Worst paths report

source flow/settings.tcl
set mode [setting_from_env PATHS_MODE func]
set corner [setting_from_env PATHS_CORNER ss]
set layout [setting_from_env PATHS_LAYOUT $build_dir/final/$design.odb]
set out [file dirname $layout]
set spef [setting_from_env PATHS_SPEF $out/$corner.spef]
set path_count [setting_from_env PATHS_COUNT 5]

# Setup at the slow corner, hold at the fast one
set checks [dict create ss {setup max} ff {hold min}]
if {![dict exists $modes $mode] || ![dict exists $checks $corner]} {
    puts "worst_paths: no session for mode $mode at corner $corner"
    exit 1
}
lassign [dict get $checks $corner] check delay
set mode_sdc [dict get $modes $mode]
set report [setting_from_env PATHS_REPORT $out/worst_paths_${mode}_$corner.rpt]
puts "worst_paths: $check paths of $layout in $mode mode at $corner, wires from $spef"

foreach input [list $layout $spef $mode_sdc] {
    if {![file exists $input]} {
        puts "worst_paths: $input is missing"
        exit 1
    }
}
read_db $layout
read_corner_views [list $corner]
set ::clock_tree_built 1

# Read the wires before the constraints
# The port delays are set from the mean clock arrival at the registers when the
# constraints are read, so the wires must be in place by then. Read afterwards,
# they moved port path slacks by up to 0.08 ns.
read_spef -corner $corner $spef
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Count the cells of a path after its launch, and find the SRAMs it touches
# The path starts at the launch cell's output, so the launch clock tree is left
# out, and the launch cell itself is not counted.
proc path_cells {path_end} {
    set start [get_property $path_end startpoint]
    set start_cell ""
    if {![get_property $start is_port]} {
        set start_cell [get_full_name [get_cells -of_objects $start]]
    }
    set cells {}
    set masters {}
    set rams {}
    set buffers 0
    set points [get_property $path_end points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[string match sky130_sram_* $master]} {
            lappend rams $name
        }
        if {[get_property $pin direction] ne "output" || $name eq $start_cell || $name in $cells} {
            continue
        }
        lappend cells $name
        lappend masters [regsub {^sky130_fd_sc_hd__} $master {}]
        if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master]} {
            incr buffers
        }
    }
    return [list [llength $cells] $buffers [lsort -unique $rams] $data $masters]
}

# Give a path's clock share: the launch clock's latency at the launch register (or at the port's reference
# register) less the capture register's, less the reconvergence credit, read from the expanded report of the
# worst path to the endpoint. A positive share is time that the clock tree takes from the path; a negative one
# is time that it gives. For hold the signs turn round.
proc clock_share {delay endpoint} {
    with_output_to_variable text [list report_checks -path_delay $delay -to $endpoint -format full_clock_expanded -digits 4]
    set rows {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]?\s*(.*?)\s*$} $line -> step time description]} {
            lappend rows [list $time $description]
        }
    }
    set edges [lsearch -all -regexp -index 1 $rows {^clock \S+ \((rise|fall) edge\)$}]
    set arrival_end [lindex $edges 1]
    set uncertainty [lsearch -index 1 $rows {clock uncertainty}]
    set credit_at [lsearch -index 1 $rows {clock reconvergence pessimism}]
    # A delay limit that ignores clock latency (resets, crossings) has no clock share
    if {[regexp -line {^\s*-?[0-9.]+\s+-?[0-9.]+\s+max_delay} $text] || [regexp -line {min_delay} $text]} {
        return "-"
    }
    if {[llength $edges] < 2 || $uncertainty < 1} {
        puts "worst_paths: no launch and capture clock in the report to [get_full_name $endpoint]"
        exit 1
    }
    # Launch: the row before the port's external delay, or the clock pin of the register whose output follows
    set launch_at -1
    for {set i [lindex $edges 0]} {$i < $arrival_end} {incr i} {
        set description [lindex $rows $i 1]
        set next [lindex $rows [expr {$i + 1}] 1]
        if {$next eq "input external delay"} {
            set launch_at $i
            break
        }
        if {[regexp {^(\S+)/\S+ \(} $description -> cell] && [regexp {^(\S+)/\S+ \(} $next -> next_cell]
            && $cell eq $next_cell} {
            set launch_at $i
            break
        }
    }
    if {$launch_at < 0} {
        puts "worst_paths: no launch clock pin in the report to [get_full_name $endpoint]"
        exit 1
    }
    set launch [expr {[lindex $rows $launch_at 0] - [lindex $rows [lindex $edges 0] 0]}]
    set capture [expr {[lindex $rows [expr {$uncertainty - 1}] 0] - [lindex $rows [lindex $edges 1] 0]}]
    set credit [expr {$credit_at < 0 ? 0.0 : abs([lindex $rows $credit_at 0] - [lindex $rows [expr {$credit_at - 1}] 0])}]
    if {$delay eq "max"} {
        return [format %.3f [expr {$launch - $capture - $credit}]]
    }
    return [format %.3f [expr {$capture - $launch - $credit}]]
}

# Take the worst path of each endpoint, over every path group
set ends {}
# With PATHS_PORTS, take the worst path of each port that it names (cap_* for the capture port) in place of the
# worst endpoints
set ports [setting_from_env PATHS_PORTS ""]
if {$ports eq ""} {
    set found [find_timing_paths -path_delay $delay -group_path_count $path_count -endpoint_path_count 1]
} else {
    set found {}
    foreach port [get_ports $ports] {
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        lappend found {*}[find_timing_paths -path_delay $delay $side $port -group_path_count 1 -endpoint_path_count 1]
    }
    set path_count [llength $found]
}
foreach path_end $found {
    lappend ends [list [get_property $path_end slack] $path_end]
}
if {[llength $ends] == 0} {
    puts "worst_paths: no $check path found in $mode mode at $corner"
    exit 1
}

set rows {}
set seen {}
foreach entry [lsort -real -index 0 $ends] {
    lassign $entry slack path_end
    set endpoint [get_property $path_end endpoint]
    if {$ports eq "" && [get_full_name $endpoint] in $seen} {
        continue
    }
    lappend seen [get_full_name $endpoint]
    lassign [path_cells $path_end] depth buffers rams data masters
    set through [expr {[llength $rams] > 0 ? "yes, estimate ([join $rams {, }])" : "no"}]
    lappend rows [list [get_full_name [get_property $path_end startpoint]] $endpoint $slack $depth $buffers $through \
        [clock_share $delay $endpoint] $data $masters]
    if {[llength $rows] == $path_count} {
        break
    }
}

if {[llength $rows] < $path_count} {
    puts "worst_paths: only [llength $rows] endpoints with a $check path in $mode mode at $corner"
    exit 1
}

# Count the failing endpoints of the mode and the worst slack of each unit, by the first two levels of the
# endpoint's name (a lane of the correlator, a unit, a port)
set failing [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
set units [dict create]
foreach path_end $failing {
    set name [get_full_name [get_property $path_end endpoint]]
    set parts [split [regsub {/[^/]*$} $name {}] {./}]
    set unit [join [lrange $parts 0 [expr {[string match u_correlator* $name] ? 1 : 0}]] .]
    set slack [get_property $path_end slack]
    if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
        dict set units $unit [list $slack [expr {[dict exists $units $unit] ? [lindex [dict get $units $unit] 1] + 1 : 1}]]
    } else {
        dict set units $unit [list [lindex [dict get $units $unit] 0] [expr {[lindex [dict get $units $unit] 1] + 1}]]
    }
}

# The share of on-chip variation in each row: the slack again with the global derates at 1.0 (the SRAMs' own
# derate for their typical-only view stays, being a model margin, not variation)
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
set shares {}
foreach row $rows {
    set start [lindex $row 0]
    set from [expr {[llength [get_ports -quiet $start]] ? [list -from [get_ports $start]] : [list -through [get_pins $start]]}]
    set path_end [lindex [find_timing_paths -path_delay $delay {*}$from -to [lindex $row 1]] 0]
    lappend shares [expr {[get_property $path_end slack] - [lindex $row 2]}]
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Write the table, then each path in full
set channel [open $report w]
puts $channel "# $check paths, $mode mode, $corner, [file tail $layout] with [file tail $spef]"
puts $channel "# [llength $failing] failing endpoints; worst slack and count of failing endpoints by unit:"
foreach entry [lsort -real -index 1 [lmap {unit figures} $units {list $unit [lindex $figures 0] [lindex $figures 1]}]] {
    puts $channel [format "#   %-40s %9.3f %6d" {*}$entry]
    puts [format "worst_paths: failing %-40s %9.3f %6d" {*}$entry]
}
puts $channel "# clock_ns: launch clock latency less capture's, less the reconvergence credit (turned round for hold; - under a delay limit that ignores latency); ocv_ns: slack"
puts $channel "# lost to the 5 % derates on cells and wires; data_ns: arrival at the endpoint less that at the startpoint"
if {$ports ne ""} {
    puts $channel "# cells: the path's cells after the port or the launch register"
}
puts $channel [format "%-3s %-52s %-56s %9s %5s %7s %8s %7s %7s  %s" # startpoint endpoint slack_ns depth buf_inv clock_ns \
    ocv_ns data_ns [expr {$ports eq "" ? "through_sram" : "through_sram cells"}]]
set index 0
foreach row $rows share $shares {
    incr index
    lassign $row start endpoint slack depth buffers through clock data masters
    set line [format "%-3d %-52s %-56s %9.3f %5d %7d %8s %7.3f %7.3f  %s" $index $start [get_full_name $endpoint] $slack \
        $depth $buffers $clock $share $data $through]
    if {$ports ne ""} {
        append line " [join $masters ,]"
    }
    puts $channel $line
    puts "worst_paths: $line"
}
foreach row $rows {
    with_output_to_variable text [list report_checks -path_delay $delay -to [lindex $row 1] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3]
    puts $channel "\n$text"
}
close $channel
puts "worst_paths: $mode $check at $corner written to $report"
