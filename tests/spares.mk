SPARE_BUILD ?= build/spare
SPARE_PLAN ?= eco/spare_plan.tsv
SPARE_CASES := group_removed cell_removed
SPARE_CASES_OUT := $(SPARE_BUILD)/spare_cases

.PHONY: check-spares check-spares-bad $(addprefix check-spares-bad-,$(SPARE_CASES))

# spare groups found by their connections against the planned list, and their
# reach, with a map of the groups found
check-spares: $(SPARE_BUILD)/final.def $(SPARE_PLAN)
	@mkdir -p $(SPARE_BUILD)/checks
	SPARE_DEF=$< SPARE_PLAN=$(SPARE_PLAN) SPARE_LEFS="$(CHECKS_LEFS)" SPARE_MAP=$(SPARE_BUILD)/checks/spare_map.tsv \
	  $(CHECKS_OPENROAD) tests/spare_check.tcl > $(SPARE_BUILD)/checks/spare_check.log 2>&1; \
	  status=$$?; sed -n '/^read /,$$p' $(SPARE_BUILD)/checks/spare_check.log; exit $$status

# the same check on edited copies of the layout, each of which it must fail
# with the line that the edit expects
check-spares-bad: $(addprefix check-spares-bad-,$(SPARE_CASES))

$(addprefix check-spares-bad-,$(SPARE_CASES)): check-spares-bad-%: $(SPARE_BUILD)/final.def $(SPARE_PLAN)
	@rm -rf $(SPARE_CASES_OUT)/$*
	@mkdir -p $(SPARE_CASES_OUT)/$*
	SPARE_DEF=$< SPARE_PLAN=$(SPARE_PLAN) SPARE_LEFS="$(CHECKS_LEFS)" \
	  SPARE_CASE_DEF=$(SPARE_CASES_OUT)/$*/final.def SPARE_CASE_EXPECT=$(SPARE_CASES_OUT)/$*/expected.txt \
	  $(CHECKS_OPENROAD) tests/cases/spare_$*.tcl > $(SPARE_CASES_OUT)/$*/edit.log 2>&1 \
	  || { tail -5 $(SPARE_CASES_OUT)/$*/edit.log; exit 1; }
	@tail -1 $(SPARE_CASES_OUT)/$*/edit.log
	SPARE_DEF=$(SPARE_CASES_OUT)/$*/final.def SPARE_PLAN=$(SPARE_PLAN) SPARE_LEFS="$(CHECKS_LEFS)" \
	  $(CHECKS_OPENROAD) tests/spare_check.tcl > $(SPARE_CASES_OUT)/$*/spare_check.log 2>&1; \
	  status=$$?; log=$(SPARE_CASES_OUT)/$*/spare_check.log; \
	  grep -e '^  fault: ' -e '^FAIL ' -e '^PASS ' $$log; \
	  if [ $$status -ne 0 ] && grep -qxFf $(SPARE_CASES_OUT)/$*/expected.txt $$log; then \
	    echo "PASS check-spares-bad-$*: the check fails with the expected line"; \
	  else \
	    echo "FAIL check-spares-bad-$*: exit status $$status, expected: $$(cat $(SPARE_CASES_OUT)/$*/expected.txt)"; exit 1; \
	  fi
