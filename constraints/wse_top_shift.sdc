# Top shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Mode pins
# Hold scan_en and test_mode high, because shift mode only moves the chains, with every clock gate open and
# the reset synchronizers bypassed.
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

# Scale the return and write-combining buffers' delays and checks by the kit's own spread from TT to SS and
# FF, because their Liberty has a typical corner only. Sign-off names the corner of each session, and a
# session without that name takes the SS and FF figures together.
set memory_cells [get_lib_cells {*/fakeram7_256x256 */fakeram7_64x256}]
set signoff_role [expr {[info exists ::SIGNOFF_ROLE] ? $::SIGNOFF_ROLE : ""}]
set_timing_derate -late -cell_delay [expr {$signoff_role in {typical fast} ? 1.10 : 1.55}] $memory_cells
set_timing_derate -early -cell_delay [expr {$signoff_role in {slow typical} ? 0.90 : 0.65}] $memory_cells
set_timing_derate -late -cell_check [expr {$signoff_role in {typical fast} ? 1.00 : 1.75}] $memory_cells
set_timing_derate -early -cell_check [expr {$signoff_role in {slow} ? 1.50 : 1.00}] $memory_cells

source /opt/signoff/sdc.tcl

# Ports on clk
# The tester drives and samples every port at 40% of the shift cycle.
set clk_inputs [get_ports {axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid
                           axi_awready axi_wready axi_bid* axi_bresp* axi_bvalid
                           scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready
                            axi_awid* axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_awvalid
                            axi_wdata* axi_wstrb* axi_wlast axi_wvalid axi_bready
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 4000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# Ports on pclk
set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*
                            scan_in[7]}]
set pclk_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq scan_out[7]}]
set outside [at_mean_arrival pclk]
set_input_delay {*}$outside -max 4000 $pclk_inputs
set_input_delay {*}$outside -min 0 $pclk_inputs
set_output_delay {*}$outside -max 4000 $pclk_outputs
set_output_delay {*}$outside -min 0 $pclk_outputs

# Asynchronous resets
# The tester holds both resets high while it shifts, and test_mode holds the synchronized resets released.
# Each pin is bounded as in functional mode, from the clock's source, with no hold or removal check against
# an edge that it never follows.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 10000
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports presetn] 10000
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# Chains never cross, and the functional crossings capture nothing while scan_en is high. Bound them as in
# functional mode and check no hold between the two tester clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 1000
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
