# ECO of the routed top, between detailed route and fill, in three rounds.
# Each judges the previous route on its own extraction and repairs again; the
# third repairs once more on the legal placement of its new cells.
#
# Rounds 4 and 5 (run bank_closure3) follow round 3 but are not in the chain
# to fill: round 4 gives every net that crosses a row of partitions a strong
# driver and buffers the scan connections at planned points, and round 5
# routes the same cells with the channels kept for other nets. Both missed
# setup by more than round 3 (runs/bank_closure3.rst); make nco_bank-eco4 and
# make nco_bank-eco5 build them. Round 6 routes the cells of round 4 with the
# global router's CUGR engine, which takes the crossings over the partitions
# on M7 (make nco_bank-eco6). Round 7 routes them with FastRoute once M7 over
# the partitions counts as free (make nco_bank-eco7, run bank_closure4).
# Each round routes the whole top again, so the rounds run on 14 threads.
FLOW_CORES := 14
$(eval $(call flow_stage,nco_bank,5_2_eco1,5_2_route,bank_eco1,eco1,flow/scripts/bank_eco_round.tcl flow/scripts/bank_eco_procs.tcl))
$(eval $(call flow_stage,nco_bank,5_2_eco2,5_2_eco1,bank_eco2,eco2,flow/scripts/bank_eco_round.tcl flow/scripts/bank_eco_procs.tcl))
$(eval $(call flow_stage,nco_bank,5_2_eco3,5_2_eco2,bank_eco3,eco3,flow/scripts/bank_eco_round.tcl flow/scripts/bank_eco_procs.tcl))
$(eval $(call flow_stage,nco_bank,5_2_eco4,5_2_eco3,bank_eco4,eco4,flow/scripts/bank_eco_procs.tcl))
$(eval $(call flow_stage,nco_bank,5_2_eco5,5_2_eco4,bank_eco5,eco5,flow/scripts/bank_eco_procs.tcl))
$(eval $(call flow_stage,nco_bank,5_2_eco6,5_2_eco4,bank_eco6,eco6,flow/scripts/bank_eco_procs.tcl))
$(eval $(call flow_stage,nco_bank,5_2_eco7,5_2_eco4,bank_eco7,eco7,flow/scripts/bank_eco_procs.tcl))
FLOW_CORES := 8
