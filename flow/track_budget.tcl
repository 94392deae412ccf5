# Track budget of the top's column

set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Find the signal layers and those that cross a horizontal cut
set low_level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
set vertical_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $low_level ||
        [$layer getRoutingLevel] > $high_level} {
        continue
    }
    if {[$block findTrackGrid $layer] eq "NULL"} {
        error "track budget: [$layer getName] has no track grid"
    }
    lappend layers [$layer getName]
    if {[$layer getDirection] eq "VERTICAL"} {
        lappend vertical_layers [$layer getName]
    }
}
if {[llength $vertical_layers] == 0} {
    error "track budget: no vertical signal layer between $::env(MIN_ROUTING_LAYER) and $::env(MAX_ROUTING_LAYER)"
}
puts "track budget: signal layers $layers, crossing the cuts on $vertical_layers"

# Find the partitions and memories
set partitions {}
set memories {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::env(PARTITION_MASTERS)} {
        lappend partitions $inst
    } elseif {$master in $::env(MEMORY_MASTERS)} {
        lappend memories $inst
    }
}
if {[llength $partitions] != 4 || [llength $memories] == 0} {
    error "track budget: [$block getName] has [llength $partitions] partitions and [llength $memories] memories,\
        where a column needs four partitions in two pairs and its memories"
}

# Split the partitions into pairs by side and by end
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set west {}
set east {}
set south {}
set north {}
foreach part $partitions {
    set box [$part getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < $middle_x} {
        lappend west $part
    } else {
        lappend east $part
    }
    if {([$box yMin] + [$box yMax]) / 2 < $middle_y} {
        lappend south $part
    } else {
        lappend north $part
    }
}
if {[llength $west] != 2 || [llength $south] != 2} {
    error "track budget: the partitions do not stand in two columns of two"
}

# Bound the column by the partitions' inner edges
set column_low [tcl::mathfunc::max {*}[lmap part $west {[$part getBBox] xMax}]]
set column_high [tcl::mathfunc::min {*}[lmap part $east {[$part getBBox] xMin}]]
if {$column_high <= $column_low} {
    error "track budget: the partitions leave no column between them"
}
puts "track budget: column from x [microns $column_low] to [microns $column_high] um"

# Take the port bands from the partitions' signal pins
proc band_edges {pair} {
    set low {}
    set high {}
    foreach part $pair {
        foreach iterm [$part getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set box [$iterm getBBox]
            lappend low [$box yMin]
            lappend high [$box yMax]
        }
    }
    if {[llength $low] == 0} {
        error "track budget: [[lindex $pair 0] getName] has no signal pins"
    }
    return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}
lassign [band_edges $south] south_band_low south_band_high
lassign [band_edges $north] north_band_low north_band_high

# Place the cuts at the memories' edges, the partitions' edges, the bands and the middle
set south_names [join [lsort [lmap part $south {$part getName}]] " "]
set north_names [join [lsort [lmap part $north {$part getName}]] " "]
set south_low [tcl::mathfunc::min {*}[lmap part $south {[$part getBBox] yMin}]]
set south_high [tcl::mathfunc::max {*}[lmap part $south {[$part getBBox] yMax}]]
set north_low [tcl::mathfunc::min {*}[lmap part $north {[$part getBBox] yMin}]]
set north_high [tcl::mathfunc::max {*}[lmap part $north {[$part getBBox] yMax}]]
set cuts [dict create]
dict lappend cuts $south_low "$south_names south edge"
dict lappend cuts $south_band_low "$south_names port band south end"
dict lappend cuts $south_high "$south_names north edge"
dict lappend cuts [expr {($south_high + $north_low) / 2}] "middle"
dict lappend cuts $north_low "$north_names south edge"
dict lappend cuts $north_band_high "$north_names port band north end"
dict lappend cuts $north_high "$north_names north edge"
foreach memory $memories {
    set name [lindex [split [$memory getName] .] end]
    set box [$memory getBBox]
    dict lappend cuts [$box yMin] "$name south edge"
    dict lappend cuts [$box yMax] "$name north edge"
}
set cut_ys [lsort -integer [dict keys $cuts]]
puts "track budget: [llength $cut_ys] cuts"

# Gather the shapes that take tracks: power straps, obstructions and macro pins
# A shape takes every track on which a wire of the layer's width would come within the layer's spacing of
# it, with the spacing taken for the shape's own width. A shape that only touches the cut line still takes
# its tracks, so a cut on a memory's edge counts the memory.
set blocking {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in $vertical_layers} {
                lappend blocking strap [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in $vertical_layers} {
        lappend blocking blockage [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach inst [concat $partitions $memories] {
    set transform [$inst getTransform]
    set master [$inst getMaster]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ni $vertical_layers} {
            continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend blocking blockage [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}
puts "track budget: [expr {[llength $blocking] / 6}] strap and obstruction shapes on $vertical_layers"

# Count the free tracks of each vertical layer at each cut
set free [dict create]
foreach layer_name $vertical_layers {
    set layer [$tech findLayer $layer_name]
    set half_width [expr {[$layer getWidth] / 2}]
    set tracks {}
    foreach x [[$block findTrackGrid $layer] getGridX] {
        if {$x >= $column_low && $x <= $column_high} {
            lappend tracks $x
        }
    }
    if {[llength $tracks] == 0} {
        error "track budget: $layer_name has no tracks in the column"
    }
    foreach y $cut_ys {
        set lost [dict create]
        foreach {kind shape_layer x_min y_min x_max y_max} $blocking {
            if {$shape_layer ne $layer_name || $y < $y_min || $y > $y_max} {
                continue
            }
            set reach [expr {[$layer getSpacing [expr {min($x_max - $x_min, $y_max - $y_min)}]] + $half_width}]
            foreach x $tracks {
                if {$x > $x_min - $reach && $x < $x_max + $reach && ![dict exists $lost $x]} {
                    dict set lost $x $kind
                }
            }
        }
        set straps 0
        set blockages 0
        dict for {x kind} $lost {
            if {$kind eq "strap"} {
                incr straps
            } else {
                incr blockages
            }
        }
        dict set free $y $layer_name [list [llength $tracks] $straps $blockages \
            [expr {[llength $tracks] - $straps - $blockages}]]
    }
}

# Count the routed wires that run across each cut inside the column
# A wire counts when its centre line runs along y from the cut line or below it to above it. A wire that
# ends on the line from below is left out, so a net that changes layer on the line counts once.
set crossing [dict create]
set layer_crossing [dict create]
set wires [dict create]
set routed 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    incr routed
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [$shapes isPatch]} {
            continue
        }
        set x_min [$shape xMin]
        set x_max [$shape xMax]
        set y_min [$shape yMin]
        set y_max [$shape yMax]
        set x [expr {($x_min + $x_max) / 2}]
        if {$x < $column_low || $x > $column_high || $y_max - $y_min <= $x_max - $x_min} {
            continue
        }
        set layer_name [[$shape getTechLayer] getName]
        set half_width [expr {($x_max - $x_min) / 2}]
        foreach y $cut_ys {
            if {$y_min + $half_width <= $y && $y < $y_max - $half_width} {
                dict set crossing $y [$net getName] 1
                dict set layer_crossing "$y $layer_name" [$net getName] 1
                dict incr wires "$y $layer_name"
            }
        }
    }
}
if {$routed == 0 || [dict size $wires] == 0} {
    error "track budget: no routed wires cross the column in $::env(RESULTS_DIR)/6_final.odb"
}
puts "track budget: $routed routed nets read"

# Write the table
set lines {}
lappend lines [format "track budget of %s across the column from x %s to %s um (%s um wide)" \
    [$block getName] [microns $column_low] [microns $column_high] [microns [expr {$column_high - $column_low}]]]
lappend lines "nets: nets with a routed wire across the cut inside the column, on any of $layers"
lappend lines "tracks free: tracks of $vertical_layers in the column less those taken by power straps and obstructions"
lappend lines ""
lappend lines [format "%-38s %9s %6s %12s %6s" cut "y um" nets "tracks free" "use %"]
foreach y $cut_ys {
    set nets [expr {[dict exists $crossing $y] ? [dict size [dict get $crossing $y]] : 0}]
    set tracks_free 0
    foreach layer_name $vertical_layers {
        incr tracks_free [lindex [dict get $free $y $layer_name] 3]
    }
    if {$tracks_free == 0} {
        error "track budget: no free track at y [microns $y] um"
    }
    lappend lines [format "%-38s %9s %6d %12d %6.1f" [join [dict get $cuts $y] ", "] [microns $y] \
        $nets $tracks_free [expr {100.0 * $nets / $tracks_free}]]
}
lappend lines ""
lappend lines "per layer: wires across the cut, and use as wires over free tracks"
lappend lines [format "%9s %-5s %6s %6s %7s %7s %9s %6s %6s" "y um" layer nets wires tracks straps blockages free "use %"]
foreach y $cut_ys {
    foreach layer_name $layers {
        set key "$y $layer_name"
        set nets [expr {[dict exists $layer_crossing $key] ? [dict size [dict get $layer_crossing $key]] : 0}]
        set count [expr {[dict exists $wires $key] ? [dict get $wires $key] : 0}]
        if {$layer_name in $vertical_layers} {
            lassign [dict get $free $y $layer_name] tracks straps blockages tracks_free
            set use [expr {$tracks_free ? [format %.1f [expr {100.0 * $count / $tracks_free}]] : "-"}]
        } else {
            lassign {- - - - -} tracks straps blockages tracks_free use
        }
        lappend lines [format "%9s %-5s %6d %6d %7s %7s %9s %6s %6s" [microns $y] $layer_name $nets $count \
            $tracks $straps $blockages $tracks_free $use]
    }
}
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set file [open $reports/track_budget.txt w]
puts $file [join $lines \n]
close $file
puts "track budget: written to $reports/track_budget.txt"
