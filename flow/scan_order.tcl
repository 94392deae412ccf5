# Scan chain order by clock leaf

# Two neighbours in a chain that hang on different branches of the tree meet the derates of both branches in
# their hold check, which costs a hold buffer on almost every such hop. Each chain keeps its elements, and
# its last element stays last, which keeps a synchronizer's first stage off the end and leaves the path to
# the scan output as it is. The others are walked again leaf by leaf, so that most hops stay on one leaf net.

set block [ord::get_db_block]

# Return a key for the source of a net, found back through buffers and inverters
proc scan_source {net} {
    while {1} {
        if {$net eq "NULL"} {
            error "scan order: a scan input is not driven"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return port:[$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan order: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [$inst isBlock]} {
            return [$inst getName]/[[$driver getMTerm] getName]
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            error "scan order: net [$net getName] is fed through $master"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Collect the chain elements with their scan input, scan output, clock net and place
set elements {}
set successor {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set pairs [list [list [$inst findITerm SI] [$inst findITerm QN] [$inst findITerm CLK]]]
    } elseif {[$inst isBlock] && [$inst findITerm scan_in\[0\]] ne "NULL"} {
        set pairs {}
        for {set chain 0} {[$inst findITerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
            lappend pairs [list [$inst findITerm scan_in\[$chain\]] [$inst findITerm scan_out\[$chain\]] \
                [$inst findITerm clk]]
        }
    } else {
        continue
    }
    foreach pair $pairs {
        lassign $pair scan_in scan_out clock_pin
        set source [scan_source [$scan_in getNet]]
        if {[dict exists $successor $source]} {
            error "scan order: $source feeds two scan inputs"
        }
        lassign [$scan_in getAvgXY] found x y
        set key [$inst getName]/[[$scan_out getMTerm] getName]
        set element [list $key $scan_in $scan_out [[$clock_pin getNet] getName] $x $y]
        dict set successor $source $element
        dict set elements $key $element
    }
}

# Return an element list in nearest-neighbour order from a point
proc nearest_order {members x y} {
    set ordered {}
    while {[llength $members]} {
        set best 0
        set best_distance Inf
        for {set index 0} {$index < [llength $members]} {incr index} {
            lassign [lindex $members $index] key scan_in scan_out clock member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set element [lindex $members $best]
        lappend ordered $element
        lassign $element key scan_in scan_out clock x y
        set members [lreplace $members $best $best]
    }
    return $ordered
}

# Return the output net of an element, making one if it drives nothing
proc scan_output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

# Remove buffers and inverters that no longer drive anything
proc remove_dead_drivers {net} {
    set count 0
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            break
        }
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr count
        set net $input_net
    }
    return $count
}

# Walk every chain from its scan input port and lay it out again
set report {}
set removed 0
for {set port 0} {[$block findBTerm scan_in\[$port\]] ne "NULL"} {incr port} {
    set end_source [scan_source [[$block findBTerm scan_out\[$port\]] getNet]]
    set chain {}
    set source port:scan_in\[$port\]
    while {$source ne $end_source} {
        if {![dict exists $successor $source]} {
            error "scan order: chain $port stops after $source"
        }
        set element [dict get $successor $source]
        lappend chain $element
        set source [lindex $element 0]
    }
    if {[llength $chain] < 3} {
        continue
    }

    # Count hops between leaf nets before
    set hops_before 0
    for {set index 1} {$index < [llength $chain]} {incr index} {
        incr hops_before [expr {[lindex $chain $index 3] ne [lindex $chain [expr {$index - 1}] 3]}]
    }

    # Group all but the last element by clock net, and order groups and members by nearest neighbour
    set last [lindex $chain end]
    set groups {}
    foreach element [lrange $chain 0 end-1] {
        dict lappend groups [lindex $element 3] $element
    }
    set centres {}
    dict for {clock members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 4]}]
            set sum_y [expr {$sum_y + [lindex $member 5]}]
        }
        lappend centres [list $clock {} {} $clock [expr {$sum_x / [llength $members]}] \
            [expr {$sum_y / [llength $members]}]]
    }
    lassign [lindex $chain 0] key scan_in scan_out clock x y
    set ordered {}
    foreach centre [nearest_order $centres $x $y] {
        set members [nearest_order [dict get $groups [lindex $centre 0]] $x $y]
        lappend ordered {*}$members
        lassign [lindex $members end] key scan_in scan_out clock x y
    }
    lappend ordered $last

    # Connect the elements again in the new order
    set net [[lindex $chain 0 1] getNet]
    set old_nets {}
    foreach element $ordered {
        set scan_in [lindex $element 1]
        set old_net [$scan_in getNet]
        $scan_in disconnect
        if {$old_net ne $net} {
            lappend old_nets [$old_net getName]
        }
        $scan_in connect $net
        set net [scan_output_net $block [lindex $element 2]]
    }
    foreach name [lsort -unique $old_nets] {
        set old_net [$block findNet $name]
        if {$old_net ne "NULL"} {
            incr removed [remove_dead_drivers $old_net]
        }
    }

    set hops_after 0
    for {set index 1} {$index < [llength $ordered]} {incr index} {
        incr hops_after [expr {[lindex $ordered $index 3] ne [lindex $ordered [expr {$index - 1}] 3]}]
    }
    lappend report [format "chain %d  elements %5d  leaf changes %5d before  %5d after" \
        $port [llength $chain] $hops_before $hops_after]
}
lappend report "buffers and inverters removed from the old chains: $removed"
puts [join $report \n]
file mkdir $::env(RESULTS_DIR)/reports
set file [open $::env(RESULTS_DIR)/reports/4_cts_scan_order.txt w]
puts $file [join $report \n]
close $file
