# TOOLS
SYNTH_EXE := gatesyn
PNR_EXE   := $(shell command -v laypnr)
EQUIV_EXE := eqcheck
SIM_EXE   := poppy

# The flow's OpenROAD steps run in the place-and-route tool, which takes
# OpenROAD's command line and Tcl but cannot read OpenROAD's databases.
export OPENROAD_EXE := $(PNR_EXE)
PNR_RUN := $(PNR_EXE) -no_init -exit -threads $(NUM_CORES)

# The repair of a routed layout uses the place-and-route tool's own command;
# a flow hook sources this script.
export ROUTED_REPAIR_TCL := $(abspath tools/routed_repair.tcl)

# SYNTHESIS
# $(call synthesize,top,out_dir,files,parameters,black_boxes,sdc)
define synthesize
@mkdir -p $(2)
@echo "synthesis of $(1)"
@SYNTH_TOP='$(1)' SYNTH_OUT='$(abspath $(2))' SYNTH_FILES='$(3)' \
SYNTH_PARAMS='$(4)' SYNTH_BLACKBOXES='$(5)' SYNTH_SDC='$(abspath $(6))' \
SYNTH_SDC_DIR='$(SIGNOFF_DIR)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATE='$(CLOCK_GATE_CELL)' \
SYNTH_THREADS='$(NUM_CORES)' EDA_NO_STAMP=1 \
$(SYNTH_EXE) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
@grep -h 'FLOW-040\|PROOF-001' $(2)/synth.log
endef

# EQUIVALENCE
# $(call prove,top,work_dir,netlist,hints_dir,files,parameters,clocks)
define prove
@echo "equivalence of $(1)"
@tools/equiv.sh '$(1)' '$(abspath $(2))' '$(abspath $(3))' '$(abspath $(4))' \
  '$(abspath $(5))' '$(6)' '$(7)' '$(SYNTH_LIBS)' '$(NUM_CORES)'
endef
