# ECO round 7 on the routed top: the cells of round 4, routed again with M7
# open over the partitions.
#
# In rounds 4 and 5 FastRoute took no net over a partition (runs/bank_closure3.rst).
# Its resource table says why: with M2 to M7 as the routing layers, M7 has
# 904,115 of original resources, about what M6 has beside the partitions'
# obstructions, and 1,068,008 with the M7 straps taken out. With M8 in the
# range it has 1,451,675 (runs/bank_closure4.rst). The round therefore routes
# with open_m7_over_partitions (bank_eco_procs.tcl).
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] bank_eco_procs.tcl]
set ::clock_tree_built 1
set ::eco_round 7
set ::eco_input 5_2_eco4
set ::eco_output 5_2_eco7
set ::eco_open_m7 1
eco_start

route_again 1 1
