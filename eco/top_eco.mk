# Kit-update ECO of the routed top
#
# The ECO starts from the top's final database and writes a flow work area of
# its own on the updated kit, with the kit-ECO slice's timing views and GDS for
# the eight slices. Nothing under $(TOP_WORK) changes.

# A make of the flow (given DESIGN_CONFIG) inherits a file that the command
# line reads with --eval, so it skips this one.
ifndef DESIGN_CONFIG

TOP_KIT_ECO_WORK ?= build/pcu_top_kit_eco
TOP_KIT_ECO_VARIANT = kit_eco
# The released kit-update ECO of the top ran at six threads
TOP_KIT_ECO_THREADS ?= 6
TOP_KIT_ECO_RESULTS = $(TOP_KIT_ECO_WORK)/results/asap7/pcu_top/$(TOP_KIT_ECO_VARIANT)
TOP_KIT_ECO_REPORTS = $(TOP_KIT_ECO_WORK)/reports/asap7/pcu_top/$(TOP_KIT_ECO_VARIANT)
TOP_KIT_ECO_LOGS = $(TOP_KIT_ECO_WORK)/logs/asap7/pcu_top/$(TOP_KIT_ECO_VARIANT)
TOP_KIT_ECO_OBJECTS = $(TOP_KIT_ECO_WORK)/objects/asap7/pcu_top/$(TOP_KIT_ECO_VARIANT)
TOP_KIT_ECO_OPENROAD = openroad -no_init -exit -threads $(TOP_KIT_ECO_THREADS)

# Inputs go by absolute path, so that make takes them as they stand: under
# their own names, their rules would rebuild the frozen top, the slice ECO or
# the updated platform. TOP_KIT_ECO_START names the frozen top.
TOP_KIT_ECO_START ?= $(abspath $(TOP_FINAL_RESULTS)/6_final.odb)
TOP_KIT_ECO_PLATFORM = $(abspath $(KIT_UPDATE_PLATFORM_DIR)/kit_update.txt)
TOP_KIT_ECO_SLICE_VIEWS ?= $(SLICE_KIT_ECO_VIEWS)
TOP_KIT_ECO_SLICE_LIBS = $(foreach corner,slow fast,$(abspath $(TOP_KIT_ECO_SLICE_VIEWS)/pcu_slice_$(corner).lib))
TOP_KIT_ECO_SLICE_GDS ?= $(abspath $(SLICE_KIT_ECO_RESULTS)/6_final.gds)

TOP_KIT_ECO_SETUP_MARGIN ?= 2
TOP_KIT_ECO_HOLD_MARGIN ?= 2
TOP_KIT_ECO_HOLD_GUARD ?= 10
TOP_KIT_ECO_BUFFER_CELL ?= BUFx4_ASAP7_75t_R
TOP_KIT_ECO_HOLD_CELL ?= BUFx2_ASAP7_75t_R
# New cells need a detailed route, which on this die has ended in M2 shorts
# against held metal that only another session's attempt clears, so the
# stage swaps alone unless TOP_KIT_ECO_BUFFERS is raised
TOP_KIT_ECO_BUFFERS ?= 0
TOP_KIT_ECO_ROUTE_ITERATIONS ?= 8
# 1 routes every signal net again once cells are added, as the frozen top's
# routing ECO does, in place of the route of the changed nets among held ones
TOP_KIT_ECO_ROUTE_ALL ?= 0
# Swaps of the level's own ahead of the repair, such as the clock tap trim
# (flow/pcu_top/clock_vt_trim.tcl). The clock tree stays frozen by default:
# on the routing ECO's database the trim moved one slice pad to SLVT and
# changed no slack.
TOP_KIT_ECO_EDITS ?=

TOP_KIT_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(abspath $(TOP_KIT_ECO_WORK)) \
	PLATFORM_DIR=$(abspath $(KIT_UPDATE_PLATFORM_DIR)) \
	TOP_RTL="$(abspath $(TOP_RTL))" \
	TOP_SLICE_LEF=$(abspath $(TOP_KIT_ECO_SLICE_VIEWS)/pcu_slice.lef) \
	TOP_SLICE_LIB_SLOW=$(abspath $(TOP_KIT_ECO_SLICE_VIEWS)/pcu_slice_slow.lib) \
	TOP_SLICE_LIB_FAST=$(abspath $(TOP_KIT_ECO_SLICE_VIEWS)/pcu_slice_fast.lib) \
	TOP_SLICE_GDS=$(TOP_KIT_ECO_SLICE_GDS) \
	DONT_USE_CELLS="$(KIT_UPDATE_TOP_DONT_USE)" \
	FLOW_VARIANT=$(TOP_KIT_ECO_VARIANT) \
	NUM_CORES=$(TOP_KIT_ECO_THREADS)

# Prerequisites that name other make files' variables are expanded a second
# time, once every make file is read, so that this file may come first.
.SECONDEXPANSION:

.PHONY: top-kit-eco top-kit-eco-before top-kit-eco-timing top-kit-eco-count top-kit-eco-banned-case

$(TOP_KIT_ECO_WORK)/settings.txt: settings-force
	$(call settings,$@,'$(filter-out NUM_CORES=%,$(TOP_KIT_ECO_ORFS))')

# The slice's kit-update views, where they are missing (a build from an empty
# folder), are written by their own rule in eco/eco.mk; where they stand,
# they are taken as they are
$(TOP_KIT_ECO_SLICE_LIBS) &:
	$(MAKE) --no-print-directory slice-kit-eco-views

# So is the updated platform
$(TOP_KIT_ECO_PLATFORM):
	$(MAKE) --no-print-directory $(KIT_UPDATE_PLATFORM_DIR)/kit_update.txt

$(TOP_KIT_ECO_OBJECTS)/vars.tcl: $$(call src,$$(TOP_CONFIG)) $$(TOP_KIT_ECO_PLATFORM) $$(TOP_KIT_ECO_SLICE_LIBS) $(TOP_KIT_ECO_WORK)/settings.txt
	$(TOP_KIT_ECO_ORFS) vars

# The frozen top's wires extracted with the updated rules
$(TOP_KIT_ECO_REPORTS)/frozen_kit.spef: $$(TOP_KIT_ECO_START) $$(TOP_KIT_ECO_PLATFORM) $(TOP_KIT_ECO_OBJECTS)/vars.tcl \
		$(call src,eco/extract_spef.tcl)
	mkdir -p $(TOP_KIT_ECO_LOGS) $(TOP_KIT_ECO_REPORTS)
	EXTRACT_VARS=$(TOP_KIT_ECO_OBJECTS)/vars.tcl EXTRACT_DB=$(TOP_KIT_ECO_START) EXTRACT_SPEF=$@ \
		$(TOP_KIT_ECO_OPENROAD) eco/extract_spef.tcl > $(TOP_KIT_ECO_LOGS)/5_extract_frozen.log 2>&1 \
		|| { tail -n 20 $(TOP_KIT_ECO_LOGS)/5_extract_frozen.log; exit 1; }

# Both sign-off modes at SS and FF
# $(call top_kit_eco_timing,database,parasitics,mode,report)
define top_kit_eco_timing
TIMING_VARS=$(TOP_KIT_ECO_OBJECTS)/vars.tcl TIMING_DB=$(1) TIMING_SPEF=$(2) TIMING_SDC=$(TOP_SDC) TIMING_MODE=$(3) \
	TIMING_REPORT=$(TOP_KIT_ECO_REPORTS)/$(4).rpt \
	$(TOP_KIT_ECO_OPENROAD) eco/slice_kit_eco_timing.tcl > $(TOP_KIT_ECO_LOGS)/$(4).log 2>&1 \
	|| { tail -n 20 $(TOP_KIT_ECO_LOGS)/$(4).log; exit 1; }
endef

$(TOP_KIT_ECO_REPORTS)/timing_before_func.rpt $(TOP_KIT_ECO_REPORTS)/timing_before_shift.rpt &: \
		$(TOP_KIT_ECO_REPORTS)/frozen_kit.spef $$(call src,$$(TOP_SDC)) $(call src,eco/slice_kit_eco_timing.tcl)
	$(call top_kit_eco_timing,$(TOP_KIT_ECO_START),$<,func,timing_before_func)
	$(call top_kit_eco_timing,$(TOP_KIT_ECO_START),$<,shift,timing_before_shift)

top-kit-eco-before: $(TOP_KIT_ECO_REPORTS)/timing_before_func.rpt $(TOP_KIT_ECO_REPORTS)/timing_before_shift.rpt
	cat $^

# Banned cells out, then setup, hold, slew and capacitance on the updated
# parasitics, with the changed nets routed among the held ones. The stage's
# settings go in a settings file, so that a change of one runs it again.
TOP_KIT_ECO_SETTINGS = ECO_SETUP_MARGIN=$(TOP_KIT_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_KIT_ECO_HOLD_MARGIN) \
	ECO_HOLD_GUARD=$(TOP_KIT_ECO_HOLD_GUARD) ECO_BUFFER_CELL=$(TOP_KIT_ECO_BUFFER_CELL) \
	ECO_HOLD_CELL=$(TOP_KIT_ECO_HOLD_CELL) ECO_BUFFERS=$(TOP_KIT_ECO_BUFFERS) \
	ECO_ROUTE_ITERATIONS=$(TOP_KIT_ECO_ROUTE_ITERATIONS) ECO_ROUTE_ALL=$(TOP_KIT_ECO_ROUTE_ALL) \
	ECO_EDITS_TCL=$(TOP_KIT_ECO_EDITS)

$(TOP_KIT_ECO_WORK)/eco_settings.txt: settings-force
	$(call settings,$@,'$(TOP_KIT_ECO_START)' '$(TOP_KIT_ECO_SETTINGS)')

$(TOP_KIT_ECO_RESULTS)/5_route.odb: $$(TOP_KIT_ECO_START) $$(TOP_KIT_ECO_PLATFORM) $(TOP_KIT_ECO_OBJECTS)/vars.tcl \
		$(TOP_KIT_ECO_REPORTS)/frozen_kit.spef $$(call src,$$(TOP_SDC)) $(call src,eco/top_kit_eco.tcl) $(call src,eco/kit_eco_procs.tcl) $(call src,$(TOP_KIT_ECO_EDITS)) \
		$(call src,flow/common/held_route.tcl) $(TOP_KIT_ECO_WORK)/eco_settings.txt
	mkdir -p $(TOP_KIT_ECO_LOGS) $(TOP_KIT_ECO_REPORTS)
	ECO_VARS=$(TOP_KIT_ECO_OBJECTS)/vars.tcl ECO_DB=$(TOP_KIT_ECO_START) \
		ECO_SPEF=$(TOP_KIT_ECO_REPORTS)/frozen_kit.spef ECO_SDC=$(TOP_SDC) \
		ECO_OUT=$(TOP_KIT_ECO_RESULTS) ECO_REPORTS=$(TOP_KIT_ECO_REPORTS) $(TOP_KIT_ECO_SETTINGS) \
		$(TOP_KIT_ECO_OPENROAD) eco/top_kit_eco.tcl > $(TOP_KIT_ECO_LOGS)/5_kit_eco.log 2>&1 \
		|| { tail -n 30 $(TOP_KIT_ECO_LOGS)/5_kit_eco.log; exit 1; }

# Final report with the updated rules' extraction, netlist and GDS with the
# kit-ECO slice's layout merged in
$(TOP_KIT_ECO_RESULTS)/6_final.gds: $(TOP_KIT_ECO_RESULTS)/5_route.odb $$(TOP_KIT_ECO_SLICE_GDS)
	$(TOP_KIT_ECO_ORFS) do-finish > $(TOP_KIT_ECO_LOGS)/6_finish.log 2>&1
	$(TOP_KIT_ECO_ORFS) do-gds > $(TOP_KIT_ECO_LOGS)/6_gds.log 2>&1

$(TOP_KIT_ECO_RESULTS)/6_final.odb $(TOP_KIT_ECO_RESULTS)/6_final.v $(TOP_KIT_ECO_RESULTS)/6_final.spef: \
	$(TOP_KIT_ECO_RESULTS)/6_final.gds ;

$(TOP_KIT_ECO_REPORTS)/timing_after_func.rpt $(TOP_KIT_ECO_REPORTS)/timing_after_shift.rpt &: \
		$(TOP_KIT_ECO_RESULTS)/6_final.odb $(TOP_KIT_ECO_RESULTS)/6_final.spef $$(call src,$$(TOP_SDC)) $(call src,eco/slice_kit_eco_timing.tcl)
	$(call top_kit_eco_timing,$<,$(TOP_KIT_ECO_RESULTS)/6_final.spef,func,timing_after_func)
	$(call top_kit_eco_timing,$<,$(TOP_KIT_ECO_RESULTS)/6_final.spef,shift,timing_after_shift)

top-kit-eco-timing: $(foreach stage,before after,$(foreach mode,func shift,$(TOP_KIT_ECO_REPORTS)/timing_$(stage)_$(mode).rpt))
	cat $^

# Banned instances left in the ECO's database, at the top and in the kit-ECO
# slice that it holds. The sign-off configuration runs the top's count on a
# clean copy and on one with a banned flop planted.
top-kit-eco-count:
	$(MAKE) --no-print-directory count-banned KIT_UPDATE_OUT=$(TOP_KIT_LAST_REPORTS) \
		COUNT_TOP_DB=$(TOP_KIT_LAST_RESULTS)/6_final.odb COUNT_SLICE_DB=$(SLICE_KIT_ECO_RESULTS)/6_final.odb

top-kit-eco-banned-case:
	CASE_DB=$(TOP_KIT_LAST_RESULTS)/6_final.odb $(KIT_UPDATE_OPENROAD) tests/cases/banned_flop_in_eco.tcl

# Repeaters and hold cells where no swap mends, on the updated kit: the
# frozen top's fix stage (flow/pcu_top/eco_fix.tcl) on the kit ECO's database
# and its extraction with the updated rules, as a variant of its own. A swap
# round, a second fix stage, a swap round and a last fix stage follow on its
# route (kit_eco_swap, kit_eco_refix, kit_eco_trim, kit_eco_final,
# kit_eco_close and kit_eco_flat below); the last is the top that signs off on
# the updated kit.
TOP_KIT_FIX_VARIANT = kit_eco_fix
TOP_KIT_FIX_RESULTS = $(TOP_KIT_ECO_WORK)/results/asap7/pcu_top/$(TOP_KIT_FIX_VARIANT)
TOP_KIT_FIX_REPORTS = $(TOP_KIT_ECO_WORK)/reports/asap7/pcu_top/$(TOP_KIT_FIX_VARIANT)
TOP_KIT_FIX_LOGS = $(TOP_KIT_ECO_WORK)/logs/asap7/pcu_top/$(TOP_KIT_FIX_VARIANT)
# Every net is routed again: six attempts of the new cells' nets among held
# ones left 17, 7, 3, 8 and 5 markers on routed nets at the fresh checks
TOP_KIT_FIX_ROUTE_ALL ?= 1

$(STAGE_SETTINGS)/pcu_top_kit_eco_fix.txt: settings-force
	$(call stage_settings,$@,$(TOP_FIX_SETTINGS) TOP_KIT_FIX_ROUTE_ALL)

$(TOP_KIT_FIX_RESULTS)/5_route.odb: $(TOP_KIT_ECO_RESULTS)/6_final.odb $(TOP_KIT_ECO_OBJECTS)/vars.tcl $$(call src,$$(TOP_SDC)) \
		$(call src,flow/pcu_top/eco_fix.tcl) $(call src,flow/common/held_route.tcl) $(call src,flow/common/held_route_mend.tcl) $(call src,flow/common/route_check.tcl) \
		$(STAGE_SETTINGS)/pcu_top_kit_eco_fix.txt
	$(call eco_fix_stage,$(TOP_KIT_ECO_OBJECTS)/vars.tcl,$<,$(TOP_KIT_ECO_RESULTS)/6_final.spef,$(TOP_KIT_FIX_RESULTS),$(TOP_KIT_FIX_REPORTS),$(TOP_KIT_FIX_LOGS),$(TOP_KIT_ECO_OPENROAD),$(TOP_KIT_FIX_ROUTE_ALL))

$(TOP_KIT_FIX_RESULTS)/6_final.gds: $(TOP_KIT_FIX_RESULTS)/5_route.odb $$(TOP_KIT_ECO_SLICE_GDS)
	$(TOP_KIT_ECO_ORFS) FLOW_VARIANT=$(TOP_KIT_FIX_VARIANT) do-finish > $(TOP_KIT_FIX_LOGS)/6_finish.log 2>&1
	$(TOP_KIT_ECO_ORFS) FLOW_VARIANT=$(TOP_KIT_FIX_VARIANT) do-gds > $(TOP_KIT_FIX_LOGS)/6_gds.log 2>&1

$(TOP_KIT_FIX_RESULTS)/6_final.odb $(TOP_KIT_FIX_RESULTS)/6_final.spef: $(TOP_KIT_FIX_RESULTS)/6_final.gds ;

$(TOP_KIT_FIX_REPORTS)/timing_after_func.rpt $(TOP_KIT_FIX_REPORTS)/timing_after_shift.rpt &: \
		$(TOP_KIT_FIX_RESULTS)/6_final.odb $(TOP_KIT_FIX_RESULTS)/6_final.spef $$(call src,$$(TOP_SDC)) $(call src,eco/slice_kit_eco_timing.tcl)
	$(call top_kit_eco_timing,$<,$(TOP_KIT_FIX_RESULTS)/6_final.spef,func,../$(TOP_KIT_FIX_VARIANT)/timing_after_func)
	$(call top_kit_eco_timing,$<,$(TOP_KIT_FIX_RESULTS)/6_final.spef,shift,../$(TOP_KIT_FIX_VARIANT)/timing_after_shift)

# A second round on the route of every net, as closed the frozen top: that
# route moved the timing (hold -12.1 ps at FF on 15 endpoints, 41 pins over
# the slew limit at SS in build/signoff/top_eco_v7). First Vt swaps on its
# extraction (flow/common/eco_swap.tcl with the top's slew swaps; the clock
# tree stays frozen), then a second fix stage on the swapped database. Swaps
# move no wire, so the swap round's database goes to the fix stage with the
# same parasitics.
TOP_KIT_SWAP_VARIANT = kit_eco_swap
TOP_KIT_SWAP_RESULTS = $(TOP_KIT_ECO_WORK)/results/asap7/pcu_top/$(TOP_KIT_SWAP_VARIANT)
TOP_KIT_SWAP_REPORTS = $(TOP_KIT_ECO_WORK)/reports/asap7/pcu_top/$(TOP_KIT_SWAP_VARIANT)
TOP_KIT_SWAP_LOGS = $(TOP_KIT_ECO_WORK)/logs/asap7/pcu_top/$(TOP_KIT_SWAP_VARIANT)

$(STAGE_SETTINGS)/pcu_top_kit_eco_swap.txt: settings-force
	$(call stage_settings,$@,TOP_KIT_ECO_SETUP_MARGIN TOP_KIT_ECO_HOLD_MARGIN TOP_ECO_HOLD_STEPS TOP_ECO_SETUP_PATHS)

$(TOP_KIT_SWAP_RESULTS)/5_route.odb: $(TOP_KIT_FIX_RESULTS)/6_final.odb $(TOP_KIT_ECO_OBJECTS)/vars.tcl $$(call src,$$(TOP_SDC)) \
		$(call src,flow/common/eco_swap.tcl) $(call src,flow/pcu_top/slew_swaps.tcl) $(STAGE_SETTINGS)/pcu_top_kit_eco_swap.txt
	@test $(TOP_KIT_FIX_RESULTS)/6_final.spef -nt $< || { echo "$(TOP_KIT_FIX_RESULTS)/6_final.spef is missing or older than $<"; exit 1; }
	mkdir -p $(TOP_KIT_SWAP_LOGS) $(TOP_KIT_SWAP_REPORTS)
	ECO_VARS=$(TOP_KIT_ECO_OBJECTS)/vars.tcl ECO_DB=$< ECO_SDC=$(TOP_SDC) ECO_MODE=func \
		ECO_SPEF_SLOW=$(TOP_KIT_FIX_RESULTS)/6_final.spef ECO_SPEF_FAST=$(TOP_KIT_FIX_RESULTS)/6_final.spef \
		ECO_OUT=$(TOP_KIT_SWAP_RESULTS) ECO_REPORT=$(TOP_KIT_SWAP_REPORTS)/eco.rpt \
		ECO_SETUP_MARGIN=$(TOP_KIT_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_KIT_ECO_HOLD_MARGIN) \
		ECO_HOLD_STEPS=$(TOP_ECO_HOLD_STEPS) ECO_SETUP_PATHS=$(TOP_ECO_SETUP_PATHS) \
		ECO_EDITS_TCL=flow/pcu_top/slew_swaps.tcl \
		$(TOP_KIT_ECO_OPENROAD) flow/common/eco_swap.tcl > $(TOP_KIT_SWAP_LOGS)/5_eco.log 2>&1 \
		|| { tail -n 20 $(TOP_KIT_SWAP_LOGS)/5_eco.log; exit 1; }
	cat $(TOP_KIT_SWAP_REPORTS)/eco.rpt

# The second fix stage on the swapped route. Among held nets its new cells'
# nets did not route clean (three attempts left 14, 12 and 30 markers on
# routed nets at the fresh checks, corners that the router does not see on
# held metal; a plain route with every other net as routed metal swept the
# whole die at 40 minutes a pass and was stopped). So it routes every net
# again, as the first one does, with margins for what that route moves: the
# first route of every net moved hold at FF by up to 15 ps (to -12.1 ps) and
# put 41 pins over the 320 ps slew limit, so hold cells go where FF hold is
# under TOP_KIT_REFIX_HOLD_MARGIN and repeaters where SS slew is over
# TOP_KIT_REFIX_SLEW_TARGET.
TOP_KIT_REFIX_VARIANT = kit_eco_refix
TOP_KIT_REFIX_RESULTS = $(TOP_KIT_ECO_WORK)/results/asap7/pcu_top/$(TOP_KIT_REFIX_VARIANT)
TOP_KIT_REFIX_REPORTS = $(TOP_KIT_ECO_WORK)/reports/asap7/pcu_top/$(TOP_KIT_REFIX_VARIANT)
TOP_KIT_REFIX_LOGS = $(TOP_KIT_ECO_WORK)/logs/asap7/pcu_top/$(TOP_KIT_REFIX_VARIANT)
TOP_KIT_REFIX_HOLD_MARGIN ?= 10
TOP_KIT_REFIX_SLEW_TARGET ?= 290
TOP_KIT_REFIX_ROUTE_ALL ?= 1
TOP_KIT_REFIX_ROUTE_PLAIN ?= 0

$(TOP_KIT_REFIX_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_kit_eco_refix.txt: private TOP_FIX_HOLD_MARGIN = $(TOP_KIT_REFIX_HOLD_MARGIN)
$(TOP_KIT_REFIX_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_kit_eco_refix.txt: private TOP_FIX_SLEW_TARGET = $(TOP_KIT_REFIX_SLEW_TARGET)
$(STAGE_SETTINGS)/pcu_top_kit_eco_refix.txt: settings-force
	$(call stage_settings,$@,$(TOP_FIX_SETTINGS) TOP_KIT_REFIX_ROUTE_ALL TOP_KIT_REFIX_ROUTE_PLAIN)

$(TOP_KIT_REFIX_RESULTS)/5_route.odb: $(TOP_KIT_SWAP_RESULTS)/5_route.odb $(TOP_KIT_ECO_OBJECTS)/vars.tcl $$(call src,$$(TOP_SDC)) \
		$(call src,flow/pcu_top/eco_fix.tcl) $(call src,flow/common/held_route.tcl) $(call src,flow/common/held_route_mend.tcl) $(call src,flow/common/route_check.tcl) \
		$(STAGE_SETTINGS)/pcu_top_kit_eco_refix.txt
	$(call eco_fix_stage,$(TOP_KIT_ECO_OBJECTS)/vars.tcl,$<,$(TOP_KIT_FIX_RESULTS)/6_final.spef,$(TOP_KIT_REFIX_RESULTS),$(TOP_KIT_REFIX_REPORTS),$(TOP_KIT_REFIX_LOGS),$(TOP_KIT_ECO_OPENROAD),$(TOP_KIT_REFIX_ROUTE_ALL),$(TOP_KIT_REFIX_ROUTE_PLAIN))

$(TOP_KIT_REFIX_RESULTS)/6_final.gds: $(TOP_KIT_REFIX_RESULTS)/5_route.odb $$(TOP_KIT_ECO_SLICE_GDS)
	$(TOP_KIT_ECO_ORFS) FLOW_VARIANT=$(TOP_KIT_REFIX_VARIANT) do-finish > $(TOP_KIT_REFIX_LOGS)/6_finish.log 2>&1
	$(TOP_KIT_ECO_ORFS) FLOW_VARIANT=$(TOP_KIT_REFIX_VARIANT) do-gds > $(TOP_KIT_REFIX_LOGS)/6_gds.log 2>&1

$(TOP_KIT_REFIX_RESULTS)/6_final.odb $(TOP_KIT_REFIX_RESULTS)/6_final.spef: $(TOP_KIT_REFIX_RESULTS)/6_final.gds ;

# Vt swaps on that route (setup, hold, slew), which move no wire
TOP_KIT_TRIM_VARIANT = kit_eco_trim
TOP_KIT_TRIM_RESULTS = $(TOP_KIT_ECO_WORK)/results/asap7/pcu_top/$(TOP_KIT_TRIM_VARIANT)
TOP_KIT_TRIM_REPORTS = $(TOP_KIT_ECO_WORK)/reports/asap7/pcu_top/$(TOP_KIT_TRIM_VARIANT)
TOP_KIT_TRIM_LOGS = $(TOP_KIT_ECO_WORK)/logs/asap7/pcu_top/$(TOP_KIT_TRIM_VARIANT)

$(STAGE_SETTINGS)/pcu_top_kit_eco_trim.txt: settings-force
	$(call stage_settings,$@,TOP_KIT_ECO_SETUP_MARGIN TOP_KIT_ECO_HOLD_MARGIN TOP_ECO_HOLD_STEPS TOP_ECO_SETUP_PATHS)

$(TOP_KIT_TRIM_RESULTS)/5_route.odb: $(TOP_KIT_REFIX_RESULTS)/6_final.odb $(TOP_KIT_ECO_OBJECTS)/vars.tcl $$(call src,$$(TOP_SDC)) \
		$(call src,flow/common/eco_swap.tcl) $(call src,flow/pcu_top/slew_swaps.tcl) $(STAGE_SETTINGS)/pcu_top_kit_eco_trim.txt
	@test $(TOP_KIT_REFIX_RESULTS)/6_final.spef -nt $< || { echo "$(TOP_KIT_REFIX_RESULTS)/6_final.spef is missing or older than $<"; exit 1; }
	mkdir -p $(TOP_KIT_TRIM_LOGS) $(TOP_KIT_TRIM_REPORTS)
	ECO_VARS=$(TOP_KIT_ECO_OBJECTS)/vars.tcl ECO_DB=$< ECO_SDC=$(TOP_SDC) ECO_MODE=func \
		ECO_SPEF_SLOW=$(TOP_KIT_REFIX_RESULTS)/6_final.spef ECO_SPEF_FAST=$(TOP_KIT_REFIX_RESULTS)/6_final.spef \
		ECO_OUT=$(TOP_KIT_TRIM_RESULTS) ECO_REPORT=$(TOP_KIT_TRIM_REPORTS)/eco.rpt \
		ECO_SETUP_MARGIN=$(TOP_KIT_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_KIT_ECO_HOLD_MARGIN) \
		ECO_HOLD_STEPS=$(TOP_ECO_HOLD_STEPS) ECO_SETUP_PATHS=$(TOP_ECO_SETUP_PATHS) \
		ECO_EDITS_TCL=flow/pcu_top/slew_swaps.tcl \
		$(TOP_KIT_ECO_OPENROAD) flow/common/eco_swap.tcl > $(TOP_KIT_TRIM_LOGS)/5_eco.log 2>&1 \
		|| { tail -n 20 $(TOP_KIT_TRIM_LOGS)/5_eco.log; exit 1; }
	cat $(TOP_KIT_TRIM_REPORTS)/eco.rpt

$(TOP_KIT_TRIM_RESULTS)/6_final.gds: $(TOP_KIT_TRIM_RESULTS)/5_route.odb $$(TOP_KIT_ECO_SLICE_GDS)
	$(TOP_KIT_ECO_ORFS) FLOW_VARIANT=$(TOP_KIT_TRIM_VARIANT) do-finish > $(TOP_KIT_TRIM_LOGS)/6_finish.log 2>&1
	$(TOP_KIT_ECO_ORFS) FLOW_VARIANT=$(TOP_KIT_TRIM_VARIANT) do-gds > $(TOP_KIT_TRIM_LOGS)/6_gds.log 2>&1

$(TOP_KIT_TRIM_RESULTS)/6_final.odb $(TOP_KIT_TRIM_RESULTS)/6_final.spef: $(TOP_KIT_TRIM_RESULTS)/6_final.gds ;

# The last fix stage, among held nets as on the frozen top, for what the swaps
# cannot mend on that route: one setup path at SS (-37.9 ps, a long wire
# between two SLVT buffers in u_gather) gets a repeater on its net of most
# capacitance, 13 pins over the slew limit get repeaters, and the last hold
# endpoints get hold cells, judged at SS as well as FF, since sign-off found
# 18 endpoints short at SS (-19.2 ps) and one at FF (-2.1 ps) on that route.
# From the seventh attempt the fresh checks named only four markers on one
# net that a check centred on them does not find again and that sign-off's
# routing check does not count (tile-edge markers), so here a marker counts
# only if a check centred on it finds it again.
TOP_KIT_FINAL_VARIANT = kit_eco_final
TOP_KIT_FINAL_RESULTS = $(TOP_KIT_ECO_WORK)/results/asap7/pcu_top/$(TOP_KIT_FINAL_VARIANT)
TOP_KIT_FINAL_REPORTS = $(TOP_KIT_ECO_WORK)/reports/asap7/pcu_top/$(TOP_KIT_FINAL_VARIANT)
TOP_KIT_FINAL_LOGS = $(TOP_KIT_ECO_WORK)/logs/asap7/pcu_top/$(TOP_KIT_FINAL_VARIANT)
TOP_KIT_FINAL_SETUP_CELL ?= BUFx12f_ASAP7_75t_SL

$(TOP_KIT_FINAL_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_kit_eco_final.txt: private TOP_FIX_SETUP_SPLIT = $(TOP_KIT_FINAL_SETUP_CELL)
$(TOP_KIT_FINAL_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_kit_eco_final.txt: private TOP_FIX_HOLD_CORNERS = slow fast
$(TOP_KIT_FINAL_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_kit_eco_final.txt: private TOP_FIX_CHECK_RECHECK = 2
$(TOP_KIT_FINAL_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_kit_eco_final.txt: private TOP_FIX_ATTEMPTS = 10
$(STAGE_SETTINGS)/pcu_top_kit_eco_final.txt: settings-force
	$(call stage_settings,$@,$(TOP_FIX_SETTINGS))

$(TOP_KIT_FINAL_RESULTS)/5_route.odb: $(TOP_KIT_TRIM_RESULTS)/6_final.odb $(TOP_KIT_ECO_OBJECTS)/vars.tcl $$(call src,$$(TOP_SDC)) \
		$(call src,flow/pcu_top/eco_fix.tcl) $(call src,flow/common/held_route.tcl) $(call src,flow/common/held_route_mend.tcl) $(call src,flow/common/route_check.tcl) \
		$(STAGE_SETTINGS)/pcu_top_kit_eco_final.txt
	@test $(TOP_KIT_TRIM_RESULTS)/6_final.spef -nt $< || { echo "$(TOP_KIT_TRIM_RESULTS)/6_final.spef is missing or older than $<"; exit 1; }
	$(call eco_fix_stage,$(TOP_KIT_ECO_OBJECTS)/vars.tcl,$<,$(TOP_KIT_TRIM_RESULTS)/6_final.spef,$(TOP_KIT_FINAL_RESULTS),$(TOP_KIT_FINAL_REPORTS),$(TOP_KIT_FINAL_LOGS),$(TOP_KIT_ECO_OPENROAD),0,0)

$(TOP_KIT_FINAL_RESULTS)/6_final.gds: $(TOP_KIT_FINAL_RESULTS)/5_route.odb $$(TOP_KIT_ECO_SLICE_GDS)
	$(TOP_KIT_ECO_ORFS) FLOW_VARIANT=$(TOP_KIT_FINAL_VARIANT) do-finish > $(TOP_KIT_FINAL_LOGS)/6_finish.log 2>&1
	$(TOP_KIT_ECO_ORFS) FLOW_VARIANT=$(TOP_KIT_FINAL_VARIANT) do-gds > $(TOP_KIT_FINAL_LOGS)/6_gds.log 2>&1

$(TOP_KIT_FINAL_RESULTS)/6_final.odb $(TOP_KIT_FINAL_RESULTS)/6_final.spef: $(TOP_KIT_FINAL_RESULTS)/6_final.gds ;

$(TOP_KIT_FINAL_REPORTS)/timing_after_func.rpt $(TOP_KIT_FINAL_REPORTS)/timing_after_shift.rpt &: \
		$(TOP_KIT_FINAL_RESULTS)/6_final.odb $(TOP_KIT_FINAL_RESULTS)/6_final.spef $$(call src,$$(TOP_SDC)) $(call src,eco/slice_kit_eco_timing.tcl)
	$(call top_kit_eco_timing,$<,$(TOP_KIT_FINAL_RESULTS)/6_final.spef,func,../$(TOP_KIT_FINAL_VARIANT)/timing_after_func)
	$(call top_kit_eco_timing,$<,$(TOP_KIT_FINAL_RESULTS)/6_final.spef,shift,../$(TOP_KIT_FINAL_VARIANT)/timing_after_shift)

.PHONY: top-kit-eco-final
top-kit-eco-final: $(TOP_KIT_FINAL_RESULTS)/6_final.gds

# A closing stage, among held nets, for what sign-off and flat timing found on
# the last fix stage: two pins over the slew limit at SS (370.8 ps behind that
# stage's own repeater on the capture bus, whose net it estimated from
# placement, and 324.6 ps from slice 6's out_data[202]), which the slew
# repeaters mend on that stage's extraction; 73 flat setup misses at SS in
# func, of two kinds. Six start at the top and end in slices 0 and 3 behind
# 480 to 1,160 ps of slew at the slice pin, where the slice's view, whose
# setup values do not depend on slew, leaves up to 185 ps unseen: each slice
# input over TOP_KIT_CLOSE_BLOCK_SLEW ps whose setup slack is under
# TOP_KIT_CLOSE_BLOCK_GUARD ps gets a repeater. The others run from env_ready
# through the gather's load-enable buffers, which stood 47 um below the logic
# that drives them and that they drive: such buffers go to their loads. A
# repeater may stand anywhere along its net's wires (1 um apart), since the
# last stage's capture-bus repeater stood at the end of a 180 um wire. From
# its third attempt to its fifth, one corner-spacing marker stood at slice 3's
# pins, between another pair of nets each time; the sixth attempt was clean.
# Should an attempt's markers name the very nets that it routed, the next
# attempt would repeat it exactly, so then every net within 0.3 um of them
# goes to the next attempt too (a run that sent every net within 1 um of each
# marker from the first check on grew from 11 markers to 82 on 474 nets).
# The stage judges the core inputs' budgets as flat timing counts them
# (flow/pcu_top/flat_inputs.tcl, with the shifts of kit_eco_flat below), so
# that its hold cells keep their setup guard, and its repeaters mend setup,
# in the view that flat timing holds the layout to.
TOP_KIT_CLOSE_VARIANT = kit_eco_close
TOP_KIT_CLOSE_RESULTS = $(TOP_KIT_ECO_WORK)/results/asap7/pcu_top/$(TOP_KIT_CLOSE_VARIANT)
TOP_KIT_CLOSE_REPORTS = $(TOP_KIT_ECO_WORK)/reports/asap7/pcu_top/$(TOP_KIT_CLOSE_VARIANT)
TOP_KIT_CLOSE_LOGS = $(TOP_KIT_ECO_WORK)/logs/asap7/pcu_top/$(TOP_KIT_CLOSE_VARIANT)
TOP_KIT_CLOSE_BLOCK_SLEW ?= 300
TOP_KIT_CLOSE_BLOCK_GUARD ?= 250
TOP_KIT_CLOSE_MOVE_DETOUR ?= 30
TOP_KIT_CLOSE_MOVE_NEAR ?= 20
TOP_KIT_CLOSE_MOVE_GUARD ?= 40

$(TOP_KIT_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_kit_eco_close.txt: private TOP_FIX_SETUP_SPLIT = $(TOP_KIT_FINAL_SETUP_CELL)
$(TOP_KIT_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_kit_eco_close.txt: private TOP_FIX_HOLD_CORNERS = slow fast
$(TOP_KIT_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_kit_eco_close.txt: private TOP_FIX_CHECK_RECHECK = 2
$(TOP_KIT_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_kit_eco_close.txt: private TOP_FIX_ATTEMPTS = 10
$(TOP_KIT_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_kit_eco_close.txt: private TOP_FIX_BLOCK_SLEW = $(TOP_KIT_CLOSE_BLOCK_SLEW)
$(TOP_KIT_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_kit_eco_close.txt: private TOP_FIX_BLOCK_GUARD = $(TOP_KIT_CLOSE_BLOCK_GUARD)
$(TOP_KIT_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_kit_eco_close.txt: private TOP_FIX_MOVE_DETOUR = $(TOP_KIT_CLOSE_MOVE_DETOUR)
$(TOP_KIT_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_kit_eco_close.txt: private TOP_FIX_MOVE_NEAR = $(TOP_KIT_CLOSE_MOVE_NEAR)
$(TOP_KIT_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_kit_eco_close.txt: private TOP_FIX_MOVE_GUARD = $(TOP_KIT_CLOSE_MOVE_GUARD)
$(TOP_KIT_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_kit_eco_close.txt: private TOP_FIX_ROUTE_SAMPLE = 1
$(TOP_KIT_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_kit_eco_close.txt: private TOP_FIX_CHECK_NEAR = 0.3
$(STAGE_SETTINGS)/pcu_top_kit_eco_close.txt: settings-force
	$(call stage_settings,$@,$(TOP_FIX_SETTINGS) TOP_KIT_FLAT_INPUT_SHIFT TOP_KIT_FLAT_INPUT_HOLD_SHIFT)

$(TOP_KIT_CLOSE_RESULTS)/5_route.odb: $(TOP_KIT_FINAL_RESULTS)/6_final.odb $(TOP_KIT_ECO_OBJECTS)/vars.tcl $$(call src,$$(TOP_SDC)) \
		$(call src,flow/pcu_top/eco_fix.tcl) $(call src,flow/common/held_route.tcl) $(call src,flow/common/held_route_mend.tcl) $(call src,flow/common/route_check.tcl) \
		$(call src,$(TOP_FLAT_INPUT_FILES)) $(STAGE_SETTINGS)/pcu_top_kit_eco_close.txt
	@test $(TOP_KIT_FINAL_RESULTS)/6_final.spef -nt $< || { echo "$(TOP_KIT_FINAL_RESULTS)/6_final.spef is missing or older than $<"; exit 1; }
	$(call eco_fix_stage,$(TOP_KIT_ECO_OBJECTS)/vars.tcl,$<,$(TOP_KIT_FINAL_RESULTS)/6_final.spef,$(TOP_KIT_CLOSE_RESULTS),$(TOP_KIT_CLOSE_REPORTS),$(TOP_KIT_CLOSE_LOGS),$(TOP_KIT_ECO_OPENROAD),0,0,\
		ECO_EDITS_TCL=flow/pcu_top/flat_inputs.tcl ECO_INPUT_SHIFT=$(TOP_KIT_FLAT_INPUT_SHIFT) ECO_INPUT_HOLD_SHIFT=$(TOP_KIT_FLAT_INPUT_HOLD_SHIFT))

$(TOP_KIT_CLOSE_RESULTS)/6_final.gds: $(TOP_KIT_CLOSE_RESULTS)/5_route.odb $$(TOP_KIT_ECO_SLICE_GDS)
	$(TOP_KIT_ECO_ORFS) FLOW_VARIANT=$(TOP_KIT_CLOSE_VARIANT) do-finish > $(TOP_KIT_CLOSE_LOGS)/6_finish.log 2>&1
	$(TOP_KIT_ECO_ORFS) FLOW_VARIANT=$(TOP_KIT_CLOSE_VARIANT) do-gds > $(TOP_KIT_CLOSE_LOGS)/6_gds.log 2>&1

$(TOP_KIT_CLOSE_RESULTS)/6_final.odb $(TOP_KIT_CLOSE_RESULTS)/6_final.spef: $(TOP_KIT_CLOSE_RESULTS)/6_final.gds ;

$(TOP_KIT_CLOSE_REPORTS)/timing_after_func.rpt $(TOP_KIT_CLOSE_REPORTS)/timing_after_shift.rpt &: \
		$(TOP_KIT_CLOSE_RESULTS)/6_final.odb $(TOP_KIT_CLOSE_RESULTS)/6_final.spef $$(call src,$$(TOP_SDC)) $(call src,eco/slice_kit_eco_timing.tcl)
	$(call top_kit_eco_timing,$<,$(TOP_KIT_CLOSE_RESULTS)/6_final.spef,func,../$(TOP_KIT_CLOSE_VARIANT)/timing_after_func)
	$(call top_kit_eco_timing,$<,$(TOP_KIT_CLOSE_RESULTS)/6_final.spef,shift,../$(TOP_KIT_CLOSE_VARIANT)/timing_after_shift)

.PHONY: top-kit-eco-close
top-kit-eco-close: $(TOP_KIT_CLOSE_RESULTS)/6_final.gds

# A swap round for flat timing. On the closing stage, flat timing missed by
# 2.2 and 0.6 ps on two capture-bus inputs (cap_in[99] and cap_in[10]), which
# the top's own timing meets by some 45 ps: flat timing counts the inputs'
# budgets from the mean clock arrival over the slices' registers as well,
# 47.3 ps later at SS. Here the Vt swaps of eco_swap.tcl run with the
# functional core inputs' budgets TOP_KIT_FLAT_INPUT_SHIFT ps tighter
# (flow/pcu_top/flat_inputs.tcl), in that session alone. Swaps move no wire.
# Their minimum budgets lie TOP_KIT_FLAT_INPUT_HOLD_SHIFT ps before the
# reference, the margin of the frozen top's stages (flow/pcu_top/eco.mk).
TOP_KIT_FLAT_VARIANT = kit_eco_flat
TOP_KIT_FLAT_RESULTS = $(TOP_KIT_ECO_WORK)/results/asap7/pcu_top/$(TOP_KIT_FLAT_VARIANT)
TOP_KIT_FLAT_REPORTS = $(TOP_KIT_ECO_WORK)/reports/asap7/pcu_top/$(TOP_KIT_FLAT_VARIANT)
TOP_KIT_FLAT_LOGS = $(TOP_KIT_ECO_WORK)/logs/asap7/pcu_top/$(TOP_KIT_FLAT_VARIANT)
TOP_KIT_FLAT_INPUT_SHIFT ?= 48
TOP_KIT_FLAT_INPUT_HOLD_SHIFT ?= $(TOP_FLAT_INPUT_HOLD_SHIFT)

$(STAGE_SETTINGS)/pcu_top_kit_eco_flat.txt: settings-force
	$(call stage_settings,$@,TOP_KIT_ECO_SETUP_MARGIN TOP_KIT_ECO_HOLD_MARGIN TOP_ECO_HOLD_STEPS TOP_ECO_SETUP_PATHS \
		TOP_KIT_FLAT_INPUT_SHIFT TOP_KIT_FLAT_INPUT_HOLD_SHIFT)

$(TOP_KIT_FLAT_RESULTS)/5_route.odb: $(TOP_KIT_CLOSE_RESULTS)/6_final.odb $(TOP_KIT_ECO_OBJECTS)/vars.tcl $$(call src,$$(TOP_SDC)) \
		$(call src,flow/common/eco_swap.tcl) $(call src,$(TOP_FLAT_INPUT_FILES)) $(STAGE_SETTINGS)/pcu_top_kit_eco_flat.txt
	@test $(TOP_KIT_CLOSE_RESULTS)/6_final.spef -nt $< || { echo "$(TOP_KIT_CLOSE_RESULTS)/6_final.spef is missing or older than $<"; exit 1; }
	mkdir -p $(TOP_KIT_FLAT_LOGS) $(TOP_KIT_FLAT_REPORTS)
	ECO_VARS=$(TOP_KIT_ECO_OBJECTS)/vars.tcl ECO_DB=$< ECO_SDC=$(TOP_SDC) ECO_MODE=func \
		ECO_SPEF_SLOW=$(TOP_KIT_CLOSE_RESULTS)/6_final.spef ECO_SPEF_FAST=$(TOP_KIT_CLOSE_RESULTS)/6_final.spef \
		ECO_OUT=$(TOP_KIT_FLAT_RESULTS) ECO_REPORT=$(TOP_KIT_FLAT_REPORTS)/eco.rpt \
		ECO_SETUP_MARGIN=$(TOP_KIT_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_KIT_ECO_HOLD_MARGIN) \
		ECO_HOLD_STEPS=$(TOP_ECO_HOLD_STEPS) ECO_SETUP_PATHS=$(TOP_ECO_SETUP_PATHS) \
		ECO_EDITS_TCL=flow/pcu_top/flat_inputs.tcl ECO_INPUT_SHIFT=$(TOP_KIT_FLAT_INPUT_SHIFT) \
		ECO_INPUT_HOLD_SHIFT=$(TOP_KIT_FLAT_INPUT_HOLD_SHIFT) \
		$(TOP_KIT_ECO_OPENROAD) flow/common/eco_swap.tcl > $(TOP_KIT_FLAT_LOGS)/5_eco.log 2>&1 \
		|| { tail -n 20 $(TOP_KIT_FLAT_LOGS)/5_eco.log; exit 1; }
	cat $(TOP_KIT_FLAT_REPORTS)/eco.rpt

$(TOP_KIT_FLAT_RESULTS)/6_final.gds: $(TOP_KIT_FLAT_RESULTS)/5_route.odb $$(TOP_KIT_ECO_SLICE_GDS)
	$(TOP_KIT_ECO_ORFS) FLOW_VARIANT=$(TOP_KIT_FLAT_VARIANT) do-finish > $(TOP_KIT_FLAT_LOGS)/6_finish.log 2>&1
	$(TOP_KIT_ECO_ORFS) FLOW_VARIANT=$(TOP_KIT_FLAT_VARIANT) do-gds > $(TOP_KIT_FLAT_LOGS)/6_gds.log 2>&1

$(TOP_KIT_FLAT_RESULTS)/6_final.odb $(TOP_KIT_FLAT_RESULTS)/6_final.spef: $(TOP_KIT_FLAT_RESULTS)/6_final.gds ;

$(TOP_KIT_FLAT_REPORTS)/timing_after_func.rpt $(TOP_KIT_FLAT_REPORTS)/timing_after_shift.rpt &: \
		$(TOP_KIT_FLAT_RESULTS)/6_final.odb $(TOP_KIT_FLAT_RESULTS)/6_final.spef $$(call src,$$(TOP_SDC)) $(call src,eco/slice_kit_eco_timing.tcl)
	$(call top_kit_eco_timing,$<,$(TOP_KIT_FLAT_RESULTS)/6_final.spef,func,../$(TOP_KIT_FLAT_VARIANT)/timing_after_func)
	$(call top_kit_eco_timing,$<,$(TOP_KIT_FLAT_RESULTS)/6_final.spef,shift,../$(TOP_KIT_FLAT_VARIANT)/timing_after_shift)

.PHONY: top-kit-eco-flat
top-kit-eco-flat: $(TOP_KIT_FLAT_RESULTS)/6_final.gds

# The top that signs off on the updated kit is the flat swap round's
TOP_KIT_LAST_RESULTS = $(TOP_KIT_FLAT_RESULTS)
TOP_KIT_LAST_REPORTS = $(TOP_KIT_FLAT_REPORTS)


top-kit-eco: top-kit-eco-timing $(TOP_KIT_LAST_REPORTS)/timing_after_func.rpt $(TOP_KIT_LAST_REPORTS)/timing_after_shift.rpt
	cat $(TOP_KIT_ECO_REPORTS)/kit_eco.rpt $(TOP_KIT_FIX_REPORTS)/eco.rpt $(TOP_KIT_SWAP_REPORTS)/eco.rpt \
		$(TOP_KIT_REFIX_REPORTS)/eco.rpt $(TOP_KIT_TRIM_REPORTS)/eco.rpt $(TOP_KIT_FINAL_REPORTS)/eco.rpt \
		$(TOP_KIT_CLOSE_REPORTS)/eco.rpt $(TOP_KIT_FLAT_REPORTS)/eco.rpt
	cat $(TOP_KIT_LAST_REPORTS)/timing_after_func.rpt $(TOP_KIT_LAST_REPORTS)/timing_after_shift.rpt
	$(MAKE) --no-print-directory top-kit-eco-count

# Sign-off of the top after the kit update, on the updated kit
.PHONY: signoff-top-eco
signoff-top-eco: top-kit-eco
	$(SIGNOFF) signoff/pcu_top_eco.toml -D frozen=$(TOP_WORK) -D work=$(TOP_KIT_ECO_WORK) \
		--out build/signoff/top_eco $(SIGNOFF_RECORD)

# Every stage holds its thread count as a setting
$(TOP_KIT_SWAP_RESULTS)/5_route.odb $(foreach results,$(TOP_KIT_ECO_RESULTS) $(TOP_KIT_FIX_RESULTS) $(TOP_KIT_REFIX_RESULTS) \
		$(TOP_KIT_TRIM_RESULTS) $(TOP_KIT_FINAL_RESULTS) $(TOP_KIT_CLOSE_RESULTS) $(TOP_KIT_FLAT_RESULTS),$(results)/5_route.odb $(results)/6_final.gds): \
	$(call threads,TOP_KIT_ECO_THREADS)

endif
