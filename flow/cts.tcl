# Clock tree stage

set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/3_place.odb

# Read the slow and fast corners
define_corners ss ff
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $lib
}
source flow/read_constraints.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)

# Estimate clock wires on M5
# The kit's default clock wire is the resistance of the thin layers, which the tree never uses.
set_wire_rc -clock -layer M5

# Take the memories off the tree
# The tree builder would balance each memory clock pin against the registers. Every memory is hung on a tap of
# its own once the tree stands, ahead of its input registers.
set block [ord::get_db_block]
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(MEMORY_MASTERS)} {
        set clock_pin [$inst findITerm $::env(MEMORY_CLOCK_PIN)]
        lappend memories [list $inst $clock_pin [$clock_pin getNet]]
        $clock_pin disconnect
    }
}
puts "clock tree: [llength $memories] memories taken off the tree"

# Take the partitions off the tree
# Each is hung again after the tree on a tap of its own, ahead of the top's registers by its insertion delay.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(PARTITION_MASTERS)} {
        set clock_pin [$inst findITerm $::env(PARTITION_CLOCK_PIN)]
        lappend partitions [list $inst $clock_pin]
        $clock_pin disconnect
    }
}

# Build the tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# Time the ports against the built tree
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the late rising arrival of the clock at a pin, at the slow corner, in ps
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
    if {[regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    error "clock tree: no arrival at $pin"
}

# Hang the partitions on their taps and delay the top's tree to meet them
if {[llength $partitions]} {
    source flow/partition_taps.tcl
}

# Return the registers that drive a memory's inputs, through logic, as a list of clock pins
proc input_registers {inst} {
    set found {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne $::env(MEMORY_CLOCK_PIN)} {
            lappend nets [$iterm getNet]
        }
    }
    set seen {}
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set driver_inst [$driver getInst]
            set clock_pin [$driver_inst findITerm CLK]
            if {$clock_pin ne "NULL"} {
                dict set found [$driver_inst getName]/CLK 1
                continue
            }
            foreach iterm [$driver_inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return [dict keys $found]
}

# Hang each memory on a tap ahead of its input registers
# A tap is the memory's old clock net or the output of a buffer in the tree below it. Each memory gets a
# buffer of its own beside its clock pin, fed from the tap whose arrival comes nearest the aim.
proc tree_buffers {net} {
    set found [list [[$net getFirstOutput] getInst]]
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
                ![string match *_clock_tap* [$inst getName]]} {
                lappend found $inst
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
proc tap_output {tap} {
    foreach iterm [$tap getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
set lead $::env(MEMORY_CLOCK_LEAD)
set memory_report {}
foreach memory $memories {
    lassign $memory inst clock_pin gated_net
    set taps [tree_buffers $gated_net]
    set registers [input_registers $inst]
    set sum 0.0
    foreach pin $registers {
        set sum [expr {$sum + [clock_arrival [get_pins $pin]]}]
    }
    set register_arrival [expr {$sum / [llength $registers]}]
    set aim [expr {$register_arrival - $lead}]
    set box [$clock_pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Hang the memory's buffer on the tree's root for now
    $clock_pin connect $gated_net
    insert_buffer -buffer_cell $::env(MEMORY_TAP_BUFFER) -load_pins [list [$inst getName]/$::env(MEMORY_CLOCK_PIN)] \
        -location [list [expr {($pin_x + 3 * $dbu) / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name [$inst getName]_clock_tap -net_name [$inst getName]_clock
    set buffer_input [[[[$clock_pin getNet] getFirstOutput] getInst] findITerm A]

    # Move the buffer from tap to tap, each time to the one that the last delay from tap to memory points at
    # The delay from tap to memory grows with the distance, so each try corrects the next.
    set tap_delay $::env(MEMORY_TAP_DELAY)
    set tap_arrivals {}
    foreach tap $taps {
        dict set tap_arrivals $tap [clock_arrival [get_pins [$tap getName]/[[[tap_output $tap] getMTerm] getName]]]
    }
    set tried {}
    set best {}
    for {set try 0} {$try < 8} {incr try} {
        set chosen {}
        foreach tap $taps {
            if {$tap in $tried} {
                continue
            }
            set arrival [dict get $tap_arrivals $tap]
            lassign [$tap getLocation] x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            set cost [expr {abs($arrival + $tap_delay - $aim) + $distance * $::env(MEMORY_TAP_PS_PER_UM)}]
            if {$chosen eq {} || $cost < [lindex $chosen 0]} {
                set chosen [list $cost $tap]
            }
        }
        set tap [lindex $chosen 1]
        lappend tried $tap
        $buffer_input disconnect
        $buffer_input connect [[tap_output $tap] getNet]
        estimate_parasitics -placement
        set arrival [clock_arrival [get_pins [$inst getName]/$::env(MEMORY_CLOCK_PIN)]]
        set tap_arrival [dict get $tap_arrivals $tap]
        set tap_delay [expr {$arrival - $tap_arrival}]
        set error [expr {abs($arrival - $aim)}]
        puts [format "clock tree: %s on %s, arrival %.1f ps, aim %.1f ps, tap to memory %.1f ps" \
            [$inst getName] [$tap getName] $arrival $aim $tap_delay]
        if {$best eq {} || $error < [lindex $best 0]} {
            set best [list $error $tap $arrival]
        }
        if {$error < 4.0} {
            break
        }
    }
    lassign $best error tap arrival
    $buffer_input disconnect
    $buffer_input connect [[tap_output $tap] getNet]
    lappend memory_report [format "%-16s registers %4d  register arrival %6.1f  aim %6.1f  memory %6.1f  tap %s" \
        [$inst getName] [llength $registers] $register_arrival $aim $arrival [$tap getName]]
}
puts [join $memory_report \n]

# Order the scan chains by clock leaf
source flow/scan_order.tcl

# Legalize the tree and the taps
detailed_placement
estimate_parasitics -placement

# Choose the port reference again on the estimated wires
# The port budgets count from the register nearest the mean clock arrival. Chosen before the wires were
# estimated, that register changed from stage to stage, and each stage padded the input paths for hold
# against its own choice.
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]

# Repair wires, setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)

# Legalize
detailed_placement
check_placement -verbose

# Save
write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
write_verilog $::env(RESULTS_DIR)/4_cts.v

# Report
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set file [open $reports/4_cts_memory_taps.txt w]
puts $file [join $memory_report \n]
close $file
estimate_parasitics -placement
foreach corner {ss ff} {
    report_clock_latency -scenes $corner -digits 1 > $reports/4_cts_latency_$corner.txt
    report_clock_skew -scenes $corner -digits 1 >> $reports/4_cts_latency_$corner.txt
}
set stage 4_cts
source flow/report.tcl
