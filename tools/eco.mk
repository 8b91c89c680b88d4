# synthesis and equivalence targets of release 1.1; the Makefile includes this file

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-synth

eco-synth: $(ECO_BUILD)/synth.v

# the patched RTL synthesized as release 1.0's was
$(ECO_BUILD)/synth.v: $(ECO_SRC)/applied tools/synth.tcl tools/kit.tcl constraints/imr_common.sdc constraints/imr_func.sdc
	gatesyn tools/synth.tcl $(ECO_BUILD) $(ECO_RTL_FILES) > $(ECO_BUILD)/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth.log; exit 1)
	cat $(ECO_BUILD)/synth/summary.txt

# the ECO's routed netlist, with scan stitched, against the patched RTL
.PHONY: eco-equiv
eco-equiv: $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth.v
	EQUIV_BUILD=$(ECO_BUILD) tclsh tools/equiv.tcl $(ECO_RESULTS)/6_final.v eco $(ECO_RTL_FILES)

# the same proof on a copy of the ECO netlist with one gate input on a wrong net
# (tests/cases/eco_wrong_net.tcl), which passes only when that is refuted with a counterexample
.PHONY: eco-equiv-bad
eco-equiv-bad: $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth.v
	tclsh tests/cases/eco_wrong_net.tcl $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/eco_wrong_net.v
	EQUIV_BUILD=$(ECO_BUILD) EQUIV_EXPECT=refuted tclsh tools/equiv.tcl $(ECO_BUILD)/eco_wrong_net.v eco_wrong_net $(ECO_RTL_FILES)
