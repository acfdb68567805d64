# margilan_sxe layout settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = margilan_sxe
export DESIGN_NICKNAME = margilan_sxe

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/margilan_sxe.synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/margilan_sxe_func.sdc

# Libraries
export CORNER = WC
export ASAP7_USE_VT ?= LVT SLVT
MACRO_NAMES = fakeram7_2048x39 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The regfile has no layout of its own.
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export CORE_UTILIZATION = 60
# core outline frozen with the RTL, 164.16 x 483.84 um with the margins
export CORE_OUTLINE = 159.840 479.520
export CORE_ASPECT_RATIO = 3
export CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_enable.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SPARE_PLACES = $(FLOW_DIR)/eco_places.tcl
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/clock.tcl
# Clock tree cells by size, slew aim at the registers in ps, and sink clusters
export CTS_TREE_BUFFERS ?= x2 x3 x4f x6f x8
export CTS_LEAF_BUFFER ?= BUFx6f
export CTS_LEAF_SLEW ?= 45
export CTS_CLUSTER_SIZE ?= 24
export CTS_CLUSTER_DIAMETER ?= 60
export CTS_GATED_BUFFERS ?= x3 x4f x6f
export CTS_GATED_ROOT_BUFFER ?= BUFx6f
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN ?= 5
export SETUP_SLACK_MARGIN ?= 10

# Routing and final report
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
# Pad hold after global routing to 8 ps. Detailed routing took up to 5.3 ps of the 5 ps margin at the node
# memories' address pins, whose clocks hang 40 ps behind their registers' leaves.
export ROUTE_HOLD_MARGIN = 8
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
