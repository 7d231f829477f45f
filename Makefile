SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all

NUM_CORES   ?= 8
FLOW_HOME   ?= /opt/orfs/flow
SIGNOFF_DIR ?= /opt/signoff
FWD_DEPTH   ?=

include tools/tools.mk

BUILD    := build
PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWER   := openroad

# LIBRARIES
# Slow corner, RVT first so that it sets the flops and clock buffers, then LVT
# and SLVT. The macros' views come last, since the first file sets the units.
VTS        := RVT LVT SLVT
LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
              OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
STD_LIBS   := $(foreach vt,$(VTS),$(foreach group,$(LIB_GROUPS),$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))
MACROS     := fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128
MACRO_LIBS := $(foreach m,$(MACROS),$(PLATFORM)/lib/NLDM/$(m).lib)
SYNTH_LIBS := $(STD_LIBS) $(MACRO_LIBS)
SYNTH_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach m,$(MACROS),$(PLATFORM)/lef/$(m).lef)

# CELLS
# DFFHQx4 and DFFLQx4 have Q outputs and no scan twin. Only ICGx1 is
# inferred as a clock gate; the asynchronous flops and latches belong to the
# wrappers and to the scan lockups alone. Repair keeps off the clock
# inverters: sized into the reset tree that carries a scan chain, a
# CKINVDCx20 hid the chain from the floorplan check.
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL* DFFASRHQN* \
                   ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
FLOW_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFHQN* DFFLQN* CKINVDC*

# SOURCES
LIB_RTL  := $(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/sram/*.v))
PART_RTL := $(LIB_RTL) $(sort $(wildcard rtl/part/*.v))
TOP_RTL  := $(PART_RTL) $(sort $(wildcard rtl/top/*.v))
PARAMS   := $(if $(FWD_DEPTH),FWD_DEPTH=$(FWD_DEPTH))

# CONTENT KEYS
# A key file holds a digest of its inputs and is rewritten only when that
# changes, so a step reruns on new content and not on new dates.
define key
@mkdir -p $(@D)
@{ sha256sum $(1) | cut -c1-64; echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "new inputs for $(@F)"; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
$(BUILD)/oht_part/keys/synth.key: FORCE
	$(call key,$(PART_RTL) constraints/oht_part_func.sdc tools/synth.tcl,$(PARAMS) $(SYNTH_LIBS) $(SYNTH_DONT_USE))

$(BUILD)/oht_part/synth/oht_part.v: $(BUILD)/oht_part/keys/synth.key
	$(call synthesize,oht_part,$(@D),$(PART_RTL),$(PARAMS),,constraints/oht_part_func.sdc)

# The top sees the partition as a black box until its placed abstract exists.
$(BUILD)/oht_top/keys/synth.key: FORCE
	$(call key,$(TOP_RTL) constraints/oht_top_func.sdc tools/synth.tcl,$(PARAMS) $(SYNTH_LIBS) $(SYNTH_DONT_USE))

$(BUILD)/oht_top/synth/oht_top.v: $(BUILD)/oht_top/keys/synth.key
	$(call synthesize,oht_top,$(@D),$(TOP_RTL),$(PARAMS),oht_part,constraints/oht_top_func.sdc)

.PHONY: synth
synth: $(BUILD)/oht_part/synth/oht_part.v $(BUILD)/oht_top/synth/oht_top.v

# LAYOUT FLOW
# ORFS runs with its work folders under build/LEVEL. Synthesis is done above,
# so its netlist and constraints enter as the flow's own synthesis results,
# copied only when they change, and a stage whose scripts or settings
# changed loses its database so that it and the stages after it run again.
flow_results = $(abspath $(BUILD)/$(1))/results/asap7/$(1)/base
# A lock keeps two make calls from running one level's flow at once.
orfs = mkdir -p $(BUILD)/$(1) && flock $(BUILD)/$(1)/flow.lock $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(BUILD)/$(1)) \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) SDC_FILE=$(abspath constraints/$(1)_func.sdc) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc

# config_section prints the lines of one capitalized section of a config.mk.
config_section = awk '/^\# [A-Z][A-Z ]*$$/ { on = ($$0 == "\# $(subst _, ,$(2))") } on' flow/$(1)/config.mk

# $(call stage_key,level,stage,files,sections,settings)
define stage_key
@{ sha256sum $(3) | cut -c1-64; $(foreach s,$(4),$(call config_section,$(1),$(s));) echo '$(5)'; } | sha256sum > $(BUILD)/$(1)/keys/$(2).new
@if ! cmp -s $(BUILD)/$(1)/keys/$(2).new $(BUILD)/$(1)/keys/$(2).key; then \
  rm -f $(call flow_results,$(1))/$(2).odb; mv $(BUILD)/$(1)/keys/$(2).new $(BUILD)/$(1)/keys/$(2).key; \
  echo "new inputs for $(1) $(2)"; else rm $(BUILD)/$(1)/keys/$(2).new; fi
endef

define copy_if_changed
@mkdir -p $(dir $(2))
@cmp -s $(1) $(2) || cp $(1) $(2)
endef

define flow_start
$(call copy_if_changed,$(BUILD)/$(1)/synth/$(1).v,$(call flow_results,$(1))/1_2_yosys.v)
$(call copy_if_changed,constraints/$(1)_func.sdc,$(call flow_results,$(1))/1_2_yosys.sdc)
@if [ ! -f $(call flow_results,$(1))/1_synth.odb ] || \
    [ $(call flow_results,$(1))/1_2_yosys.v -nt $(call flow_results,$(1))/1_synth.odb ] || \
    [ $(call flow_results,$(1))/1_2_yosys.sdc -nt $(call flow_results,$(1))/1_synth.odb ]; then \
  $(call orfs,$(1)) do-1_synth; fi
endef

# PARTITION LAYOUT
PART_FLOW     := flow/oht_part
PART_RESULTS  := $(call flow_results,oht_part)
PART_ABSTRACT := $(BUILD)/oht_part/abstract

.PHONY: oht_part-global-place oht_part-place
oht_part-global-place: $(BUILD)/oht_part/synth/oht_part.v
	@mkdir -p $(BUILD)/oht_part/keys
	$(call stage_key,oht_part,2_1_floorplan,$(PART_FLOW)/pins.tcl $(PART_FLOW)/bands.tcl $(PART_FLOW)/scan_swap.tcl constraints/oht_part_func.sdc,DESIGN LIBRARIES FLOORPLAN,$(FLOW_DONT_USE))
	$(call stage_key,oht_part,2_2_floorplan_macro,$(PART_FLOW)/macros.tcl $(PART_FLOW)/bands.tcl,MACROS)
	$(call stage_key,oht_part,2_3_floorplan_tapcell,$(PART_FLOW)/taps.tcl,TAPS_AND_GRID)
	$(call stage_key,oht_part,2_4_floorplan_pdn,$(PART_FLOW)/pdn.tcl $(PART_FLOW)/grid.tcl $(PART_FLOW)/pdn_check.tcl,TAPS_AND_GRID)
	$(call stage_key,oht_part,3_1_place_gp_skip_io,$(PART_FLOW)/scan_stitch.tcl,PLACE)
	$(call stage_key,oht_part,3_3_place_gp,$(PART_FLOW)/place.tcl $(PART_FLOW)/scan_enable.tcl $(PART_FLOW)/checks.tcl $(PART_FLOW)/pdn_check.tcl,PLACE)
	$(call stage_key,oht_part,3_4_place_resized,$(PART_FLOW)/repair.tcl,PLACE)
	$(call flow_start,oht_part)
	@$(call orfs,oht_part) $(PART_RESULTS)/3_3_place_gp.odb

oht_part-place: oht_part-global-place
	@$(call orfs,oht_part) $(PART_RESULTS)/3_place.odb

# A DEF and netlist for sign-off and the equivalence proof, written again
# only when the stage's database is newer.
# $(call export_layout,level,odb,out_dir)
define export_layout
@mkdir -p $(3)
@if [ $(2) -nt $(3)/$(1).def ]; then \
  DB=$(1) ODB_FILE=$(2) OUT_DIR=$(abspath $(3)) $(PNR_RUN) flow/oht_part/export.tcl > $(3)/export.log 2>&1 \
  || { tail -20 $(3)/export.log; exit 1; }; fi
endef

# Clock tree, routing and the GDS. The stages after the tree rerun by date.
.PHONY: oht_part-cts oht_part-route oht_part-final
oht_part-cts: oht_part-place
	$(call stage_key,oht_part,4_1_cts,$(PART_FLOW)/cts.tcl constraints/oht_part_func.sdc,CLOCK_TREE)
	@$(call orfs,oht_part) $(PART_RESULTS)/4_cts.odb

oht_part-route: oht_part-cts
	$(call stage_key,oht_part,5_2_route,$(PART_FLOW)/eco.tcl $(ROUTED_REPAIR_TCL),ROUTE)
	@$(call orfs,oht_part) $(PART_RESULTS)/5_route.odb

oht_part-final: oht_part-route
	@$(call orfs,oht_part) $(PART_RESULTS)/6_final.gds

# The routed layout, its netlist and extracted wires for sign-off. The DEF
# is written from the final database, because the flow's own final DEF
# drops the routing blockages that keep the top's M6 tracks.
PART_FINAL := $(BUILD)/oht_part/final

$(PART_FINAL)/oht_part.def: oht_part-final
	$(call export_layout,oht_part,$(PART_RESULTS)/6_final.odb,$(@D))
	$(call copy_if_changed,$(PART_RESULTS)/6_final.gds,$(PART_FINAL)/oht_part.gds)
	$(call copy_if_changed,$(PART_RESULTS)/6_final.spef,$(PART_FINAL)/oht_part.spef)

# Each mode at the slow and fast corners, on the extracted wires.
$(PART_FINAL)/timing.txt: $(PART_FINAL)/oht_part.def flow/oht_part/routed_timing.tcl $(wildcard constraints/oht_part_*.sdc)
	@$(foreach mode,$(MODES),$(foreach corner,slow fast,\
	  MODE=$(mode) CORNER_NAME=$(corner) MODE_SDC=$(abspath constraints)/oht_part_$(mode).sdc \
	  ODB_FILE=$(PART_RESULTS)/6_final.odb SPEF_FILE=$(abspath $(PART_FINAL))/oht_part.spef \
	  OUT_DIR=$(abspath $(PART_FINAL)) LIB_FILES='$(CORNER_LIBS_$(corner))' \
	  $(PNR_RUN) flow/oht_part/routed_timing.tcl > $(PART_FINAL)/timing_$(mode)_$(corner).log 2>&1 \
	  || { tail -20 $(PART_FINAL)/timing_$(mode)_$(corner).log; exit 1; };))
	@cat $(foreach mode,$(MODES),$(foreach corner,slow fast,$(PART_FINAL)/timing_$(mode)_$(corner).txt)) | tee $@

$(BUILD)/oht_part/gp/oht_part.def: oht_part-global-place
	$(call export_layout,oht_part,$(PART_RESULTS)/3_3_place_gp.odb,$(@D))

$(BUILD)/oht_part/place/oht_part.def: oht_part-place
	$(call export_layout,oht_part,$(PART_RESULTS)/3_place.odb,$(@D))

# TOP LAYOUT
include flow/oht_top/layout.mk

.PHONY: place
place: $(BUILD)/oht_part/place/oht_part.def $(BUILD)/oht_top/place/oht_top.def

# PLACED TIMING
# Slow corner, estimated wires, ideal clocks, one session for each mode.
MODES := func shift mbist

# $(call placed_timing,level,extra_libs,wire_values)
define placed_timing
$(BUILD)/$(1)/place/timing.txt: $(BUILD)/$(1)/place/$(1).def $(foreach m,$(MODES),constraints/$(1)_$(m).sdc)
	@for mode in $(MODES); do \
	  MODE=$$$$mode MODE_SDC=$(abspath constraints)/$(1)_$$$$mode.sdc ODB_FILE=$(call flow_results,$(1))/3_place.odb \
	  OUT_DIR=$(abspath $(BUILD)/$(1)/place) LIB_FILES='$(SYNTH_LIBS) $(2)' PLATFORM_DIR=$(PLATFORM) RC_FILE=$(3) \
	  $(PNR_RUN) flow/oht_part/timing.tcl > $(BUILD)/$(1)/place/timing_$$$$mode.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/place/timing_$$$$mode.log; exit 1; }; \
	done
	@cat $(foreach m,$(MODES),$(BUILD)/$(1)/place/timing_$(m).txt) | tee $$@
endef

$(eval $(call placed_timing,oht_part,,$(PLATFORM)/setRC.tcl))
$(eval $(call placed_timing,oht_top,$(abspath $(PART_ABSTRACT))/oht_part.lib,$(abspath flow/oht_top/rc.tcl)))

.PHONY: timing
timing: $(BUILD)/oht_part/place/timing.txt $(BUILD)/oht_top/place/timing.txt

# PARTITION ABSTRACT
# LEF and timing views of the placed partition, for the top. Each corner's
# view is written in a session of its own: with several corners loaded, the
# fast view takes the slow clock-to-output and hides hold misses at the top.
# The slow view keeps the plain name that the top's flow reads.
CORNER_LIBS_slow    := $(SYNTH_LIBS)
CORNER_LIBS_typical := $(subst _SS_,_TT_,$(STD_LIBS)) $(MACRO_LIBS)
CORNER_LIBS_fast    := $(subst _SS_,_FF_,$(STD_LIBS)) $(MACRO_LIBS)
VIEW_NAME_slow      := oht_part.lib
VIEW_NAME_typical   := oht_part_typical.lib
VIEW_NAME_fast      := oht_part_fast.lib

$(PART_ABSTRACT)/oht_part.lef: $(BUILD)/oht_part/place/oht_part.def constraints/oht_part_func.sdc flow/oht_part/abstract.tcl
	@mkdir -p $(@D)
	@grep -v set_driving_cell constraints/oht_part_func.sdc > $(@D)/view.sdc
	@$(foreach corner,slow typical fast,\
	  ODB_FILE=$(PART_RESULTS)/3_place.odb OUT_DIR=$(abspath $(@D)) VIEW_SDC=$(abspath $(@D))/view.sdc \
	  VIEW_LIB=$(VIEW_NAME_$(corner)) $(if $(filter slow,$(corner)),VIEW_LEF=oht_part.lef) \
	  LIB_FILES='$(CORNER_LIBS_$(corner))' PLATFORM_DIR=$(PLATFORM) \
	  $(PNR_RUN) flow/oht_part/abstract.tcl > $(@D)/abstract_$(corner).log 2>&1 \
	  || { tail -20 $(@D)/abstract_$(corner).log; exit 1; };)

# ROUTED PARTITION VIEWS
# The same views from the routed partition, on its extracted wires and built
# tree, each corner again in a session of its own. These are what the top's
# tree, routing and sign-off take.
PART_VIEW_NAME_slow    := oht_part_slow.lib
PART_VIEW_NAME_typical := oht_part_typical.lib
PART_VIEW_NAME_fast    := oht_part_fast.lib

$(PART_FINAL)/oht_part_slow.lib: $(PART_FINAL)/oht_part.def constraints/oht_part_func.sdc flow/oht_part/abstract.tcl
	@grep -v set_driving_cell constraints/oht_part_func.sdc > $(@D)/view.sdc
	@$(foreach corner,slow typical fast,\
	  ODB_FILE=$(PART_RESULTS)/6_final.odb SPEF_FILE=$(abspath $(PART_FINAL))/oht_part.spef \
	  OUT_DIR=$(abspath $(@D)) VIEW_SDC=$(abspath $(@D))/view.sdc \
	  VIEW_LIB=$(PART_VIEW_NAME_$(corner)) $(if $(filter slow,$(corner)),VIEW_LEF=oht_part.lef) \
	  LIB_FILES='$(CORNER_LIBS_$(corner))' PLATFORM_DIR=$(PLATFORM) \
	  $(PNR_RUN) flow/oht_part/abstract.tcl > $(@D)/views_$(corner).log 2>&1 \
	  || { tail -20 $(@D)/views_$(corner).log; exit 1; };)

.PHONY: oht_part-views
oht_part-views: $(PART_FINAL)/oht_part_slow.lib

# PARTITION FEED POINTS
# The partition's grid is fed only where the top's M7 straps cross its M6
# straps. The top's straps stand every 9.864 um from its core edge, VSS
# 3.078 um and VDD 8.01 um in, which is where u_part0 stands, and the pitch
# divides the partition column, so every partition meets them alike. One
# more strap of each net stands near each partition's middle, VSS 114.016 um
# and VDD 114.368 um in. The generated list is committed beside the sign-off
# configuration.
signoff/oht_part_feeds.toml: $(PART_FINAL)/oht_part.def scripts/partition_feeds.tcl
	FEEDS_DEF=$< FEEDS_TOML=$@ FEEDS_PITCH_UM=9.864 FEEDS_VDD_UM=8.01 FEEDS_VSS_UM=3.078 \
	  FEEDS_EXTRA_VDD_UM=114.368 FEEDS_EXTRA_VSS_UM=114.016 PLATFORM_DIR=$(PLATFORM) \
	  $(VIEWER) -no_splash -exit scripts/partition_feeds.tcl

# EQUIVALENCE
# The globally placed netlist, with scan chains and the scan_en tree, against
# the RTL with scan_en held at 0.
$(BUILD)/oht_part/equiv/proved: $(BUILD)/oht_part/gp/oht_part.def
	$(call prove,oht_part,$(@D),$(BUILD)/oht_part/gp/oht_part.v,$(BUILD)/oht_part/synth/hints,$(PART_RTL),$(PARAMS),core_clk)
	@touch $@

.PHONY: equiv
equiv: $(BUILD)/oht_part/equiv/proved

# PICTURES
# Placed layouts drawn from the DEF by KLayout. The router's own picture
# command fails here (GUI-0078), so these stand in for it.
LEF_VIEWS := $(SYNTH_LEFS)

runs/images/oht_part_place.png: $(BUILD)/oht_part/place/oht_part.def flow/oht_part/image.py
	@mkdir -p $(@D)
	@LEF_FILES='$(LEF_VIEWS)' DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=600 klayout -zz -r flow/oht_part/image.py

runs/images/oht_top_place.png: $(BUILD)/oht_top/place/oht_top.def flow/oht_part/image.py
	@mkdir -p $(@D)
	@LEF_FILES='$(LEF_VIEWS) $(abspath $(PART_ABSTRACT))/oht_part.lef' DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=900 \
	  klayout -zz -r flow/oht_part/image.py

runs/images/oht_part_route.png: $(PART_FINAL)/oht_part.def flow/oht_part/image.py
	@mkdir -p $(@D)
	@LEF_FILES='$(LEF_VIEWS)' DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=600 klayout -zz -r flow/oht_part/image.py

# IR maps from a whole sign-off run's voltage tables (SIGNOFF_OUT holds one
# folder a level, as signoff run writes them by default).
SIGNOFF_OUT ?= build/signoff
DIE_oht_part := 228.096 188.192
DIE_oht_top  := 962.982 389.952

runs/images/%_ir_vdd.png: $(SIGNOFF_OUT)/%/ir/VDD.voltage.csv scripts/ir_map.py
	python3 scripts/ir_map.py $< VDD 0.7 $(DIE_$*) $@ 900

runs/images/%_ir_vss.png: $(SIGNOFF_OUT)/%/ir/VSS.voltage.csv scripts/ir_map.py
	python3 scripts/ir_map.py $< VSS 0.7 $(DIE_$*) $@ 900

.PHONY: ir-maps
ir-maps: $(foreach level,oht_part oht_top,$(foreach net,vdd vss,runs/images/$(level)_ir_$(net).png))

# The routed picture is left out of images, since it routes the partition.
.PHONY: images images-route
images: runs/images/oht_part_place.png runs/images/oht_top_place.png
images-route: runs/images/oht_part_route.png

# CONTINUOUS INTEGRATION
# Bench and lock at both levels, the partition through global placement
# with its checks, the equivalence proof of that netlist, early sign-off of
# both levels and the floorplan check of the placed partition. The last two
# take the legalized placement: before it, cells still stand in the macro
# halos.
CI := $(BUILD)/ci
SIGNOFF := signoff

.PHONY: ci ci-bench ci-flow ci-early ci-floorplan
ci: ci-bench ci-flow ci-early ci-floorplan

# Coverage and the mutants of each level are measured on its own RTL with the same bench.
ci-bench:
	$(SIGNOFF) run signoff/oht_part.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI)/oht_part.bench
	$(SIGNOFF) run signoff/oht_top.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(CI)/oht_top.bench

ci-flow: $(BUILD)/oht_part/equiv/proved

ci-early: $(BUILD)/oht_part/place/oht_part.def $(PART_ABSTRACT)/oht_part.lef $(BUILD)/oht_top/synth/oht_top.v
	$(SIGNOFF) run signoff/oht_part.toml --early $(BUILD)/oht_part/place/oht_part.def --out $(CI)/oht_part.early
	$(SIGNOFF) run signoff/oht_top.toml --early $(BUILD)/oht_top/synth/oht_top.v --out $(CI)/oht_top.early

ci-floorplan: $(BUILD)/oht_part/place/oht_part.def
	FLOORPLAN_DEF=$< FLOORPLAN_STAGE=place $(VIEWER) -no_splash -exit scripts/check_floorplan.tcl

all: place timing images

# PROJECT CHECKS
# Their make file is optional, so that a checkout without it still builds.
-include checks/checks.mk
