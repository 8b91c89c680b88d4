# netlist simulations of the project's own checks
# tests/checks.mk is included first, because it names the inputs and writes the cell models.

CHECKS_SIMULATE = poppy sim -nospecify -f $(CHECKS_OUT)/cells/models.f
CHECKS_PLUSARGS ?=

# every run ends in a PASS or FAIL line of its testbench, and one without a PASS fails
define checks_simulation
	@mkdir -p $(CHECKS_OUT)
	@echo "simulating $(firstword $(1)) with the cell models of $(CHECKS_KIT)/verilog/stdcell and the macro models of tb/models"
	$(CHECKS_SIMULATE) $(1) > $(CHECKS_OUT)/$(2).log 2>&1; \
	  status=$$?; cat $(CHECKS_OUT)/$(2).log; test $$status -eq 0 && grep -q '^PASS' $(CHECKS_OUT)/$(2).log
endef

.PHONY: check-scan check-xprop check-mbist-netlist

# a pattern through every chain in shift mode, from the lengths that the structural trace found
check-scan: check-scan-chains $(CHECKS_OUT)/cells/models.f
	$(call checks_simulation,$(CHECKS_OUT)/scan_netlist.v tests/scan_shift_tb.sv --top scan_shift_tb \
	  $$(cat $(CHECKS_OUT)/scan_chains.args),scan_shift)

# four states from X: no control output unknown after reset, through idle traffic
check-xprop: $(SIM_NETLIST) $(CHECKS_OUT)/cells/models.f
	$(call checks_simulation,$(SIM_NETLIST) tests/netlist_tb.sv --top netlist_tb +test=idle $(CHECKS_PLUSARGS),xprop)

# the memory test on the netlist: cycles to mbist_done and the fail bits read through the register port
check-mbist-netlist: $(SIM_NETLIST) $(CHECKS_OUT)/cells/models.f
	$(call checks_simulation,$(SIM_NETLIST) tests/netlist_tb.sv --top netlist_tb +test=mbist $(CHECKS_PLUSARGS),mbist_netlist)
