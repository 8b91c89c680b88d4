# the project's own checks of targets that sign-off does not measure

CHECKS_BUILD ?= $(or $(BUILD),build/imr)
CHECKS_OUT := $(CHECKS_BUILD)/checks
CHECKS_RESULTS ?= $(CHECKS_BUILD)/flow/results/asap7/imr/base
CHECKS_KIT := $(FLOW_HOME)/platforms/asap7
CHECKS_MACROS := fakeram_256x64 fakeram_256x128 fakeregfile_64x64
CHECKS_LEFS := $(CHECKS_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECKS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(CHECKS_MACROS),$(CHECKS_KIT)/lef/$(macro).lef)

# Liberty of one corner for all three threshold voltages; the macros come last
# because the first file sets the units
checks_libs = $(foreach vt,RVT LVT SLVT,\
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach macro,$(CHECKS_MACROS),$(CHECKS_KIT)/lib/NLDM/$(macro).lib)

# inputs: the latest layout that each check can judge, overridden on the command line
VT_INPUT ?= $(firstword $(wildcard $(CHECKS_BUILD)/final.def) $(CHECKS_BUILD)/synth.v)
MARGIN_DEF ?= $(firstword $(wildcard $(CHECKS_BUILD)/final.def $(CHECKS_RESULTS)/4_cts.odb.def) $(CHECKS_RESULTS)/3_place.odb.def)
CLOCK_DEF ?= $(firstword $(wildcard $(CHECKS_BUILD)/final.def) $(CHECKS_RESULTS)/4_cts.odb.def)
SCAN_INPUT ?= $(firstword $(wildcard $(CHECKS_BUILD)/final.def) $(CHECKS_BUILD)/placed.v)
SIM_NETLIST ?= $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.v) $(CHECKS_BUILD)/synth.v)
CAPTURE_SDC ?= constraints/$(SDC_SET)_capture.sdc

# parasitics: a routed layout is read with the sign-off run's SPEF, an earlier one is estimated from placement
CHECKS_SPEF := $(CHECKS_BUILD)/signoff/parasitics
MARGIN_SPEF ?= $(if $(wildcard $(CHECKS_BUILD)/final.def),$(wildcard $(CHECKS_SPEF)/SS.spef))
CLOCK_SPEF_SS ?= $(MARGIN_SPEF)
CLOCK_SPEF_FF ?= $(if $(wildcard $(CHECKS_BUILD)/final.def),$(wildcard $(CHECKS_SPEF)/FF.spef))

CHECKS_OPENROAD := openroad -no_init -no_splash -exit
CHECKS_TIMING_ENV := PLATFORM_DIR=$(CHECKS_KIT) CHECK_LEFS="$(CHECKS_LEFS)" \
  CHECK_SDC=constraints/$(SDC_SET)_func.sdc CHECK_RC=flow/rc.tcl

.PHONY: checks check-vt check-macro-margin check-clock-tree check-capture-hold check-scan-chains

checks: check-vt check-macro-margin check-clock-tree check-capture-hold check-scan check-xprop check-mbist-netlist check-mbist-rows

# SLVT share of the standard cells, spares aside
check-vt: $(VT_INPUT)
	@mkdir -p $(CHECKS_OUT)
	VT_INPUT=$< VT_LEFS="$(CHECKS_LEFS)" $(CHECKS_OPENROAD) tests/vt_mix.tcl > $(CHECKS_OUT)/vt.log 2>&1; \
	  status=$$?; sed -n '/^read /,$$p' $(CHECKS_OUT)/vt.log; exit $$status

# setup slack into and out of every macro in func at SS
check-macro-margin: $(MARGIN_DEF)
	@mkdir -p $(CHECKS_OUT)
	$(CHECKS_TIMING_ENV) CHECK_DEF=$< CHECK_SPEF=$(MARGIN_SPEF) CHECK_LIBS="$(call checks_libs,SS)" \
	  $(CHECKS_OPENROAD) tests/macro_margin.tcl > $(CHECKS_OUT)/macro_margin.log 2>&1; \
	  status=$$?; sed -n '/^read /,$$p' $(CHECKS_OUT)/macro_margin.log; exit $$status

# insertion delay and skew of both clocks after the tree, one session a corner
check-clock-tree: $(CLOCK_DEF)
	@mkdir -p $(CHECKS_OUT)
	$(CHECKS_TIMING_ENV) CHECK_DEF=$< CHECK_SPEF=$(CLOCK_SPEF_SS) CHECK_CORNER=SS CHECK_LIBS="$(call checks_libs,SS)" \
	  $(CHECKS_OPENROAD) tests/clock_tree.tcl > $(CHECKS_OUT)/clock_tree_ss.log 2>&1; \
	  slow=$$?; sed -n '/^read /,$$p' $(CHECKS_OUT)/clock_tree_ss.log; \
	$(CHECKS_TIMING_ENV) CHECK_DEF=$< CHECK_SPEF=$(CLOCK_SPEF_FF) CHECK_CORNER=FF CHECK_LIBS="$(call checks_libs,FF)" \
	  $(CHECKS_OPENROAD) tests/clock_tree.tcl > $(CHECKS_OUT)/clock_tree_ff.log 2>&1; \
	  fast=$$?; sed -n '/^read /,$$p' $(CHECKS_OUT)/clock_tree_ff.log; \
	  test $$slow -eq 0 -a $$fast -eq 0

# hold between the two clock trees in a capture that pulses both clock pins, at SS and FF
check-capture-hold: $(CLOCK_DEF)
	@mkdir -p $(CHECKS_OUT)
	$(CHECKS_TIMING_ENV) CHECK_SDC=$(CAPTURE_SDC) CHECK_DEF=$< CHECK_SPEF=$(CLOCK_SPEF_SS) \
	  CHECK_CORNER=SS CHECK_LIBS="$(call checks_libs,SS)" \
	  $(CHECKS_OPENROAD) tests/capture_hold.tcl > $(CHECKS_OUT)/capture_hold_ss.log 2>&1; \
	  slow=$$?; sed -n '/^read /,$$p' $(CHECKS_OUT)/capture_hold_ss.log; \
	$(CHECKS_TIMING_ENV) CHECK_SDC=$(CAPTURE_SDC) CHECK_DEF=$< CHECK_SPEF=$(CLOCK_SPEF_FF) \
	  CHECK_CORNER=FF CHECK_LIBS="$(call checks_libs,FF)" \
	  $(CHECKS_OPENROAD) tests/capture_hold.tcl > $(CHECKS_OUT)/capture_hold_ff.log 2>&1; \
	  fast=$$?; sed -n '/^read /,$$p' $(CHECKS_OUT)/capture_hold_ff.log; \
	  test $$slow -eq 0 -a $$fast -eq 0

# structure of the 16 scan chains, and their lengths and polarity for the shift simulation
check-scan-chains: $(SCAN_INPUT)
	@mkdir -p $(CHECKS_OUT)
	SCAN_INPUT=$< SCAN_LEFS="$(CHECKS_LEFS)" SCAN_PLUSARGS=$(CHECKS_OUT)/scan_chains.args \
	  SCAN_NETLIST=$(CHECKS_OUT)/scan_netlist.v \
	  $(CHECKS_OPENROAD) tests/scan_chains.tcl > $(CHECKS_OUT)/scan_chains.log 2>&1; \
	  status=$$?; sed -n '/^read /,$$p' $(CHECKS_OUT)/scan_chains.log; exit $$status

# The kit models its cells in RVT only. LVT and SLVT cells have the same
# function, so renamed copies stand in for them.
$(CHECKS_OUT)/cells/models.f:
	@mkdir -p $(CHECKS_OUT)/cells
	for file in $(CHECKS_KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v $(CHECKS_KIT)/verilog/stdcell/empty.v; do \
	  echo $$file; \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(CHECKS_OUT)/cells/$$vt.$$(basename $$file); \
	    echo $(abspath $(CHECKS_OUT))/cells/$$vt.$$(basename $$file); \
	  done; \
	done > $@.new
	for macro in $(CHECKS_MACROS); do echo $(CURDIR)/tb/models/$$macro.sv; done >> $@.new
	mv $@.new $@

# A copy of the spare layout with one spare flop made a working register,
# its scan pins still tied, must fail the scan check because the flop is on
# no chain (design review S4).
SPARE_BUILD ?= build/spare
SPARE_USED := $(SPARE_BUILD)_s4
.PHONY: check-scan-spare-used
check-scan-spare-used: $(SPARE_BUILD)/final.def tests/cases/spare_flop_used.tcl
	@mkdir -p $(SPARE_USED)/checks
	@rm -f $(SPARE_USED)/final.def $(SPARE_USED)/checks/scan_chains.log
	CASE_DEF=$< CASE_LEFS="$(CHECKS_LEFS)" CASE_OUT=$(SPARE_USED)/final.def \
	  $(CHECKS_OPENROAD) tests/cases/spare_flop_used.tcl > $(SPARE_USED)/edit.log 2>&1; \
	  status=$$?; grep -i '^edit \|error' $(SPARE_USED)/edit.log; exit $$status
	-@$(MAKE) --no-print-directory check-scan-chains CHECKS_BUILD=$(SPARE_USED) CHECKS_OUT=$(SPARE_USED)/checks SCAN_INPUT=$(SPARE_USED)/final.def
	@grep -qx '  fault: 1 scan flops are on no chain' $(SPARE_USED)/checks/scan_chains.log \
	  && grep -q '^FAIL scan chains' $(SPARE_USED)/checks/scan_chains.log \
	  && echo "PASS check-scan-spare-used: the scan check fails on the used spare flop, which is on no chain" \
	  || { echo "FAIL check-scan-spare-used: the scan check did not find the used spare flop on no chain"; exit 1; }
