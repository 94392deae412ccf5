# Read back one corner and mode of a hand-off

set start_time [clock milliseconds]
proc progress {text} {
    puts [format "readback: %s (%.0f s)" $text [expr {([clock milliseconds] - $::start_time) / 1000.0}]]
    flush stdout
}

set design $::env(READ_DESIGN)
set views $::env(READ_VIEWS)
set corner $::env(READ_CORNER)
set mode $::env(READ_MODE)

# Read technology, cells and macros
foreach lef $::env(READ_LEFS) {
    read_lef $lef
}
foreach lib $::env(READ_LIBS) {
    read_liberty $lib
}
progress "$corner libraries read"

# Link the netlist
read_verilog $views/$design.v
link_design $design
progress "netlist linked"

# Read the parasitics and the constraints
read_spef $views/${design}_$corner.spef
progress "parasitics read"
read_sdc $views/${design}_$mode.sdc
progress "$mode constraints read"

# Count the driven nets without parasitics
# A driver counts only if its net has a load, because the spare cells and the full adders' unused carry outputs
# drive nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set partial 0
set unloaded 0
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
        continue
    }
    if {[string first / $name] < 0} {
        set pin [sta::get_port_pin [get_ports $name]]
    } else {
        set pin [get_pins $name]
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr loads
        }
    }
    $connected finish
    if {$loads} {
        incr unannotated
        puts "unannotated $name"
    } else {
        incr unloaded
    }
}
puts "figure unannotated_nets $unannotated"
puts "figure partially_annotated_nets $partial"
puts "figure unloaded_drivers $unloaded"

# Compare the level's own abstract and timing view with its netlist
# Every signal port of the netlist must stand in both views with the same direction, and the abstract must
# carry a power and a ground pin.
set block [ord::get_db_block]
set netlist_ports {}
foreach bterm [$block getBTerms] {
    dict set netlist_ports [$bterm getName] [string tolower [$bterm getIoType]]
}
read_lef $views/$design.lef
set abstract_ports {}
set supplies {}
foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $design]
    if {$master eq "NULL"} {
        continue
    }
    foreach mterm [$master getMTerms] {
        set use [$mterm getSigType]
        if {$use in {POWER GROUND}} {
            lappend supplies "[$mterm getName] $use"
        } else {
            dict set abstract_ports [$mterm getName] [string tolower [$mterm getIoType]]
        }
    }
}
read_liberty $views/${design}_$corner.lib
set timing_ports {}
foreach port [get_lib_pins ${design}_$corner/$design/*] {
    if {![$port is_bus]} {
        dict set timing_ports [get_name $port] [get_property $port direction]
    }
}
foreach {view ports} [list abstract $abstract_ports timing $timing_ports] {
    set missing 0
    set wrong 0
    dict for {name direction} $netlist_ports {
        if {![dict exists $ports $name]} {
            incr missing
            puts "mismatch $view lacks $name"
        } elseif {[dict get $ports $name] ne $direction} {
            incr wrong
            puts "mismatch $view has $name as [dict get $ports $name], netlist as $direction"
        }
    }
    set extra [llength [lmap name [dict keys $ports] {expr {[dict exists $netlist_ports $name] ? [continue] : $name}}]]
    puts "figure ${view}_ports [dict size $ports]"
    puts "figure ${view}_missing_ports $missing"
    puts "figure ${view}_wrong_directions $wrong"
    puts "figure ${view}_extra_ports $extra"
}
puts "figure netlist_ports [dict size $netlist_ports]"
puts "supplies [join $supplies ,]"
progress "own views compared"

# Time the level
puts [format "figure setup_wns_ps %.1f" [sta::worst_slack -max]]
puts [format "figure hold_wns_ps %.1f" [sta::worst_slack -min]]
puts "figure setup_failing [sta::endpoint_violation_count max]"
puts "figure hold_failing [sta::endpoint_violation_count min]"
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap} > $::env(READ_REPORTS)/setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -fields {slew cap} > $::env(READ_REPORTS)/hold.txt
progress "timed"

# Find the worst paths into and out of the partitions
# Only the top has them, timed through the partitions' timing views.
set partitions [get_cells -quiet -filter "ref_name == wse_part" *]
if {[llength $partitions]} {
    set top_starts [concat [all_registers -cells] [all_inputs -no_clocks]]
    set top_ends [concat [all_registers -cells] [all_outputs]]
    foreach check {setup hold} delay {max min} {
        foreach class {top_to_partition partition_to_top} from [list $top_starts $partitions] \
            to [list $partitions $top_ends] {
            set ends [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                puts "path $check $class none"
                continue
            }
            set end [lindex $ends 0]
            puts [format "path %s %s %.1f %s %s" $check $class [sta::time_sta_ui [$end slack]] \
                [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
        }
    }
    progress "partition ports timed"

    # Report the clock arrival at the partitions' clock pins and at the top's own registers
    foreach partition $partitions {
        set pin [get_pins [get_full_name $partition]/clk]
        puts [format "latency %s %.1f %.1f" [get_full_name $partition] [get_property $pin arrival_min_rise] \
            [get_property $pin arrival_max_rise]]
    }
    set arrivals {}
    foreach pin [all_registers -rise_clock clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals]} {
        puts [format "latency top_registers %.1f %.1f %.1f %d" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
    }
    progress "clock arrivals reported"
}
puts "readback: done"
