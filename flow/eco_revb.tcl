# Revision B metal-only change

set_thread_count $::env(THREADS)
read_db $::env(ECO_START)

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
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note every cell's master and place
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Index the registers by their RTL names
# Synthesis appends the flop kind to a register's name ($_DFFE_PP_ and the like), and the database escapes
# its brackets, so both are taken off.
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Za-z0-9_]+$} $name {} name
    dict lappend registers $name $inst
}

# Index the spares that are still unused
# A spare is unused while its output drives nothing (a flop's only feeds its scan chain) and each data input
# sits on its set's tie.
proc tied_low {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_\d+_(\w+)$} [$inst getName] -> kind] || $kind eq "tie"} {
        continue
    }
    set unused 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[string match flop_* $kind]} {
            if {$pin eq "D" && ![tied_low $iterm]} {
                set unused 0
            }
        } elseif {[$iterm isInputSignal] && ![tied_low $iterm]} {
            set unused 0
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set unused 0
        }
    }
    if {$unused} {
        dict lappend spares $kind $inst
    }
}
foreach kind [lsort [dict keys $spares]] {
    puts "eco: [llength [dict get $spares $kind]] unused $kind spares"
}

# Resolve a reference to a net
# reg:NAME/PIN is a register's pin, cell:NAME/PIN any cell's, port:NAME a port, new:NAME a net of the change.
# A pin reference gives the net on the pin at the time of the call.
set new_nets {}
set new_points {}
proc eco_find_inst {kind name} {
    upvar #0 registers registers block block
    if {$kind eq "reg"} {
        if {![dict exists $registers $name]} {
            error "eco: no register $name"
        }
        set found [dict get $registers $name]
        if {[llength $found] != 1} {
            error "eco: [llength $found] registers named $name"
        }
        return [lindex $found 0]
    }
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco: no cell $name"
}
proc eco_find_iterm {reference} {
    if {![regexp {^(reg|cell):(.+)/([^/]+)$} $reference -> kind name pin]} {
        error "eco: $reference names no pin"
    }
    set inst [eco_find_inst $kind $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}
proc eco_resolve {reference} {
    upvar #0 block block new_nets new_nets new_points new_points dbu dbu
    if {[regexp {^new:(\w+)$} $reference -> name]} {
        if {![dict exists $new_nets $name]} {
            set net [odb::dbNet_create $block revb_$name]
            dict set new_nets $name $net
            dict set new_points $name {}
        }
        return [list [dict get $new_nets $name] [dict get $new_points $name]]
    }
    if {[regexp {^port:(.+)$} $reference -> name]} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "eco: no port $name"
        }
        set box [$bterm getBBox]
        return [list [$bterm getNet] [list [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]]]
    }
    set iterm [eco_find_iterm $reference]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco: $reference is on no net"
    }
    # Take a block's pin where it lies, since the block's centre can be far from it
    if {[[[$iterm getInst] getMaster] isBlock]} {
        return [list $net [list [lrange [$iterm getAvgXY] 1 2]]]
    }
    return [list $net [list [inst_center [$iterm getInst]]]]
}

# Connect a pin, noting both nets as touched
set touched {}
# A used spare keeps dont_touch, which is lifted for each later connection to it.
proc eco_connect {iterm net} {
    upvar #0 touched touched
    set inst [$iterm getInst]
    set untouchable [$inst isDoNotTouch]
    $inst setDoNotTouch false
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $old setDoNotTouch false
        $iterm disconnect
    }
    $net setDoNotTouch false
    $iterm connect $net
    dict set touched [$net getName] 1
    $inst setDoNotTouch $untouchable
}

# Name the change that the following spares belong to
set change ""
set change_sizes {}
proc eco_change {name} {
    upvar #0 change change change_points change_points change_sizes change_sizes
    set change $name
    set change_points {}
    dict set change_sizes $name 0
    puts "eco: change $name"
}

# Take the nearest unused spare and wire it
# The spare goes to the centre of the pins that its existing nets and its placed new nets give, or to the
# change's centre where it joins only new nets. A list of references in near takes the place of its pins,
# for a buffer midway along a long net or a gate kept beside the logic that it serves. Each use is written
# to the spare report with its distance.
set used {}
set change_points {}
set registers_used {}
proc eco_gate {kind label connections {near {}}} {
    upvar #0 spares spares used used registers_used registers_used new_nets new_nets new_points new_points change_points change_points dbu dbu \
        change change change_sizes change_sizes
    if {$change eq ""} {
        error "eco: $label belongs to no change"
    }
    set nets {}
    set points {}
    foreach {pin reference} $connections {
        lassign [eco_resolve $reference] net net_points
        lappend nets $pin $net $reference
        lappend points {*}$net_points
        if {![string match new:* $reference]} {
            lappend change_points {*}$net_points
        }
    }
    if {[llength $near] > 0} {
        set points {}
        foreach reference $near {
            lappend points {*}[lindex [eco_resolve $reference] 1]
        }
    }
    if {[llength $points] == 0} {
        set points $change_points
    }
    if {[llength $points] == 0} {
        error "eco: $label has nothing to be placed near"
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]

    # Pick the nearest
    if {![dict exists $spares $kind] || [llength [dict get $spares $kind]] == 0} {
        error "eco: no unused $kind spare left for $label"
    }
    set best ""
    set best_distance 1e18
    foreach inst [dict get $spares $kind] {
        lassign [inst_center $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]

    # Wire it
    foreach {pin net reference} $nets {
        set iterm [$best findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $kind has no pin $pin"
        }

        # Keep a spare flop's output on its scan net, and bring the new net's pins to it
        # Moving the output would cut the scan chain that runs through the spare.
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [regexp {^new:(\w+)$} $reference -> name]} {
            set kept [$iterm getNet]
            foreach other [$net getITerms] {
                eco_connect $other $kept
            }
            dict set new_nets $name $kept
            dict set new_points $name [concat [dict get $new_points $name] [list [inst_center $best]]]
            odb::dbNet_destroy $net
            continue
        }
        eco_connect $iterm $net
        if {[regexp {^new:(\w+)$} $reference -> name]} {
            dict lappend new_points $name [inst_center $best]
        }
    }
    $best setDoNotTouch true
    if {[string match flop_* $kind]} {
        lappend registers_used [list [$best getName] $label]
    }
    set distance_um [expr {$best_distance / double($dbu)}]
    lassign [inst_center $best] sx sy
    dict incr change_sizes $change
    lappend used [list [$best getName] [[$best getMaster] getName] $change $label \
        [format %.2f [expr {$sx / double($dbu)}]] [format %.2f [expr {$sy / double($dbu)}]] \
        [format %.2f [expr {$x / double($dbu)}]] [format %.2f [expr {$y / double($dbu)}]] [format %.2f $distance_um]]
    puts [format "eco: %-24s %-20s for %-18s %6.2f um from its logic" [$best getName] [[$best getMaster] getName] \
        $label $distance_um]
    return $best
}

# Move a pin of the existing logic onto another net
proc eco_move {pin_reference reference} {
    set iterm [eco_find_iterm $pin_reference]
    lassign [eco_resolve $reference] net
    eco_connect $iterm $net
    puts "eco: $pin_reference now on [$net getName]"
}

# Move the loads of an existing net onto another net
# Scan inputs stay, so that the scan chains keep their order.
proc eco_move_loads {reference target} {
    lassign [eco_resolve $reference] net
    lassign [eco_resolve $target] new_net
    set moved 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        eco_connect $iterm $new_net
        incr moved
    }
    if {$moved == 0} {
        error "eco: $reference has no load to move"
    }
    puts "eco: $moved loads of [$net getName] now on [$new_net getName]"
}

# Give the input of the buffer that drives an output port
# Logic that joins an output is put ahead of that buffer, so that the port keeps its buffer.
proc eco_port_buffer {port} {
    upvar #0 block block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "eco: port $port is not driven by a buffer"
    }
    return "cell:[[$driver getInst] getName]/A"
}

# Apply the change
global_route -start_incremental
puts "eco: applying $::env(ECO_CHANGE)"
source $::env(ECO_CHANGE)

# Check that only wiring changed
set faults 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        puts "eco: cell $name was added"
        incr faults
    } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "eco: cell $name was resized or moved"
        incr faults
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
    puts "eco: [expr {[dict size $cells_before] - [llength [$block getInsts]]}] cells were removed"
    incr faults
}

# Check that each new net has one driver and some load
dict for {name net} $new_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    incr loads [llength [$net getBTerms]]
    if {$drivers != 1 || $loads == 0} {
        puts "eco: net [$net getName] has $drivers drivers and $loads loads"
        incr faults
    }
}
if {$faults > 0} {
    error "eco: $faults faults in the change"
}
set gates [llength $used]
dict for {name size} $change_sizes {
    puts "eco: change $name takes $size spares"
    if {$size > $::env(ECO_MAX_GATES)} {
        error "eco: change $name takes $size spares, over the bound of $::env(ECO_MAX_GATES)"
    }
}

# Route the touched nets again
set rerouted 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $gates spares used, [dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental
detailed_route -output_drc $reports/eco_revb_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set file [open $reports/eco_revb_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $reports/eco_revb_antennas.rpt]
puts "eco: $drc_count routing violations and $antennas antenna violations"

# Save
# The database and DEF are written before extraction, which drops the router's patches.
global_connect
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

# Extract
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef

# Report timing as the final stage does
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap input_pins fanout} -digits 1 \
    > $reports/6_final_hold.txt

# Report slew, capacitance and fanout with the mode ports free, as the final stage does
# Each spare is an x1 or x2 cell that drives a net of the change, so the change must keep within the limits
# itself; a miss fails the change, and its database is removed so that the next make runs it again.
foreach port $::env(MODE_PORTS) {
    unset_case_analysis [get_ports $port]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_check_types -max_slew -scene ss -digits 1 > $reports/6_final_slew.txt
set file [open $reports/6_final_electrical.txt]
set electrical_misses [regexp -all -line {VIOLATED} [read $file]]
close $file

# Report the spares
set file [open $reports/eco_revb_spares.txt w]
set columns "%-24s %-20s %-16s %-18s %8s %8s %8s %8s %8s"
puts $file [format $columns spare cell change role spare_x spare_y logic_x logic_y dist_um]
foreach row $used {
    puts $file [format $columns {*}$row]
}
close $file

# List the RTL register that each spare flop stands for
# The equivalence proof takes these names to pair the registers sooner. It still proves the pairing.
set file [open $reports/eco_revb_registers.txt w]
foreach row $registers_used {
    puts $file [join $row " "]
}
close $file

# Summary
set file [open $reports/eco_revb_summary.txt w]
puts $file "spares_used $gates"
dict for {name size} $change_sizes {
    puts $file "spares_${name} $size"
}
puts $file "nets_touched [dict size $touched]"
puts $file "wires_removed $rerouted"
puts $file "route_drc $drc_count"
puts $file "antennas $antennas"
puts $file [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $file [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $file "electrical_misses $electrical_misses"
close $file
if {$electrical_misses > 0} {
    file delete $::env(RESULTS_DIR)/6_final.odb
    error "eco: $electrical_misses slew, capacitance or fanout misses (see $reports/6_final_electrical.txt)"
}
puts "eco: wrote $::env(RESULTS_DIR)/6_final.odb"
