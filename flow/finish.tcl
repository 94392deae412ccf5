# Final layout

set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/5_route.odb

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
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Fill every gap in the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save
# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# Extract
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef

# Choose the port reference again on the extracted wires, as sign-off does
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]

# Report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/6_final_hold.txt
foreach corner {ss ff} {
    report_clock_latency -scenes $corner -digits 1 > $reports/6_final_latency_$corner.txt
    report_clock_skew -scenes $corner -digits 1 >> $reports/6_final_latency_$corner.txt
}

# Summary
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set hold_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}

# Count the violations of the last detailed route, which is the ECO's where the level has one
set drc_report $reports/5_route_drc.rpt
if {$::env(ROUTE_ECO) == 1} {
    set drc_report $reports/5_eco_drc.rpt
}
set drc_count 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
set file [open $reports/6_final_summary.txt w]
puts $file "stage 6_final"
puts $file [format "cells %d" $cells]
puts $file [format "cell_area_um2 %.1f" $cell_area]
puts $file [format "hold_buffers %d" $hold_buffers]
puts $file [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $file [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $file [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $file [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
puts $file [format "route_drc %d" $drc_count]
close $file

# Report slew, capacitance and fanout with the mode ports free
# A net that case analysis holds constant has no slew for the timer, and sign-off judges it all the same.
foreach port $::env(MODE_PORTS) {
    unset_case_analysis [get_ports $port]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_check_types -max_slew -scene ss -digits 1 > $reports/6_final_slew.txt
set file [open $reports/6_final_electrical.txt]
set misses [regexp -all -line {VIOLATED} [read $file]]
close $file
set file [open $reports/6_final_summary.txt a]
puts $file [format "electrical_misses %d" $misses]
close $file
