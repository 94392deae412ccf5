# Power of one window of activity

# Read the design
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design {*}$::env(POWER_LINK) $::env(POWER_TOP)
puts "power: $::env(POWER_TOP) linked, [llength [get_cells -hierarchical *]] instances"

# Read the parasitics, each partition's below its instance
foreach {path spef} $::env(POWER_PARASITICS) {
    if {$path eq "."} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
    puts "power: parasitics of [expr {$path eq "." ? $::env(POWER_TOP) : $path}] read"
}

# Clocks at the functional periods, through the built trees
create_clock -name clk -period 1000 [get_ports clk]
if {[llength [get_ports -quiet pclk]]} {
    create_clock -name pclk -period 10000 [get_ports pclk]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_load 4 [all_outputs]

# Annotate the window's activity on every driving pin
set clock [get_clocks clk]
source $::env(POWER_ACTIVITY)
report_activity_annotation

# Report the groups
report_power -digits 6
puts "power: report done"
