# Partition shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode pins
# Hold scan_en and test_mode high, because shift mode only moves the chains, with every clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Loads and drivers
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scale the brick-buffer banks' delays and checks by the kit's own spread from TT to SS and FF, because their
# Liberty has a typical corner only. Sign-off names the corner of each session, and a session without that
# name takes the SS and FF figures together.
set memory_cells [get_lib_cells */fakeram_256x128]
set signoff_role [expr {[info exists ::SIGNOFF_ROLE] ? $::SIGNOFF_ROLE : ""}]
set_timing_derate -late -cell_delay [expr {$signoff_role in {typical fast} ? 1.10 : 1.55}] $memory_cells
set_timing_derate -early -cell_delay [expr {$signoff_role in {slow typical} ? 0.90 : 0.65}] $memory_cells
set_timing_derate -late -cell_check [expr {$signoff_role in {typical fast} ? 1.00 : 1.75}] $memory_cells
set_timing_derate -early -cell_check [expr {$signoff_role in {slow} ? 1.50 : 1.00}] $memory_cells

# Port budgets
# The tester drives and samples every port at 40% of the shift cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
