# Mealybug-PCU: benches, flow, checks and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := ci

# OpenROAD-flow-scripts as installed on the build machines
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Content stamps. A stage names each committed file that it reads by the
# file's stamp, build/stamps/FILE.sha256, which is rewritten only when the
# file's content changes. A fresh checkout gives every file a new date, so
# with the build folder kept, make redoes only the stages whose inputs'
# content changed. Settings files (eco/eco.mk) do the same for make's own
# variables, with the checkout's path left out.
STAMPS = build/stamps
# ECO stages' own settings files (eco/eco.mk, stage_settings)
STAGE_SETTINGS = build/settings
src = $(patsubst %,$(STAMPS)/%.sha256,$(1))

# Thread counts. Placement, repair and detailed routing need not give the same
# result at another count, so each stage runs at the count that built the
# released databases (SLICE_THREADS, TOP_THREADS, TOP_ECO_THREADS,
# SLICE_KIT_ECO_THREADS, TOP_KIT_ECO_THREADS), and every stage that builds a
# database depends on a settings file that holds its count. Another count
# builds the stage again instead of passing for the released one.
threads = $(STAGE_SETTINGS)/threads/$(1).txt

$(STAMPS)/%.sha256: %
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# The slice's RTL, as its design description lists it
SLICE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/pcu_slice.json'))['files']))")

include flow/pcu_slice.mk
include flow/pcu_top.mk
include scripts/checks.mk
include scripts/cell_kinds.mk
include eco/eco.mk
-include eco/top_eco.mk
-include scripts/targets.mk
-include scripts/flat_timing.mk
-include scripts/hold_classes.mk

SIGNOFF_THREADS ?= 8
SIGNOFF = signoff run -j $(SIGNOFF_THREADS)

$(STAGE_SETTINGS)/threads/%.txt: settings-force
	$(call stage_settings,$@,$*)

# Slice views for the top, from the routed slice with its extracted
# parasitics. CI takes them from the placed slice with estimated ones. Each
# corner is a session of its own, and the three run side by side.
SLICE_VIEW_DB ?= $(SLICE_FINAL_RESULTS)/6_final.odb
SLICE_VIEW_SPEF ?= $(SLICE_FINAL_RESULTS)/6_final.spef
VIEW_CORNERS = slow typical fast

$(TOP_SLICE_VIEWS)/pcu_slice.lef $(TOP_SLICE_VIEWS)/pcu_slice_slow.lib $(TOP_SLICE_VIEWS)/pcu_slice_typical.lib $(TOP_SLICE_VIEWS)/pcu_slice_fast.lib &: $(SLICE_VIEW_DB) $(call src,$(SLICE_SDC)) $(call src,flow/common/write_views.tcl) $(call src,flow/common/write_abstract.tcl)
	mkdir -p $(TOP_SLICE_VIEWS)
	pids=""; for corner in $(VIEW_CORNERS); do \
		VIEW_DESIGN=pcu_slice VIEW_CORNER=$$corner VIEW_DB=$(SLICE_VIEW_DB) VIEW_SPEF=$(SLICE_VIEW_SPEF) \
			VIEW_SDC=$(SLICE_SDC) VIEW_OUT=$(TOP_SLICE_VIEWS) VIEW_PLATFORM_DIR=$(SLICE_PLATFORM_DIR) \
			$(SLICE_OPENROAD) flow/common/write_views.tcl > $(TOP_SLICE_VIEWS)/views_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { tail -n 5 $(TOP_SLICE_VIEWS)/views_*.log; exit 1; }

slice-views: $(TOP_SLICE_VIEWS)/pcu_slice.lef $(TOP_SLICE_VIEWS)/pcu_slice_slow.lib $(TOP_SLICE_VIEWS)/pcu_slice_fast.lib

# Hand-off views
#
# Both levels are handed over twice, at frozen sign-off and after the
# kit-update ECO, each state in a folder of its own. Liberty views and the
# constraints of each mode are written from the routed database, one session
# for each corner and mode, and the top's views read the slice's of the same
# state.

HANDOFF = build/views
VIEW_MODES = func shift

# Top after the kit-update ECO, on the updated platform with the ECO slice
TOP_KIT_ECO_WORK ?= build/pcu_top_kit_eco
TOP_KIT_ECO_VARIANT ?= kit_eco
TOP_KIT_ECO_RESULTS ?= $(TOP_KIT_ECO_WORK)/results/asap7/pcu_top/$(TOP_KIT_ECO_VARIANT)
TOP_KIT_ECO_PLATFORM_DIR ?= $(KIT_UPDATE_PLATFORM_DIR)
TOP_KIT_ECO_SDC ?= $(TOP_SDC)

# Every file of a level's hand-off: $(call view_files,state,level)
view_files = $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.gds .v .spef .lef _pins.tsv \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).insertion) $(VIEW_MODES:%=_%.sdc))

# One OpenROAD session of write_views.tcl, for the corner and mode given before it
# $(call view_session,state,level,results,platform,sdc,openroad,block)
view_session = VIEW_DESIGN=$(2) VIEW_DB=$(3)/6_final.odb VIEW_SPEF=$(3)/6_final.spef VIEW_SDC=$(5) \
	VIEW_OUT=$(HANDOFF)/$(1)/$(2) VIEW_PLATFORM_DIR=$(4) \
	$(if $(7),VIEW_BLOCK_LIBS=$(HANDOFF)/$(1)/$(7)/$(7)_CORNER.lib) $(6) flow/common/write_views.tcl

# $(call handoff_views,state,level,results,platform,sdc,openroad,block)
#
# The databases go by absolute path, so that make takes them as they stand:
# under their own names their rules would rebuild a frozen level from
# synthesis. A missing database stops the level with its name.
define handoff_views
$(foreach suffix,odb gds v spef,$(abspath $(3))/6_final.$(suffix)):
	@echo "views-$(1)-$(2): no database $$@, so the $(1) state of $(2) cannot be handed off"; exit 1

$(call view_files,$(1),$(2)) &: $(foreach suffix,odb gds v spef,$(abspath $(3))/6_final.$(suffix)) $(call src,$(5)) \
		$(if $(7),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(7)/$(7)_$(corner).lib)) \
		$(call src,flow/common/write_views.tcl) $(call src,flow/common/write_abstract.tcl) $(call src,flow/common/clock_balance.tcl)
	rm -rf $(HANDOFF)/$(1)/$(2)
	mkdir -p $(HANDOFF)/$(1)/$(2) $(HANDOFF)/$(1)/logs
	for corner in $(VIEW_CORNERS); do \
		log=$(HANDOFF)/$(1)/logs/$(2)_$$$$corner.log; \
		VIEW_CORNER=$$$$corner $(call view_session,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) > $$$$log 2>&1 \
			|| { tail -n 20 $$$$log; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
		log=$(HANDOFF)/$(1)/logs/$(2)_$$$$mode.log; \
		VIEW_CORNER=slow VIEW_MODE=$$$$mode $(call view_session,$(1),$(2),$(3),$(4),$(5),$(6),$(7)) > $$$$log 2>&1 \
			|| { tail -n 20 $$$$log; exit 1; }; \
	done
	cp $(3)/6_final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
	cp $(3)/6_final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	cp $(3)/6_final.spef $(HANDOFF)/$(1)/$(2)/$(2).spef
	@for file in $(call view_files,$(1),$(2)); do \
		test -s $$$$file || { echo "views-$(1)-$(2): $$$$file is missing or empty"; exit 1; }; \
	done

views-$(1)-$(2): $(call view_files,$(1),$(2))
endef

$(eval $(call handoff_views,frozen,pcu_slice,$(SLICE_FINAL_RESULTS),$(SLICE_PLATFORM_DIR),$(SLICE_SDC),$(SLICE_OPENROAD),))
$(eval $(call handoff_views,frozen,pcu_top,$(TOP_FINAL_RESULTS),$(TOP_PLATFORM_DIR),$(TOP_SDC),$(TOP_OPENROAD),pcu_slice))
$(eval $(call handoff_views,eco,pcu_slice,$(SLICE_KIT_ECO_RESULTS),$(KIT_UPDATE_PLATFORM_DIR),$(SLICE_SDC),$(SLICE_OPENROAD),))
$(eval $(call handoff_views,eco,pcu_top,$(TOP_KIT_LAST_RESULTS),$(TOP_KIT_ECO_PLATFORM_DIR),$(TOP_KIT_ECO_SDC),$(TOP_OPENROAD),pcu_slice))

views-frozen: views-frozen-pcu_slice views-frozen-pcu_top
views-eco: views-eco-pcu_slice views-eco-pcu_top
views: views-frozen views-eco

.PHONY: views-frozen views-eco views-frozen-pcu_slice views-frozen-pcu_top views-eco-pcu_slice views-eco-pcu_top

.PHONY: ci bench views signoff signoff-slice signoff-top slice-views bench-slice bench-top early early-slice early-top checks

# Function: lock, design rules, benches, coverage and mutants on the RTL

bench: bench-slice bench-top

bench-slice:
	$(SIGNOFF) signoff/pcu_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_slice

bench-top:
	$(SIGNOFF) signoff/pcu_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_top

# Constraints and taps before routing

early: early-slice early-top

early-slice: $(SLICE_RESULTS)/3_place.odb
	$(SIGNOFF) signoff/pcu_slice.toml --early $< --out build/signoff/early_slice

early-top: $(TOP_RESULTS)/3_place.odb
	$(SIGNOFF) signoff/pcu_top.toml --early $< --out build/signoff/early_top

# Sign-off: both levels from the sources to GDS, the sign-off command whole on
# each, then flat timing and the project's own scripts. Give
# SIGNOFF_RECORD=--record to renew runs/signoff.csv.

SIGNOFF_RECORD ?=

signoff-slice: $(SLICE_FINAL_RESULTS)/6_final.gds
	$(SIGNOFF) signoff/pcu_slice.toml --out build/signoff/slice $(SIGNOFF_RECORD)

signoff-top: $(TOP_FINAL_RESULTS)/6_final.gds
	$(SIGNOFF) signoff/pcu_top.toml -D work=$(TOP_WORK) --out build/signoff/top $(SIGNOFF_RECORD)

signoff:
	$(MAKE) --no-print-directory signoff-slice; slice=$$?; \
	$(MAKE) --no-print-directory signoff-top; top=$$?; \
	$(MAKE) --no-print-directory signoff-slice-eco; slice_eco=$$?; \
	$(MAKE) --no-print-directory signoff-top-eco; top_eco=$$?; \
	$(MAKE) --no-print-directory signoff-scripts; scripts=$$?; \
	echo "sign-off exit codes: slice $$slice, top $$top, on the updated kit slice $$slice_eco and top $$top_eco, project scripts $$scripts"; \
	test $$slice -eq 0 -a $$top -eq 0 -a $$slice_eco -eq 0 -a $$top_eco -eq 0 -a $$scripts -eq 0

# Project checks that sign-off does not make: the CI list is CHECKS in
# scripts/checks.mk

# Continuous integration

# CI runs as three lanes with twelve threads between them, of the fifteen
# cores that CI has to itself. The flow lane takes the critical path on four
# threads, the count that the flow's placement is pinned to: the slice through
# placement, its views, the top through placement and the top's checks. The
# bench lane (five threads) and the check lane (three threads) run the benches
# and their mutants first and then wait for the placements that their checks
# read, so no stage is built twice or by two makes at once. Every make under
# a lane runs with -j1 and -S, because ORFS hands the steps of a stage to one
# make as separate goals, which must run in order and stop at the first
# failure.

CI_LANES = ci-top ci-early-top ci-checks-top
CI_MAKE = TIMEFORMAT='$@ took %0R s'; time $(MAKE) -j1 -S --no-print-directory \
	SLICE_VIEW_DB=$(SLICE_RESULTS)/3_place.odb SLICE_VIEW_SPEF= \
	GATES_SLICE_DB=$(SLICE_RESULTS)/3_place.odb GATES_TOP_DB=$(TOP_RESULTS)/3_place.odb

.PHONY: $(CI_LANES) ci-slice-place ci-top-place ci-bench-top ci-slice ci-bench-slice ci-checks-slice

# A failed lane lets the others finish, and each step's output is printed
# whole when the step ends.
ci:
	mkdir -p build
	$(MAKE) --no-print-directory -j3 -k --output-sync=recurse $(CI_LANES)

# Flow lane
ci-slice-place:
	$(CI_MAKE) SLICE_THREADS=4 $(SLICE_RESULTS)/3_place.odb $(SLICE_OBJECTS)/vars.tcl

ci-top-place: ci-slice-place
	$(CI_MAKE) SLICE_THREADS=4 TOP_THREADS=4 $(TOP_RESULTS)/3_place.odb $(TOP_OBJECTS)/vars.tcl

ci-top: ci-top-place
	$(CI_MAKE) TOP_THREADS=4 top-ci

# Bench lane
ci-bench-top:
	$(CI_MAKE) SIGNOFF_THREADS=5 bench-top

ci-slice: ci-bench-top ci-slice-place
	$(CI_MAKE) SLICE_CHECK_THREADS=3 SIGNOFF_THREADS=5 slice-ci slice-check-floorplan-test slice-ci-grid-test early-slice

ci-early-top: ci-slice ci-top-place
	$(CI_MAKE) SIGNOFF_THREADS=5 early-top cell-kinds-test count-banned-test kit-update-check-test stage-settings-test \
		top-check-floorplan-test

# Check lane
ci-bench-slice:
	$(CI_MAKE) SIGNOFF_THREADS=3 bench-slice $(CHECKS_RTL)

ci-checks-slice: ci-bench-slice ci-slice-place
	$(CI_MAKE) CHECKS_THREADS=1 $(CHECKS_SLICE)

ci-checks-top: ci-checks-slice ci-top-place
	$(CI_MAKE) CHECKS_THREADS=1 $(CHECKS_TOP)
