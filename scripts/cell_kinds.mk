# Cells by kind at each stage of a level, against its synthesized count

KINDS_OUT ?= build/cell_kinds
KINDS_STAGES = 3_place 4_cts 5_1_grt 6_final
KINDS_OPENROAD = openroad -no_init -exit -threads 1
KINDS_TEST = $(KINDS_OUT)/test

.PHONY: cell-kinds slice-cell-kinds top-cell-kinds cell-kinds-test

# $(call cell_kinds,level,results folder)
define cell_kinds
mkdir -p $(KINDS_OUT)
set -o pipefail; KINDS_SYNTH_DB=$(2)/1_synth.odb KINDS_DBS="$(foreach stage,$(KINDS_STAGES),$(2)/$(stage).odb)" \
	$(KINDS_OPENROAD) scripts/cell_kinds.tcl | tee $(KINDS_OUT)/$(1).txt
endef

cell-kinds: slice-cell-kinds top-cell-kinds

slice-cell-kinds:
	$(call cell_kinds,pcu_slice,$(SLICE_RESULTS))

top-cell-kinds:
	$(call cell_kinds,pcu_top,$(TOP_RESULTS))

# Failing cases on the placed slice: a cell under a name that no rule knows,
# a file that is no database and a missing database
cell-kinds-test:
	rm -rf $(KINDS_TEST)
	mkdir -p $(KINDS_TEST)
	CASE_IN=$(SLICE_RESULTS)/3_place.odb CASE_OUT=$(KINDS_TEST)/stray_cell.odb \
		$(KINDS_OPENROAD) tests/cases/cell_kinds_stray_cell.tcl > $(KINDS_TEST)/stray_cell.build.log 2>&1
	! KINDS_SYNTH_DB=$(SLICE_RESULTS)/1_synth.odb KINDS_DBS=$(KINDS_TEST)/stray_cell.odb \
		$(KINDS_OPENROAD) scripts/cell_kinds.tcl > $(KINDS_TEST)/stray_cell.log 2>&1
	grep -q '^FAIL stray_cell: 1 cells match no kind, first spare_buffer_0 (BUFx2_ASAP7_75t_R)$$' $(KINDS_TEST)/stray_cell.log
	@echo "cell_kinds.tcl fails on a cell of no kind"
	! KINDS_SYNTH_DB=$(SLICE_RESULTS)/1_synth.odb KINDS_DBS=$(SLICE_RESULTS)/3_place.sdc \
		$(KINDS_OPENROAD) scripts/cell_kinds.tcl > $(KINDS_TEST)/not_a_database.log 2>&1
	grep -q '^FAIL .*/3_place.sdc: cannot read it' $(KINDS_TEST)/not_a_database.log
	@echo "cell_kinds.tcl fails on a file that is no database"
	! KINDS_SYNTH_DB=$(SLICE_RESULTS)/1_synth.odb KINDS_DBS=$(KINDS_TEST)/missing.odb \
		$(KINDS_OPENROAD) scripts/cell_kinds.tcl > $(KINDS_TEST)/missing.log 2>&1
	grep -q '^FAIL .*/missing.odb: no database there$$' $(KINDS_TEST)/missing.log
	@echo "cell_kinds.tcl fails on a missing database"
