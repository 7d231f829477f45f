# DESIGN
export DESIGN_NAME         = oht_top
export DESIGN_NICKNAME     = oht_top
export PLATFORM            = asap7

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/oht_top.v
export SDC_FILE           ?= $(DESIGN_DIR)/../../constraints/oht_top_func.sdc
export CONSTRAINTS_FILE    = $(SDC_FILE)
export PARTITION_FLOW      = $(DESIGN_DIR)/../oht_part

# LIBRARIES
# The partition enters as the LEF and timing view of its placed abstract.
export CORNER              = WC
export ASAP7_USE_VT        = RVT LVT SLVT

PART_ABSTRACT             ?= $(WORK_HOME)/../oht_part/abstract
export ADDITIONAL_LEFS     = $(PART_ABSTRACT)/oht_part.lef
export ADDITIONAL_LIBS     = $(PART_ABSTRACT)/oht_part.lib
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/rc.tcl

# FLOORPLAN
# Two rows of four partitions with 8.64 um channels, the top's own logic in
# a 16 um strip along the east edge. The sizes follow from the partition's
# outline, as floorplan.rst derives them.
export DIE_AREA            = 0 0 1032.102 389.952
export CORE_AREA           = 2.160 2.160 1029.942 387.720
export FOOTPRINT_TCL       = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(PARTITION_FLOW)/scan_swap.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export MIN_CLK_ROUTING_LAYER = M4
export CHANNEL             = 8.64

# MACROS
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

# TAPS AND GRID
export TAPCELL_TCL         = $(PARTITION_FLOW)/taps.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL        = $(PARTITION_FLOW)/pdn_check.tcl

# PLACE
export PLACE_DENSITY       = 0.55
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/place.tcl
export PRE_RESIZE_TCL      = $(DESIGN_DIR)/repeaters.tcl
export POST_RESIZE_TCL     = $(DESIGN_DIR)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/legalized.tcl
