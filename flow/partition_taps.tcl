# Partition clock taps and root delay

# A partition's registers sit its own insertion delay (about 330 ps at SS) behind its clock pin. Balanced
# by the tree builder, the pins came off a deep trunk and the top's registers behind a tree just as deep,
# whose derates cost hold buffers on every path between branches. Each partition is fed instead from a
# buffer beside its pin, straight from a root buffer at the clock port, and a chain of buffers ahead of the
# top's own tree delays its registers to meet the partitions' registers. The chain is common to every top
# register, so it adds no derate to paths between them.

# Return a view's insertion delay at its clock pin for an input slew, from its max_clock_tree_path table
proc view_insertion {lib_file pin_name slew} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin_name\")" $text]
    set arc [string first max_clock_tree_path $text $start]
    if {$start < 0 || $arc < 0} {
        error "partition taps: $lib_file has no insertion delay at $pin_name"
    }
    regexp -start $arc {cell_rise\((\w+)\)[^"]*"([^"]*)"} $text -> template values
    set table [string first "lu_table_template($template)" $text]
    regexp -start $table {index_1\("([^"]*)"\)} $text -> index
    set slews [split $index ,]
    set delays [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
    set slew_0 [lindex $slews [expr {$i - 1}]]
    set slew_1 [lindex $slews $i]
    set delay_0 [lindex $delays [expr {$i - 1}]]
    set delay_1 [lindex $delays $i]
    return [expr {$delay_0 + ($delay_1 - $delay_0) * ($slew - $slew_0) / ($slew_1 - $slew_0)}]
}

# Return the mean late arrival of the top's own registers on a clock at the slow corner
proc register_mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_name [get_property $pin clocks]] ne $clock ||
            [string match ICG* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / $count}]
}

set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm $::env(CLOCK_PORT)]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

# Put a root buffer at the clock port ahead of the tree
set tree_pins {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend tree_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins $tree_pins -location [list $port_x $port_y] \
    -buffer_name clock_root -net_name clock_root_out
set root_net [[[[lindex [$port_net getITerms] 0] getInst] findITerm Y] getNet]

# Feed each partition from a buffer beside its clock pin
foreach partition $partitions {
    lassign $partition inst clock_pin
    set box [$clock_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    $clock_pin connect $root_net
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -load_pins [list [$inst getName]/$::env(PARTITION_CLOCK_PIN)] \
        -location [list $pin_x $pin_y] -buffer_name [$inst getName]_clock_tap -net_name [$inst getName]_clock
}

# Buffer the long wires from the root to the taps
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# Return the arrival of a partition's registers, from its pin's arrival and slew and its view
set view_lib [lsearch -inline $::env(SLOW_LIB_FILES) *$::env(PARTITION_MASTERS)_ss.lib]
proc partition_arrival {inst} {
    set pin [get_pins [$inst getName]/$::env(PARTITION_CLOCK_PIN)]
    set arrival [clock_arrival $pin]
    set slew [get_property $pin slew_max_rise]
    set insertion [view_insertion $::view_lib $::env(PARTITION_CLOCK_PIN) $slew]
    return [list [expr {$arrival + $insertion}] $arrival $slew $insertion]
}

# Delay the top's tree at its root until its registers meet the partitions' registers
set step $::env(ROOT_DELAY_STEP)
set mean [register_mean_arrival $::env(CLOCK_PORT)]
set aim 0.0
foreach partition $partitions {
    set aim [expr {$aim + [lindex [partition_arrival [lindex $partition 0]] 0] / [llength $partitions]}]
}
set root_stages 0
while {$mean < $aim - $step / 2.0 && $root_stages < 40} {
    incr root_stages
    insert_buffer -buffer_cell $::env(ROOT_DELAY_BUFFER) -load_pins $tree_pins \
        -location [list $port_x $port_y] -buffer_name clock_root_delay_$root_stages \
        -net_name clock_root_delay_$root_stages
    estimate_parasitics -placement
    set mean [register_mean_arrival $::env(CLOCK_PORT)]
}

# Delay each partition's tap until its registers meet the top's
set tap_report {}
foreach partition $partitions {
    lassign $partition inst clock_pin
    set tap [[[$clock_pin getNet] getFirstOutput] getInst]
    lassign [$tap getLocation] tap_x tap_y
    set stages 0
    while {[lindex [partition_arrival $inst] 0] < $mean - $step / 2.0 && $stages < 40} {
        incr stages
        insert_buffer -buffer_cell $::env(ROOT_DELAY_BUFFER) -load_pins [list [$tap getName]/A] \
            -location [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]] \
            -buffer_name [$inst getName]_clock_delay_$stages -net_name [$inst getName]_clock_delay_$stages
        estimate_parasitics -placement
    }
    lassign [partition_arrival $inst] registers arrival slew insertion
    lappend tap_report [format "%-8s pin %6.1f  slew %5.1f  view insertion %6.1f  registers %6.1f  tap delay stages %d" \
        [$inst getName] $arrival $slew $insertion $registers $stages]
}
lappend tap_report [format "top registers %.1f ps after %d root delay stages" $mean $root_stages]
puts [join $tap_report \n]
file mkdir $::env(RESULTS_DIR)/reports
set file [open $::env(RESULTS_DIR)/reports/4_cts_partition_taps.txt w]
puts $file [join $tap_report \n]
close $file
