# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# M7 straps run over everything. The M6 to M7 vias get a cut pitch of 78 nm, because the kit's default
# arrays leave 34 nm between cuts where the rules ask for 45.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 1.0

# Halve the M7 pitch over the partitions
# Each partition draws about 93 mW through its M6 supply pins, and at a 10.8 um pitch the M6 run from a
# point of the pin to the next M7 strap of its net gave the top's largest drop. The added straps stand
# midway between the others, over the partitions' columns alone, since the top's column needs its M7
# tracks for signals.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "wse_part"} {
        set box [$inst getBBox]
        dict set columns [$box xMin] [$box xMax]
    }
}
dict for {x_min x_max} $columns {
    set left [expr {$x_min / double($dbu) - $core_x}]
    set right [expr {$x_max / double($dbu) - $core_x - 1.248}]
    set first [expr {6.4 + 10.8 * ceil(($left - 6.4) / 10.8)}]
    set count [expr {int(floor(($right - $first) / 10.8)) + 1}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset $first -number_of_straps $count
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Join the partitions' M6 straps from M7
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells wse_part -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Join the memories' M4 supply pins from M5
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram7_64x256} \
    -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid memories -layers {M4 M5}
