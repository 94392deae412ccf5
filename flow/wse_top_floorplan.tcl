# Top outline, partitions, memories and pins

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set halo $::env(MACRO_HALO)

# Find the partitions and memories by master
set partitions {}
set memories {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "wse_part"} {
        lappend partitions $inst
    } elseif {[[$inst getMaster] isBlock]} {
        lappend memories $inst
    }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
proc memory_named {memories pattern} {
    foreach memory $memories {
        if {[string match $pattern [$memory getName]]} {
            return $memory
        }
    }
    error "floorplan: no memory matches $pattern"
}
set return_south [memory_named $memories *u_rtn_ram0*]
set return_north [memory_named $memories *u_rtn_ram1*]
set write_buffer [memory_named $memories *u_wcb_ram*]

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [size_of [lindex $partitions 0]] part_width part_height
lassign [size_of $return_south] memory_width return_height
lassign [size_of $write_buffer] write_width write_height

# Measure the partition's port band from its pins
set band_low $part_height
foreach mterm [[[lindex $partitions 0] getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$mterm getBBox]
    set band_low [expr {min($band_low, [$box yMin] / double($dbu))}]
}
set band [expr {$part_height - $band_low}]

# Sum the top's cells with every flop as its scan twin
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq "wse_part"} {
        continue
    } elseif {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: top cells %.1f um2, memories %.1f um2, partition %.2f x %.2f um, band %.2f um" \
    $cell_area $memory_area $part_width $part_height $band]

# Stack the column's memories around the interface bands
# The south memory stands above the AXI bay, the north pair below the APB bay, and the four port bands must
# lie between them, so no memory stands beside a band.
set channel $::env(PARTITION_CHANNEL)
set south_stack [expr {$::env(AXI_BAY) + $return_height + 2 * $halo}]
set north_stack [expr {$::env(APB_BAY) + $write_height + $return_height + 4 * $halo}]
set south_offset [expr {$row_height * ceil(max(0.0, $south_stack - ($part_height - $band)) / $row_height)}]
set core_height [expr {max(2 * $part_height + $channel + $south_offset,
    $south_offset + $part_height + $channel + $band + $north_stack)}]
# Leave two rows for the partitions to move onto the pin tracks.
set core_height [expr {$row_height * (ceil($core_height / $row_height) + 2)}]

# Widen the column to the utilization of the top's own area
# The partitions' outlines are no part of the top's core, so the column and the channels carry the target.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set needed [expr {($cell_area + $memory_area) / $utilization}]
set column [expr {($needed + 4 * $part_width * $part_height) / $core_height - 2 * $part_width}]
set least_column [expr {$memory_width + 2 * $halo + $::env(MEMORY_STRIP)}]
set column [expr {$site_width * ceil(max($column, $least_column) / $site_width)}]

# Keep the die within its area limit
# Rounding the column up to whole sites can take the die a few square microns over the limit, and the
# utilization then rises by a few hundredths of a percent instead.
set margin $::env(CORE_MARGIN)
set widest_core [expr {$::env(DIE_AREA_LIMIT) / ($core_height + 2 * $margin) - 2 * $margin}]
set widest_column [expr {$site_width * floor(($widest_core - 2 * $part_width) / $site_width)}]
if {$column > $widest_column && $widest_column >= $least_column} {
    puts [format "floorplan: column held to %.3f um from %.3f um by the die area limit" $widest_column $column]
    set column $widest_column
}
set core_width [expr {2 * $part_width + $column}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "floorplan: die %.3f x %.3f um, column %.3f um, partitions from y %.2f um" \
    $die_width $die_height $column [expr {$margin + $south_offset}]]
source flow/tracks.tcl

# Place the partitions in two columns of two
# The east pair is mirrored so that all bands face the column, and the north pair is flipped in y so that
# the four bands meet beside the middle of the column.
set west_x $margin
set east_x [expr {$margin + $part_width + $column}]
set south_y [expr {$margin + $south_offset}]
set north_y [expr {$south_y + $part_height + $channel}]
set places [list \
    [list $west_x $south_y R0] [list $east_x $south_y MY] \
    [list $west_x $north_y MX] [list $east_x $north_y R180]]
foreach part $partitions {
    regexp {u_part(\d)} [$part getName] -> index
    lassign [lindex $places $index] x y orientation
    place_macro -macro_name [$part getName] -location [list $x $y] -orientation $orientation
    $part setPlacementStatus FIRM
}

# Keep top cells out of the channels between partitions
# A channel is reached only from the column, so cells placed along it jam its few horizontal tracks. The
# blockage is soft, because the channel's taps stand under it.
foreach side {0 1} {
    set south_box [[lindex $partitions $side] getBBox]
    set north_box [[lindex $partitions [expr {$side + 2}]] getBBox]
    set blockage [odb::dbBlockage_create $block [$south_box xMin] [$south_box yMax] [$south_box xMax] [$north_box yMin]]
    $blockage setSoft
}

# Place the memories against the column's west side, pins facing the strip beside them
set column_x [expr {$margin + $part_width + $halo}]
set top_y [expr {$margin + $core_height}]
set memory_places [list \
    $return_south [expr {$margin + $::env(AXI_BAY) + $halo}] \
    $write_buffer [expr {$top_y - $::env(APB_BAY) - $halo - $write_height}] \
    $return_north [expr {$top_y - $::env(APB_BAY) - 3 * $halo - $write_height - $return_height}]]
foreach {memory y} $memory_places {
    set y [expr {$row_height * round($y / $row_height)}]
    place_macro -macro_name [$memory getName] -location [list $column_x $y] -orientation MY
    $memory setPlacementStatus FIRM
}

# Keep the pins on the column's edges
# Only M7 crosses the partitions, so every pin sits where the column or a strip can reach it.
set column_low [expr {$margin + $part_width}]
set column_high [expr {$margin + $part_width + $column}]
set south_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in {clk pclk}} {
        continue
    }
    if {[regexp {^(apb_|irq|presetn)} $name]} {
        lappend north_pins $name
    } else {
        lappend south_pins $name
    }
}
set south_edge [expr {$south_offset > 0 ? "bottom:*" : "bottom:$column_low-$column_high"}]
set north_edge [expr {$die_height - $margin - $south_offset - 2 * $part_height - $channel > 5 ? "top:*" :
    "top:$column_low-$column_high"}]
set_io_pin_constraint -pin_names $south_pins -region $south_edge
set_io_pin_constraint -pin_names $north_pins -region $north_edge

# Place the clocks in the middle of the column, clk on the south edge and pclk on the north
set middle [expr {($column_low + $column_high) / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name pclk -layer M5 -location [list $middle $die_height] -force_to_die_boundary
place_pins -hor_layers $::env(PIN_HOR_LAYERS) -ver_layers $::env(PIN_VER_LAYERS) \
    -exclude left:* -exclude right:*
