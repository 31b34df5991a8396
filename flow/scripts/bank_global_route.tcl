# Global route of the top on M2 to M7 and the timing on its parasitics
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
source [file join [file dirname [info script]] bank_eco_procs.tcl]
load_stage 4_1_cts.odb
source $::env(FASTROUTE_TCL)

# With M2 to M7 as its layers, FastRoute counts M7 over a partition as
# blocked, since no layer above it is left for a turn there: its resource
# table on this database gives M7 904,115 of original resources, about what
# M6 has beside the partitions' obstructions, and 1,451,675 with M8 in the
# range. So it took every net that crosses a row of partitions down the
# channels, along the partitions' edges or round the end of the die, up to
# 50 fF on one crossing, and repair sized for that route (runs/bank_closure4.rst).
# M8 goes into the range at no capacity, so that no guide lies on it.
open_m7_over_partitions

# Any overflow stops the stage
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose
report_row_crossings "Global route"

estimate_parasitics -global_routing
report_corners "Global route, before repair"

# Repair on the routed parasitics, which read up to 100 ps worse than the
# placement's on the long nets across the die (scan enable, the scan ports
# and the control port). Nets over the partitions can only take M7, which the
# placement's estimate doesn't know, so slew is repaired here too. The nets
# that repair touched are routed again.
#
# Slew is repaired to 25% under the limit, as in the ECO rounds. At 10%, the
# detailed route of run bank_closure5 had 17 pins over 0.32 ns at SS, and
# round 1, which repairs at 25%, found 89 misses of its target there and left
# two pins over the limit.
repair_design -slew_margin 25 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion_repair.rpt
report_row_crossings "Global route after repair"
global_connect

estimate_parasitics -global_routing
report_summary "Global route"
report_corners "Global route"
report_clock_latency -scenes slow
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end

save_stage 5_1_global_route.odb
