IMR_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
IMR_ROOT := $(abspath $(IMR_FLOW)/..)
LAYOUT_BUILD ?= $(IMR_ROOT)/build/imr

# design
export PLATFORM = asap7
export DESIGN_NAME = imr_top
export DESIGN_NICKNAME = imr
export SYNTH_NETLIST_FILES = $(LAYOUT_BUILD)/synth.v
export SDC_FILE = $(LAYOUT_BUILD)/flow.sdc
export NUM_CORES = 8

# cells and macros
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
IMR_MACROS = fakeram_256x64 fakeram_256x128 fakeregfile_64x64
IMR_MACRO_LIBS = $(foreach macro,$(IMR_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(IMR_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(IMR_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# corners: setup at SS, hold at SS and FF; the macros have a typical view only
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(IMR_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(IMR_MACRO_LIBS)
# in ps, the time unit of the kit's first Liberty file
# Every hold check already carries the specification's 10 ps of uncertainty,
# so the margin only covers the flow's extraction against sign-off's.
export HOLD_SLACK_MARGIN = 10
export LAYER_PARASITICS_FILE = $(IMR_FLOW)/rc.tcl

# floorplan
export DIE_AREA = 0 0 193.32 289.98
export CORE_AREA = 1.08 1.08 193.32 288.9
export MACRO_PLACEMENT_TCL = $(IMR_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(SCRIPTS_DIR)/noop.tcl
export PDN_TCL = $(IMR_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(IMR_FLOW)/scan_swap.tcl

# placement
export PLACE_DENSITY_LB_ADDON = 0.20
export PRE_IO_PLACEMENT_TCL = $(IMR_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(IMR_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(IMR_FLOW)/detail_place.tcl

# clock tree
# The tree step's own repair would time the ports against ideal clocks. The
# repair runs in the hook after the macros have joined the tree, with the
# constraints read again, and the flow's copy of them is gone by then.
export PRE_CTS_TCL = $(IMR_FLOW)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(IMR_FLOW)/cts_repair.tcl
export IMR_FLOW_SDC = $(IMR_ROOT)/constraints/imr_flow.sdc

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
