# synthesis and equivalence targets; the Makefile includes this file

# synthesis writes into the build folder of the run
IMR_BUILD := $(BUILD)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := $(RTL_FILES) design.json constraints/imr_common.sdc constraints/imr_func.sdc tools/synth.tcl tools/kit.tcl

.PHONY: synth equiv-synth equiv-placed

synth: $(IMR_BUILD)/synth.v

$(IMR_BUILD)/synth.v: $(SYNTH_INPUTS)
	mkdir -p $(IMR_BUILD)
	gatesyn tools/synth.tcl $(IMR_BUILD) > $(IMR_BUILD)/synth.log 2>&1 || (tail -20 $(IMR_BUILD)/synth.log; exit 1)
	cat $(IMR_BUILD)/synth/summary.txt

# the synthesized netlist against the RTL
equiv-synth: $(IMR_BUILD)/synth.v
	tclsh tools/equiv.tcl $(IMR_BUILD)/synth.v synth

# the placed netlist, with scan stitched, against the RTL
equiv-placed: $(IMR_BUILD)/placed.v
	tclsh tools/equiv.tcl $(IMR_BUILD)/placed.v placed
