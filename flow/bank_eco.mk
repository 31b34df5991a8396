# ECO of the routed top, between detailed route and fill, in three rounds.
# Each judges the previous route on its own extraction and repairs again; the
# third repairs once more on the legal placement of its new cells.
# Each round routes the whole top again, so the rounds run on 14 threads.
FLOW_CORES := 14
$(eval $(call flow_stage,nco_bank,5_2_eco1,5_2_route,bank_eco1,eco1,flow/scripts/bank_eco_round.tcl))
$(eval $(call flow_stage,nco_bank,5_2_eco2,5_2_eco1,bank_eco2,eco2,flow/scripts/bank_eco_round.tcl))
$(eval $(call flow_stage,nco_bank,5_2_eco3,5_2_eco2,bank_eco3,eco3,flow/scripts/bank_eco_round.tcl))
FLOW_CORES := 8
