# ECO round 2 on the routed top
set eco_round 2
set eco_input 5_2_eco1
set eco_output 5_2_eco2
# The end of its incremental global route stopped with GRT-0232 (routing
# congestion too high) in run bank_closure4, after legal placement had moved
# one of the round's new cells 43.6 um; the round therefore routes the whole
# top globally afresh, with the router's own iterations against overflow
set eco_full_route 1
source [file join [file dirname [info script]] bank_eco_round.tcl]
