# ECO rounds of the routed top. Each round judges the previous route on its
# own extraction, repairs on it, and routes the whole top again with M7 open
# over the partitions (about half an hour on 14 threads). None is in the
# chain to fill now: in run bank_closure6 the detailed route itself met every
# path group of the flow with one slew pin 0.24 ps over, and round 1, which
# routed the whole top again, left -7.5 ps of setup and -11.8 ps of hold at
# FF, so the chain takes the threshold swaps of 5_2_swap on the detailed
# route instead (flow/bank_stages.mk). Round 1 (make nco_bank-eco1) was the
# chain's last round in run bank_closure5, and round 2 (make nco_bank-eco2)
# its second in run bank_closure4.
#
# Round 3 repairs once more on the legal placement of its new cells; it was
# the last round of the chain in runs bank_closure2 and bank_closure3, whose
# global route took no net over a partition, and is a target of its own now
# (make nco_bank-eco3). Rounds 4 and 5 (run bank_closure3) follow round 3:
# round 4 gives every net that crosses a row of partitions a strong driver
# and buffers the scan connections at planned points, and round 5 routes the
# same cells with the channels kept for other nets. Round 6 routes the cells
# of round 4 with the global router's CUGR engine (make nco_bank-eco6), and
# round 7 with FastRoute once M7 over the partitions counts as free (make
# nco_bank-eco7), which found the fix that the chain now has from its first
# global route (runs/bank_closure4.rst).
FLOW_CORES := 14
$(eval $(call flow_stage,nco_bank,5_2_eco1,5_2_route,bank_eco1,eco1,flow/scripts/bank_eco_round.tcl flow/scripts/bank_eco_procs.tcl))
$(eval $(call flow_stage,nco_bank,5_2_eco2,5_2_eco1,bank_eco2,eco2,flow/scripts/bank_eco_round.tcl flow/scripts/bank_eco_procs.tcl))
$(eval $(call flow_stage,nco_bank,5_2_eco3,5_2_eco2,bank_eco3,eco3,flow/scripts/bank_eco_round.tcl flow/scripts/bank_eco_procs.tcl))
$(eval $(call flow_stage,nco_bank,5_2_eco4,5_2_eco3,bank_eco4,eco4,flow/scripts/bank_eco_procs.tcl))
$(eval $(call flow_stage,nco_bank,5_2_eco5,5_2_eco4,bank_eco5,eco5,flow/scripts/bank_eco_procs.tcl))
$(eval $(call flow_stage,nco_bank,5_2_eco6,5_2_eco4,bank_eco6,eco6,flow/scripts/bank_eco_procs.tcl))
$(eval $(call flow_stage,nco_bank,5_2_eco7,5_2_eco4,bank_eco7,eco7,flow/scripts/bank_eco_procs.tcl))
FLOW_CORES := 8
