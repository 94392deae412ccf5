# Flat timing of the engine

set start_time [clock milliseconds]
proc progress {text} {
    puts [format "flat: %s (%.0f s)" $text [expr {([clock milliseconds] - $::start_time) / 1000.0}]]
    flush stdout
}

set corner $::env(FLAT_CORNER)
set checks $::env(FLAT_CHECKS)
set reports $::env(FLAT_REPORTS)
set partitions {u_part0 u_part1 u_part2 u_part3}
file mkdir $reports

# Read the corner's cells and memories
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
progress "$corner libraries read"

# Link the top with the partition's netlist in every instance
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design wse_top
progress "engine linked"

# Read the parasitics of each level
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PART_SPEF)
}
progress "parasitics read"

# Constraints
# The port budgets are taken at the mean clock arrival of the built tree, which now counts the partitions'
# registers as well as the top's. Nothing may be timed before the constraints are read, because a port load
# set after the parasitics have been reduced is left out until they are read again.
set ::clock_tree_built 1
source $::env(FLAT_SDC)

# Scale every memory's delays and checks by the kit's own spread from TT to this corner, as sign-off does in its
# session of the corner, because their Liberty has a typical corner only. The top's constraints name only the
# top's memories and cannot tell this session's corner.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeram7_64x256}]
set slow [expr {$corner eq "ss"}]
set_timing_derate -late -cell_delay [expr {$slow ? 1.55 : 1.10}] $memory_cells
set_timing_derate -early -cell_delay [expr {$slow ? 0.90 : 0.65}] $memory_cells
set_timing_derate -late -cell_check [expr {$slow ? 1.75 : 1.00}] $memory_cells
set_timing_derate -early -cell_check [expr {$slow ? 1.50 : 1.00}] $memory_cells
set_propagated_clock [all_clocks]
progress "constraints read"

# Count the nets without parasitics
# A driver that is missing from the parasitics counts only if its net has a load, because the spare cells and
# the full adders' unused carry outputs drive nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded 0
set partial 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly eq "" ? "none" : "partial"}]
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    if {$section eq "partial"} {
        incr partial
        lappend unannotated "$name partial"
        continue
    }
    set loads 0
    if {[string first / $name] < 0} {
        set pin [sta::get_port_pin [get_ports $name]]
    } else {
        set pin [get_pins $name]
    }
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr loads
        }
    }
    $connected finish
    if {$loads} {
        lappend unannotated "$name none"
    } else {
        incr unloaded
    }
}
set drivers 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_leaf] && [$pin is_driver]} {
        incr drivers
    }
}
set file [open $reports/unannotated.txt w]
puts $file [join $unannotated \n]
close $file
puts "figure driver_nets $drivers"
puts "figure unannotated_nets [llength $unannotated]"
puts "figure partially_annotated_nets $partial"
puts "figure unloaded_drivers $unloaded"
progress "annotation counted"

# Find the worst path between two sets of cells, as its slack, start pin, end pin and report
proc worst_path {delay from to} {
    set ends [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]

    # Pass the path end by value, because the capture runs its command in a scope of its own
    with_output_to_variable text [list sta::report_path_end $end]
    return [list [sta::time_sta_ui [$end slack]] [get_full_name [[[$end path] start_path] pin]] \
        [get_full_name [$end pin]] $text]
}

proc level {name} {
    set level [lindex [split $name /] 0]
    expr {$level in $::partitions ? $level : "top"}
}

proc report_class {check name found} {
    global reports corner
    if {![llength $found]} {
        puts "path $check $name none"
        return
    }
    lassign $found slack start end text
    puts [format "path %s %s %.1f %s %s" $check $name $slack $start $end]
    set file [open $reports/${check}_${corner}_classes.txt a]
    puts $file "$name\n\n$text\n"
    close $file
}

# Sort the registers, memories and ports by level
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
foreach name [concat top $partitions] {
    dict set sequential $name {}
}
foreach cell [concat [all_registers -cells] $memories] {
    dict lappend sequential [level [get_full_name $cell]] $cell
}
set top_starts [concat [dict get $sequential top] [all_inputs -no_clocks]]
set top_ends [concat [dict get $sequential top] [all_outputs]]
set partition_cells {}
foreach partition $partitions {
    lappend partition_cells {*}[dict get $sequential $partition]
}

foreach check $checks {
    set delay [expr {$check eq "setup" ? "max" : "min"}]

    # Figures
    puts [format "figure %s_wns_ps %.1f" $check [sta::worst_slack -$delay]]
    puts [format "figure %s_tns_ps %.1f" $check [sta::total_negative_slack -$delay]]
    puts "figure ${check}_failing [sta::endpoint_violation_count $delay]"
    puts "figure ${check}_endpoints [sta::endpoint_count]"
    progress "$check timed"

    # Worst paths of the engine
    report_checks -path_delay $delay -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} \
        -digits 1 > $reports/${check}_${corner}_paths.txt

    # Worst path of each class
    # The partitions are searched together, and one by one only where their worst path runs from one partition
    # to another.
    file delete $reports/${check}_${corner}_classes.txt
    report_class $check top_to_partition [worst_path $delay $top_starts $partition_cells]
    report_class $check partition_to_top [worst_path $delay $partition_cells $top_ends]
    set found [worst_path $delay $partition_cells $partition_cells]
    if {[llength $found] && [level [lindex $found 1]] ne [level [lindex $found 2]]} {
        report_class $check between_partitions $found
        set found {}
        foreach partition $partitions {
            set cells [dict get $sequential $partition]
            set inside [worst_path $delay $cells $cells]
            if {[llength $inside] && (![llength $found] || [lindex $inside 0] < [lindex $found 0])} {
                set found $inside
            }
        }
    }
    report_class $check inside_partition $found
    report_class $check inside_top [worst_path $delay $top_starts $top_ends]
    progress "$check paths reported"
}

# Clock latency and skew
report_clock_latency -digits 1 > $reports/latency_$corner.txt
report_clock_skew -digits 1 >> $reports/latency_$corner.txt
report_clock_skew -hold -digits 1 >> $reports/latency_$corner.txt

# Latency of each level's registers
# The late arrival at each register's clock pin, averaged over the level, so that the skew between the levels
# can be compared with the partition's port budget.
foreach clock {clk pclk} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            dict lappend arrivals [level [get_full_name $pin]] $arrival
        }
    }
    dict for {level times} $arrivals {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "latency %s %s %.1f %.1f %.1f %d" $clock $level $mean [tcl::mathfunc::min {*}$times] \
            [tcl::mathfunc::max {*}$times] [llength $times]]
    }
}
progress "clocks reported"
puts "flat: done"
