# ECO round 3 on the routed top: repairs once more on the legal placement
set eco_round 3
set eco_input 5_2_eco2
set eco_output 5_2_eco3
set eco_repair_legal 1
source [file join [file dirname [info script]] bank_eco_round.tcl]
