# Electrical ECO on the routed database

# The flow times with scan_en and test_mode held by case analysis, so a net that they hold constant has no
# slew and repair never sees it, while sign-off judges its slew all the same. This stage frees both pins,
# repairs slew and capacitance on the extracted detailed routes, upsizes the drivers of the pins that
# sign-off listed, and routes again only the nets that changed.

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

# Free the mode pins
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Extract the detailed routes and count the misses
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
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

# Upsize the drivers of the pins that sign-off found over the slew limit
# The flow's timer puts these nets well inside the limit, so they are named from sign-off's own reports.
# Each buffer or inverter that drives one takes the next size of at least twice its drive.
set sizes {BUF {2 3 4 5 6f 8 10 12f 16f} INV {1 2 3 4 5 6 8 11 13}}
set resized {}
set pins_missing 0
if {[info exists ::env(ECO_SLEW_PINS)] && $::env(ECO_SLEW_PINS) ne ""} {
    set handle [open $::env(ECO_SLEW_PINS)]
    set names [split [read $handle] \n]
    close $handle
    foreach name $names {
        if {$name eq "" || [string match #* $name]} {
            continue
        }
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
            puts "eco: no pin $name in this netlist"
            incr pins_missing
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        set inst [$driver getInst]
        if {[dict exists $resized [$inst getName]]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)x(\d+[a-z]*)_ASAP7_75t_(\w)$} $master -> kind size flavour]} {
            puts "eco: $name is driven by [$inst getName] ($master), which is no buffer or inverter"
            continue
        }
        set strength [scan $size %d]
        set target $master
        foreach candidate [dict get $sizes $kind] {
            if {[scan $candidate %d] >= 2 * $strength} {
                set target ${kind}x${candidate}_ASAP7_75t_$flavour
                break
            }
        }
        replace_cell [$inst getName] $target
        dict set resized [$inst getName] 1
        puts "eco: [$inst getName] from $master to $target for $name"
    }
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
    foreach iterm [$net getITerms] {
        if {[dict exists $resized [[$iterm getInst] getName]]} {
            set changed 1
        }
    }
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
report_check_types -max_slew -max_capacitance -violators > $reports/5_eco_after.txt
set misses_after [regexp -all -line {VIOLATED} [read [open $reports/5_eco_after.txt]]]
set file [open $reports/5_eco_summary.txt w]
puts $file "misses_before $misses_before"
puts $file "drivers_upsized [dict size $resized]"
puts $file "listed_pins_missing $pins_missing"
puts $file "nets_rerouted $rerouted"
puts $file "misses_after $misses_after"
close $file
puts "eco: $misses_after slew and capacitance misses after the repair"

# Save
write_db $::env(RESULTS_DIR)/5_eco.odb
