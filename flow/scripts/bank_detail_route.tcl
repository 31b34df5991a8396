# Detailed route of the top on the global route's guides, M2 to M7. The
# detailed router takes its layers from set_routing_layers, which the
# platform's FASTROUTE_TCL sets to M2 to M7 here; the global route had M8 in
# its range too, at no capacity (bank_global_route.tcl).
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 5_1_global_route.odb
source $::env(FASTROUTE_TCL)

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_drc.rpt -verbose 1

save_stage 5_2_route.odb
