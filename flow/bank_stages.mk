# Top stages on the partition's views

$(eval $(call flow_synth,nco_bank,$(CHANNEL_ABSTRACT)))

# Floorplan to placement
$(eval $(call flow_stage,nco_bank,2_2_macros,1_synth,bank_floorplan,floorplan))
$(eval $(call flow_stage,nco_bank,2_3_pins,2_2_macros,bank_pins,pins))
$(eval $(call flow_stage,nco_bank,2_4_taps,2_3_pins,taps,taps))
$(eval $(call flow_stage,nco_bank,2_5_pdn,2_4_taps,bank_pdn,pdn))
$(eval $(call flow_stage,nco_bank,2_6_scan,2_5_pdn,scan,scan))
$(eval $(call flow_stage,nco_bank,3_1_global_place,2_6_scan,global_place,global_place))
$(eval $(call flow_stage,nco_bank,3_2_place,3_1_global_place,bank_place,place,flow/scripts/scan_stitch.tcl))
$(eval $(call flow_check,nco_bank))

# Clock tree to the final database and GDS
$(eval $(call flow_stage,nco_bank,4_1_cts,3_2_place,bank_cts,cts))
$(eval $(call flow_stage,nco_bank,5_1_global_route,4_1_cts,bank_global_route,global_route,flow/scripts/bank_eco_procs.tcl))
# The top's detailed route runs on 14 threads, like its ECO rounds
FLOW_CORES := 14
$(eval $(call flow_stage,nco_bank,5_2_route,5_1_global_route,bank_detail_route,route))
FLOW_CORES := 8
include flow/bank_eco.mk
# The last misses of the detailed route, by threshold swaps that keep the
# route (run bank_closure6): planned on an extraction, then made on the
# routed database
$(eval $(call flow_stage,nco_bank,5_2_swap_plan,5_2_route,bank_swap,swap-plan,flow/scripts/bank_eco_procs.tcl))
$(eval $(call flow_stage,nco_bank,5_2_swap,5_2_swap_plan,bank_swap_apply,swap,flow/scripts/bank_eco_procs.tcl))
$(eval $(call flow_stage,nco_bank,5_3_fill,5_2_swap,bank_fill,fill))
$(eval $(call flow_stage,nco_bank,6_final,5_3_fill,bank_final,final))
$(eval $(call flow_gds,nco_bank))

# Picture of the routed top, beside the placed one
$(FLOW_BUILD)/nco_bank_routed.png: $(call flow_results,nco_bank)/6_final.odb flow/scripts/image.tcl
	$(call flow_orfs,nco_bank) run RUN_SCRIPT=$(CURDIR)/flow/scripts/image.tcl \
	  RUN_LOG_NAME_STEM=6_2_image IMAGE_STAGE=6_final IMAGE_FILE=$(CURDIR)/$@

nco_bank-image: $(FLOW_BUILD)/nco_bank_routed.png
