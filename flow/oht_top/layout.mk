# TOP LAYOUT
# The top is placed against the partition's abstract.
TOP_FLOW := flow/oht_top
TOP_RESULTS := $(call flow_results,oht_top)

.PHONY: oht_top-place
oht_top-place: $(BUILD)/oht_top/synth/oht_top.v $(PART_ABSTRACT)/oht_part.lef
	@mkdir -p $(BUILD)/oht_top/keys
	$(call stage_key,oht_top,2_1_floorplan,$(TOP_FLOW)/pins.tcl $(TOP_FLOW)/rc.tcl $(PART_FLOW)/scan_swap.tcl constraints/oht_top_func.sdc $(PART_ABSTRACT)/oht_part.lef,DESIGN LIBRARIES FLOORPLAN,$(FLOW_DONT_USE))
	$(call stage_key,oht_top,2_2_floorplan_macro,$(TOP_FLOW)/macros.tcl,MACROS)
	$(call stage_key,oht_top,2_3_floorplan_tapcell,$(PART_FLOW)/taps.tcl,TAPS AND GRID)
	$(call stage_key,oht_top,2_4_floorplan_pdn,$(TOP_FLOW)/pdn.tcl $(PART_FLOW)/pdn_check.tcl,TAPS AND GRID)
	$(call stage_key,oht_top,3_1_place_gp_skip_io,$(TOP_FLOW)/scan_stitch.tcl,PLACE)
	$(call stage_key,oht_top,3_3_place_gp,$(TOP_FLOW)/place.tcl $(PART_FLOW)/scan_enable.tcl $(PART_FLOW)/checks.tcl $(PART_FLOW)/pdn_check.tcl $(PART_ABSTRACT)/oht_part.lib,PLACE)
	$(call stage_key,oht_top,3_4_place_resized,$(TOP_FLOW)/repeaters.tcl $(TOP_FLOW)/repair.tcl,PLACE)
	$(call stage_key,oht_top,3_5_place_dp,$(TOP_FLOW)/legalized.tcl,PLACE)
	$(call flow_start,oht_top)
	@$(call orfs,oht_top) $(TOP_RESULTS)/3_place.odb

$(BUILD)/oht_top/place/oht_top.def: oht_top-place
	$(call export_layout,oht_top,$(TOP_RESULTS)/3_place.odb,$(@D))

