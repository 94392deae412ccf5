# Clocks of the changed modules
# The periods are relaxed so that synthesis maps for area alone and the two revisions differ only by the change.

create_clock -name clk -period 100.0 [get_ports clk]
create_clock -name pclk -period 100.0 [get_ports pclk]
set_clock_groups -asynchronous -group {clk} -group {pclk}
