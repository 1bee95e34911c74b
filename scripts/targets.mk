# Targets that sign-off does not measure: starting utilization, SLVT share and
# the outline of each level

TARGETS_OUT ?= build/targets
TARGETS_SLICE_FLOORPLAN_DB ?= $(SLICE_RESULTS)/2_floorplan.odb
TARGETS_SLICE_FINAL_DB ?= $(SLICE_FINAL_RESULTS)/6_final.odb
TARGETS_TOP_FLOORPLAN_DB ?= $(TOP_RESULTS)/2_floorplan.odb
TARGETS_TOP_FINAL_DB ?= $(TOP_FINAL_RESULTS)/6_final.odb
TARGETS_OPENROAD = openroad -no_init -exit -threads 2
TARGETS_TEST = $(TARGETS_OUT)/test

.PHONY: targets targets-slice targets-top targets-test

# A missing database is reported by the script as a failed row, so the
# databases are not prerequisites and nothing is rebuilt from here.

targets: targets-slice targets-top

targets-slice:
	mkdir -p $(TARGETS_OUT)
	set -o pipefail; TARGETS_LEVEL=pcu_slice TARGETS_FLOORPLAN_DB=$(TARGETS_SLICE_FLOORPLAN_DB) \
		TARGETS_FINAL_DB=$(TARGETS_SLICE_FINAL_DB) $(TARGETS_OPENROAD) scripts/targets.tcl \
		| tee $(TARGETS_OUT)/pcu_slice.txt

targets-top:
	mkdir -p $(TARGETS_OUT)
	set -o pipefail; TARGETS_LEVEL=pcu_top TARGETS_FLOORPLAN_DB=$(TARGETS_TOP_FLOORPLAN_DB) \
		TARGETS_FINAL_DB=$(TARGETS_TOP_FINAL_DB) $(TARGETS_OPENROAD) scripts/targets.tcl \
		| tee $(TARGETS_OUT)/pcu_top.txt

# Failing cases, built from the floorplan databases so that they run before
# any level is routed. Each case must fail with its own row.
# $(call targets_case,case,level,floorplan database,final database,expected row)

define targets_case
! TARGETS_LEVEL=$(2) TARGETS_FLOORPLAN_DB=$(3) TARGETS_FINAL_DB=$(4) $(TARGETS_OPENROAD) scripts/targets.tcl \
	> $(TARGETS_TEST)/$(1).log 2>&1
grep -Eq '$(5)' $(TARGETS_TEST)/$(1).log
@echo "targets.tcl fails on $(1)"
endef

targets-test:
	rm -rf $(TARGETS_TEST)
	mkdir -p $(TARGETS_TEST)
	CASE_IN=$(TARGETS_SLICE_FLOORPLAN_DB) CASE_OUT=$(TARGETS_TEST)/slice_extra_cells.odb \
		$(TARGETS_OPENROAD) tests/cases/targets_extra_cells.tcl > $(TARGETS_TEST)/slice_extra_cells.build.log 2>&1
	CASE_IN=$(TARGETS_SLICE_FLOORPLAN_DB) CASE_OUT=$(TARGETS_TEST)/slice_slvt.odb \
		$(TARGETS_OPENROAD) tests/cases/targets_slvt_swap.tcl > $(TARGETS_TEST)/slice_slvt.build.log 2>&1
	CASE_IN=$(TARGETS_SLICE_FLOORPLAN_DB) CASE_OUT=$(TARGETS_TEST)/slice_taller.odb \
		$(TARGETS_OPENROAD) tests/cases/targets_die_taller.tcl > $(TARGETS_TEST)/slice_taller.build.log 2>&1
	CASE_IN=$(TARGETS_TOP_FLOORPLAN_DB) CASE_OUT=$(TARGETS_TEST)/top_taller.odb \
		$(TARGETS_OPENROAD) tests/cases/targets_die_taller.tcl > $(TARGETS_TEST)/top_taller.build.log 2>&1
	CASE_IN=$(TARGETS_TOP_FLOORPLAN_DB) CASE_OUT=$(TARGETS_TEST)/top_slice_moved.odb \
		$(TARGETS_OPENROAD) tests/cases/targets_slice_moved.tcl > $(TARGETS_TEST)/top_slice_moved.build.log 2>&1
	$(call targets_case,slice_extra_cells,pcu_slice,$(TARGETS_TEST)/slice_extra_cells.odb,$(TARGETS_SLICE_FLOORPLAN_DB),^pcu_slice +\| utilization at floorplan +\|.*\| FAIL$$)
	$(call targets_case,slice_slvt,pcu_slice,$(TARGETS_SLICE_FLOORPLAN_DB),$(TARGETS_TEST)/slice_slvt.odb,^pcu_slice +\| SLVT share +\|.*\| FAIL$$)
	$(call targets_case,slice_taller,pcu_slice,$(TARGETS_SLICE_FLOORPLAN_DB),$(TARGETS_TEST)/slice_taller.odb,^pcu_slice +\| outline near square +\|.*\| FAIL$$)
	$(call targets_case,top_taller,pcu_top,$(TARGETS_TOP_FLOORPLAN_DB),$(TARGETS_TEST)/top_taller.odb,^pcu_top +\| die 2:1 +\|.*\| FAIL$$)
	$(call targets_case,top_slice_moved,pcu_top,$(TARGETS_TOP_FLOORPLAN_DB),$(TARGETS_TEST)/top_slice_moved.odb,^pcu_top +\| channel between slices 4 and 5 +\|.*\| 14.400 um +\| FAIL$$)
	$(call targets_case,slice_missing,pcu_slice,$(TARGETS_SLICE_FLOORPLAN_DB),$(TARGETS_TEST)/missing.odb,^pcu_slice +\| SLVT share +\|.*\| no database at .*\| FAIL$$)

# The SLVT row must fail on each level's final database with logic swapped to
# SLVT, run on the databases that sign-off measures
TARGETS_FINAL_TEST = $(TARGETS_OUT)/final_test

.PHONY: targets-final-test
targets-final-test:
	rm -rf $(TARGETS_FINAL_TEST)
	mkdir -p $(TARGETS_FINAL_TEST)
	CASE_IN=$(TARGETS_SLICE_FINAL_DB) CASE_OUT=$(TARGETS_FINAL_TEST)/slice_slvt.odb \
		$(TARGETS_OPENROAD) tests/cases/targets_slvt_swap.tcl > $(TARGETS_FINAL_TEST)/slice_slvt.build.log 2>&1
	CASE_IN=$(TARGETS_TOP_FINAL_DB) CASE_OUT=$(TARGETS_FINAL_TEST)/top_slvt.odb \
		$(TARGETS_OPENROAD) tests/cases/targets_slvt_swap.tcl > $(TARGETS_FINAL_TEST)/top_slvt.build.log 2>&1
	$(MAKE) --no-print-directory TARGETS_TEST=$(TARGETS_FINAL_TEST) targets-final-cases

targets-final-cases:
	$(call targets_case,slice_slvt,pcu_slice,$(TARGETS_SLICE_FLOORPLAN_DB),$(TARGETS_FINAL_TEST)/slice_slvt.odb,^pcu_slice +\| SLVT share +\|.*\| FAIL$$)
	$(call targets_case,top_slvt,pcu_top,$(TARGETS_TOP_FLOORPLAN_DB),$(TARGETS_FINAL_TEST)/top_slvt.odb,^pcu_top +\| SLVT share +\|.*\| FAIL$$)
