# DESIGN
export DESIGN_NAME         = oht_part
export DESIGN_NICKNAME     = oht_part
export PLATFORM            = asap7

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/oht_part.v
export SDC_FILE           ?= $(DESIGN_DIR)/../../constraints/oht_part.sdc
export CONSTRAINTS_FILE    = $(SDC_FILE)

# LIBRARIES
# Repair after the tree works at the slow and fast corners at once. The
# macros have a typical view only, which serves both.
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT        = RVT LVT SLVT

MACRO_NAMES                = fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128
export ADDITIONAL_LEFS     = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS     = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY     = fake.*

# FLOORPLAN
# Die and core are derived in floorplan.rst: 52% routed utilization, and a
# die height of 0.032 um over a multiple of 0.192 um, so that the reserved
# M6 tracks land on the top's tracks in the mirrored copies too.
export DIE_AREA            = 0 0 228.096 188.192
export CORE_AREA           = 1.080 1.080 227.016 187.110
export FOOTPRINT_TCL       = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6
export MIN_CLK_ROUTING_LAYER = M4
export SOUTH_BAND          = 26
export BANK_CHANNEL        = 14
export TRACE_CHANNEL       = 20
export CTX_CHANNEL         = 20

# MACROS
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# TAPS AND GRID
export TAPCELL_TCL         = $(DESIGN_DIR)/taps.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL        = $(DESIGN_DIR)/grid.tcl

# PLACE
export PLACE_DENSITY       = 0.62
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/place.tcl
export POST_RESIZE_TCL     = $(DESIGN_DIR)/repair.tcl

# CLOCK TREE
# The SRAM inputs need 50 ps of hold and carry the 10% derate of their
# typical view, so hold is repaired with 20 ps in hand at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(DESIGN_DIR)/cts.tcl
export BUDGET_SDC          = $(SDC_FILE)
export HOLD_SLACK_MARGIN   = 20

# ROUTE
# The input registers' hold is repaired again on extracted wires after
# detailed routing (eco.tcl).
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/eco.tcl
