# Electrical ECO on the routed database

# The flow times with the mode ports held by case analysis, so a net that they hold constant has no slew
# and repair never sees it, while sign-off judges its slew all the same. This stage frees them, repairs slew
# and capacitance on the extracted detailed routes, repairs setup and hold there with them held, and routes
# again only the nets that changed.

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
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE)
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Free the mode ports
foreach port $::env(MODE_PORTS) {
    unset_case_analysis [get_ports $port]
}

# Extract the detailed routes and count the misses
# The extraction reaches the timer only once its SPEF is read back. Without that, every net is timed with its
# pins' load alone and no miss shows.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_eco_before.spef
report_check_types -max_slew -max_capacitance -violators > $reports/5_eco_before.txt
set misses_before [regexp -all -line {VIOLATED} [read [open $reports/5_eco_before.txt]]]
puts "eco: $misses_before slew and capacitance misses on the detailed routes"

# Note every net's pins and every cell's place
set block [ord::get_db_block]
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [$inst getLocation]
}

# Repair and legalize
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Repair setup on the extracted routes with the mode ports held again
# The port budgets count from a reference register chosen on the extracted wires, as sign-off chooses it. A
# long output path can then miss by a few ps that the global routes' estimate hid.
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
set setup_before [sta::worst_slack -max]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Repair hold on the extracted routes
# The routing stage pads hold on the global routes' estimate, and the detailed routes of the partitions'
# output nets came out up to 7 ps faster at FF, so the top's port queues missed by a few ps.
set hold_before [sta::worst_slack -min]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
foreach port $::env(MODE_PORTS) {
    unset_case_analysis [get_ports $port]
}

detailed_placement
check_placement -verbose

# Route again every net whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] ||
                       [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $places_before [$inst getName]] ||
                [dict get $places_before [$inst getName]] ne [$inst getLocation]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Count the misses again
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_eco_after.spef
file delete $::env(RESULTS_DIR)/5_eco_before.spef $::env(RESULTS_DIR)/5_eco_after.spef
report_check_types -max_slew -max_capacitance -violators > $reports/5_eco_after.txt
set misses_after [regexp -all -line {VIOLATED} [read [open $reports/5_eco_after.txt]]]
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
set file [open $reports/5_eco_summary.txt w]
puts $file "misses_before $misses_before"
puts $file [format "setup_before_ps %.1f" $setup_before]
puts $file "nets_rerouted $rerouted"
puts $file "misses_after $misses_after"
puts $file [format "setup_after_ps %.1f" $setup_after]
puts $file [format "hold_before_ps %.1f" $hold_before]
puts $file [format "hold_after_ps %.1f" $hold_after]
close $file
puts "eco: $misses_after slew and capacitance misses after the repair"

# Save
write_db $::env(RESULTS_DIR)/5_eco.odb
