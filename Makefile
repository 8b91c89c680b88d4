BUILD ?= build/imr
# the machine's copy of the layout flow and the kit, where the environment names none
export FLOW_HOME ?= /opt/orfs/flow
# the level that a run builds: release 1.0 unless the grade's targets give the grade's files
FLOW_CONFIG ?= flow/config.mk
SDC_SET ?= imr
DESIGN_JSON ?= design.json
FLOW_EXTRA ?=
SYNTH_VTS ?=
EQUIV_VTS ?=
CORE_PERIOD_PS ?= 1000
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
export LAYOUT_BUILD := $(abspath $(BUILD))
WORK := $(LAYOUT_BUILD)/flow
RESULTS := $(WORK)/results/asap7/imr/base
STAMPS := $(BUILD)/stamps
NETLIST := $(BUILD)/synth.v
DIE := $(shell sed -n 's/^export DIE_AREA = //p' flow/config.mk)
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_64x64,$(KIT)/lef/$(macro).lef)

all: place

include tools/tools.mk
include tools/flow.mk
include tests/checks.mk
include tools/checks.mk
include tests/spares.mk

# The stages below are judged by their inputs' content, so the flow's own make
# is told to take its copy of the netlist as up to date.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(WORK) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: all floorplan place cts route gds ci-flow ci-checks placed-report picture routed-picture check-floorplan FORCE

# content stamps: each is rewritten only when the sums of its files change
define stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON := $(sort $(FLOW_CONFIG) flow/config.mk flow/rc.tcl tools/flow.mk $(FLOW_EXTRA))
$(eval $(call stamp,netlist,$(NETLIST) $(wildcard constraints/*.sdc) $(FLOW_COMMON)))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(FLOW_COMMON)))
$(eval $(call stamp,place,flow/pins.tcl flow/scan_stitch.tcl $(FLOW_COMMON)))
$(eval $(call stamp,detail,flow/detail_place.tcl $(FLOW_COMMON)))
$(eval $(call stamp,cts,flow/cts_setup.tcl flow/cts_repair.tcl $(wildcard constraints/*.sdc) $(FLOW_COMMON)))

# the flow reads the layout constraints through one absolute path, since it copies the file it is given
$(BUILD)/flow.sdc: FORCE
	@mkdir -p $(BUILD)
	@echo "source $(CURDIR)/constraints/$(SDC_SET)_flow.sdc" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# stages, each from the saved database of the one before
$(RESULTS)/1_synth.odb: $(STAMPS)/netlist.sum $(BUILD)/flow.sdc
	$(ORFS) do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# placement ends with a timing repair on the legal placement, whose result
# stands in for the flow's plain copy of the detailed placement
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/detail.sum
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $@

# the tree, then global and detailed routing with fill, then the final report and the GDS
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-route

# the final layout goes where sign-off and the checks read it
$(BUILD)/final.gds: $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds
	cp $(RESULTS)/6_final.def $(BUILD)/final.def
	cp $(RESULTS)/6_final.gds $@

$(RESULTS)/%.odb.def: $(RESULTS)/%.odb
	$(ORFS) $*.odb.def

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb $(BUILD)/placed.v
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
gds: $(BUILD)/final.gds

# placed netlist with the scan chains, for the equivalence proof
$(BUILD)/placed.v: $(RESULTS)/3_place.odb
	$(ORFS) 3_place.odb.v
	cp $(RESULTS)/3_place.odb.v $@

# continuous integration: the flow through global placement, then its checks
ci-flow: ci-checks check-floorplan

ci-checks: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	  CHECK_ODB=$< FLOW_SDC=$(CURDIR)/constraints/$(SDC_SET)_func.sdc LAYOUT_SDC=$(CURDIR)/constraints/$(SDC_SET)_flow.sdc

# floorplan and scan targets on the placed design
CHECK_DEF ?= $(RESULTS)/3_3_place_gp.odb.def
check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) CHECK_LEFS="$(KIT_LEFS)" CHECK_CONFIG=flow/config.mk \
	  openroad -no_init -no_splash -exit tests/check_floorplan.tcl

# placed timing at the slow corner in functional mode, and a first global route
placed-report: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/placed_report.tcl RUN_LOG_NAME_STEM=placed_report \
	  REPORT_ODB=$< REPORT_SDC=$(CURDIR)/constraints/$(SDC_SET)_func.sdc REPORT_DIR=$(LAYOUT_BUILD)/placed_report
	python3 flow/congestion_map.py $(LAYOUT_BUILD)/placed_report/congestion.rpt $(LAYOUT_BUILD)/placed_report/macros.txt \
	  $(word 3,$(DIE)) $(word 4,$(DIE)) $(LAYOUT_BUILD)/placed_report/congestion.png
	python3 flow/ends_by_unit.py $(LAYOUT_BUILD)/placed_report/setup_near.rpt \
	  | tee $(LAYOUT_BUILD)/placed_report/ends_by_unit.txt

# picture of the placed design
# Cells narrower than a pixel are left out of the picture, so 0.27 um a pixel
# is the coarsest resolution that still shows them.
picture: $(RESULTS)/3_place.odb.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_LEFS="$(KIT_LEFS)" PICTURE=$(BUILD)/placed.png \
	  PICTURE_RESOLUTION=0.27 openroad -no_init -no_splash -exit flow/picture.tcl
	convert $(BUILD)/placed.png -resize 50% -colors 16 $(BUILD)/placed_small.png

# picture of the routed design
routed-picture: $(BUILD)/final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final.def PICTURE_LEFS="$(KIT_LEFS)" PICTURE=$(BUILD)/routed.png \
	  PICTURE_RESOLUTION=0.27 openroad -no_init -no_splash -exit flow/picture.tcl
	convert $(BUILD)/routed.png -resize 50% -colors 16 $(BUILD)/routed_small.png

# continuous integration: the bench, mutants and lock, the index checks, the
# bench of release 1.1 on its patched RTL, the grade's bench and index checks,
# release 3.0's bench and index checks with its new tests failing on release
# 1.1's RTL, the release_list check at eight periods with its bad design and
# release 1.0's stops, release 3.0's flow through placement with its checks,
# the early sign-off on the placed design and the equivalence of the placed
# netlist; the last line counts the steps.
# CI runs in three lanes side by side, each running its steps one after the
# other: the function step of release 1.0, which is mostly one
# single-threaded proof inside the mutants check (about 10 of its 15
# minutes); release 3.0's flow through placement and its checks, at 8
# threads; and the bench and index checks of 1.1, the grade and 3.0. The patched copies
# that several steps read are made first, so that no two lanes make them.
CI_FUNCTION_STEPS := ci-function
CI_FLOW_STEPS := fix-ci-flow fix-place fix-ci-early fix-equiv-placed
CI_STEPS := check-index ci-eco ci-grade grade-check-index ci-fix fix-check-index fix-bench-before check-release-list
.PHONY: ci ci-function ci-early ci-eco ci-grade ci-fix
ci:
	@$(MAKE) --no-print-directory grade-src eco-src fix-src
	@bash tests/ci_lanes.sh build/ci "$(CI_FUNCTION_STEPS)" "$(CI_FLOW_STEPS)" "$(CI_STEPS)"

# CI's sign-off runs take a pinned core count, so that they repeat alike on
# any machine
CI_JOBS ?= 8
ci-function:
	signoff run signoff/imr.toml --only lock,design,bench,mutants -j $(CI_JOBS) --out $(BUILD)/signoff-function

# release 1.1: the patches apply, and the bench passes on the patched RTL
ci-eco: $(ECO_SRC)/applied $(ECO_BUILD)/src_bench/applied
	signoff run signoff/imr_eco.toml --only design,bench -j $(CI_JOBS) --out $(BUILD)/signoff-eco-function

SIGNOFF_CONFIG ?= signoff/imr.toml
ci-early: $(RESULTS)/3_place.odb.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(CI_JOBS) --out $(BUILD)/signoff-early

# release 2.0: the bench on the grade's RTL
ci-grade:
	$(MAKE) --no-print-directory grade-src
	signoff run signoff/imr_1g1.toml --only design,bench -j $(CI_JOBS) --out $(BUILD)/signoff-grade-function

# release 3.0: the bench on the fixed RTL
ci-fix:
	$(MAKE) --no-print-directory fix-src
	signoff run signoff/imr_1g1_fix.toml --only design,bench -j $(CI_JOBS) --out $(BUILD)/signoff-fix-function

# routed timing in each mode, on the flow's own extraction
ROUTED_MODES := func mbist shift
.PHONY: routed-report
routed-report: $(RESULTS)/6_final.odb
	for mode in $(ROUTED_MODES); do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/routed_report.tcl RUN_LOG_NAME_STEM=routed_report_$$mode \
	    REPORT_ODB=$< REPORT_SDC=$(CURDIR)/constraints/$(SDC_SET)_$$mode.sdc REPORT_DIR=$(LAYOUT_BUILD)/routed_report/$$mode || exit 1; \
	done
	for mode in $(ROUTED_MODES); do \
	  python3 flow/ends_by_unit.py $(LAYOUT_BUILD)/routed_report/$$mode/setup_near.rpt \
	    > $(LAYOUT_BUILD)/routed_report/$$mode/ends_by_unit.txt || exit 1; \
	done
	cat $(LAYOUT_BUILD)/routed_report/func/ends_by_unit.txt
	head -n 2 $(LAYOUT_BUILD)/routed_report/*/setup.rpt $(LAYOUT_BUILD)/routed_report/*/hold.rpt $(LAYOUT_BUILD)/routed_report/*/ends.rpt

# worst paths into one unit and the clock arrival at its registers, on a routed
# database (REPORT_ODB, by default the build's own) with this build's constraints
REPORT_UNIT ?= u_flatpred
UNIT_ODB ?= $(RESULTS)/6_final.odb
UNIT_OUT ?= $(LAYOUT_BUILD)/unit_report/$(REPORT_UNIT)
.PHONY: unit-report
unit-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/unit_report.tcl RUN_LOG_NAME_STEM=unit_report \
	  REPORT_ODB=$(abspath $(UNIT_ODB)) REPORT_SDC=$(CURDIR)/constraints/$(SDC_SET)_func.sdc REPORT_UNIT=$(REPORT_UNIT) REPORT_DIR=$(abspath $(UNIT_OUT))
	grep -E '^(Startpoint|Endpoint)|clock network delay|slack' $(UNIT_OUT)/paths.rpt

# hand-off views of a routed database: release 1.1's (build/eco) unless
# HANDOFF_BUILD names release 1.0's (build/imr)
# The SPEF of each corner is the sign-off run's extraction where that run is
# newer than the layout, and the flow's own extraction otherwise; spef.txt
# in the hand-off folder says which.
HANDOFF_BUILD ?= $(ECO_BUILD)
HANDOFF_RESULTS := $(abspath $(HANDOFF_BUILD))/flow/results/asap7/imr/base
HANDOFF := $(abspath $(HANDOFF_BUILD))/handoff
SIGNOFF_SPEF := $(abspath $(HANDOFF_BUILD))/signoff/parasitics
HANDOFF_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(HANDOFF_BUILD))/flow run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl HANDOFF_DIR=$(HANDOFF) \
  HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb
.PHONY: handoff handoff-1.0 check-handoff
handoff: $(HANDOFF_BUILD)/final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_BUILD)/final.gds $(HANDOFF)/imr.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/imr.v
	for corner in ss:SS ff:FF; do \
	  view=$(HANDOFF)/imr_$${corner%:*}.spef; \
	  signoff_spef=$(SIGNOFF_SPEF)/$${corner#*:}.spef; \
	  if test $$signoff_spef -nt $(HANDOFF_BUILD)/final.gds; then \
	    cp $$signoff_spef $$view && echo "$$(basename $$view): sign-off extraction $$signoff_spef" >> $(HANDOFF)/spef.txt || exit 1; \
	  else \
	    cp $(HANDOFF_RESULTS)/6_final.spef $$view && echo "$$(basename $$view): the layout flow's extraction $(HANDOFF_RESULTS)/6_final.spef, since no sign-off run is newer than the layout" >> $(HANDOFF)/spef.txt || exit 1; \
	  fi; \
	done
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_ss CORNERS=slow HANDOFF_VIEW=imr_ss.lib \
	  HANDOFF_SPEF=$(HANDOFF)/imr_ss.spef HANDOFF_SDC=$(CURDIR)/constraints/$(SDC_SET)_func.sdc
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_ff CORNERS=fast HANDOFF_VIEW=imr_ff.lib \
	  HANDOFF_SPEF=$(HANDOFF)/imr_ff.spef HANDOFF_SDC=$(CURDIR)/constraints/$(SDC_SET)_func.sdc
	for mode in func mbist shift; do \
	  $(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_$$mode HANDOFF_VIEW=sdc HANDOFF_SDC=$(CURDIR)/constraints/$(SDC_SET)_$$mode.sdc || exit 1; \
	done
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_lef HANDOFF_VIEW=imr.lef
	$(MAKE) --no-print-directory check-handoff HANDOFF_BUILD=$(HANDOFF_BUILD)
	ls -l $(HANDOFF)

handoff-1.0:
	$(MAKE) --no-print-directory handoff HANDOFF_BUILD=$(BUILD)

# each view read back against the routed DEF
check-handoff:
	python3 tests/check_handoff.py $(HANDOFF_BUILD)/final.def $(HANDOFF) $(SDC_SET) $(CORE_PERIOD_PS) > $(HANDOFF_BUILD)/check_handoff.log 2>&1; \
	  status=$$?; cat $(HANDOFF_BUILD)/check_handoff.log; exit $$status

# tables of the integration notes, from the routed DEF and the clock tree check
DOC_RUN ?= $(error give DOC_RUN, the run that the tables come from)
DOC_BUILD ?= $(ECO_BUILD)
.PHONY: doc-tables
doc-tables:
	python3 doc/tables.py --def $(DOC_BUILD)/final.def --checks $(DOC_BUILD)/checks --lefs $(KIT_LEFS) --run "$(DOC_RUN)" --out doc

# make signoff builds and signs off release 3.0, the fixed RTL laid out anew
# at the grade's period: release 2.0's layout checked against its digests
# (the start of the frozen check), release 3.0's layout to GDS, the whole
# sign-off of signoff/imr_1g1_fix.toml, the project's own checks with the
# memory test rows of 1.0 and 1.1 at release 3.0's edges, the proof of the
# routed netlist, the floorplan check, the hand-off views and the new tests'
# failures on release 1.1's RTL. make signoff-2.1 signs off release 2.1
# (release 2.0's layout with spare cells), make signoff-2.0 release 2.0, make
# signoff-1.1 release 1.1 (the ECO layout with signoff/imr_eco.toml) and make
# signoff-1.0 release 1.0 alone. Each needs most of the machine's memory, so
# they run one after the other. Every step runs, and any failure fails.
# A release run (SIGNOFF_MODE=--release) records nothing, so that its figures
# are held to those of runs/signoff.csv.
SIGNOFF_MODE ?= --record
.PHONY: signoff signoff-2.1 signoff-2.0 signoff-1.1 signoff-1.0 check-2.0-layout
signoff:
	@status=0; \
	$(MAKE) --no-print-directory grade-gds || status=1; \
	$(MAKE) --no-print-directory check-2.0-layout || status=1; \
	$(MAKE) --no-print-directory fix-gds fix-synth || status=1; \
	signoff run signoff/imr_1g1_fix.toml -j 8 $(SIGNOFF_MODE) --out $(FIX_BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory fix-checks || status=1; \
	$(MAKE) --no-print-directory fix-check-mbist-eco-rows SIM_NETLIST=$(FIX_BUILD)/flow/results/asap7/imr/base/6_final.v || status=1; \
	$(MAKE) --no-print-directory fix-equiv-routed || status=1; \
	$(MAKE) --no-print-directory fix-check-floorplan CHECK_DEF=$(FIX_BUILD)/final.def || status=1; \
	$(MAKE) --no-print-directory fix-handoff HANDOFF_BUILD=$(FIX_BUILD) || status=1; \
	$(MAKE) --no-print-directory fix-bench-before || status=1; \
	exit $$status

signoff-2.1:
	@status=0; \
	$(MAKE) --no-print-directory gds || status=1; \
	$(MAKE) --no-print-directory check-1.0-layout || status=1; \
	$(MAKE) --no-print-directory grade-gds grade-synth || status=1; \
	$(MAKE) --no-print-directory check-2.0-layout || status=1; \
	$(MAKE) --no-print-directory grade-spare-gds || status=1; \
	signoff run signoff/imr_1g1_spare.toml -j 8 $(SIGNOFF_MODE) --out $(SPARE_BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory grade-checks CHECKS_BUILD=$(SPARE_BUILD) || status=1; \
	$(MAKE) --no-print-directory grade-check-mbist-eco-rows CHECKS_BUILD=$(SPARE_BUILD) SIM_NETLIST=$(SPARE_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory grade-equiv-spare || status=1; \
	$(MAKE) --no-print-directory grade-check-spares || status=1; \
	$(MAKE) --no-print-directory grade-check-spares-bad || status=1; \
	$(MAKE) --no-print-directory grade-check-scan-spare-used || status=1; \
	$(MAKE) --no-print-directory grade-check-floorplan CHECK_DEF=$(SPARE_BUILD)/final.def || status=1; \
	$(MAKE) --no-print-directory grade-spare-handoff || status=1; \
	exit $$status

signoff-2.0:
	@status=0; \
	$(MAKE) --no-print-directory gds || status=1; \
	$(MAKE) --no-print-directory check-1.0-layout || status=1; \
	$(MAKE) --no-print-directory grade-gds grade-synth || status=1; \
	$(MAKE) --no-print-directory check-2.0-layout || status=1; \
	signoff run signoff/imr_1g1.toml -j 8 $(SIGNOFF_MODE) --out $(GRADE_BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	$(MAKE) --no-print-directory grade-check-mbist-eco-rows SIM_NETLIST=$(GRADE_BUILD)/flow/results/asap7/imr/base/6_final.v || status=1; \
	$(MAKE) --no-print-directory grade-equiv-routed || status=1; \
	$(MAKE) --no-print-directory grade-check-floorplan CHECK_DEF=$(GRADE_BUILD)/final.def || status=1; \
	$(MAKE) --no-print-directory grade-handoff HANDOFF_BUILD=$(GRADE_BUILD) || status=1; \
	exit $$status

# the rebuilt layout of release 2.0 against the release's digests
check-2.0-layout:
	python3 tests/layout_digest.py $(GRADE_BUILD)/final.def $(GRADE_BUILD)/final.gds eco/release_2.0.digest

# the rebuilt spare layout against release 2.1's digests, the start of a later metal-only change
.PHONY: check-2.1-layout
check-2.1-layout:
	python3 tests/layout_digest.py $(SPARE_BUILD)/final.def $(SPARE_BUILD)/final.gds eco/release_2.1.digest

signoff-1.1: $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth.v
	@status=0; \
	signoff run signoff/imr_eco.toml -j 8 $(SIGNOFF_MODE) --out $(ECO_BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory checks CHECKS_BUILD=$(ECO_BUILD) || status=1; \
	$(MAKE) --no-print-directory check-1.0-layout || status=1; \
	$(MAKE) --no-print-directory check-eco || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(ECO_BUILD)/final.def || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

signoff-1.0: $(BUILD)/final.gds
	@test "$(abspath $(BUILD))" = "$(abspath build/imr)" || { echo "signoff/imr.toml reads build/imr, not $(BUILD)"; exit 1; }
	@status=0; \
	signoff run signoff/imr.toml -j 8 $(SIGNOFF_MODE) --out $(BUILD)/signoff || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(BUILD)/final.def || status=1; \
	$(MAKE) --no-print-directory handoff-1.0 || status=1; \
	exit $$status

# release 1.1: the RTL and bench of release 1.0 with the patches of eco/, in a
# copy under build/eco/src, and that copy's bench on the 1.0 RTL under
# build/eco/src_bench (the stopped-read cases must fail there)
ECO_RTL_PATCHES := eco/mbist_stop_rtl.patch
ECO_TB_PATCHES := $(wildcard eco/mbist_stop_tb.patch)
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv) $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES)

define eco_copy
	rm -rf $(1).new
	mkdir -p $(1).new
	cp -r rtl tb $(1).new/
	for patch in $(2); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(1).new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	rm -rf $(1)
	mv $(1).new $(1)
endef

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied $(ECO_BUILD)/src_bench/applied

$(ECO_SRC)/applied: $(ECO_SOURCES)
	$(call eco_copy,$(ECO_SRC),$(ECO_RTL_PATCHES) $(ECO_TB_PATCHES))
	sha256sum $(ECO_SOURCES) > $@

$(ECO_BUILD)/src_bench/applied: $(ECO_SOURCES)
	$(call eco_copy,$(ECO_BUILD)/src_bench,$(ECO_TB_PATCHES))
	sha256sum $(ECO_SOURCES) > $@

# the ECO on the routed database of release 1.0, in a flow folder of its own:
# eco/eco.tcl applies the netlist edit, places and routes it and restores the
# fill, then the flow's final report and GDS steps write the 1.1 views
ECO_WORK := $(abspath $(ECO_BUILD))/flow
ECO_RESULTS := $(ECO_WORK)/results/asap7/imr/base
ECO_EDIT := eco/mbist_stop_edit.tcl
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_WORK)
$(eval $(call stamp,eco,eco/eco.tcl $(ECO_EDIT) $(FLOW_COMMON)))

.PHONY: eco
eco: $(ECO_BUILD)/final.gds

$(ECO_RESULTS)/eco_start.odb: $(BUILD)/final.gds
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(RESULTS)/6_final.odb $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_start.odb $(STAMPS)/eco.sum
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco ECO_EDIT=$(CURDIR)/$(ECO_EDIT)

$(ECO_BUILD)/final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final.def
	cp $(ECO_RESULTS)/6_final.gds $@

# the ECO layout against release 1.0's: only the listed changes, no start cell moved
ECO_CHANGES := eco/mbist_stop_changes.txt
.PHONY: eco-diff check-eco
eco-diff: $(ECO_BUILD)/final.gds
	@mkdir -p $(ECO_BUILD)/checks
	python3 tests/eco_diff.py $(BUILD)/final.def $(ECO_BUILD)/final.def $(ECO_CHANGES) > $(ECO_BUILD)/checks/eco_diff.log 2>&1; \
	  status=$$?; cat $(ECO_BUILD)/checks/eco_diff.log; exit $$status

# the ECO's own checks: the change list, the proof against the patched RTL and
# the memory test's cases of release 1.1 on the ECO netlist
check-eco:
	@status=0; \
	$(MAKE) --no-print-directory eco-diff || status=1; \
	$(MAKE) --no-print-directory eco-equiv || status=1; \
	$(MAKE) --no-print-directory check-mbist-eco-rows CHECKS_BUILD=$(ECO_BUILD) SIM_NETLIST=$(ECO_RESULTS)/6_final.v || status=1; \
	exit $$status

# a report of how the views of release 1.1 differ from those of release 1.0;
# run make handoff and make handoff-1.0 first
.PHONY: views-diff
views-diff:
	python3 tests/views_diff.py $(ECO_BUILD)/handoff $(BUILD)/handoff

# the rebuilt layout of release 1.0 against the release's digests
.PHONY: check-1.0-layout
check-1.0-layout: $(BUILD)/final.gds
	python3 tests/layout_digest.py $(BUILD)/final.def $(BUILD)/final.gds eco/release_1.0.digest

# picture of the ECO's corner of the routed layout: cells, the two new gates
# and the five touched nets, 25 x 20 um around the memory test controller
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BUILD)/final.def PICTURE_LEFS="$(KIT_LEFS)" PICTURE=$(ECO_BUILD)/eco_corner.png \
	  PICTURE_RESOLUTION=0.02 PICTURE_AREA="40 185 65 205" PICTURE_INSTS="$$(sed -n 's/^cell added \([^ ]*\) .*/\1/p' $(ECO_CHANGES))" \
	  PICTURE_NETS="$$(sed -n 's/^pin [a-z]* .* \([^ ]*\)$$/\1/p' $(ECO_CHANGES) | sort -u)" \
	  openroad -no_init -no_splash -exit eco/picture.tcl
	convert $(ECO_BUILD)/eco_corner.png -resize 50% -colors 32 $(ECO_BUILD)/eco_corner_small.png

include tools/eco.mk

# Release 2.0, the 1.1 GHz grade: release 1.1's RTL and bench with the
# grade's own RTL patches in a copy under build/1g1/src, built by the stages
# above with the grade's flow configuration and constraints (make grade-gds,
# grade-place and so on).
GRADE_BUILD := build/1g1
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_RTL_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_SOURCES := $(wildcard rtl/*.sv tb/*.sv) $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) $(GRADE_RTL_PATCHES)
GRADE_FLOW_FILES := flow/pins_frozen.tcl flow/release_1.0_pins.def
GRADE_VARS := BUILD=$(GRADE_BUILD) FLOW_CONFIG=flow/config_1g1.mk SDC_SET=imr_1g1 DESIGN_JSON=grade/design.json \
  FLOW_EXTRA="$(GRADE_FLOW_FILES)" EQUIV_VTS="LVT RVT SLVT" CORE_PERIOD_PS=909 SIGNOFF_CONFIG=signoff/imr_1g1.toml

.PHONY: grade-src frozen-pins
grade-src: $(GRADE_SRC)/applied

# release 1.0's signal pins, which the grade's floorplan places as they are
frozen-pins: $(BUILD)/final.gds
	python3 flow/frozen_pins.py $(BUILD)/final.def flow/release_1.0_pins.def

$(GRADE_SRC)/applied: $(GRADE_SOURCES)
	$(call eco_copy,$(GRADE_SRC),$(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) $(GRADE_RTL_PATCHES))
	sha256sum $(GRADE_SOURCES) > $@

$(GRADE_SRC)/rtl/%.sv $(GRADE_SRC)/tb/%.sv: $(GRADE_SRC)/applied ;

grade-%: $(GRADE_SRC)/applied
	$(MAKE) --no-print-directory $(GRADE_VARS) $*

# Release 2.1: release 2.0's routed layout with spare cells added by the ECO
# stage eco/spares.tcl, in a flow folder of its own. The stage derives the
# plan of groups from the database and stops if it differs from the committed
# list (make grade-spare-plan takes the last derived one). The targets run
# with the grade's settings: make grade-spare-gds and so on.
SPARE_BUILD ?= build/spare
SPARE_WORK := $(abspath $(SPARE_BUILD))/flow
SPARE_RESULTS := $(SPARE_WORK)/results/asap7/imr/base
SPARE_PLAN := eco/spare_plan.tsv
ORFS_SPARE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(SPARE_WORK)
$(eval $(call stamp,spare,eco/spares.tcl $(wildcard $(SPARE_PLAN)) $(FLOW_COMMON)))

.PHONY: spare-gds spare-plan

$(SPARE_RESULTS)/eco_start.odb: $(BUILD)/final.gds
	mkdir -p $(SPARE_RESULTS)
	cp $(RESULTS)/6_final.sdc $(SPARE_RESULTS)/eco_start.sdc
	cp $(RESULTS)/6_final.odb $@

$(SPARE_RESULTS)/6_1_fill.odb: $(SPARE_RESULTS)/eco_start.odb $(STAMPS)/spare.sum
	$(ORFS_SPARE) run RUN_SCRIPT=$(CURDIR)/eco/spares.tcl RUN_LOG_NAME_STEM=spares \
	  SPARE_PLAN=$(CURDIR)/$(SPARE_PLAN) SPARE_PLAN_OUT=$(abspath $(SPARE_BUILD))/spare_plan.tsv \
	  SPARE_START_SPEF=$(abspath $(RESULTS))/6_final.spef

$(SPARE_BUILD)/final.gds: $(SPARE_RESULTS)/6_1_fill.odb
	$(ORFS_SPARE) do-6_report do-gds
	cp $(SPARE_RESULTS)/6_final.def $(SPARE_BUILD)/final.def
	cp $(SPARE_RESULTS)/6_final.gds $@

spare-gds: $(SPARE_BUILD)/final.gds

# clock arrival and slack by clock tree leaf on a routed database with its
# own extraction (REPORT_BUILD, the spare layout by default), for comparing
# the layout before and after the spares
REPORT_BUILD ?= $(SPARE_BUILD)
.PHONY: leaf-arrivals
leaf-arrivals:
	mkdir -p $(REPORT_BUILD)/reports
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	  WORK_HOME=$(abspath $(REPORT_BUILD))/flow run RUN_SCRIPT=$(CURDIR)/flow/leaf_arrivals.tcl RUN_LOG_NAME_STEM=leaf_arrivals \
	  REPORT_ODB=$(abspath $(REPORT_BUILD))/flow/results/asap7/imr/base/6_final.odb REPORT_SDC=$(CURDIR)/constraints/$(SDC_SET)_flow.sdc \
	  REPORT_SPEF=$(abspath $(REPORT_BUILD))/flow/results/asap7/imr/base/6_final.spef REPORT_FILE=$(abspath $(REPORT_BUILD))/reports/leaf_arrivals.tsv

spare-plan:
	cp $(SPARE_BUILD)/spare_plan.tsv $(SPARE_PLAN)

# the spare map of the integration notes, from the spare check's map of the layout
.PHONY: spare-doc-table spare-handoff
spare-doc-table:
	python3 doc/tables.py --def $(SPARE_BUILD)/final.def --checks $(SPARE_BUILD)/checks --run "$(DOC_RUN)" \
	  --spare-map $(SPARE_BUILD)/checks/spare_map.tsv --spares-only --out doc

# picture of the spare layout: its cells with the spare groups highlighted
.PHONY: spare-picture
spare-picture: $(SPARE_BUILD)/final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SPARE_BUILD)/final.def PICTURE_LEFS="$(KIT_LEFS)" PICTURE=$(SPARE_BUILD)/spares.png \
	  PICTURE_RESOLUTION=0.27 PICTURE_AREA="0 0 $(word 3,$(DIE)) $(word 4,$(DIE))" \
	  PICTURE_INSTS="$$(awk -F'\t' 'NR > 2 {gsub(/:[^ ]*/, "", $$10); print $$10}' $(SPARE_BUILD)/checks/spare_map.tsv)" PICTURE_NETS="" \
	  openroad -no_init -no_splash -exit eco/picture.tcl
	convert $(SPARE_BUILD)/spares.png -resize 50% -colors 16 $(SPARE_BUILD)/spares_small.png

# the hand-off views of the spare layout, with the spare map that a metal-only fix starts from
spare-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_BUILD=$(SPARE_BUILD)
	cp $(SPARE_BUILD)/checks/spare_map.tsv $(SPARE_BUILD)/handoff/imr_spares.tsv

# Release 3.0: release 1.1's RTL and bench with the functional fixes of fix/
# in a copy under build/fix/src, laid out anew with the grade's flow, outline
# and pins and constraints/imr_fix_*.sdc (make fix-gds, fix-place and so on).
FIX_BUILD := build/fix
FIX_SRC := $(FIX_BUILD)/src
FIX_PATCHES := fix/rtl.patch fix/tb.patch
FIX_SOURCES := $(wildcard rtl/*.sv tb/*.sv) $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) $(FIX_PATCHES)
FIX_VARS := BUILD=$(FIX_BUILD) FLOW_CONFIG=flow/config_fix.mk SDC_SET=imr_fix DESIGN_JSON=fix/design.json \
  FLOW_EXTRA="$(GRADE_FLOW_FILES) flow/config_1g1.mk" EQUIV_VTS="LVT RVT SLVT" CORE_PERIOD_PS=909 SIGNOFF_CONFIG=signoff/imr_1g1_fix.toml \
  CHECKS_PLUSARGS=+mbist_en_flopped

.PHONY: fix-src check-3.0-layout
fix-src: $(FIX_SRC)/applied

# the rebuilt layout of release 3.0 against the release's digests
check-3.0-layout:
	python3 tests/layout_digest.py $(FIX_BUILD)/final.def $(FIX_BUILD)/final.gds fix/release_3.0.digest

$(FIX_SRC)/applied: $(FIX_SOURCES)
	$(call eco_copy,$(FIX_SRC),$(ECO_RTL_PATCHES) $(ECO_TB_PATCHES) $(FIX_PATCHES))
	sha256sum $(FIX_SOURCES) > $@

$(FIX_SRC)/rtl/%.sv $(FIX_SRC)/tb/%.sv: $(FIX_SRC)/applied ;

fix-%: $(FIX_SRC)/applied
	$(MAKE) --no-print-directory $(FIX_VARS) $*
