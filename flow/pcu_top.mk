# Top level: ORFS stages with the slice as a hard macro, placed timing and the picture
#
# Each stage leaves its database under $(TOP_WORK), and make restarts from the
# first stage whose inputs changed.

TOP_WORK ?= build/pcu_top
TOP_PLATFORM_DIR ?= build/platform/asap7
TOP_THREADS ?= 4
# Detailed routing of the top, the flow's longest stage, runs at eight
TOP_ROUTE_THREADS ?= 8

# Slice abstract: the placed slice's LEF and one Liberty view a corner
TOP_SLICE_VIEWS ?= build/pcu_slice/views
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/pcu_slice.lef
TOP_SLICE_LIB_SLOW ?= $(TOP_SLICE_VIEWS)/pcu_slice_slow.lib
TOP_SLICE_LIB_FAST ?= $(TOP_SLICE_VIEWS)/pcu_slice_fast.lib
TOP_SLICE_GDS ?= $(SLICE_FINAL_RESULTS)/6_final.gds
TOP_SLICE_VIEW_FILES = $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST)

# The top's own units; the slice comes in as its views
TOP_UNITS = pcu_top pcu_reg_port pcu_regfile pcu_coef_loader pcu_flow_control pcu_sequencer \
	pcu_fanout_row pcu_gather_row pcu_gather pcu_capture_stage pcu_reset_sync pcu_sync pcu_clock_gate
TOP_RTL ?= rtl/pcu_pkg.sv $(TOP_UNITS:%=rtl/%.sv)

# The platform's list, which make's command line must repeat to extend, and
# DFFHQx4, which has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_RESULTS = $(TOP_WORK)/results/asap7/pcu_top/base
TOP_OBJECTS = $(TOP_WORK)/objects/asap7/pcu_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/pcu_top/base
TOP_CONFIG = flow/pcu_top/config.mk
TOP_SDC = constraints/pcu_top.sdc
TOP_OPENROAD = openroad -no_init -exit -threads $(TOP_THREADS)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
	WORK_HOME=$(abspath $(TOP_WORK)) \
	PLATFORM_DIR=$(abspath $(TOP_PLATFORM_DIR)) \
	TOP_RTL="$(abspath $(TOP_RTL))" \
	TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
	TOP_SLICE_LIB_SLOW=$(abspath $(TOP_SLICE_LIB_SLOW)) \
	TOP_SLICE_LIB_FAST=$(abspath $(TOP_SLICE_LIB_FAST)) \
	TOP_SLICE_GDS=$(abspath $(TOP_SLICE_GDS)) \
	DONT_USE_CELLS="$(TOP_DONT_USE)" \
	NUM_CORES=$(TOP_THREADS)

TOP_FLOORPLAN_SCRIPTS = flow/common/scan_insert.tcl $(addprefix flow/pcu_top/,floorplan.mk geometry.tcl \
	floorplan.tcl pins.tcl macro_place.tcl pdn.tcl post_floorplan.tcl)
TOP_PLACE_SCRIPTS = flow/common/scan_insert.tcl $(addprefix flow/pcu_top/,place.mk geometry.tcl regions.tcl \
	post_global_place_skip_io.tcl post_global_place.tcl pre_detail_place.tcl post_detail_place.tcl)

.PHONY: top-platform top-synth top-floorplan top-place top-timing top-congestion top-image top-image-routed top-ci top-clean

# Platform copy

top-platform:
	flow/common/make_platform.sh $(dir $(TOP_PLATFORM_DIR)) $(notdir $(TOP_PLATFORM_DIR))

# Synthesis, with the slice as a black box from its Liberty view

top-synth: $(TOP_RESULTS)/1_synth.odb

$(TOP_RESULTS)/1_synth.odb: $(call src,$(TOP_RTL)) $(call src,$(TOP_SDC)) $(call src,$(TOP_CONFIG)) $(TOP_SLICE_VIEW_FILES) | top-platform
	mkdir -p $(TOP_WORK)
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth > $(TOP_WORK)/synth.log 2>&1

# Floorplan: die from the slice's size, slices, pins, taps, power grid, scan flops

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(call src,$(TOP_FLOORPLAN_SCRIPTS))
	$(TOP_ORFS) do-floorplan > $(TOP_WORK)/floorplan.log 2>&1

# Placement: regions, global placement without pins, scan chains, pins,
# timing-driven global placement, repair and detailed placement

top-place: $(TOP_RESULTS)/3_place.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(call src,$(TOP_PLACE_SCRIPTS))
	$(TOP_ORFS) do-place > $(TOP_WORK)/place.log 2>&1

# Placed timing in func at both corners, global-route congestion, and the
# picture for the documents

$(TOP_WORK)/settings.txt: settings-force
	$(call settings,$@,'$(filter-out NUM_CORES=%,$(TOP_ORFS))')

$(TOP_OBJECTS)/vars.tcl: $(call src,$(TOP_CONFIG)) $(TOP_WORK)/settings.txt
	$(TOP_ORFS) vars

top-timing: $(TOP_RESULTS)/3_place.odb $(TOP_OBJECTS)/vars.tcl
	REPORT_DB=$< REPORT_VARS=$(TOP_OBJECTS)/vars.tcl REPORT_SDC=$(TOP_SDC) REPORT_MODE=func \
		REPORT_OUT=$(TOP_REPORTS)/placed_timing.rpt $(TOP_OPENROAD) flow/common/report_placed.tcl

top-congestion: $(TOP_RESULTS)/3_place.odb $(TOP_OBJECTS)/vars.tcl
	ROUTE_DB=$< ROUTE_VARS=$(TOP_OBJECTS)/vars.tcl ROUTE_REPORT=$(TOP_REPORTS)/placed_congestion.rpt \
		$(TOP_OPENROAD) flow/common/route_estimate.tcl > $(TOP_WORK)/congestion.log 2>&1

top-image: $(TOP_RESULTS)/3_place.odb
	IMAGE_DB=$< IMAGE_OUT=$(TOP_WORK)/pcu_top_placed.png IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
		$(TOP_OPENROAD) flow/common/save_image.tcl

# The routed top for the documents (doc/images/pcu_top_routed.png is made here)
# (the final variant is named in flow/pcu_top/eco.mk, read below, so the
# database is named in the recipe, which make expands last)
top-image-routed:
	@test -f $(TOP_FINAL_RESULTS)/6_final.odb || { echo "no routed top at $(TOP_FINAL_RESULTS)"; exit 1; }
	IMAGE_DB=$(TOP_FINAL_RESULTS)/6_final.odb IMAGE_OUT=doc/images/pcu_top_routed.png IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
		$(TOP_OPENROAD) flow/common/save_image.tcl

# Floorplan and scan targets on the placed top

TOP_CHECK_FLOORPLAN = $(TOP_OPENROAD) scripts/check_floorplan.tcl

top-check-floorplan: $(TOP_RESULTS)/3_place.odb $(TOP_OBJECTS)/vars.tcl
	CHECK_DB=$< CHECK_VARS=$(TOP_OBJECTS)/vars.tcl $(TOP_CHECK_FLOORPLAN)

# Failing cases: the placed top or its settings with one fault each, built by
# a script or a sed file of tests/cases, must fail the check with the line
# given. The cases run four at a time.

TOP_CASES = $(TOP_WORK)/tests
TOP_CASE_VARS = $(TOP_OBJECTS)/vars.tcl

$(TOP_CASES)/%.odb: tests/cases/%.tcl
	mkdir -p $(@D)
	CASE_IN=$(TOP_RESULTS)/3_place.odb CASE_DB=$(TOP_RESULTS)/3_place.odb CASE_OUT=$@ \
		$(TOP_OPENROAD) $< > $(@:.odb=.build.log) 2>&1

$(TOP_CASES)/%.vars.tcl: tests/cases/%.sed
	mkdir -p $(@D)
	sed -f $< $(TOP_CASE_VARS) > $@

# $(call top_floorplan_case,case,database,settings,line)
define top_floorplan_case
TOP_FLOORPLAN_CASES += top-check-floorplan-$(1)
top-check-floorplan-$(1): $(filter $(TOP_CASES)/%,$(2) $(3))
	! CHECK_DB=$(2) CHECK_VARS=$(3) $$(TOP_CHECK_FLOORPLAN) > $(TOP_CASES)/$(1).log 2>&1
	grep -qF "$(4)" $(TOP_CASES)/$(1).log
	@echo "check_floorplan.tcl rejects $(1): $$$$(grep -m1 -F "$(4)" $(TOP_CASES)/$(1).log)"
endef

$(eval $(call top_floorplan_case,routing_layer,$(TOP_RESULTS)/3_place.odb,$(TOP_CASES)/top_routing_layer.vars.tcl,FAIL layers: MAX_ROUTING_LAYER is 'M8'))
$(eval $(call top_floorplan_case,die_taller,$(TOP_CASES)/targets_die_taller.odb,$(TOP_CASE_VARS),FAIL utilization: die ))
$(eval $(call top_floorplan_case,extra_cells,$(TOP_CASES)/targets_extra_cells.odb,$(TOP_CASE_VARS),FAIL utilization: cells fill))
$(eval $(call top_floorplan_case,slice_mirrored,$(TOP_CASES)/top_slice_mirrored.odb,$(TOP_CASE_VARS),FAIL slices: slice 6 is MY))
$(eval $(call top_floorplan_case,slice_moved,$(TOP_CASES)/targets_slice_moved.odb,$(TOP_CASE_VARS),FAIL channels: channel west of slice 5 is 14.400 um))
$(eval $(call top_floorplan_case,row_halo,$(TOP_RESULTS)/3_place.odb,$(TOP_CASES)/top_row_halo.vars.tcl,FAIL keep-out: MACRO_ROWS_HALO_Y is '0'))
$(eval $(call top_floorplan_case,cell_in_halo,$(TOP_CASES)/top_cell_in_halo.odb,$(TOP_CASE_VARS),FAIL keep-out: u_reg_port/))
$(eval $(call top_floorplan_case,port_on_wrong_edge,$(TOP_CASES)/top_port_on_wrong_edge.odb,$(TOP_CASE_VARS),FAIL pins: cap_out[0] is on the west edge))
$(eval $(call top_floorplan_case,chains_joined,$(TOP_CASES)/top_scan_chains_joined.odb,$(TOP_CASE_VARS),FAIL scan: chain 66 from scan_in[66] stops after 0 flops))
$(eval $(call top_floorplan_case,slice_chains_crossed,$(TOP_CASES)/scan_slice_chains_crossed.odb,$(TOP_CASE_VARS),FAIL scan: chain 16: scan_in[0] of slice 2 comes from 'scan_in[17]'))
$(eval $(call top_floorplan_case,chain_file_unset,$(TOP_RESULTS)/3_place.odb,$(TOP_CASES)/top_chain_file_unset.vars.tcl,FAIL settings: SCAN_CHAIN_FILE is not set))
$(eval $(call top_floorplan_case,no_database,$(TOP_WORK)/no_such.odb,$(TOP_CASE_VARS),FAIL setup: CHECK_DB names no file))

top-check-floorplan-test: $(TOP_RESULTS)/3_place.odb $(TOP_OBJECTS)/vars.tcl
	rm -rf $(TOP_CASES)
	$(MAKE) --no-print-directory -j4 --output-sync=target $(TOP_FLOORPLAN_CASES)

.PHONY: top-check-floorplan top-check-floorplan-test $(TOP_FLOORPLAN_CASES)

# CI: the top through placement; the constraints in every mode, legal
# placement and connected supplies, and the floorplan and scan targets.
# OpenSTA stops the clock at a gate whose test enable is held, so check_setup
# is left out in shift, where sign-off times the gated registers itself. The
# supply grid check takes most of the time, so the flow session checks the
# first of the two supply nets (VDD) and a fourth session the second (VSS).
# The five sessions run side by side, each with its own log, since CI waits
# for them last; each log is printed whole, and any session that fails fails
# the target.

top-ci: $(TOP_RESULTS)/3_place.odb $(TOP_OBJECTS)/vars.tcl
	CI_DB=$< CI_VARS=$(TOP_OBJECTS)/vars.tcl CI_SDC=$(TOP_SDC) CI_MODE=flow CI_SETUP=1 CI_LAYOUT=1 CI_GRID_PART=0/2 \
		$(TOP_OPENROAD) flow/common/ci_checks.tcl > $(TOP_WORK)/ci_flow.log 2>&1 & flow=$$!; \
	CI_DB=$< CI_VARS=$(TOP_OBJECTS)/vars.tcl CI_SDC=$(TOP_SDC) CI_MODE=flow CI_SETUP=0 CI_LAYOUT=grid CI_GRID_PART=1/2 \
		$(TOP_OPENROAD) flow/common/ci_checks.tcl > $(TOP_WORK)/ci_grid.log 2>&1 & grid=$$!; \
	CI_DB=$< CI_VARS=$(TOP_OBJECTS)/vars.tcl CI_SDC=$(TOP_SDC) CI_MODE=func CI_SETUP=1 CI_LAYOUT=0 CI_CUT_FROM="scan_in*" \
		$(TOP_OPENROAD) flow/common/ci_checks.tcl > $(TOP_WORK)/ci_func.log 2>&1 & func=$$!; \
	CI_DB=$< CI_VARS=$(TOP_OBJECTS)/vars.tcl CI_SDC=$(TOP_SDC) CI_MODE=shift CI_SETUP=0 CI_LAYOUT=0 \
		$(TOP_OPENROAD) flow/common/ci_checks.tcl > $(TOP_WORK)/ci_shift.log 2>&1 & shift=$$!; \
	CHECK_DB=$< CHECK_VARS=$(TOP_OBJECTS)/vars.tcl $(TOP_CHECK_FLOORPLAN) > $(TOP_WORK)/ci_floorplan.log 2>&1 & floorplan=$$!; \
	status=0; \
	for session in flow grid func shift floorplan; do \
		eval job=\$$$$session; \
		if wait $$job; then result=passed; else result=FAILED; status=1; fi; \
		cat $(TOP_WORK)/ci_$$session.log; echo "top-ci: session $$session $$result"; \
	done; \
	exit $$status

top-clean:
	rm -rf $(TOP_WORK)

# Clock tree, with timing repair once the port budgets follow it

top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(call src,flow/pcu_top/cts.mk) $(call src,flow/pcu_top/pre_cts.tcl) $(call src,flow/pcu_top/clock_tree.tcl) \
		$(call src,flow/pcu_top/post_cts.tcl) $(call src,flow/common/clock_leaves.tcl)
	$(TOP_ORFS) do-cts > $(TOP_WORK)/cts.log 2>&1

# Global route with repair, detailed route and fill

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# Every ORFS stage writes vars.tcl again, so it is only needed here, not newer
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(call src,flow/pcu_top/route.mk) $(call src,flow/pcu_top/global_route.tcl) | $(TOP_OBJECTS)/vars.tcl
	cd $(FLOW_HOME) && source $(abspath $(TOP_OBJECTS))/vars.sh && \
		openroad -no_init -exit -threads $(TOP_THREADS) $(abspath flow/pcu_top/global_route.tcl) > $(abspath $(TOP_WORK))/grt.log 2>&1

top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(call threads,TOP_ROUTE_THREADS)
	$(filter-out NUM_CORES=%,$(TOP_ORFS)) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TOP_WORK)/route.log 2>&1

# Final report, netlist and GDS with the slices' layout merged in

top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_SLICE_GDS) $(call src,flow/pcu_top/pre_final_report.tcl) \
		$(call src,flow/pcu_top/layer_rc.tcl) $(call src,flow/pcu_top/net_names.tcl)
	$(TOP_ORFS) do-finish > $(TOP_WORK)/final.log 2>&1
	$(TOP_ORFS) do-gds > $(TOP_WORK)/gds.log 2>&1

$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef: $(TOP_RESULTS)/6_final.gds ;

.PHONY: top-cts top-grt top-route top-final

# Supply feed points for sign-off's drop analysis, from the top's power grid.
# The output is committed, so it is made only on request.

bump-sources: $(TOP_RESULTS)/2_floorplan.odb
	BUMP_DB=$< BUMP_OUT=signoff/pcu_top.bumps.toml $(TOP_OPENROAD) scripts/bump_sources.tcl

.PHONY: bump-sources

# Every stage that builds a database holds its thread count as a setting
$(addprefix $(TOP_RESULTS)/,1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb 5_1_grt.odb 6_final.gds): \
	$(call threads,TOP_THREADS)

include flow/pcu_top/eco.mk
