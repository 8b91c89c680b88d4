# netlist simulations of the project's own checks
# tests/checks.mk is included first, because it names the inputs and writes the cell models.

CHECKS_SIMULATE = poppy sim -nospecify -f $(CHECKS_OUT)/cells/models.f
CHECKS_PLUSARGS ?=
CHECKS_BENCH := model/imr_model_pkg.sv tests/netlist_tb.sv

# every run ends in a PASS or FAIL line of its testbench, and one without a PASS fails
define checks_simulation
	@mkdir -p $(CHECKS_OUT)
	@echo "simulating $(firstword $(1)) with the cell models of $(CHECKS_KIT)/verilog/stdcell and the macro models of tb/models"
	$(CHECKS_SIMULATE) $(1) > $(CHECKS_OUT)/$(2).log 2>&1; \
	  status=$$?; cat $(CHECKS_OUT)/$(2).log; test $$status -eq 0 && grep -q '^PASS' $(CHECKS_OUT)/$(2).log
endef

.PHONY: check-scan check-xprop check-mbist-netlist check-mbist-rows check-mbist-eco-rows

# a pattern through every chain in shift mode, from the lengths that the structural trace found
check-scan: check-scan-chains $(CHECKS_OUT)/cells/models.f
	$(call checks_simulation,$(CHECKS_OUT)/scan_netlist.v tests/scan_shift_tb.sv --top scan_shift_tb \
	  $$(cat $(CHECKS_OUT)/scan_chains.args),scan_shift)

# four states from X: no control output unknown after reset, through idle traffic
check-xprop: $(SIM_NETLIST) $(CHECKS_OUT)/cells/models.f
	$(call checks_simulation,$(SIM_NETLIST) $(CHECKS_BENCH) --top netlist_tb +test=idle $(CHECKS_PLUSARGS),xprop)

# the memory test on the netlist: cycles to mbist_done and the fail bits read through the register port
check-mbist-netlist: $(SIM_NETLIST) $(CHECKS_OUT)/cells/models.f
	$(call checks_simulation,$(SIM_NETLIST) $(CHECKS_BENCH) --top netlist_tb +test=mbist $(CHECKS_PLUSARGS),mbist_netlist)

# every netlist row of the memory test's results, one timed simulation a row on one thread
MBIST_THREADS ?= 1
MBIST_ROWS := "mbist" \
  "mbist_macros +fault_each_ns=1000 +fault_turn_ns=3000" \
  "mbist_every +fault_ones_ns=1000 +fault_zeros_ns=5000" \
  "mbist_restart" \
  "mbist_abort" \
  "mbist_first_cu"

# the stops and mode changes of release 1.1, on the netlist given as SIM_NETLIST on the command line
MBIST_ECO_ROWS := "mbist_stop" \
  "mbist_stop_fault +fault=3" \
  "mbist_core_reset" \
  "mbist_cfg_reset" \
  "mbist_during_cu" \
  "mbist_reenable"

check-mbist-rows: ROWS := $(MBIST_ROWS)
check-mbist-rows: ROWS_FOLDER := mbist_rows
check-mbist-rows: ROWS_LABEL := mbist rows
check-mbist-eco-rows: ROWS := $(MBIST_ECO_ROWS)
check-mbist-eco-rows: ROWS_FOLDER := mbist_eco_rows
check-mbist-eco-rows: ROWS_LABEL := mbist eco rows

check-mbist-rows check-mbist-eco-rows: $(SIM_NETLIST) $(CHECKS_OUT)/cells/models.f
	@test $@ = check-mbist-rows -o "$(origin SIM_NETLIST)" = "command line" || { echo "give SIM_NETLIST, the netlist to simulate"; exit 1; }
	@mkdir -p $(CHECKS_OUT)/$(ROWS_FOLDER)
	@echo "simulating $(SIM_NETLIST) on $(MBIST_THREADS) thread(s), logs in $(CHECKS_OUT)/$(ROWS_FOLDER)"
	@passed=0; failed=0; \
	for row in $(ROWS); do \
	  name=$${row%% *}; log=$(CHECKS_OUT)/$(ROWS_FOLDER)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(CHECKS_SIMULATE) --threads $(MBIST_THREADS) $(SIM_NETLIST) $(CHECKS_BENCH) --top netlist_tb +test=$$row $(CHECKS_PLUSARGS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo $$start $$(date +%s.%N) | awk '{printf "%.1f", $$2 - $$1}'); \
	  if [ $$status -eq 0 ] && grep -q "^PASS netlist $$name:" $$log; then \
	    passed=$$((passed + 1)); echo "row $$name: PASS in $$seconds s"; \
	  else \
	    failed=$$((failed + 1)); echo "row $$name: FAIL in $$seconds s (exit $$status)"; grep -e '^fault at' -e '^FAIL' $$log | head -n 5; \
	  fi; \
	  grep -e '^PASS' -e '^FIGURE' -e '^first list' -e '^stop at' -e 'in the first access' $$log; \
	done; \
	if [ $$failed -eq 0 ]; then echo "PASS $(ROWS_LABEL): $$passed of $$passed on $(SIM_NETLIST)"; \
	else echo "FAIL $(ROWS_LABEL): $$failed of $$((passed + failed)) failed on $(SIM_NETLIST)"; exit 1; fi

# Every run of the testbench again, with the index checks of tb/imr_index_check.sv bound into the
# writer and the loader. Sign-off's bench may not reach inside the design, so the checks run here.
# INDEX_DESIGN=eco/design.json runs the patched copy of release 1.1 instead (make eco-src first);
# it follows DESIGN_JSON, so make grade-check-index runs the grade's.
INDEX_DESIGN ?= $(DESIGN_JSON)
INDEX_SOURCES = $(wildcard tb/models/*.sv) \
  $(shell python3 -c 'import json; d = json.load(open("$(INDEX_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  tb/imr_index_check.sv
INDEX_EXTRA ?=
# the bench's time precision, fine enough for half of the grade's 0.909 ns period
INDEX_TIMESCALE = $(shell python3 -c 'import json; print(json.load(open("$(INDEX_DESIGN)"))["bench"].get("timescale", "1ns/1ps"))')

.PHONY: check-index

check-index:
	@mkdir -p $(CHECKS_OUT)/index
	@python3 -c 'import json; d = json.load(open("$(INDEX_DESIGN)")); \
	  print("\n".join(run + " +period_ns=%g" % d["clocks"][0]["period_ns"] for run in d["bench"]["plusargs"]))' \
	  > $(CHECKS_OUT)/index/runs.txt
	@test -s $(CHECKS_OUT)/index/runs.txt || { echo "index checks FAILED: $(INDEX_DESIGN) lists no bench run"; exit 1; }
	@for file in $(INDEX_SOURCES); do test -f $$file || { echo "index checks FAILED: $$file is missing"; exit 1; }; done
	@status=0; while read -r run; do \
	  name=$$(echo "$$run" | sed 's/ +period_ns=.*//; s/^+//; s/ +/,/g'); \
	  log=$(CHECKS_OUT)/index/$$name.log; \
	  poppy sim --timescale $(INDEX_TIMESCALE) $(INDEX_SOURCES) $(INDEX_EXTRA) --top imr_tb $$run $(CHECKS_PLUSARGS) \
	    < /dev/null > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q '^ERROR\|BENCH FAIL' $$log; then \
	    echo "index checks held in run $$name"; \
	  else \
	    echo "index checks FAILED in run $$name ($$log)"; status=1; \
	  fi; \
	done < $(CHECKS_OUT)/index/runs.txt; \
	exit $$status

# The bench's release_list at any period (design review G5), in the simulator, 12 runs at once:
# the three runs that call it pass at eight periods from 0.875 to 1.25 ns on the grade's RTL; a
# scratch copy of that RTL with tests/cases/list_one_edge_late.patch, which takes the waiting list
# one edge late, fails them at 1.0 and 0.90625 ns on release_list's message; and release 1.0's RTL
# with release 1.1's bench still fails the three runs that hold the stop cases.
RELEASE_LIST_OUT = $(CHECKS_OUT)/release_list
RELEASE_LIST_JOBS ?= 12
.PHONY: check-release-list
check-release-list:
	$(MAKE) --no-print-directory grade-src eco-src
	rm -rf $(RELEASE_LIST_OUT) && mkdir -p $(RELEASE_LIST_OUT)
	cp -r $(GRADE_SRC)/rtl $(RELEASE_LIST_OUT)/late_src.rtl
	mkdir -p $(RELEASE_LIST_OUT)/late_src && mv $(RELEASE_LIST_OUT)/late_src.rtl $(RELEASE_LIST_OUT)/late_src/rtl
	patch -p1 --no-backup-if-mismatch -s -d $(RELEASE_LIST_OUT)/late_src < tests/cases/list_one_edge_late.patch
	python3 tests/release_list_runs.py grade/design.json eco/design.json $(RELEASE_LIST_OUT)/late_src $(RELEASE_LIST_OUT)
	@status=0; \
	for set in periods:1ns/1fs late:1ns/1fs stops:1ns/1ps; do \
	  name=$${set%%:*}; \
	  echo "== $$name"; \
	  bash tools/bench_runs.sh $(RELEASE_LIST_OUT)/$$name $${set#*:} $(RELEASE_LIST_JOBS) \
	    $(RELEASE_LIST_OUT)/$$name.src $(RELEASE_LIST_OUT)/$$name.runs || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS release_list checks: periods, late design and release 1.0 stops as expected"; \
	else echo "FAIL release_list checks"; fi; \
	exit $$status

# Release 3.0's new tests on release 1.1's RTL, where each must fail with the
# message of the defect that it covers (design review F1 to F5), and the case
# of a picture one CTU wide on release 3.0's RTL, a listed miss (F7), which
# must still fail with its figure. The same miss at every width: a copy of
# release 3.0's bench with tests/row_start_probe.patch runs that case with the
# picture's width from +row_start_width and the CTUs right of CTU (0, 0) after
# its last block, at four lanes and at six (a copy of imr_pkg), and each run
# must fail with its two figures: LANES:width:cycles after block (8, 124):
# cycles after block (124, 124).
ROW_START_FIGURES := 4:128:815:213 4:256:808:206 4:384:808:206 4:512:808:206 4:640:808:206 \
  6:128:785:183 6:256:778:176 6:384:778:176 6:512:778:176 6:640:778:176
BEFORE_OUT = $(CHECKS_OUT)/bench_before
BEFORE_TESTS := "core_reset_config | a list taken after a core reset in which CONTROL was written 0" \
  "picture_end_list | list (136,8) 8x8 offered 0 cycles after the last CTU's copy: taken, but no sorted list within 1000 cycles" \
  "row_start_latency | 16x16 CU at (0, 128) in a picture 256 wide: sort_valid 2865 cycles after the block that completes CTU (0, 0), over 240" \
  "geom_order | STATUS reads 00000101 100 cycles after the 8x8 list at (64, 40) with width code 3 returned, expected 00000105" \
  "origin_lost | STATUS reads 00000101 100 cycles after the list at (0, 0) with width code 3, the first after a core reset, returned, expected 00000109"
.PHONY: bench-before
bench-before:
	$(MAKE) --no-print-directory fix-src eco-src
	rm -rf $(BEFORE_OUT) && mkdir -p $(BEFORE_OUT)
	python3 -c 'import json, sys; d = json.load(open("fix/design.json")); \
	  [print(f.replace(sys.argv[1], sys.argv[2])) for f in d["bench"]["files"][:1] + d["files"] + d["bench"]["files"][1:]]' \
	  $(FIX_SRC)/rtl $(ECO_SRC)/rtl > $(BEFORE_OUT)/release_1.1.src
	python3 -c 'import json; d = json.load(open("fix/design.json")); \
	  [print(f) for f in d["bench"]["files"][:1] + d["files"] + d["bench"]["files"][1:]]' > $(BEFORE_OUT)/release_3.0.src
	ls tb/models/*.sv | tee -a $(BEFORE_OUT)/release_1.1.src >> $(BEFORE_OUT)/release_3.0.src
	for test in $(BEFORE_TESTS); do echo "+period_ns=0.90625 +test=$$test"; done > $(BEFORE_OUT)/release_1.1.runs
	echo "+period_ns=0.90625 +test=narrow_row_start | 16x16 CU at (0, 128) in a picture 128 wide: sort_valid 815 cycles after block (8, 124), over 240" \
	  > $(BEFORE_OUT)/release_3.0.runs
	cp $(FIX_SRC)/tb/imr_tb.sv $(BEFORE_OUT)/probe_tb.sv
	patch --quiet $(BEFORE_OUT)/probe_tb.sv tests/row_start_probe.patch
	sed 's/parameter int LANES = 4;/parameter int LANES = 6;/' $(FIX_SRC)/rtl/imr_pkg.sv > $(BEFORE_OUT)/probe_pkg.sv
	grep -q 'parameter int LANES = 6;' $(BEFORE_OUT)/probe_pkg.sv
	sed 's#^$(FIX_SRC)/tb/imr_tb.sv$$#$(BEFORE_OUT)/probe_tb.sv#' $(BEFORE_OUT)/release_3.0.src > $(BEFORE_OUT)/release_3.0_lanes_4.src
	sed 's#^$(FIX_SRC)/rtl/imr_pkg.sv$$#$(BEFORE_OUT)/probe_pkg.sv#' \
	  $(BEFORE_OUT)/release_3.0_lanes_4.src > $(BEFORE_OUT)/release_3.0_lanes_6.src
	grep -qx '$(BEFORE_OUT)/probe_tb.sv' $(BEFORE_OUT)/release_3.0_lanes_4.src
	grep -qx '$(BEFORE_OUT)/probe_pkg.sv' $(BEFORE_OUT)/release_3.0_lanes_6.src
	for figures in $(ROW_START_FIGURES); do \
	  set -- $$(echo $$figures | tr : ' '); \
	  echo "+period_ns=0.90625 +test=narrow_row_start +row_start_width=$$2 | 16x16 CU at (0, 128) in a picture $$2 wide: sort_valid $$3 cycles after block (8, 124) and $$4 after block (124, 124), over 240" \
	    >> $(BEFORE_OUT)/release_3.0_lanes_$$1.runs; \
	done
	@status=0; \
	for release in 1.1 3.0 3.0_lanes_4 3.0_lanes_6; do \
	  echo "== $$release"; \
	  bash tools/bench_runs.sh $(BEFORE_OUT)/release_$$release 1ns/1fs 6 \
	    $(BEFORE_OUT)/release_$$release.src $(BEFORE_OUT)/release_$$release.runs || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS bench-before: each new test fails on release 1.1's RTL, and the row start cases on 3.0's at every width, as expected"; \
	else echo "FAIL bench-before"; fi; \
	exit $$status
