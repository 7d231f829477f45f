# TOP LAYOUT
# The top is laid out against the routed partition's LEF, timing views and
# GDS, the LEF in a copy whose closed M6 tracks are drawn one at a time.
# The views are read as they stand and not made from here, so that a top
# run never starts the partition's flow; their contents enter the stage
# keys. The stages after the tree rerun by date, or when their own scripts
# change.
TOP_FLOW        := flow/oht_top
TOP_RESULTS     := $(call flow_results,oht_top)
TOP_FINAL       := $(BUILD)/oht_top/final
PART_VIEW_FILES := $(addprefix $(PART_FINAL)/,oht_part.lef oht_part_slow.lib oht_part_fast.lib oht_part.gds)

.PHONY: oht_top-place oht_top-cts oht_top-route oht_top-final
oht_top-place: $(BUILD)/oht_top/synth/oht_top.v
	@for view in $(PART_VIEW_FILES); do \
	  [ -f $$view ] || { echo "missing partition view $$view (make oht_part-views)"; exit 1; }; done
	@mkdir -p $(BUILD)/oht_top/keys $(BUILD)/oht_top/views
	@tclsh $(TOP_FLOW)/tracks.tcl $(PART_FINAL)/oht_part.lef $(BUILD)/oht_top/views/oht_part.lef.new
	@cmp -s $(BUILD)/oht_top/views/oht_part.lef.new $(BUILD)/oht_top/views/oht_part.lef \
	  && rm $(BUILD)/oht_top/views/oht_part.lef.new \
	  || mv $(BUILD)/oht_top/views/oht_part.lef.new $(BUILD)/oht_top/views/oht_part.lef
	$(call stage_key,oht_top,2_1_floorplan,$(TOP_FLOW)/pins.tcl $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/rc.tcl $(PART_FLOW)/scan_swap.tcl constraints/oht_top_func.sdc $(BUILD)/oht_top/views/oht_part.lef,DESIGN LIBRARIES FLOORPLAN,$(FLOW_DONT_USE))
	$(call stage_key,oht_top,2_2_floorplan_macro,$(TOP_FLOW)/macros.tcl,MACROS)
	$(call stage_key,oht_top,2_3_floorplan_tapcell,$(PART_FLOW)/taps.tcl,TAPS_AND_GRID)
	$(call stage_key,oht_top,2_4_floorplan_pdn,$(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/stacks.tcl $(PART_FLOW)/pdn_check.tcl,TAPS_AND_GRID)
	$(call stage_key,oht_top,3_1_place_gp_skip_io,$(TOP_FLOW)/scan_stitch.tcl,PLACE)
	$(call stage_key,oht_top,3_3_place_gp,$(TOP_FLOW)/place.tcl $(PART_FLOW)/scan_enable.tcl $(PART_FLOW)/checks.tcl $(PART_FLOW)/pdn_check.tcl $(PART_FINAL)/oht_part_slow.lib $(PART_FINAL)/oht_part_fast.lib,PLACE)
	$(call stage_key,oht_top,3_4_place_resized,$(TOP_FLOW)/repeaters.tcl $(TOP_FLOW)/repair.tcl,PLACE)
	$(call stage_key,oht_top,3_5_place_dp,$(TOP_FLOW)/legalized.tcl,PLACE)
	$(call flow_start,oht_top)
	@$(call orfs,oht_top) $(TOP_RESULTS)/3_place.odb

oht_top-cts: oht_top-place
	$(call stage_key,oht_top,4_1_cts,$(TOP_FLOW)/cts.tcl constraints/oht_top_func.sdc,CLOCK_TREE)
	@$(call orfs,oht_top) $(TOP_RESULTS)/4_cts.odb

oht_top-route: oht_top-cts
	$(call stage_key,oht_top,5_1_grt,$(TOP_FLOW)/align.tcl $(TOP_FLOW)/eco.tcl $(ROUTED_REPAIR_TCL),ROUTE)
	@$(call orfs,oht_top) $(TOP_RESULTS)/5_route.odb

oht_top-final: oht_top-route
	$(call stage_key,oht_top,6_1_fill,$(TOP_FLOW)/final.tcl,FINAL)
	@$(call orfs,oht_top) $(TOP_RESULTS)/6_final.gds

$(BUILD)/oht_top/place/oht_top.def: oht_top-place
	$(call export_layout,oht_top,$(TOP_RESULTS)/3_place.odb,$(@D))

# The routed layout, its netlist and extracted wires for sign-off. As for
# the partition, the DEF is written from the final database.
$(TOP_FINAL)/oht_top.def: oht_top-final
	$(call export_layout,oht_top,$(TOP_RESULTS)/6_final.odb,$(@D))
	$(call copy_if_changed,$(TOP_RESULTS)/6_final.gds,$(TOP_FINAL)/oht_top.gds)
	$(call copy_if_changed,$(TOP_RESULTS)/6_final.spef,$(TOP_FINAL)/oht_top.spef)

# Each mode at the slow and fast corners on the extracted wires, with the
# partition's view of that corner.
$(TOP_FINAL)/timing.txt: $(TOP_FINAL)/oht_top.def flow/oht_part/routed_timing.tcl $(wildcard constraints/oht_top_*.sdc)
	@$(foreach mode,$(MODES),$(foreach corner,slow fast,\
	  MODE=$(mode) CORNER_NAME=$(corner) MODE_SDC=$(abspath constraints)/oht_top_$(mode).sdc \
	  ODB_FILE=$(TOP_RESULTS)/6_final.odb SPEF_FILE=$(abspath $(TOP_FINAL))/oht_top.spef \
	  OUT_DIR=$(abspath $(TOP_FINAL)) LIB_FILES='$(CORNER_LIBS_$(corner)) $(abspath $(PART_FINAL))/oht_part_$(corner).lib' \
	  $(PNR_RUN) flow/oht_part/routed_timing.tcl > $(TOP_FINAL)/timing_$(mode)_$(corner).log 2>&1 \
	  || { tail -20 $(TOP_FINAL)/timing_$(mode)_$(corner).log; exit 1; };))
	@cat $(foreach mode,$(MODES),$(foreach corner,slow fast,$(TOP_FINAL)/timing_$(mode)_$(corner).txt)) | tee $@

# The top's own wires, from the merged GDS, with the partitions as frames.
runs/images/oht_top_route.png: $(TOP_FINAL)/oht_top.def flow/oht_top/image_route.py
	@mkdir -p $(@D)
	@GDS_FILE=$(TOP_FINAL)/oht_top.gds TOP_CELL=oht_top IMAGE_FILE=$@ IMAGE_WIDTH=1200 \
	  klayout -zz -r flow/oht_top/image_route.py

# Feed points of the top's IR check, at the bumps on its M9 straps.
signoff/oht_top_bumps.toml: $(TOP_FINAL)/oht_top.def flow/oht_top/bumps.tcl
	@ODB_FILE=$(TOP_RESULTS)/6_final.odb BUMPS_FILE=$(abspath $@) $(PNR_RUN) flow/oht_top/bumps.tcl \
	  > $(TOP_FINAL)/bumps.log 2>&1 || { tail -20 $(TOP_FINAL)/bumps.log; exit 1; }
	@grep FLW-0943 $(TOP_FINAL)/bumps.log

# HAND-OFF VIEWS
# The top's LEF and timing views for chip integration, written like the
# partition's from the routed layout, one corner a session.
TOP_VIEW_NAME_slow    := oht_top_slow.lib
TOP_VIEW_NAME_typical := oht_top_typical.lib
TOP_VIEW_NAME_fast    := oht_top_fast.lib

$(TOP_FINAL)/oht_top_slow.lib: $(TOP_FINAL)/oht_top.def constraints/oht_top_func.sdc $(TOP_FLOW)/views.tcl
	@grep -v set_driving_cell constraints/oht_top_func.sdc > $(@D)/view.sdc
	@$(foreach corner,slow typical fast,\
	  ODB_FILE=$(TOP_RESULTS)/6_final.odb SPEF_FILE=$(abspath $(TOP_FINAL))/oht_top.spef \
	  OUT_DIR=$(abspath $(@D)) VIEW_SDC=$(abspath $(@D))/view.sdc \
	  VIEW_LIB=$(TOP_VIEW_NAME_$(corner)) $(if $(filter slow,$(corner)),VIEW_LEF=oht_top.lef) \
	  LIB_FILES='$(CORNER_LIBS_$(corner)) $(abspath $(PART_FINAL))/oht_part_$(corner).lib' \
	  $(PNR_RUN) $(TOP_FLOW)/views.tcl > $(@D)/views_$(corner).log 2>&1 \
	  || { tail -20 $(@D)/views_$(corner).log; exit 1; };)

.PHONY: oht_top-views
oht_top-views: $(TOP_FINAL)/oht_top_slow.lib
