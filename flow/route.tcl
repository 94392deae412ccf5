# Routing stage

set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/4_cts.odb

# Read the slow and fast corners
define_corners ss ff
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $lib
}
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Route globally and return the overflow of the final congestion table
# The router can end with overflow and no error, and writes its map of congested cells only at times, so the
# table's total is read instead.
proc route_globally {report} {
    file delete $report
    with_output_to_variable text [list global_route -verbose -congestion_report_file $report]
    puts $text
    if {![regexp {Final congestion report:.*?\nTotal\s[^\n]*/\s*(\d+)\s*\n} $text -> overflow]} {
        error "routing: no congestion table from the global route"
    }
    return $overflow
}

# Global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_LAYER_ADJUSTMENT)
set overflow [route_globally $reports/5_first_congestion.rpt]
puts "routing: $overflow tracks of overflow on the first global route"

# Repair timing on the global routes
# Slew and capacitance get a margin here, because detailed routes come out longer than global ones. The
# mode ports are freed for the wire repair, because a net that case analysis holds constant has no slew for
# the timer and would go unrepaired. The constraints are then read again for timing repair. They are read
# once before as well, so that the port budgets count from a reference register chosen on these wires.
estimate_parasitics -global_routing
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
foreach port $::env(MODE_PORTS) {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
if {[llength $::env(MODE_PORTS)]} {
    source flow/read_constraints.tcl
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)

# Buffer ports that still meet logic
# Hold repair puts a buffer on most inputs, but a port that meets hold and reaches a gate keeps none.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "clk"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set facing [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        set clock_pin [expr {[[$iterm getMTerm] getName] eq "CLK" || [[$iterm getMTerm] getSigType] eq "CLOCK"}]
        if {$facing && ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] && !$clock_pin} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
            -buffer_name port_buffer -net_name [$net getName]_port
        incr port_buffers
    }
}
puts "routing: $port_buffers ports buffered"
detailed_placement
check_placement -verbose

# Route again around the repairs and stop on overflow
set overflow [route_globally $reports/5_global_congestion.rpt]
if {$overflow > 0} {
    error "routing: $overflow tracks of overflow after global routing"
}

# Report the global routes
estimate_parasitics -global_routing
set file [open $reports/5_global_summary.txt w]
puts $file [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $file [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $file [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $file [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
puts $file [format "overflow_tracks %d" $overflow]
close $file
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/5_global_setup.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/5_global_hold.txt
write_db $::env(RESULTS_DIR)/5_1_global.odb

# Repair antennas on the global routes
# The kit's LEF states no antenna rules, so this normally finds nothing.
set antennas [check_antennas -report_file $reports/5_global_antennas.rpt]
puts "routing: $antennas antenna violations on the global routes"
if {$antennas > 0} {
    repair_antennas -jumper_only -ratio_margin $::env(ANTENNA_MARGIN)
}

# Detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Check antennas again
set antennas [check_antennas -report_file $reports/5_route_antennas.rpt]
puts "routing: $antennas antenna violations after detailed routing"

# Save
write_db $::env(RESULTS_DIR)/5_route.odb
