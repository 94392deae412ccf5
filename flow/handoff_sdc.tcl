# Constraints of one mode for the hand-off

set_thread_count $::env(THREADS)
read_db $::env(FINAL_DIR)/6_final.odb
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Read the extracted wires first
# The port budgets are placed at the registers' mean clock arrival, which is taken while the constraints are read.
read_spef $::env(FINAL_DIR)/6_final.spef
set ::clock_tree_built 1
source flow/read_constraints.tcl
set_propagated_clock [all_clocks]

# Write them out with every budget resolved against the layout
write_sdc -no_timestamp $::env(HANDOFF_SDC)
