# The threshold swaps that bank_swap.tcl planned, made on the routed database
# as the detailed route saved it, with its patches
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 5_2_route.odb

source $::env(RESULTS_DIR)/5_2_swap_plan.tcl
report_summary "Swapped"
save_stage 5_2_swap.odb
