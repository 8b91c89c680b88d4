include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# the 1.1 GHz grade: release 1.0's floorplan, grid and pins with the grade's constraints
export IMR_FLOW_SDC = $(IMR_ROOT)/constraints/imr_1g1_flow.sdc

# cells: repair may take SLVT twins, within the specification's 25% of cells
export ASAP7_USE_VT = RVT LVT SLVT

# placement
export SCAN_END_DOMAIN = core_clk

# pins: release 1.0's, taken from its routed layout at the floorplan
# The flow's pin placer is then skipped.
export FOOTPRINT_TCL = $(IMR_FLOW)/pins_frozen.tcl
export FROZEN_PINS_DEF = $(IMR_FLOW)/release_1.0_pins.def
