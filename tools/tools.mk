# synthesis and equivalence targets; the Makefile includes this file

# synthesis writes into the build folder of the run
# The design file, the constraint set and the threshold voltages name the level: release 1.0 by
# default, the 1.1 GHz grade from the Makefile's grade targets.
IMR_BUILD := $(BUILD)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SYNTH_SDC := constraints/$(SDC_SET)_func.sdc
SYNTH_INPUTS := $(RTL_FILES) $(DESIGN_JSON) constraints/imr_common.sdc $(SYNTH_SDC) tools/synth.tcl tools/kit.tcl
SYNTH_ENV := IMR_SYNTH_SDC=$(SYNTH_SDC) IMR_VTS="$(SYNTH_VTS)"

.PHONY: synth equiv-synth equiv-placed equiv-routed

synth: $(IMR_BUILD)/synth.v

$(IMR_BUILD)/synth.v: $(SYNTH_INPUTS)
	mkdir -p $(IMR_BUILD)
	$(SYNTH_ENV) gatesyn tools/synth.tcl $(IMR_BUILD) $(if $(filter-out design.json,$(DESIGN_JSON)),$(RTL_FILES)) > $(IMR_BUILD)/synth.log 2>&1 || (tail -20 $(IMR_BUILD)/synth.log; exit 1)
	cat $(IMR_BUILD)/synth/summary.txt

# the synthesized netlist against the RTL
equiv-synth: $(IMR_BUILD)/synth.v
	EQUIV_BUILD=$(IMR_BUILD) IMR_VTS="$(EQUIV_VTS)" tclsh tools/equiv.tcl $(IMR_BUILD)/synth.v synth $(if $(filter-out design.json,$(DESIGN_JSON)),$(RTL_FILES))

# the placed netlist, with scan stitched, against the RTL
equiv-placed: $(IMR_BUILD)/placed.v
	EQUIV_BUILD=$(IMR_BUILD) IMR_VTS="$(EQUIV_VTS)" tclsh tools/equiv.tcl $(IMR_BUILD)/placed.v placed $(if $(filter-out design.json,$(DESIGN_JSON)),$(RTL_FILES))

# the routed netlist against the RTL
equiv-routed: $(IMR_BUILD)/final.gds
	EQUIV_BUILD=$(IMR_BUILD) IMR_VTS="$(EQUIV_VTS)" tclsh tools/equiv.tcl $(RESULTS)/6_final.v routed $(if $(filter-out design.json,$(DESIGN_JSON)),$(RTL_FILES))

# the routed netlist of the spare ECO against the RTL, with this build's synthesis as hints
SPARE_NETLIST ?= build/spare/flow/results/asap7/imr/base/6_final.v
.PHONY: equiv-spare
equiv-spare: $(IMR_BUILD)/synth.v
	EQUIV_BUILD=$(IMR_BUILD) IMR_VTS="$(EQUIV_VTS)" tclsh tools/equiv.tcl $(SPARE_NETLIST) spare_routed $(if $(filter-out design.json,$(DESIGN_JSON)),$(RTL_FILES))
