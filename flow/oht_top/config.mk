# DESIGN
export DESIGN_NAME         = oht_top
export DESIGN_NICKNAME     = oht_top
export PLATFORM            = asap7

export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/oht_top.v
export SDC_FILE           ?= $(DESIGN_DIR)/../../constraints/oht_top_func.sdc
export CONSTRAINTS_FILE    = $(SDC_FILE)
export PARTITION_FLOW      = $(DESIGN_DIR)/../oht_part

# LIBRARIES
# The partition enters as the LEF, timing views and GDS of its routed
# layout, the LEF in the copy that tracks.tcl writes. Repair works at the
# slow and fast corners at once, each with the partition's view of that
# corner.
export CORNER              = WC
export CORNERS             = slow fast
export ASAP7_USE_VT        = RVT LVT SLVT

PART_VIEWS                ?= $(WORK_HOME)/../oht_part/final
export ADDITIONAL_LEFS     = $(WORK_HOME)/views/oht_part.lef
export ADDITIONAL_LIBS     = $(PART_VIEWS)/oht_part_slow.lib
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(PART_VIEWS)/oht_part_slow.lib
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(PART_VIEWS)/oht_part_fast.lib
export ADDITIONAL_GDS      = $(PART_VIEWS)/oht_part.gds
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/rc.tcl

# FLOORPLAN
# Two rows of four partitions with 8.64 um channels, the top's own logic in
# a 16 um strip along the east edge. Die and core follow from the size in
# the partition's LEF, as floorplan.rst derives them.
export CHANNEL             = 8.64
STRIP                      = 16
TOP_OUTLINE               := $(shell tclsh $(dir $(DESIGN_CONFIG))outline.tcl $(ADDITIONAL_LEFS) $(CHANNEL) $(STRIP))
export DIE_AREA            = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA           = $(wordlist 5,8,$(TOP_OUTLINE))
export FOOTPRINT_TCL       = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(PARTITION_FLOW)/scan_swap.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
export MIN_CLK_ROUTING_LAYER = M4

# MACROS
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

# TAPS AND GRID
export TAPCELL_TCL         = $(PARTITION_FLOW)/taps.tcl
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL        = $(DESIGN_DIR)/stacks.tcl

# PLACE
export PLACE_DENSITY       = 0.55
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/place.tcl
export PRE_RESIZE_TCL      = $(DESIGN_DIR)/repeaters.tcl
export POST_RESIZE_TCL     = $(DESIGN_DIR)/repair.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/legalized.tcl

# CLOCK TREE
# Port budgets count from the tree, so the constraints are read again after
# it and timing is repaired then. Hold is repaired with 15 ps in hand at
# both corners, since flat timing reads hold into a partition 4 to 6 ps worse
# than its view does.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(DESIGN_DIR)/cts.tcl
export BUDGET_SDC          = $(SDC_FILE)
export HOLD_SLACK_MARGIN   = 15
# The partitions' clock pins are delayed to the top's mean arrival by
# chains of the tree's own smallest buffer.
export PART_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R

# ROUTE
# Repair at global route buffers the long routes over the partitions again,
# and legalization can only put those buffers in the channels, which it
# then overfills: 9,994 buffers took the overflow from 1,871 to 182,050
# tracks. The router gets more rounds to spread the east-west buses over the
# partitions' M6 tracks.
export SKIP_INCREMENTAL_REPAIR = 1
# The partitions' clock pins are delayed again on the global routes, until
# the slot inputs' setup slack there reaches the aim or meets the slack of
# the partition's outputs (align.tcl). Global routes read the slot slack 10
# to 90 ps worse than the routed layout did (runs 48 and 52).
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/align.tcl
export PART_CLOCK_SLOT_AIM = -60
export GLOBAL_ROUTE_ARGS   = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
# The long routes are repaired once more on their extracted wires after
# detailed routing.
export POST_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/eco.tcl

# FINAL
# The partition's GDS holds the register files and SRAMs as empty cells.
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final.tcl
export GDS_ALLOW_EMPTY     = fake.*
