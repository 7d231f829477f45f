FLOW_HOME ?= /opt/orfs/flow

include tools/checks-tools.mk

# TARGETS
# Each runs all its steps on every call, because the layouts it reads are rebuilt often.
.PHONY: checks check-xreset check-scan check-mbist check-power check-ratios check-clock check-flat
checks: check-xreset check-scan check-mbist check-power check-ratios check-clock check-flat

# INPUTS
# The checks read the layouts of placement until the final ones exist. Clock
# trees and flat timing need the routed and extracted levels.
CHECKS_BUILD    := build/checks
CHECKS_STAGE    ?= place
CHECKS_PART_DIR ?= build/oht_part/$(CHECKS_STAGE)
CHECKS_TOP_DIR  ?= build/oht_top/$(CHECKS_STAGE)
CHECKS_PART_LEF ?= build/oht_part/abstract/oht_part.lef
CHECKS_PART_LIB ?= build/oht_part/abstract/oht_part.lib
FINAL_PART_DIR  ?= build/oht_part/final
FINAL_TOP_DIR   ?= build/oht_top/final

# $(call checks_need,files)
define checks_need
@for file in $(1); do \
  [ -r "$$file" ] || { echo "$@: input missing: $$file"; exit 1; }; \
done
endef

# $(call checks_bench,file_list,top,log,options,last_line)
define checks_bench
@echo "$@: $(2) $(notdir $(3))"
@$(call check_sim,$(1),$(2),$(3),$(4)) || { tail -n 20 $(3); echo "$@: $(2) failed, see $(3)"; exit 1; }
@[ "$$(tail -n 1 $(3))" = '$(5)' ] || { tail -n 20 $(3); echo "$@: $(3) does not end in '$(5)'"; exit 1; }
endef

# $(call checks_script,script,log,environment)
define checks_script
@echo "$@: $(notdir $(1)) $(notdir $(2))"
@$(3) $(call check_timer,$(1),$(2)) || { tail -n 20 $(2); echo "$@: $(notdir $(1)) failed, see $(2)"; exit 1; }
endef

# LIBRARIES
CHECKS_PLATFORM  := $(FLOW_HOME)/platforms/asap7
CHECKS_VTS       := RVT LVT SLVT
CHECKS_GROUPS     = AO_%_$(1)_nldm_211120.lib.gz INVBUF_%_$(1)_nldm_220122.lib.gz OA_%_$(1)_nldm_211120.lib.gz \
                    SEQ_%_$(1)_nldm_220123.lib SIMPLE_%_$(1)_nldm_211120.lib.gz
checks_libs       = $(foreach vt,$(CHECKS_VTS),$(foreach group,$(call CHECKS_GROUPS,$(1)),\
                    $(CHECKS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))
CHECKS_SRAMS     := fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128
CHECKS_SRAM_LIBS := $(foreach m,$(CHECKS_SRAMS),$(CHECKS_PLATFORM)/lib/NLDM/$(m).lib)
CHECKS_LEFS      := $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(foreach m,$(CHECKS_SRAMS),$(CHECKS_PLATFORM)/lef/$(m).lef)
CHECKS_RC        := $(CHECKS_PLATFORM)/setRC.tcl

# SOURCES
CHECKS_MODELS := $(sort $(wildcard tb/cells/*.v)) $(sort $(wildcard tb/models/*.v))
CHECKS_RTL    := $(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/sram/*.v)) \
                 $(sort $(wildcard rtl/part/*.v)) $(sort $(wildcard rtl/top/*.v))

# CELL MODELS
# Netlist cells are simulated from the typical Liberty functions. The clock
# gate has no function there, so the bench's own models in tb/cells replace
# their namesakes.
CHECKS_CELLS := $(CHECKS_BUILD)/cells/cells.v

$(CHECKS_CELLS): $(wildcard tb/cells/*.v)
	$(call checks_need,$(call checks_libs,TT))
	@mkdir -p $(@D)
	@yosys -q -l $(@D)/yosys.log -p "$(foreach lib,$(call checks_libs,TT),read_liberty -ignore_miss_func $(lib);) \
	  delete $(shell sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(wildcard tb/cells/*.v)); \
	  write_verilog -noattr $@.new" > /dev/null 2>&1 || { echo "$@: cell models failed, see $(@D)/yosys.log"; exit 1; }
	@mv $@.new $@

# FOUR-STATE RESET
# oht_top from X with TCK parked, as RTL, as the synthesized netlists and as
# the netlists of the chosen stage.
CHECKS_XRESET := $(CHECKS_BUILD)/xreset

check-xreset: $(CHECKS_CELLS)
	$(call checks_need,build/oht_top/synth/oht_top.v build/oht_part/synth/oht_part.v \
	  $(CHECKS_TOP_DIR)/oht_top.v $(CHECKS_PART_DIR)/oht_part.v)
	@rm -rf $(CHECKS_XRESET)/*.log $(CHECKS_XRESET)/cache
	@mkdir -p $(CHECKS_XRESET)
	@printf '%s\n' $(CHECKS_MODELS) $(CHECKS_RTL) tests/xreset/tb_xreset.sv > $(CHECKS_XRESET)/rtl.f
	@printf '%s\n' $(CHECKS_CELLS) $(CHECKS_MODELS) build/oht_top/synth/oht_top.v build/oht_part/synth/oht_part.v \
	  tests/xreset/tb_xreset.sv > $(CHECKS_XRESET)/synth.f
	@printf '%s\n' $(CHECKS_CELLS) $(CHECKS_MODELS) $(CHECKS_TOP_DIR)/oht_top.v $(CHECKS_PART_DIR)/oht_part.v \
	  tests/xreset/tb_xreset.sv > $(CHECKS_XRESET)/layout.f

	$(call checks_bench,$(CHECKS_XRESET)/rtl.f,tb_xreset,$(CHECKS_XRESET)/rtl.log,,XRESET PASS)
	$(call checks_bench,$(CHECKS_XRESET)/synth.f,tb_xreset,$(CHECKS_XRESET)/synth.log,,XRESET PASS)
	$(call checks_bench,$(CHECKS_XRESET)/layout.f,tb_xreset,$(CHECKS_XRESET)/layout.log,,XRESET PASS)
	@echo "$@: no control output unknown after reset, as RTL and as the netlists of synthesis and $(CHECKS_STAGE)"

# SCAN SHIFT
# Chains are traced in the layout and then shifted in simulation of the same
# netlist. Inputs are copied first, so that a new export cannot land between
# the trace and the run.
CHECKS_SCAN := $(CHECKS_BUILD)/scan

check-scan: $(CHECKS_CELLS)
	$(call checks_need,$(CHECKS_PART_DIR)/oht_part.v $(CHECKS_PART_DIR)/oht_part.def \
	  $(CHECKS_TOP_DIR)/oht_top.v $(CHECKS_TOP_DIR)/oht_top.def $(CHECKS_PART_LEF))
	@rm -rf $(CHECKS_SCAN)/*.log $(CHECKS_SCAN)/in $(CHECKS_SCAN)/cache
	@mkdir -p $(CHECKS_SCAN)/in
	@cp $(CHECKS_PART_DIR)/oht_part.v $(CHECKS_PART_DIR)/oht_part.def \
	  $(CHECKS_TOP_DIR)/oht_top.v $(CHECKS_TOP_DIR)/oht_top.def $(CHECKS_PART_LEF) $(CHECKS_SCAN)/in/

	$(call checks_script,checks/scan_chains.tcl,$(CHECKS_SCAN)/oht_part_trace.log,\
	  SCAN_LEFS='$(CHECKS_LEFS)' SCAN_DEF=$(CHECKS_SCAN)/in/oht_part.def \
	  SCAN_CHAINS=$(CHECKS_SCAN)/oht_part.chains SCAN_PLUSARGS=$(CHECKS_SCAN)/oht_part.plusargs)
	$(call checks_script,checks/scan_chains.tcl,$(CHECKS_SCAN)/oht_top_trace.log,\
	  SCAN_LEFS='$(CHECKS_LEFS) $(CHECKS_SCAN)/in/oht_part.lef' SCAN_DEF=$(CHECKS_SCAN)/in/oht_top.def \
	  SCAN_PART_CHAINS=$(CHECKS_SCAN)/oht_part.chains SCAN_CHAINS=$(CHECKS_SCAN)/oht_top.chains \
	  SCAN_PLUSARGS=$(CHECKS_SCAN)/oht_top.plusargs)

	@printf '%s\n' $(CHECKS_CELLS) $(CHECKS_MODELS) $(CHECKS_SCAN)/in/oht_part.v +incdir+tests/scan \
	  tests/scan/tb_scan_part.sv > $(CHECKS_SCAN)/oht_part.f
	@printf '%s\n' $(CHECKS_CELLS) $(CHECKS_MODELS) $(CHECKS_SCAN)/in/oht_top.v $(CHECKS_SCAN)/in/oht_part.v \
	  +incdir+tests/scan tests/scan/tb_scan_top.sv > $(CHECKS_SCAN)/oht_top.f
	$(call checks_bench,$(CHECKS_SCAN)/oht_part.f,tb_scan_part,$(CHECKS_SCAN)/oht_part.log,-f $(CHECKS_SCAN)/oht_part.plusargs,SCAN PASS)
	$(call checks_bench,$(CHECKS_SCAN)/oht_top.f,tb_scan_top,$(CHECKS_SCAN)/oht_top.log,-f $(CHECKS_SCAN)/oht_top.plusargs,SCAN PASS)
	@grep -h 'scan flops' $(CHECKS_SCAN)/oht_part_trace.log $(CHECKS_SCAN)/oht_top_trace.log | sed 's/^/$@: /'
	@cat $(CHECKS_SCAN)/oht_part.log $(CHECKS_SCAN)/oht_top.log | grep 'chains, longest' | sed 's/^/$@: /'

# MEMORY BIST
# Through the TAP of the whole netlist: a clean run, then one run for each
# injected fault, given as instance:result bit (16 p + macro).
CHECKS_MBIST := $(CHECKS_BUILD)/mbist
MBIST_FAULTS := u_part3.u_sdm.g_bank[5].u_bank.u_macro:53 \
                u_part6.u_ctx.g_sram[1].u_sram.u_macro:105 \
                u_part0.u_ttu.g_bank[3].u_bank.u_sram.u_macro:14

check-mbist: $(CHECKS_CELLS)
	$(call checks_need,$(CHECKS_TOP_DIR)/oht_top.v $(CHECKS_PART_DIR)/oht_part.v)
	@rm -rf $(CHECKS_MBIST)/*.log $(CHECKS_MBIST)/in $(CHECKS_MBIST)/cache
	@mkdir -p $(CHECKS_MBIST)/in
	@cp $(CHECKS_TOP_DIR)/oht_top.v $(CHECKS_PART_DIR)/oht_part.v $(CHECKS_MBIST)/in/
	@printf '%s\n' $(CHECKS_CELLS) $(CHECKS_MODELS) $(CHECKS_MBIST)/in/oht_top.v $(CHECKS_MBIST)/in/oht_part.v \
	  tests/mbist/tb_mbist.sv > $(CHECKS_MBIST)/netlist.f

	$(call checks_bench,$(CHECKS_MBIST)/netlist.f,tb_mbist,$(CHECKS_MBIST)/clean.log,,MBIST PASS)
	@for fault in $(foreach fault,$(MBIST_FAULTS),'$(fault)'); do \
	  path=$${fault%:*}; bit=$${fault#*:}; log=$(CHECKS_MBIST)/fault_$$bit.log; \
	  echo "$@: tb_mbist with a fault in $$path"; \
	  $(call check_sim,$(CHECKS_MBIST)/netlist.f,tb_mbist,$$log,"+mbist_fault=$$path" +fault_bit=$$bit) \
	    || { tail -n 20 $$log; echo "$@: the fault in $$path does not show in bit $$bit alone"; exit 1; }; \
	  [ "$$(tail -n 1 $$log)" = 'MBIST PASS' ] || { tail -n 20 $$log; echo "$@: $$log does not end in 'MBIST PASS'"; exit 1; }; \
	done
	@echo "$@: every macro passes, and each of $(words $(MBIST_FAULTS)) injected faults shows in its own result bit alone"

# POWER
# The bench's idle, partial and workload runs, first on RTL for the window
# that each prints, then on the netlists of both levels for the activity in
# that window. Standard-cell power is taken at TT from the layouts, for every
# partition and for the top's own cells, with extracted parasitics where a
# SPEF lies beside the layout.
CHECKS_POWER    := $(CHECKS_BUILD)/power
POWER_RUNS      := idle partial workload
POWER_PERIOD_NS := 1.111

check-power: $(CHECKS_CELLS)
	$(call checks_need,designs/oht_top.json $(CHECKS_TOP_DIR)/oht_top.v $(CHECKS_TOP_DIR)/oht_top.def \
	  $(CHECKS_PART_DIR)/oht_part.v $(CHECKS_PART_DIR)/oht_part.def $(CHECKS_PART_LEF) $(CHECKS_PART_LIB))
	@rm -rf $(CHECKS_POWER)/in $(CHECKS_POWER)/cache $(CHECKS_POWER)/summary.txt $(addprefix $(CHECKS_POWER)/,$(POWER_RUNS))
	@mkdir -p $(CHECKS_POWER)/in $(addprefix $(CHECKS_POWER)/,$(POWER_RUNS))
	@cp $(CHECKS_TOP_DIR)/oht_top.v $(CHECKS_TOP_DIR)/oht_top.def $(CHECKS_PART_DIR)/oht_part.v \
	  $(CHECKS_PART_DIR)/oht_part.def $(CHECKS_POWER)/in/
	@cp $(CHECKS_PART_LEF) $(CHECKS_POWER)/in/oht_part.lef
	@cp $(CHECKS_PART_LIB) $(CHECKS_POWER)/in/oht_part.lib
	@for spef in $(CHECKS_TOP_DIR)/oht_top.spef $(CHECKS_PART_DIR)/oht_part.spef; do \
	  [ ! -r $$spef ] || cp $$spef $(CHECKS_POWER)/in/; \
	done
	@tclsh checks/bench_files.tcl designs/oht_top.json $(CHECKS_POWER) $(CHECKS_CELLS) \
	  $(CHECKS_POWER)/in/oht_top.v $(CHECKS_POWER)/in/oht_part.v 'tb/models/*.v' $(POWER_RUNS)

	@top=$$(cat $(CHECKS_POWER)/bench_top); \
	for run in $(POWER_RUNS); do \
	  log=$(CHECKS_POWER)/$$run/rtl.log; \
	  echo "$@: $$run on RTL"; \
	  $(call check_sim,$(CHECKS_POWER)/rtl.f,$$top,$$log,+test=$$run +period_ns=$(POWER_PERIOD_NS)) \
	    || { tail -n 20 $$log; echo "$@: the $$run run fails on RTL"; exit 1; }; \
	  start=$$(sed -n "s/^FIGURE $${run}_start_ns //p" $$log); \
	  end=$$(sed -n "s/^FIGURE $${run}_end_ns //p" $$log); \
	  [ -n "$$start" ] && [ -n "$$end" ] || { echo "$@: the $$run run prints no window"; exit 1; }; \
	  echo $$(( (end - start) * 1000 )) > $(CHECKS_POWER)/$$run/window; \
	  log=$(CHECKS_POWER)/$$run/gates.log; \
	  echo "$@: $$run on the netlists, $$start to $$end ns"; \
	  $(call check_activity,$(CHECKS_POWER)/gates.f,$$top,$$log,+test=$$run +period_ns=$(POWER_PERIOD_NS),\
	    $(CHECKS_POWER)/$$run/activity.saif,$$top.dut,$${start}000,$${end}000) \
	    || { tail -n 20 $$log; echo "$@: the $$run run on the netlists did not reach $$end ns cleanly"; exit 1; }; \
	  grep -qx "FIGURE $${run}_start_ns $$start" $$log \
	    || { echo "$@: the $$run run on the netlists is not in step with RTL"; exit 1; }; \
	  if grep -q ' ns ERROR ' $$log; then grep -m 5 ' ns ERROR ' $$log; echo "$@: the bench fails on the netlists"; exit 1; fi; \
	done

	@top=$$(cat $(CHECKS_POWER)/bench_top); \
	for run in $(POWER_RUNS); do \
	  echo "$@: power of the $$run run"; \
	  for level in oht_part oht_top; do \
	    if [ $$level = oht_part ]; then \
	      scopes=$$(for part in 0 1 2 3 4 5 6 7; do printf '%s/dut/u_part%s ' $$top $$part; done); \
	      block_lef=; block_lib=; \
	    else \
	      scopes=$$top/dut; block_lef=$(CHECKS_POWER)/in/oht_part.lef; block_lib=$(CHECKS_POWER)/in/oht_part.lib; \
	    fi; \
	    spef=$(CHECKS_POWER)/in/$$level.spef; [ -r $$spef ] || spef=; \
	    POWER_LEVEL=$$level POWER_DEF=$(CHECKS_POWER)/in/$$level.def POWER_SPEF=$$spef POWER_SDC=constraints/$${level}_func.sdc \
	    POWER_SAIF=$(CHECKS_POWER)/$$run/activity.saif POWER_SCOPES="$$scopes" \
	    POWER_WINDOW_PS=$$(cat $(CHECKS_POWER)/$$run/window) POWER_OUT=$(CHECKS_POWER)/$$run/$$level.power \
	    POWER_LEFS="$(CHECKS_LEFS) $$block_lef" POWER_LIBS="$(call checks_libs,TT) $(CHECKS_SRAM_LIBS) $$block_lib" \
	    POWER_RC=$(CHECKS_RC) $(call check_timer,checks/power.tcl,$(CHECKS_POWER)/$$run/$$level.log) \
	      || { tail -n 20 $(CHECKS_POWER)/$$run/$$level.log; echo "$@: power of $$level in the $$run run failed"; exit 1; }; \
	  done; \
	done

	@tclsh checks/power_judge.tcl $(CHECKS_POWER)

# RATIOS
# Flops behind clock gates and the SLVT share, counted in the layouts of both
# levels and summed over the top's own cells and its eight partitions, and
# the partition's utilization.
CHECKS_RATIOS := $(CHECKS_BUILD)/ratios

check-ratios:
	$(call checks_need,$(CHECKS_PART_DIR)/oht_part.def $(CHECKS_TOP_DIR)/oht_top.def $(CHECKS_PART_LEF))
	@rm -rf $(CHECKS_RATIOS)
	@mkdir -p $(CHECKS_RATIOS)
	$(call checks_script,checks/ratios.tcl,$(CHECKS_RATIOS)/oht_part.log,\
	  RATIOS_LEFS='$(CHECKS_LEFS)' RATIOS_DEF=$(CHECKS_PART_DIR)/oht_part.def RATIOS_OUT=$(CHECKS_RATIOS)/oht_part.txt)
	$(call checks_script,checks/ratios.tcl,$(CHECKS_RATIOS)/oht_top.log,\
	  RATIOS_LEFS='$(CHECKS_LEFS) $(CHECKS_PART_LEF)' RATIOS_DEF=$(CHECKS_TOP_DIR)/oht_top.def RATIOS_OUT=$(CHECKS_RATIOS)/oht_top.txt)
	@status=0; tclsh checks/ratios_judge.tcl $(CHECKS_RATIOS)/oht_part.txt $(CHECKS_RATIOS)/oht_top.txt $(CHECKS_STAGE) \
	  > $(CHECKS_RATIOS)/summary.txt || status=$$?; cat $(CHECKS_RATIOS)/summary.txt; exit $$status

# CLOCK TREES
# Insertion delay and the spread of arrivals at the register and SRAM clock
# pins, at SS with propagated clocks, the partition first. The spec sets no
# limit on either, so the check fails only when it cannot measure, as before
# a tree exists.
CHECKS_CLOCK := $(CHECKS_BUILD)/clock

check-clock:
	$(call checks_need,$(FINAL_PART_DIR)/oht_part.def $(FINAL_PART_DIR)/oht_part.spef)
	@rm -rf $(CHECKS_CLOCK)
	@mkdir -p $(CHECKS_CLOCK)
	$(call checks_script,checks/clock.tcl,$(CHECKS_CLOCK)/oht_part.log,\
	  CLOCK_DEF=$(FINAL_PART_DIR)/oht_part.def CLOCK_SPEF=$(FINAL_PART_DIR)/oht_part.spef \
	  CLOCK_SDC=constraints/oht_part_func.sdc CLOCK_OUT=$(CHECKS_CLOCK)/oht_part.txt CLOCK_LEFS='$(CHECKS_LEFS)' \
	  CLOCK_LIBS='$(call checks_libs,SS) $(CHECKS_SRAM_LIBS)')
	@sed 's/^/$@: /' $(CHECKS_CLOCK)/oht_part.txt

	$(call checks_need,$(FINAL_TOP_DIR)/oht_top.def $(FINAL_TOP_DIR)/oht_top.spef \
	  $(FINAL_PART_DIR)/oht_part.lef $(FINAL_PART_DIR)/oht_part_slow.lib)
	$(call checks_script,checks/clock.tcl,$(CHECKS_CLOCK)/oht_top.log,\
	  CLOCK_DEF=$(FINAL_TOP_DIR)/oht_top.def CLOCK_SPEF=$(FINAL_TOP_DIR)/oht_top.spef \
	  CLOCK_SDC=constraints/oht_top_func.sdc CLOCK_OUT=$(CHECKS_CLOCK)/oht_top.txt \
	  CLOCK_LEFS='$(CHECKS_LEFS) $(FINAL_PART_DIR)/oht_part.lef' \
	  CLOCK_LIBS='$(call checks_libs,SS) $(CHECKS_SRAM_LIBS) $(FINAL_PART_DIR)/oht_part_slow.lib')
	@sed 's/^/$@: /' $(CHECKS_CLOCK)/oht_top.txt

# FLAT TIMING
# Both routed and extracted levels in one design, each partition with its own
# parasitics, in every mode at SS and FF.
CHECKS_FLAT := $(CHECKS_BUILD)/flat
# With CHECKS_FLAT_SIGNOFF set to a folder that holds a whole sign-off run
# of each level (oht_part/ and oht_top/, as signoff run writes them), each
# corner reads that run's extraction of the corner in place of the flow's
# one extraction, as sign-off times each level.
CHECKS_FLAT_SIGNOFF ?=

check-flat:
	$(call checks_need,$(FINAL_TOP_DIR)/oht_top.v $(FINAL_TOP_DIR)/oht_top.spef \
	  $(FINAL_PART_DIR)/oht_part.v $(FINAL_PART_DIR)/oht_part.spef)
	@rm -rf $(CHECKS_FLAT)
	@mkdir -p $(CHECKS_FLAT)
	@failed=0; \
	for mode in func shift mbist; do \
	  for corner in SS FF; do \
	    if [ $$corner = SS ]; then libs='$(call checks_libs,SS)'; else libs='$(call checks_libs,FF)'; fi; \
	    top_spef=$(FINAL_TOP_DIR)/oht_top.spef; part_spef=$(FINAL_PART_DIR)/oht_part.spef; \
	    if [ -n '$(CHECKS_FLAT_SIGNOFF)' ]; then \
	      top_spef=$(CHECKS_FLAT_SIGNOFF)/oht_top/parasitics/$$corner.spef; \
	      part_spef=$(CHECKS_FLAT_SIGNOFF)/oht_part/parasitics/$$corner.spef; \
	    fi; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/oht_top_$$mode.sdc \
	    FLAT_TOP_NETLIST=$(FINAL_TOP_DIR)/oht_top.v FLAT_TOP_SPEF=$$top_spef \
	    FLAT_PART_NETLIST=$(FINAL_PART_DIR)/oht_part.v FLAT_PART_SPEF=$$part_spef \
	    FLAT_LIBS="$$libs $(CHECKS_SRAM_LIBS)" FLAT_OUT=$(CHECKS_FLAT)/$${mode}_$$corner.txt \
	    $(call check_timer,checks/flat.tcl,$(CHECKS_FLAT)/$${mode}_$$corner.log) || failed=1; \
	    grep -h 'setup WNS\|^flat timing:' $(CHECKS_FLAT)/$${mode}_$$corner.log | sed 's/^/$@: /'; \
	  done; \
	done; \
	exit $$failed
