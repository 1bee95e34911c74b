# Kit update for the ECO: the updated platform copy, its check, and the count
# of banned instances

KIT_UPDATE_PLATFORM_DIR ?= build/platform_eco/asap7
KIT_UPDATE_KIT = $(FLOW_HOME)/platforms/$(notdir $(KIT_UPDATE_PLATFORM_DIR))
KIT_UPDATE_OUT ?= build/kit_update
KIT_UPDATE_TEST = $(KIT_UPDATE_OUT)/test
KIT_UPDATE_OPENROAD = openroad -no_init -no_splash -exit -threads 2

# Banned cells by name. The SDF* and *xp* patterns of the flow's own list
# already hold some of them, but the ban does not rely on them.
KIT_UPDATE_BANNED ?= DFF*_ASAP7_75t_SL DFH*_ASAP7_75t_SL SDF*_ASAP7_75t_SL XOR2xp5_ASAP7_75t_* XNOR2xp5_ASAP7_75t_*

# The flow passes DONT_USE_CELLS on make's command line, which overrides the
# copy's config.mk, so an ECO run on the updated kit gives these as
# SLICE_DONT_USE and TOP_DONT_USE along with SLICE_PLATFORM_DIR and
# TOP_PLATFORM_DIR.
KIT_UPDATE_SLICE_DONT_USE = $(SLICE_DONT_USE) $(KIT_UPDATE_BANNED)
KIT_UPDATE_TOP_DONT_USE = $(TOP_DONT_USE) $(KIT_UPDATE_BANNED)

COUNT_SLICE_DB ?= $(SLICE_FINAL_RESULTS)/6_final.odb
COUNT_TOP_DB ?= $(TOP_RESULTS)/6_final.odb

KIT_UPDATE_CHECK = python3 eco/check_kit_update.py --kit $(KIT_UPDATE_KIT)

.PHONY: kit-update kit-update-check kit-update-check-test count-banned count-banned-test

# Updated copy of the installed platform

kit-update:
	flow/common/make_platform.sh $(dir $(KIT_UPDATE_PLATFORM_DIR)) $(notdir $(KIT_UPDATE_PLATFORM_DIR))
	python3 eco/kit_update.py --kit $(KIT_UPDATE_KIT) --copy $(KIT_UPDATE_PLATFORM_DIR) \
		--ban $(foreach pattern,$(KIT_UPDATE_BANNED),'$(pattern)')

# A settings file is rewritten only when its text changes, so that a stage
# runs again when its settings do and not whenever this file is edited. Paths
# inside the checkout are written relative to it, so that a checkout laid
# elsewhere reads the same settings. The flow's make lines leave out the
# thread count, which its variables file does not hold.
# $(call settings,file,text)
define settings
@mkdir -p $(dir $(1))
@printf '%s\n' $(subst $(CURDIR)/,,$(2)) | cmp -s - $(1) || printf '%s\n' $(subst $(CURDIR)/,,$(2)) > $(1)
endef

.PHONY: settings-force
settings-force:

# An ECO stage's own settings, one line for each make variable that its
# recipe reads (margins, cells, targets, attempts), in a file that the stage
# depends on. Target-specific settings of a stage are given to its settings
# file as well. The files go in STAGE_SETTINGS (Makefile).
# $(call stage_settings,file,variable names)
stage_settings = $(call settings,$(1),$(foreach name,$(2),'$(name)=$(strip $($(name)))'))

# The settings files of two fix stages in a scratch folder: written once, left
# as they are (date included) when make runs again with the same values,
# rewritten when a value changes, and a target-specific value reaches its
# stage's file alone
SETTINGS_TEST = build/settings_test
.PHONY: stage-settings-test
stage-settings-test:
	rm -rf $(SETTINGS_TEST)
	$(MAKE) --no-print-directory STAGE_SETTINGS=$(SETTINGS_TEST) $(SETTINGS_TEST)/pcu_top_eco_fix.txt $(SETTINGS_TEST)/pcu_top_kit_eco_final.txt
	grep -qx 'TOP_FIX_HOLD_CORNERS=fast' $(SETTINGS_TEST)/pcu_top_eco_fix.txt
	grep -qx 'TOP_FIX_HOLD_CORNERS=slow fast' $(SETTINGS_TEST)/pcu_top_kit_eco_final.txt
	touch -d 2000-01-01 $(SETTINGS_TEST)/pcu_top_eco_fix.txt
	$(MAKE) --no-print-directory STAGE_SETTINGS=$(SETTINGS_TEST) $(SETTINGS_TEST)/pcu_top_eco_fix.txt
	test $$(stat -c %Y $(SETTINGS_TEST)/pcu_top_eco_fix.txt) -eq $$(date -d 2000-01-01 +%s)
	$(MAKE) --no-print-directory STAGE_SETTINGS=$(SETTINGS_TEST) TOP_FIX_SLEW_TARGET=301 $(SETTINGS_TEST)/pcu_top_eco_fix.txt
	grep -qx 'TOP_FIX_SLEW_TARGET=301' $(SETTINGS_TEST)/pcu_top_eco_fix.txt
	test $$(stat -c %Y $(SETTINGS_TEST)/pcu_top_eco_fix.txt) -gt $$(date -d 2000-01-01 +%s)
	@echo "stage settings: kept when unchanged, rewritten on a changed value, target-specific values in their own stage's file"

$(KIT_UPDATE_OUT)/kit_settings.txt: settings-force
	$(call settings,$@,'$(KIT_UPDATE_KIT)' $(foreach pattern,$(KIT_UPDATE_BANNED),'$(pattern)'))

$(KIT_UPDATE_PLATFORM_DIR)/kit_update.txt: $(call src,eco/kit_update.py) $(call src,flow/common/make_platform.sh) $(KIT_UPDATE_OUT)/kit_settings.txt
	$(MAKE) --no-print-directory kit-update

# Figures against the installed kit, and the don't-use lists of both levels

kit-update-check: $(KIT_UPDATE_PLATFORM_DIR)/kit_update.txt
	mkdir -p $(KIT_UPDATE_OUT)
	set -o pipefail; $(KIT_UPDATE_CHECK) --copy $(KIT_UPDATE_PLATFORM_DIR) \
		--dont-use 'pcu_slice=$(KIT_UPDATE_SLICE_DONT_USE)' --dont-use 'pcu_top=$(KIT_UPDATE_TOP_DONT_USE)' \
		| tee $(KIT_UPDATE_OUT)/check.txt

# The check must fail on the flow's unpatched copy and on each fault case
# $(call kit_update_case,case,copy,don't-use list,expected line)

define kit_update_case
! $(KIT_UPDATE_CHECK) --copy $(2) --dont-use 'flow=$(3)' > $(KIT_UPDATE_TEST)/$(1).log 2>&1
grep -Eq '$(4)' $(KIT_UPDATE_TEST)/$(1).log
@echo "check_kit_update.py fails on $(1)"
endef

kit-update-check-test: $(KIT_UPDATE_PLATFORM_DIR)/kit_update.txt slice-platform
	rm -rf $(KIT_UPDATE_TEST)/kit
	mkdir -p $(KIT_UPDATE_TEST)
	python3 tests/cases/kit_update_faults.py --kit $(KIT_UPDATE_KIT) --copy $(KIT_UPDATE_PLATFORM_DIR) \
		--out $(KIT_UPDATE_TEST)/kit > $(KIT_UPDATE_TEST)/faults.log
	$(call kit_update_case,unpatched,$(SLICE_PLATFORM_DIR),$(SLICE_DONT_USE),^FAIL setRC.tcl M3 capacitance: 0.153955 -> 0.153955)
	grep -q '^FAIL rules Metal 4 OVER 1 UNDER 5 line' $(KIT_UPDATE_TEST)/unpatched.log
	grep -q '^FAIL dont_use flow: DFFHQNx1_ASAP7_75t_SL' $(KIT_UPDATE_TEST)/unpatched.log
	$(call kit_update_case,row_reverted,$(KIT_UPDATE_TEST)/kit/row_reverted,$(KIT_UPDATE_SLICE_DONT_USE),^FAIL rules Metal 3 OVER 2 UNDER 4 line)
	$(call kit_update_case,row_cut,$(KIT_UPDATE_TEST)/kit/row_cut,$(KIT_UPDATE_SLICE_DONT_USE),^FAIL kit update: .*rcx_patterns.rules:[0-9]+: cannot parse)
	$(call kit_update_case,flops_allowed,$(KIT_UPDATE_TEST)/kit/flops_allowed,$(KIT_UPDATE_SLICE_DONT_USE),^FAIL dont_use .*config.mk: DFFHQNx1_ASAP7_75t_SL)
	$(call kit_update_case,no_layer_rc,$(KIT_UPDATE_TEST)/kit/no_layer_rc,$(KIT_UPDATE_SLICE_DONT_USE),^FAIL kit update: no file .*setRC.tcl)
	$(call kit_update_case,flow_list,$(KIT_UPDATE_PLATFORM_DIR),$(SLICE_DONT_USE),^FAIL dont_use flow: DFFHQNx1_ASAP7_75t_SL)

# Banned instances in the routed databases of both levels. The top counts its
# own cells, and each slice copy holds what the slice database holds.

count-banned:
	mkdir -p $(KIT_UPDATE_OUT)
	slice=0; top=0; \
	COUNT_DB=$(COUNT_SLICE_DB) $(KIT_UPDATE_OPENROAD) eco/count_banned.tcl > $(KIT_UPDATE_OUT)/count_pcu_slice.txt 2>&1 || slice=1; \
	COUNT_DB=$(COUNT_TOP_DB) $(KIT_UPDATE_OPENROAD) eco/count_banned.tcl > $(KIT_UPDATE_OUT)/count_pcu_top.txt 2>&1 || top=1; \
	grep -hv '^\[INFO' $(KIT_UPDATE_OUT)/count_pcu_slice.txt $(KIT_UPDATE_OUT)/count_pcu_top.txt; \
	test $$slice -eq 0 -a $$top -eq 0

# The count must fail on the case's banned cells, with each family's count,
# and pass on their allowed neighbours alone

count-banned-test:
	mkdir -p $(KIT_UPDATE_TEST)
	for banned in 1 0; do \
		CASE_PLATFORM=$(KIT_UPDATE_KIT) CASE_OUT=$(KIT_UPDATE_TEST)/banned_cells_$$banned.odb CASE_BANNED=$$banned \
			$(KIT_UPDATE_OPENROAD) tests/cases/banned_cells.tcl > $(KIT_UPDATE_TEST)/banned_cells_$$banned.build.log 2>&1 || exit 1; \
	done
	! COUNT_DB=$(KIT_UPDATE_TEST)/banned_cells_1.odb $(KIT_UPDATE_OPENROAD) eco/count_banned.tcl \
		> $(KIT_UPDATE_TEST)/banned_cells_1.log 2>&1
	grep -Eq '^SLVT flip-flops +\|.*\| 2$$' $(KIT_UPDATE_TEST)/banned_cells_1.log
	grep -Eq '^XOR2xp5 +\|.*\| 2$$' $(KIT_UPDATE_TEST)/banned_cells_1.log
	grep -Eq '^XNOR2xp5 +\|.*\| 1$$' $(KIT_UPDATE_TEST)/banned_cells_1.log
	COUNT_DB=$(KIT_UPDATE_TEST)/banned_cells_0.odb $(KIT_UPDATE_OPENROAD) eco/count_banned.tcl \
		> $(KIT_UPDATE_TEST)/banned_cells_0.log 2>&1
	! COUNT_DB=$(KIT_UPDATE_TEST)/missing.odb $(KIT_UPDATE_OPENROAD) eco/count_banned.tcl \
		> $(KIT_UPDATE_TEST)/missing.log 2>&1
	grep -q '^FAIL setup: no database' $(KIT_UPDATE_TEST)/missing.log
	@echo "count_banned.tcl fails on 5 banned cells with their counts, passes on the 7 allowed ones, fails on no database"

# Kit-update ECO of the routed slice
#
# The ECO starts from the signed-off slice and writes a flow work area of its
# own on the updated kit, so nothing under $(SLICE_WORK) changes. One ECO
# serves all eight copies in the top.

SLICE_KIT_ECO_WORK ?= build/pcu_slice_kit_eco
SLICE_KIT_ECO_VARIANT = kit_eco
SLICE_KIT_ECO_THREADS ?= 4
SLICE_KIT_ECO_RESULTS = $(SLICE_KIT_ECO_WORK)/results/asap7/pcu_slice/$(SLICE_KIT_ECO_VARIANT)
SLICE_KIT_ECO_REPORTS = $(SLICE_KIT_ECO_WORK)/reports/asap7/pcu_slice/$(SLICE_KIT_ECO_VARIANT)
SLICE_KIT_ECO_LOGS = $(SLICE_KIT_ECO_WORK)/logs/asap7/pcu_slice/$(SLICE_KIT_ECO_VARIANT)
SLICE_KIT_ECO_OBJECTS = $(SLICE_KIT_ECO_WORK)/objects/asap7/pcu_slice/$(SLICE_KIT_ECO_VARIANT)
SLICE_KIT_ECO_VIEWS = $(SLICE_KIT_ECO_WORK)/views
SLICE_KIT_ECO_OPENROAD = openroad -no_init -exit -threads $(SLICE_KIT_ECO_THREADS)

# The frozen database goes by its absolute path, so that make takes it as it
# stands. Under its own name its rule would rebuild the frozen slice from
# synthesis, since the flow's platform copy is a phony prerequisite there.
SLICE_KIT_ECO_START = $(abspath $(SLICE_ECO_RESULTS)/6_final.odb)
SLICE_KIT_ECO_PLATFORM = $(KIT_UPDATE_PLATFORM_DIR)/kit_update.txt

SLICE_KIT_ECO_SETUP_MARGIN ?= 5
SLICE_KIT_ECO_HOLD_MARGIN ?= 2
SLICE_KIT_ECO_HOLD_GUARD ?= 15
SLICE_KIT_ECO_BUFFER_CELL ?= BUFx4_ASAP7_75t_R
SLICE_KIT_ECO_SLEW_BUFFERS ?= 8
SLICE_KIT_ECO_ROUTE_ATTEMPTS ?= 3

SLICE_KIT_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) \
	WORK_HOME=$(abspath $(SLICE_KIT_ECO_WORK)) \
	PLATFORM_DIR=$(abspath $(KIT_UPDATE_PLATFORM_DIR)) \
	SLICE_RTL="$(abspath $(SLICE_RTL))" \
	DONT_USE_CELLS="$(KIT_UPDATE_SLICE_DONT_USE)" \
	FLOW_VARIANT=$(SLICE_KIT_ECO_VARIANT) \
	NUM_CORES=$(SLICE_KIT_ECO_THREADS)

.PHONY: slice-kit-eco slice-kit-eco-count slice-kit-eco-timing slice-kit-eco-views slice-kit-eco-banned-case \
	signoff-slice-eco

$(SLICE_KIT_ECO_WORK)/settings.txt: settings-force
	$(call settings,$@,'$(filter-out NUM_CORES=%,$(SLICE_KIT_ECO_ORFS))')

$(SLICE_KIT_ECO_OBJECTS)/vars.tcl: $(call src,$(SLICE_CONFIG)) $(SLICE_KIT_ECO_PLATFORM) $(SLICE_KIT_ECO_WORK)/settings.txt
	$(SLICE_KIT_ECO_ORFS) vars

# The frozen wires extracted with the updated rules
$(SLICE_KIT_ECO_REPORTS)/frozen_kit.spef: $(SLICE_KIT_ECO_START) $(SLICE_KIT_ECO_PLATFORM) $(SLICE_KIT_ECO_OBJECTS)/vars.tcl \
		$(call src,eco/extract_spef.tcl)
	mkdir -p $(SLICE_KIT_ECO_LOGS) $(SLICE_KIT_ECO_REPORTS)
	EXTRACT_VARS=$(SLICE_KIT_ECO_OBJECTS)/vars.tcl EXTRACT_DB=$(SLICE_KIT_ECO_START) EXTRACT_SPEF=$@ \
		$(SLICE_KIT_ECO_OPENROAD) eco/extract_spef.tcl > $(SLICE_KIT_ECO_LOGS)/5_extract_frozen.log 2>&1 \
		|| { tail -n 20 $(SLICE_KIT_ECO_LOGS)/5_extract_frozen.log; exit 1; }

# Banned cells out, then setup, hold, slew and capacitance on those
# parasitics. Each attempt is a session of its own, because the router keeps
# its first view of the database for the whole session. An attempt whose
# routing check names held nets beside the changed ones lists them and exits
# with 3, and the next attempt routes them with the changed nets.
$(STAGE_SETTINGS)/pcu_slice_kit_eco.txt: settings-force
	$(call stage_settings,$@,SLICE_KIT_ECO_SETUP_MARGIN SLICE_KIT_ECO_HOLD_MARGIN SLICE_KIT_ECO_HOLD_GUARD \
		SLICE_KIT_ECO_BUFFER_CELL SLICE_KIT_ECO_SLEW_BUFFERS SLICE_KIT_ECO_ROUTE_ATTEMPTS)

$(SLICE_KIT_ECO_RESULTS)/5_route.odb: $(SLICE_KIT_ECO_START) $(SLICE_KIT_ECO_PLATFORM) $(SLICE_KIT_ECO_OBJECTS)/vars.tcl \
		$(SLICE_KIT_ECO_REPORTS)/frozen_kit.spef $(call src,$(SLICE_SDC)) $(call src,eco/slice_kit_eco.tcl) \
		$(STAGE_SETTINGS)/pcu_slice_kit_eco.txt
	mkdir -p $(SLICE_KIT_ECO_LOGS) $(SLICE_KIT_ECO_REPORTS)
	rm -f $(SLICE_KIT_ECO_REPORTS)/kit_eco_neighbours.txt $(SLICE_KIT_ECO_LOGS)/5_kit_eco*.log
	for attempt in $$(seq $(SLICE_KIT_ECO_ROUTE_ATTEMPTS)); do \
		ECO_VARS=$(SLICE_KIT_ECO_OBJECTS)/vars.tcl ECO_DB=$(SLICE_KIT_ECO_START) \
			ECO_SPEF=$(SLICE_KIT_ECO_REPORTS)/frozen_kit.spef ECO_SDC=$(SLICE_SDC) \
			ECO_OUT=$(SLICE_KIT_ECO_RESULTS) ECO_REPORTS=$(SLICE_KIT_ECO_REPORTS) \
			ECO_SETUP_MARGIN=$(SLICE_KIT_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(SLICE_KIT_ECO_HOLD_MARGIN) \
			ECO_HOLD_GUARD=$(SLICE_KIT_ECO_HOLD_GUARD) ECO_BUFFER_CELL=$(SLICE_KIT_ECO_BUFFER_CELL) \
			ECO_SLEW_BUFFERS=$(SLICE_KIT_ECO_SLEW_BUFFERS) ECO_ATTEMPT=$$attempt \
			ECO_ROUTE_ATTEMPTS=$(SLICE_KIT_ECO_ROUTE_ATTEMPTS) ECO_THREADS=$(SLICE_KIT_ECO_THREADS) \
			ECO_NEIGHBOURS=$(SLICE_KIT_ECO_REPORTS)/kit_eco_neighbours.txt \
			$(SLICE_KIT_ECO_OPENROAD) eco/slice_kit_eco.tcl > $(SLICE_KIT_ECO_LOGS)/5_kit_eco_$$attempt.log 2>&1; \
		status=$$?; \
		test $$status -eq 3 || break; \
	done; \
	test $$status -eq 0 || { tail -n 30 $(SLICE_KIT_ECO_LOGS)/5_kit_eco_$$attempt.log; exit 1; }

# Final report with the updated rules' extraction, netlist and GDS, without
# the flow's drop analysis, as for the frozen slice
$(SLICE_KIT_ECO_RESULTS)/5_route.odb $(SLICE_KIT_ECO_RESULTS)/6_final.gds: $(call threads,SLICE_KIT_ECO_THREADS)

$(SLICE_KIT_ECO_RESULTS)/6_final.gds: $(SLICE_KIT_ECO_RESULTS)/5_route.odb
	$(SLICE_KIT_ECO_ORFS) do-finish PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=
	$(SLICE_KIT_ECO_ORFS) do-gds

$(SLICE_KIT_ECO_RESULTS)/6_final.odb $(SLICE_KIT_ECO_RESULTS)/6_final.v $(SLICE_KIT_ECO_RESULTS)/6_final.spef: \
	$(SLICE_KIT_ECO_RESULTS)/6_final.gds ;

# Banned instances left in the ECO's database; the sign-off configuration
# runs this on a clean copy and on one with a banned flop planted
slice-kit-eco-count:
	mkdir -p $(SLICE_KIT_ECO_REPORTS)
	set -o pipefail; COUNT_DB=$(SLICE_KIT_ECO_RESULTS)/6_final.odb $(KIT_UPDATE_OPENROAD) eco/count_banned.tcl \
		| grep -v '^\[INFO' | tee $(SLICE_KIT_ECO_REPORTS)/count_banned.txt

slice-kit-eco-banned-case:
	CASE_DB=$(SLICE_KIT_ECO_RESULTS)/6_final.odb $(KIT_UPDATE_OPENROAD) tests/cases/banned_flop_in_eco.tcl

# Both sign-off modes at SS and FF, before on the frozen wires and after
slice-kit-eco-timing: $(SLICE_KIT_ECO_RESULTS)/6_final.odb $(SLICE_KIT_ECO_RESULTS)/6_final.spef
	for mode in func shift; do \
		TIMING_VARS=$(SLICE_KIT_ECO_OBJECTS)/vars.tcl TIMING_DB=$(SLICE_KIT_ECO_START) \
			TIMING_SPEF=$(SLICE_KIT_ECO_REPORTS)/frozen_kit.spef TIMING_SDC=$(SLICE_SDC) TIMING_MODE=$$mode \
			TIMING_REPORT=$(SLICE_KIT_ECO_REPORTS)/timing_before_$$mode.rpt \
			$(SLICE_KIT_ECO_OPENROAD) eco/slice_kit_eco_timing.tcl > $(SLICE_KIT_ECO_LOGS)/timing_before_$$mode.log 2>&1 || exit 1; \
		TIMING_VARS=$(SLICE_KIT_ECO_OBJECTS)/vars.tcl TIMING_DB=$(SLICE_KIT_ECO_RESULTS)/6_final.odb \
			TIMING_SPEF=$(SLICE_KIT_ECO_RESULTS)/6_final.spef TIMING_SDC=$(SLICE_SDC) TIMING_MODE=$$mode \
			TIMING_REPORT=$(SLICE_KIT_ECO_REPORTS)/timing_after_$$mode.rpt \
			$(SLICE_KIT_ECO_OPENROAD) eco/slice_kit_eco_timing.tcl > $(SLICE_KIT_ECO_LOGS)/timing_after_$$mode.log 2>&1 || exit 1; \
	done
	cat $(SLICE_KIT_ECO_REPORTS)/timing_*.rpt

slice-kit-eco: $(SLICE_KIT_ECO_RESULTS)/6_final.gds
	cat $(SLICE_KIT_ECO_REPORTS)/kit_eco.rpt
	$(MAKE) --no-print-directory slice-kit-eco-timing slice-kit-eco-count

# Timing views of the ECO slice, a session for each corner
$(SLICE_KIT_ECO_VIEWS)/pcu_slice.lef $(SLICE_KIT_ECO_VIEWS)/pcu_slice_slow.lib $(SLICE_KIT_ECO_VIEWS)/pcu_slice_typical.lib \
		$(SLICE_KIT_ECO_VIEWS)/pcu_slice_fast.lib &: $(SLICE_KIT_ECO_RESULTS)/6_final.odb $(SLICE_KIT_ECO_RESULTS)/6_final.spef \
		$(call src,$(SLICE_SDC)) $(call src,flow/common/write_views.tcl) $(call src,flow/common/write_abstract.tcl)
	mkdir -p $(SLICE_KIT_ECO_VIEWS)
	for corner in $(VIEW_CORNERS); do \
		VIEW_DESIGN=pcu_slice VIEW_CORNER=$$corner VIEW_DB=$(SLICE_KIT_ECO_RESULTS)/6_final.odb \
			VIEW_SPEF=$(SLICE_KIT_ECO_RESULTS)/6_final.spef VIEW_SDC=$(SLICE_SDC) VIEW_OUT=$(SLICE_KIT_ECO_VIEWS) \
			VIEW_PLATFORM_DIR=$(KIT_UPDATE_PLATFORM_DIR) \
			$(SLICE_KIT_ECO_OPENROAD) flow/common/write_views.tcl > $(SLICE_KIT_ECO_VIEWS)/views_$$corner.log 2>&1 || exit 1; \
	done

slice-kit-eco-views: $(SLICE_KIT_ECO_VIEWS)/pcu_slice.lef $(SLICE_KIT_ECO_VIEWS)/pcu_slice_slow.lib \
	$(SLICE_KIT_ECO_VIEWS)/pcu_slice_typical.lib $(SLICE_KIT_ECO_VIEWS)/pcu_slice_fast.lib
	cp $(SLICE_KIT_ECO_RESULTS)/6_final.gds $(SLICE_KIT_ECO_VIEWS)/pcu_slice.gds
	cp $(SLICE_KIT_ECO_RESULTS)/6_final.v $(SLICE_KIT_ECO_VIEWS)/pcu_slice.v
	cp $(SLICE_KIT_ECO_RESULTS)/6_final.spef $(SLICE_KIT_ECO_VIEWS)/pcu_slice.spef
	cp $(SLICE_SDC) $(SLICE_KIT_ECO_VIEWS)/

signoff-slice-eco: slice-kit-eco
	$(SIGNOFF) signoff/pcu_slice_eco.toml --out build/signoff/slice_eco $(SIGNOFF_RECORD)
