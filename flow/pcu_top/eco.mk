# Timing ECOs on the routed top, each written as a flow variant of its own so
# that the base variant stays as it was routed. The routing ECO (eco_route)
# rebuffers the capture bus's port nets, repairs slew, setup and hold with new
# cells and routes every net again (flow/pcu_top/eco_route.tcl). The
# swap ECO (eco) then makes Vt swaps only (flow/common/eco_swap.tcl), so no
# wire moves: the clock taps first, then setup paths, then hold paths.

# The released top's ECO stages ran at eight threads
TOP_ECO_THREADS ?= 8
TOP_ECO_OPENROAD = openroad -no_init -exit -threads $(TOP_ECO_THREADS)
TOP_ECO_ORFS = $(filter-out NUM_CORES=%,$(TOP_ORFS)) NUM_CORES=$(TOP_ECO_THREADS)

TOP_ECO_ROUTE_VARIANT = eco_route
TOP_ECO_ROUTE_RESULTS = $(TOP_WORK)/results/asap7/pcu_top/$(TOP_ECO_ROUTE_VARIANT)
TOP_ECO_ROUTE_REPORTS = $(TOP_WORK)/reports/asap7/pcu_top/$(TOP_ECO_ROUTE_VARIANT)
TOP_ECO_ROUTE_LOGS = $(TOP_WORK)/logs/asap7/pcu_top/$(TOP_ECO_ROUTE_VARIANT)

# The reset pins' hold into the synchronizers, timed only in shift, needs
# about 80 ps at FF on rst_n; a BUFx2 at RVT gives some 12 ps there.
# reg_rst_n missed by 2.3 ps at FF after the last ECO.
TOP_ECO_RESET_HOLD ?= rst_n 8 reg_rst_n 2
TOP_ECO_SLEW_MARGIN ?= 10
# Drivers over this slew at SS on the flow's extraction take a larger size
TOP_ECO_SLEW_UPSIZE ?= 280
# Wide fan-outs shared among copies of their driver: a gate, whose widest
# net through buffers is split, and the number of copies
TOP_ECO_SPLIT ?= u_gather/_563_ 3
# The capture bus's port nets get new repeaters, one every 50 um along the
# middle channel
TOP_ECO_BUS_PORTS ?= cap_in* cap_out*
TOP_ECO_BUS_CELL ?= BUFx4f_ASAP7_75t_L
TOP_ECO_BUS_STEP ?= 50
# The route of every net stops after TOP_ECO_ROUTE_ITERATIONS passes, and
# each further attempt routes the nets that its markers, or the routing check,
# named, in TOP_ECO_MEND_ITERATIONS passes. The router's own count is final
# for the route of every net, where nothing is held, so the check after it is
# for the record; after a mend, which holds the other nets, it decides.
TOP_ECO_ROUTE_ITERATIONS ?= 64
TOP_ECO_MEND_ITERATIONS ?= 8
TOP_ECO_ROUTE_ATTEMPTS ?= 8
# Setup and hold margins of the repair, and its hold cell
TOP_ECO_ROUTE_SETUP_MARGIN ?= 5
TOP_ECO_ROUTE_HOLD_MARGIN ?= 5
TOP_ECO_ROUTE_HOLD_CELL ?= BUFx2_ASAP7_75t_R

# Each stage's own settings (eco/eco.mk, stage_settings)
TOP_ECO_ROUTE_SETTINGS = TOP_ECO_ROUTE_SETUP_MARGIN TOP_ECO_ROUTE_HOLD_MARGIN TOP_ECO_ROUTE_HOLD_CELL TOP_ECO_SLEW_MARGIN \
	TOP_ECO_RESET_HOLD TOP_ECO_SLEW_UPSIZE TOP_ECO_SPLIT TOP_ECO_BUS_PORTS TOP_ECO_BUS_CELL TOP_ECO_BUS_STEP \
	TOP_ECO_ROUTE_ITERATIONS TOP_ECO_MEND_ITERATIONS TOP_ECO_ROUTE_ATTEMPTS

.PHONY: top-eco-route top-eco-route-final

top-eco-route: $(TOP_ECO_ROUTE_RESULTS)/5_route.odb

$(STAGE_SETTINGS)/pcu_top_eco_route.txt: settings-force
	$(call stage_settings,$@,$(TOP_ECO_ROUTE_SETTINGS))

$(TOP_ECO_ROUTE_RESULTS)/5_route.odb: $(TOP_RESULTS)/6_final.odb $(TOP_OBJECTS)/vars.tcl $(call src,$(TOP_SDC)) \
		$(call src,flow/pcu_top/eco_route.tcl) $(call src,flow/common/held_route.tcl) $(call src,flow/common/held_route_mend.tcl) $(call src,flow/common/route_check.tcl) \
		$(STAGE_SETTINGS)/pcu_top_eco_route.txt
	@test $(TOP_RESULTS)/6_final.spef -nt $< || { echo "$(TOP_RESULTS)/6_final.spef is missing or older than $<"; exit 1; }
	mkdir -p $(TOP_ECO_ROUTE_LOGS) $(TOP_ECO_ROUTE_REPORTS)
	rm -f $(TOP_ECO_ROUTE_RESULTS)/5_route*.odb $(TOP_ECO_ROUTE_LOGS)/5_*.log
	ECO_VARS=$(TOP_OBJECTS)/vars.tcl ECO_DB=$< ECO_SDC=$(TOP_SDC) \
		ECO_SPEF_SLOW=$(TOP_RESULTS)/6_final.spef ECO_SPEF_FAST=$(TOP_RESULTS)/6_final.spef \
		ECO_OUT=$(TOP_ECO_ROUTE_RESULTS) ECO_REPORT=$(TOP_ECO_ROUTE_REPORTS)/eco.rpt \
		ECO_SETUP_MARGIN=$(TOP_ECO_ROUTE_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_ROUTE_HOLD_MARGIN) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
		ECO_HOLD_CELL=$(TOP_ECO_ROUTE_HOLD_CELL) ECO_RESET_HOLD="$(TOP_ECO_RESET_HOLD)" \
		ECO_SLEW_UPSIZE=$(TOP_ECO_SLEW_UPSIZE) ECO_SPLIT='$(TOP_ECO_SPLIT)' ECO_BUS_PORTS='$(TOP_ECO_BUS_PORTS)' \
		ECO_BUS_CELL=$(TOP_ECO_BUS_CELL) ECO_BUS_STEP=$(TOP_ECO_BUS_STEP) \
		ECO_ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) \
		$(TOP_ECO_OPENROAD) flow/pcu_top/eco_route.tcl > $(TOP_ECO_ROUTE_LOGS)/5_eco.log 2>&1; \
	status=$$?; attempt=1; log=$(TOP_ECO_ROUTE_LOGS)/5_eco.log; \
	while true; do \
		if test $$status -eq 0; then \
			CHECK_DB=$(TOP_ECO_ROUTE_RESULTS)/5_route.odb CHECK_NETS=$(TOP_ECO_ROUTE_RESULTS)/eco_route_nets.txt \
				CHECK_REPORT=$(TOP_ECO_ROUTE_REPORTS)/route_check_$$attempt.rpt \
				CHECK_NAMED=$(TOP_ECO_ROUTE_RESULTS)/eco_route_mend.txt \
				$(TOP_ECO_OPENROAD) flow/common/route_check.tcl > $(TOP_ECO_ROUTE_LOGS)/5_check_$$attempt.log 2>&1 \
				|| { tail -n 20 $(TOP_ECO_ROUTE_LOGS)/5_check_$$attempt.log; exit 1; }; \
			grep FLW-097 $(TOP_ECO_ROUTE_LOGS)/5_check_$$attempt.log; \
			test $$attempt -gt 1 || break; \
			test -s $(TOP_ECO_ROUTE_RESULTS)/eco_route_mend.txt || break; \
			mv $(TOP_ECO_ROUTE_RESULTS)/5_route.odb $(TOP_ECO_ROUTE_RESULTS)/5_route_attempt.odb; \
		elif test $$status -ne 3; then \
			tail -n 20 $$log; exit 1; \
		fi; \
		test $$attempt -lt $(TOP_ECO_ROUTE_ATTEMPTS) \
			|| { echo "the routed nets still break rules after $$attempt attempts, see $$log"; exit 1; }; \
		attempt=$$((attempt + 1)); log=$(TOP_ECO_ROUTE_LOGS)/5_mend_$$attempt.log; \
		mv $(TOP_ECO_ROUTE_RESULTS)/5_route_attempt.odb $(TOP_ECO_ROUTE_RESULTS)/5_route_input.odb; \
		ECO_VARS=$(TOP_OBJECTS)/vars.tcl MEND_DB=$(TOP_ECO_ROUTE_RESULTS)/5_route_input.odb \
			MEND_NETS=$(TOP_ECO_ROUTE_RESULTS)/eco_route_mend.txt MEND_ROUTED=$(TOP_ECO_ROUTE_RESULTS)/eco_route_nets.txt \
			MEND_OUT=$(TOP_ECO_ROUTE_RESULTS) MEND_REPORT=$(TOP_ECO_ROUTE_REPORTS)/eco_route_drc_$$attempt.rpt \
			MEND_ITERATIONS=$(TOP_ECO_MEND_ITERATIONS) \
			$(TOP_ECO_OPENROAD) flow/common/held_route_mend.tcl > $$log 2>&1; \
		status=$$?; \
	done; \
	rm -f $(TOP_ECO_ROUTE_RESULTS)/5_route_input.odb; \
	echo "route attempts: $$attempt" >> $(TOP_ECO_ROUTE_REPORTS)/eco.rpt
	cat $(TOP_ECO_ROUTE_REPORTS)/eco.rpt

top-eco-route-final: $(TOP_ECO_ROUTE_RESULTS)/6_final.gds

$(TOP_ECO_ROUTE_RESULTS)/6_final.gds: $(TOP_ECO_ROUTE_RESULTS)/5_route.odb $(TOP_SLICE_GDS)
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(TOP_ECO_ROUTE_VARIANT) do-finish > $(TOP_WORK)/eco_route_final.log 2>&1
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(TOP_ECO_ROUTE_VARIANT) do-gds > $(TOP_WORK)/eco_route_gds.log 2>&1

$(TOP_ECO_ROUTE_RESULTS)/6_final.odb $(TOP_ECO_ROUTE_RESULTS)/6_final.spef: $(TOP_ECO_ROUTE_RESULTS)/6_final.gds ;

# The swap-only ECO starts from the routing ECO's variant, so that the clock
# taps are trimmed on the final wires
TOP_ECO_INPUT ?= $(TOP_ECO_ROUTE_RESULTS)

TOP_ECO_VARIANT = eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/pcu_top/$(TOP_ECO_VARIANT)
TOP_ECO_REPORTS = $(TOP_WORK)/reports/asap7/pcu_top/$(TOP_ECO_VARIANT)
TOP_ECO_LOGS = $(TOP_WORK)/logs/asap7/pcu_top/$(TOP_ECO_VARIANT)

# Parasitics: the flow's own extraction, for the slow and the fast corner
TOP_ECO_SPEF_SLOW ?= $(TOP_ECO_INPUT)/6_final.spef
TOP_ECO_SPEF_FAST ?= $(TOP_ECO_INPUT)/6_final.spef


# The flow's mode times scan_en into every SE pin at the core rate, which no
# sign-off mode does, so the ECO repairs func
TOP_ECO_MODE ?= func
TOP_ECO_SETUP_MARGIN ?= 2
TOP_ECO_HOLD_MARGIN ?= 2
# A hold cell may go two Vt steps slower: one step left coef_data[12] into
# row_coef_data[12] 1.7 ps short at FF on an inverter that had gone SLVT to LVT
TOP_ECO_HOLD_STEPS ?= 2
TOP_ECO_SETUP_PATHS ?= 300
TOP_ECO_EDITS ?= flow/pcu_top/eco_edits.tcl

.PHONY: top-eco top-eco-final

top-eco: $(TOP_ECO_RESULTS)/5_route.odb

$(STAGE_SETTINGS)/pcu_top_eco.txt: settings-force
	$(call stage_settings,$@,TOP_ECO_INPUT TOP_ECO_SPEF_SLOW TOP_ECO_SPEF_FAST TOP_ECO_MODE TOP_ECO_SETUP_MARGIN \
		TOP_ECO_HOLD_MARGIN TOP_ECO_HOLD_STEPS TOP_ECO_SETUP_PATHS TOP_ECO_EDITS)

$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_ECO_INPUT)/6_final.odb $(TOP_OBJECTS)/vars.tcl $(call src,$(TOP_SDC)) \
		$(call src,flow/common/eco_swap.tcl) $(call src,$(TOP_ECO_EDITS)) $(call src,flow/pcu_top/clock_vt_trim.tcl) $(call src,flow/pcu_top/slew_swaps.tcl) \
		$(call src,flow/pcu_top/clock_tree.tcl) $(call src,flow/pcu_top/geometry.tcl) $(STAGE_SETTINGS)/pcu_top_eco.txt
	@for spef in $(TOP_ECO_SPEF_SLOW) $(TOP_ECO_SPEF_FAST); do \
		test $$spef -nt $< || { echo "$$spef is missing or older than $<"; exit 1; }; \
	done
	mkdir -p $(TOP_ECO_LOGS)
	ECO_VARS=$(TOP_OBJECTS)/vars.tcl ECO_DB=$< ECO_SDC=$(TOP_SDC) ECO_MODE=$(TOP_ECO_MODE) \
		ECO_SPEF_SLOW=$(TOP_ECO_SPEF_SLOW) ECO_SPEF_FAST=$(TOP_ECO_SPEF_FAST) \
		ECO_OUT=$(TOP_ECO_RESULTS) ECO_REPORT=$(TOP_ECO_REPORTS)/eco.rpt \
		ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
		ECO_HOLD_STEPS=$(TOP_ECO_HOLD_STEPS) ECO_SETUP_PATHS=$(TOP_ECO_SETUP_PATHS) \
		ECO_EDITS_TCL=$(TOP_ECO_EDITS) \
		$(TOP_ECO_OPENROAD) flow/common/eco_swap.tcl > $(TOP_ECO_LOGS)/5_eco.log 2>&1 \
		|| { tail -n 20 $(TOP_ECO_LOGS)/5_eco.log; exit 1; }
	cat $(TOP_ECO_REPORTS)/eco.rpt

# Final report, netlist, parasitics and GDS of the variant, as for the base
top-eco-final: $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/5_route.odb $(TOP_SLICE_GDS)
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-finish > $(TOP_WORK)/eco_final.log 2>&1
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-gds > $(TOP_WORK)/eco_gds.log 2>&1

$(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.v $(TOP_ECO_RESULTS)/6_final.spef: \
	$(TOP_ECO_RESULTS)/6_final.gds ;

# Last fixes with new cells after the swap ECO (flow/pcu_top/eco_fix.tcl):
# repeaters on nets whose far pins the route of every net left over the slew
# target, and hold cells where no swap mends. Only the changed nets are routed,
# among held ones, so the fresh-session routing check decides after every
# attempt, and each further attempt routes the nets that it named.
TOP_FIX_VARIANT = eco_fix
TOP_FIX_RESULTS = $(TOP_WORK)/results/asap7/pcu_top/$(TOP_FIX_VARIANT)
TOP_FIX_REPORTS = $(TOP_WORK)/reports/asap7/pcu_top/$(TOP_FIX_VARIANT)
TOP_FIX_LOGS = $(TOP_WORK)/logs/asap7/pcu_top/$(TOP_FIX_VARIANT)
TOP_FIX_SLEW_TARGET ?= 315
TOP_FIX_SLEW_CELL ?= BUFx4f_ASAP7_75t_L
TOP_FIX_HOLD_CELL ?= BUFx2_ASAP7_75t_R
TOP_FIX_HOLD_MARGIN ?= 2
TOP_FIX_SETUP_GUARD ?= 40
TOP_FIX_ATTEMPTS ?= 6
# A repeater cell here puts one on the net of most capacitance of each path
# short of TOP_FIX_SETUP_MARGIN ps at SS; empty adds none
TOP_FIX_SETUP_SPLIT ?=
TOP_FIX_SETUP_MARGIN ?= 2
# Corners at which hold is mended: FF, or slow fast where SS misses too
TOP_FIX_HOLD_CORNERS ?= fast
# A half-width in um here makes the routing check count a marker only if a
# check centred on it finds it again (false markers at the checker's tile
# edges); empty counts every marker
TOP_FIX_CHECK_RECHECK ?=
# A distance in um here lists, with the nets of each marker, every net with
# metal that near it, for the next attempt, once an attempt's markers name the
# very nets that it routed; empty lists the marker's nets
TOP_FIX_CHECK_NEAR ?=
# 1 routes every signal net again in the first attempt, as the routing ECO does
TOP_FIX_ROUTE_ALL ?= 0
# A slew in ps here gives a repeater (TOP_FIX_BLOCK_CELL) to each slice input
# over it at SS whose setup slack is under TOP_FIX_BLOCK_GUARD ps; empty adds
# none
TOP_FIX_BLOCK_SLEW ?=
TOP_FIX_BLOCK_GUARD ?=
TOP_FIX_BLOCK_CELL ?= $(TOP_FIX_SLEW_CELL)
# A distance in um here moves each buffer that stands further than that from
# its loads, while its driver is within TOP_FIX_MOVE_NEAR um of them, on a path
# short of TOP_FIX_MOVE_GUARD ps at SS, to its loads; empty moves none
TOP_FIX_MOVE_DETOUR ?=
TOP_FIX_MOVE_NEAR ?=
TOP_FIX_MOVE_GUARD ?=
# A step in um here lets a repeater stand at points that far apart along each
# wire of the net's route; empty takes only the ends of its shapes
TOP_FIX_ROUTE_SAMPLE ?=


# The fix stage's own settings, for each stage that runs it, with the
# variable that names its route of every net
TOP_FIX_SETTINGS = TOP_FIX_SLEW_TARGET TOP_FIX_SLEW_CELL TOP_FIX_HOLD_CELL TOP_FIX_HOLD_MARGIN TOP_FIX_SETUP_GUARD \
	TOP_FIX_ATTEMPTS TOP_FIX_SETUP_SPLIT TOP_FIX_SETUP_MARGIN TOP_FIX_HOLD_CORNERS TOP_FIX_CHECK_RECHECK TOP_FIX_CHECK_NEAR \
	TOP_FIX_BLOCK_SLEW TOP_FIX_BLOCK_GUARD TOP_FIX_BLOCK_CELL TOP_FIX_MOVE_DETOUR TOP_FIX_MOVE_NEAR TOP_FIX_MOVE_GUARD \
	TOP_FIX_ROUTE_SAMPLE TOP_ECO_MEND_ITERATIONS

.PHONY: top-eco-fix top-eco-fix-final

top-eco-fix: $(TOP_FIX_RESULTS)/5_route.odb

# The fix stage and its route attempts, for the frozen top and for its
# kit-update ECO:
# $(call eco_fix_stage,vars,database,parasitics,results,reports,logs,openroad,route_all,route_plain[,settings,script])
# where a stage runs another script than eco_fix.tcl with the same route
# attempts, its own settings go before the command
define eco_fix_stage
	mkdir -p $(6) $(5)
	rm -f $(4)/5_route*.odb $(6)/5_*.log $(4)/eco_route_previous.txt
	ECO_VARS=$(1) ECO_DB=$(2) ECO_SDC=$(TOP_SDC) ECO_SPEF=$(3) \
		ECO_OUT=$(4) ECO_REPORT=$(5)/eco.rpt \
		ECO_SLEW_CELL=$(TOP_FIX_SLEW_CELL) ECO_SLEW_TARGET=$(TOP_FIX_SLEW_TARGET) \
		ECO_HOLD_CELL=$(TOP_FIX_HOLD_CELL) ECO_HOLD_MARGIN=$(TOP_FIX_HOLD_MARGIN) ECO_SETUP_GUARD=$(TOP_FIX_SETUP_GUARD) \
		ECO_ROUTE_ITERATIONS=$(TOP_ECO_MEND_ITERATIONS) ECO_ROUTE_ALL=$(8) ECO_ROUTE_PLAIN=$(or $(9),0) \
		ECO_SETUP_SPLIT=$(TOP_FIX_SETUP_SPLIT) ECO_SETUP_MARGIN=$(TOP_FIX_SETUP_MARGIN) \
		ECO_HOLD_CORNERS="$(TOP_FIX_HOLD_CORNERS)" \
		ECO_BLOCK_SLEW=$(TOP_FIX_BLOCK_SLEW) ECO_BLOCK_GUARD=$(TOP_FIX_BLOCK_GUARD) ECO_BLOCK_CELL=$(TOP_FIX_BLOCK_CELL) \
		ECO_MOVE_DETOUR=$(TOP_FIX_MOVE_DETOUR) ECO_MOVE_NEAR=$(TOP_FIX_MOVE_NEAR) ECO_MOVE_GUARD=$(TOP_FIX_MOVE_GUARD) \
		ECO_ROUTE_SAMPLE=$(TOP_FIX_ROUTE_SAMPLE) $(10) \
		$(7) $(or $(11),flow/pcu_top/eco_fix.tcl) > $(6)/5_eco.log 2>&1; \
	status=$$?; attempt=1; log=$(6)/5_eco.log; \
	while true; do \
		if test $$status -eq 0; then \
			CHECK_DB=$(4)/5_route.odb CHECK_NETS=$(4)/eco_route_nets.txt \
				CHECK_REPORT=$(5)/route_check_$$attempt.rpt CHECK_NAMED=$(4)/eco_route_mend.txt \
				CHECK_RECHECK=$(TOP_FIX_CHECK_RECHECK) \
				$(if $(TOP_FIX_CHECK_NEAR),CHECK_NEAR=$(TOP_FIX_CHECK_NEAR) CHECK_PREVIOUS=$(4)/eco_route_previous.txt) \
				$(7) flow/common/route_check.tcl > $(6)/5_check_$$attempt.log 2>&1 \
				|| { tail -n 20 $(6)/5_check_$$attempt.log; exit 1; }; \
			grep FLW-097 $(6)/5_check_$$attempt.log; \
			test -s $(4)/eco_route_mend.txt || break; \
			mv $(4)/5_route.odb $(4)/5_route_attempt.odb; \
		elif test $$status -ne 3; then \
			tail -n 20 $$log; exit 1; \
		fi; \
		test $$attempt -lt $(TOP_FIX_ATTEMPTS) \
			|| { echo "the routed nets still break rules after $$attempt attempts, see $$log"; exit 1; }; \
		attempt=$$((attempt + 1)); log=$(6)/5_mend_$$attempt.log; \
		mv $(4)/5_route_attempt.odb $(4)/5_route_input.odb; \
		cp $(4)/eco_route_mend.txt $(4)/eco_route_previous.txt; \
		ECO_VARS=$(1) MEND_DB=$(4)/5_route_input.odb \
			MEND_NETS=$(4)/eco_route_mend.txt MEND_ROUTED=$(4)/eco_route_nets.txt \
			MEND_OUT=$(4) MEND_REPORT=$(5)/eco_route_drc_$$attempt.rpt \
			MEND_ITERATIONS=$(TOP_ECO_MEND_ITERATIONS) MEND_PLAIN=$(or $(9),0) \
			$(7) flow/common/held_route_mend.tcl > $$log 2>&1; \
		status=$$?; \
	done; \
	rm -f $(4)/5_route_input.odb; \
	echo "route attempts: $$attempt" >> $(5)/eco.rpt
	cat $(5)/eco.rpt
endef

$(STAGE_SETTINGS)/pcu_top_eco_fix.txt: settings-force
	$(call stage_settings,$@,$(TOP_FIX_SETTINGS) TOP_FIX_ROUTE_ALL)

$(TOP_FIX_RESULTS)/5_route.odb: $(TOP_ECO_RESULTS)/6_final.odb $(TOP_OBJECTS)/vars.tcl $(call src,$(TOP_SDC)) \
		$(call src,flow/pcu_top/eco_fix.tcl) $(call src,flow/common/held_route.tcl) $(call src,flow/common/held_route_mend.tcl) $(call src,flow/common/route_check.tcl) \
		$(STAGE_SETTINGS)/pcu_top_eco_fix.txt
	@test $(TOP_ECO_RESULTS)/6_final.spef -nt $< || { echo "$(TOP_ECO_RESULTS)/6_final.spef is missing or older than $<"; exit 1; }
	$(call eco_fix_stage,$(TOP_OBJECTS)/vars.tcl,$<,$(TOP_ECO_RESULTS)/6_final.spef,$(TOP_FIX_RESULTS),$(TOP_FIX_REPORTS),$(TOP_FIX_LOGS),$(TOP_ECO_OPENROAD),$(TOP_FIX_ROUTE_ALL))

top-eco-fix-final: $(TOP_FIX_RESULTS)/6_final.gds

$(TOP_FIX_RESULTS)/6_final.gds: $(TOP_FIX_RESULTS)/5_route.odb $(TOP_SLICE_GDS)
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(TOP_FIX_VARIANT) do-finish > $(TOP_WORK)/eco_fix_final.log 2>&1
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(TOP_FIX_VARIANT) do-gds > $(TOP_WORK)/eco_fix_gds.log 2>&1

$(TOP_FIX_RESULTS)/6_final.odb $(TOP_FIX_RESULTS)/6_final.v $(TOP_FIX_RESULTS)/6_final.spef: \
	$(TOP_FIX_RESULTS)/6_final.gds ;

# A swap round for flat timing, on the fix stage's route, as the kit-update
# ECO ends with one (kit_eco_flat, eco/top_eco.mk). The top's constraints
# count each core input's budget from the mean clock arrival at the top's own
# registers, flat timing from the mean over the slices' registers as well,
# which lies later at SS: 917.1 against 867.0 ps on the fix stage of the top
# rebuilt from an empty folder, where flat timing with the flow's extraction
# missed setup by 41.0 ps on 38 endpoints from env_ready that the top's own
# timing meets by 9.1 ps. The Vt swaps of eco_swap.tcl here judge the
# functional core inputs' budgets TOP_FLAT_INPUT_SHIFT ps tighter
# (flow/pcu_top/flat_inputs.tcl), in that session alone; swaps move no wire.
# At FF, on the hold push's route of the top laid out from commit 85a168a,
# flat timing with the flow's extraction missed hold by 3.7 ps on bf_valid
# paths that the top's own timing met with at least 3.6 ps, although on that
# layout's base route the flat reference lay 39.8 ps later than the top's at
# FF; the cause of the gap is not known. The same sessions therefore count
# the minimum budgets TOP_FLAT_INPUT_HOLD_SHIFT ps before the reference, as
# a margin, and so do the hold push and the flat timing's swap round below.
# Each session logs its reference pin and arrivals (FLW-952), and flat timing
# logs its own, so that both shifts can be read off a run.
TOP_FLAT_VARIANT = eco_flat
TOP_FLAT_RESULTS = $(TOP_WORK)/results/asap7/pcu_top/$(TOP_FLAT_VARIANT)
TOP_FLAT_REPORTS = $(TOP_WORK)/reports/asap7/pcu_top/$(TOP_FLAT_VARIANT)
TOP_FLAT_LOGS = $(TOP_WORK)/logs/asap7/pcu_top/$(TOP_FLAT_VARIANT)
TOP_FLAT_INPUT_SHIFT ?= 51
TOP_FLAT_INPUT_HOLD_SHIFT ?= 10
# The files that a session with the flat view sources
TOP_FLAT_INPUT_FILES = flow/pcu_top/flat_inputs.tcl flow/common/clock_reference.tcl

$(STAGE_SETTINGS)/pcu_top_eco_flat.txt: settings-force
	$(call stage_settings,$@,TOP_ECO_SETUP_MARGIN TOP_ECO_HOLD_MARGIN TOP_ECO_HOLD_STEPS TOP_ECO_SETUP_PATHS \
		TOP_FLAT_INPUT_SHIFT TOP_FLAT_INPUT_HOLD_SHIFT)

$(TOP_FLAT_RESULTS)/5_route.odb: $(TOP_FIX_RESULTS)/6_final.odb $(TOP_OBJECTS)/vars.tcl $(call src,$(TOP_SDC)) \
		$(call src,flow/common/eco_swap.tcl) $(call src,$(TOP_FLAT_INPUT_FILES)) $(STAGE_SETTINGS)/pcu_top_eco_flat.txt
	@test $(TOP_FIX_RESULTS)/6_final.spef -nt $< || { echo "$(TOP_FIX_RESULTS)/6_final.spef is missing or older than $<"; exit 1; }
	mkdir -p $(TOP_FLAT_LOGS) $(TOP_FLAT_REPORTS)
	ECO_VARS=$(TOP_OBJECTS)/vars.tcl ECO_DB=$< ECO_SDC=$(TOP_SDC) ECO_MODE=func \
		ECO_SPEF_SLOW=$(TOP_FIX_RESULTS)/6_final.spef ECO_SPEF_FAST=$(TOP_FIX_RESULTS)/6_final.spef \
		ECO_OUT=$(TOP_FLAT_RESULTS) ECO_REPORT=$(TOP_FLAT_REPORTS)/eco.rpt \
		ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
		ECO_HOLD_STEPS=$(TOP_ECO_HOLD_STEPS) ECO_SETUP_PATHS=$(TOP_ECO_SETUP_PATHS) \
		ECO_EDITS_TCL=flow/pcu_top/flat_inputs.tcl ECO_INPUT_SHIFT=$(TOP_FLAT_INPUT_SHIFT) \
		ECO_INPUT_HOLD_SHIFT=$(TOP_FLAT_INPUT_HOLD_SHIFT) \
		$(TOP_ECO_OPENROAD) flow/common/eco_swap.tcl > $(TOP_FLAT_LOGS)/5_eco.log 2>&1 \
		|| { tail -n 20 $(TOP_FLAT_LOGS)/5_eco.log; exit 1; }
	cat $(TOP_FLAT_REPORTS)/eco.rpt

$(TOP_FLAT_RESULTS)/6_final.gds: $(TOP_FLAT_RESULTS)/5_route.odb $(TOP_SLICE_GDS)
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(TOP_FLAT_VARIANT) do-finish > $(TOP_WORK)/eco_flat_final.log 2>&1
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(TOP_FLAT_VARIANT) do-gds > $(TOP_WORK)/eco_flat_gds.log 2>&1

$(TOP_FLAT_RESULTS)/6_final.odb $(TOP_FLAT_RESULTS)/6_final.v $(TOP_FLAT_RESULTS)/6_final.spef: \
	$(TOP_FLAT_RESULTS)/6_final.gds ;

.PHONY: top-eco-flat
top-eco-flat: $(TOP_FLAT_RESULTS)/6_final.gds

# Hold buffers off the paths that the flat swap round left short
# (flow/pcu_top/hold_trim.tcl), a variant beside the stages that sign off.
# It ran on the top of release 1.3 (commit 64fc31c, tag v1.3), laid out from
# commit 0d79e96, whose paths from env_ready stayed 5.7 ps short at SS with
# the budgets as flat timing counts them, every cell on them SLVT, three of
# them hold buffers on env_ready with 16.8 ps of hold to spare at FF. A hold
# buffer goes while hold through it keeps TOP_TRIM_HOLD_MARGIN ps beside its
# own delay, at most TOP_TRIM_LIMIT of them; the merged nets are routed among
# held ones, with the fix stage's route attempts. On the top laid out from
# commit 85a168a no hold buffer passes that test, so the stage stops with an
# error (runs/sequencer_enable.rst), and the slice-input repeaters below take
# the flat swap round's route instead. Neither the hand-off views nor the
# kit-update ECO take this variant. It keeps the minimum input budgets at the
# reference, as it ran (no hold shift).
TOP_TRIM_VARIANT = eco_trim
TOP_TRIM_RESULTS = $(TOP_WORK)/results/asap7/pcu_top/$(TOP_TRIM_VARIANT)
TOP_TRIM_REPORTS = $(TOP_WORK)/reports/asap7/pcu_top/$(TOP_TRIM_VARIANT)
TOP_TRIM_LOGS = $(TOP_WORK)/logs/asap7/pcu_top/$(TOP_TRIM_VARIANT)
TOP_TRIM_SETUP_MARGIN ?= 2
TOP_TRIM_HOLD_MARGIN ?= 5
TOP_TRIM_LIMIT ?= 2

$(STAGE_SETTINGS)/pcu_top_eco_trim.txt: settings-force
	$(call stage_settings,$@,TOP_FLAT_INPUT_SHIFT TOP_TRIM_SETUP_MARGIN TOP_TRIM_HOLD_MARGIN TOP_TRIM_LIMIT \
		TOP_FIX_ATTEMPTS TOP_ECO_MEND_ITERATIONS)

$(TOP_TRIM_RESULTS)/5_route.odb: $(TOP_FLAT_RESULTS)/6_final.odb $(TOP_OBJECTS)/vars.tcl $(call src,$(TOP_SDC)) \
		$(call src,flow/pcu_top/hold_trim.tcl) $(call src,$(TOP_FLAT_INPUT_FILES)) $(call src,flow/common/held_route.tcl) \
		$(call src,flow/common/held_route_mend.tcl) $(call src,flow/common/route_check.tcl) $(STAGE_SETTINGS)/pcu_top_eco_trim.txt
	@test $(TOP_FLAT_RESULTS)/6_final.spef -nt $< || { echo "$(TOP_FLAT_RESULTS)/6_final.spef is missing or older than $<"; exit 1; }
	$(call eco_fix_stage,$(TOP_OBJECTS)/vars.tcl,$<,$(TOP_FLAT_RESULTS)/6_final.spef,$(TOP_TRIM_RESULTS),$(TOP_TRIM_REPORTS),$(TOP_TRIM_LOGS),$(TOP_ECO_OPENROAD),0,0,\
		ECO_EDITS_TCL=flow/pcu_top/flat_inputs.tcl ECO_INPUT_SHIFT=$(TOP_FLAT_INPUT_SHIFT) ECO_INPUT_HOLD_SHIFT=0 ECO_TRIM_LIMIT=$(TOP_TRIM_LIMIT) \
		ECO_SETUP_MARGIN=$(TOP_TRIM_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_TRIM_HOLD_MARGIN),flow/pcu_top/hold_trim.tcl)

$(TOP_TRIM_RESULTS)/6_final.gds: $(TOP_TRIM_RESULTS)/5_route.odb $(TOP_SLICE_GDS)
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(TOP_TRIM_VARIANT) do-finish > $(TOP_WORK)/eco_trim_final.log 2>&1
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(TOP_TRIM_VARIANT) do-gds > $(TOP_WORK)/eco_trim_gds.log 2>&1

$(TOP_TRIM_RESULTS)/6_final.odb $(TOP_TRIM_RESULTS)/6_final.v $(TOP_TRIM_RESULTS)/6_final.spef: \
	$(TOP_TRIM_RESULTS)/6_final.gds ;

.PHONY: top-eco-trim
top-eco-trim: $(TOP_TRIM_RESULTS)/6_final.gds

# Repeaters at slice inputs with slow edges, the fix stage's ECO_BLOCK_* on
# the flat swap round's route, as the kit-update ECO's closing stage gives
# them. On the top of release 1.3, flat timing with the flow's extraction
# after the hold trim missed setup at SS by 30.0 ps on one endpoint, slice 0's reset register
# behind its rst_n pin, which the top's own timing meets by 46.1 ps through
# the slice's model: the pin sees 261.5 ps of slew at the end of a 34.7 fF
# net. A slice input over TOP_BLOCK_SLEW ps at SS with under
# TOP_BLOCK_GUARD ps of setup in the top's view gets a repeater; the stage's
# other fixes run with the fix stage's targets, and its nets are routed among
# held ones, a marker counting only where a check centred on it finds it again.
TOP_BLOCK_VARIANT = eco_block
TOP_BLOCK_RESULTS = $(TOP_WORK)/results/asap7/pcu_top/$(TOP_BLOCK_VARIANT)
TOP_BLOCK_REPORTS = $(TOP_WORK)/reports/asap7/pcu_top/$(TOP_BLOCK_VARIANT)
TOP_BLOCK_LOGS = $(TOP_WORK)/logs/asap7/pcu_top/$(TOP_BLOCK_VARIANT)
TOP_BLOCK_SLEW ?= 250
TOP_BLOCK_GUARD ?= 60

$(TOP_BLOCK_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_eco_block.txt: private TOP_FIX_BLOCK_SLEW = $(TOP_BLOCK_SLEW)
$(TOP_BLOCK_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_eco_block.txt: private TOP_FIX_BLOCK_GUARD = $(TOP_BLOCK_GUARD)
$(TOP_BLOCK_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_eco_block.txt: private TOP_FIX_ATTEMPTS = 10
$(TOP_BLOCK_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_eco_block.txt: private TOP_FIX_CHECK_RECHECK = 2

$(STAGE_SETTINGS)/pcu_top_eco_block.txt: settings-force
	$(call stage_settings,$@,$(TOP_FIX_SETTINGS))

$(TOP_BLOCK_RESULTS)/5_route.odb: $(TOP_FLAT_RESULTS)/6_final.odb $(TOP_OBJECTS)/vars.tcl $(call src,$(TOP_SDC)) \
		$(call src,flow/pcu_top/eco_fix.tcl) $(call src,flow/common/held_route.tcl) $(call src,flow/common/held_route_mend.tcl) \
		$(call src,flow/common/route_check.tcl) $(STAGE_SETTINGS)/pcu_top_eco_block.txt
	@test $(TOP_FLAT_RESULTS)/6_final.spef -nt $< || { echo "$(TOP_FLAT_RESULTS)/6_final.spef is missing or older than $<"; exit 1; }
	$(call eco_fix_stage,$(TOP_OBJECTS)/vars.tcl,$<,$(TOP_FLAT_RESULTS)/6_final.spef,$(TOP_BLOCK_RESULTS),$(TOP_BLOCK_REPORTS),$(TOP_BLOCK_LOGS),$(TOP_ECO_OPENROAD),0,0)

$(TOP_BLOCK_RESULTS)/6_final.gds: $(TOP_BLOCK_RESULTS)/5_route.odb $(TOP_SLICE_GDS)
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(TOP_BLOCK_VARIANT) do-finish > $(TOP_WORK)/eco_block_final.log 2>&1
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(TOP_BLOCK_VARIANT) do-gds > $(TOP_WORK)/eco_block_gds.log 2>&1

$(TOP_BLOCK_RESULTS)/6_final.odb $(TOP_BLOCK_RESULTS)/6_final.v $(TOP_BLOCK_RESULTS)/6_final.spef: \
	$(TOP_BLOCK_RESULTS)/6_final.gds ;

.PHONY: top-eco-block
top-eco-block: $(TOP_BLOCK_RESULTS)/6_final.gds

# Hold delay moved from shared input stems to the endpoints that need it
# (flow/pcu_top/hold_push.tcl), on the slice-input repeaters' route. On the
# top laid out from commit 85a168a the routing ECO's hold repair left four
# hold buffers in series on env_ready before the gather's load-enable OR and
# three on bf_valid before the sequencer's framing logic, about 70 ps at SS
# on each of the paths that flat timing, counting the inputs' budgets from its
# later reference, found short: with the functional core inputs' budgets 51 ps
# tighter (TOP_FLAT_INPUT_SHIFT), the worst paths from bf_valid and env_ready
# stood at -52.3 and -36.2 ps on the routing ECO's route, where the registers
# that needed the delay for hold (the credit counter's hold-off, the
# sequencer's state, release_slots, env_valid) had 122 to 210 ps of setup to
# spare. A hold buffer on the worst setup path goes while that path is short of
# the fix stage's setup margin, at most TOP_PUSH_LIMIT of them; every endpoint
# then short of the fix stage's hold margin at FF gets a hold cell at its pin
# where setup keeps the fix stage's guard, in up to TOP_PUSH_ROUNDS rounds,
# and the stage fails if one is left. Its nets are routed among held ones with
# the fix stage's route attempts.
TOP_PUSH_VARIANT = eco_push
TOP_PUSH_RESULTS = $(TOP_WORK)/results/asap7/pcu_top/$(TOP_PUSH_VARIANT)
TOP_PUSH_REPORTS = $(TOP_WORK)/reports/asap7/pcu_top/$(TOP_PUSH_VARIANT)
TOP_PUSH_LOGS = $(TOP_WORK)/logs/asap7/pcu_top/$(TOP_PUSH_VARIANT)
TOP_PUSH_LIMIT ?= 8
TOP_PUSH_ROUNDS ?= 3

$(STAGE_SETTINGS)/pcu_top_eco_push.txt: settings-force
	$(call stage_settings,$@,$(TOP_FIX_SETTINGS) TOP_FLAT_INPUT_SHIFT TOP_FLAT_INPUT_HOLD_SHIFT TOP_PUSH_LIMIT TOP_PUSH_ROUNDS)

$(TOP_PUSH_RESULTS)/5_route.odb: $(TOP_BLOCK_RESULTS)/6_final.odb $(TOP_OBJECTS)/vars.tcl $(call src,$(TOP_SDC)) \
		$(call src,flow/pcu_top/hold_push.tcl) $(call src,$(TOP_FLAT_INPUT_FILES)) $(call src,flow/common/held_route.tcl) \
		$(call src,flow/common/held_route_mend.tcl) $(call src,flow/common/route_check.tcl) $(STAGE_SETTINGS)/pcu_top_eco_push.txt
	@test $(TOP_BLOCK_RESULTS)/6_final.spef -nt $< || { echo "$(TOP_BLOCK_RESULTS)/6_final.spef is missing or older than $<"; exit 1; }
	$(call eco_fix_stage,$(TOP_OBJECTS)/vars.tcl,$<,$(TOP_BLOCK_RESULTS)/6_final.spef,$(TOP_PUSH_RESULTS),$(TOP_PUSH_REPORTS),$(TOP_PUSH_LOGS),$(TOP_ECO_OPENROAD),0,0,\
		ECO_EDITS_TCL=flow/pcu_top/flat_inputs.tcl ECO_INPUT_SHIFT=$(TOP_FLAT_INPUT_SHIFT) \
		ECO_INPUT_HOLD_SHIFT=$(TOP_FLAT_INPUT_HOLD_SHIFT) \
		ECO_PUSH_LIMIT=$(TOP_PUSH_LIMIT) ECO_PUSH_ROUNDS=$(TOP_PUSH_ROUNDS),flow/pcu_top/hold_push.tcl)

$(TOP_PUSH_RESULTS)/6_final.gds: $(TOP_PUSH_RESULTS)/5_route.odb $(TOP_SLICE_GDS)
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(TOP_PUSH_VARIANT) do-finish > $(TOP_WORK)/eco_push_final.log 2>&1
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(TOP_PUSH_VARIANT) do-gds > $(TOP_WORK)/eco_push_gds.log 2>&1

$(TOP_PUSH_RESULTS)/6_final.odb $(TOP_PUSH_RESULTS)/6_final.v $(TOP_PUSH_RESULTS)/6_final.spef: \
	$(TOP_PUSH_RESULTS)/6_final.gds ;

.PHONY: top-eco-push
top-eco-push: $(TOP_PUSH_RESULTS)/6_final.gds

# Vt swaps that flat timing asks for. The top's own timing reads the slices
# through their models; flat timing, with the slices as netlists, still
# missed on the slice-input repeaters' route of the top rebuilt from commit
# 3e5dc62 (flow's extraction): setup at SS by 12.8 ps into slice 0's reset register and hold
# at FF by up to 8.8 ps on 12 endpoints into slice 5's input registers, both
# met in the top's view. Here flat timing itself (scripts/flat_timing.tcl with
# the flow's extraction of both levels) lists the top's own cells on its
# paths short of TOP_FLAT_SWAP_SETUP_MARGIN at SS and of
# TOP_FLAT_SWAP_HOLD_MARGIN at FF (flow/pcu_top/flat_swaps.tcl), and a swap
# round makes those swaps where the other check keeps its margin
# (flow/pcu_top/flat_swaps_apply.tcl), judged with the core inputs' budgets
# as flat timing counts them (flow/pcu_top/flat_inputs.tcl). On the hold
# push's route of the top laid out from commit 85a168a the round judged setup
# in the top's own view instead, where the bf_valid and env_ready stems had
# 52 ps to spare: its 65 hold swaps to RVT there left flat timing with
# sign-off's extraction 13.4 ps short of setup at SS. Swaps move no wire. The
# round reads the hold push's route.
TOP_FLAT_SWAP_VARIANT = eco_flat_swap
TOP_FLAT_SWAP_RESULTS = $(TOP_WORK)/results/asap7/pcu_top/$(TOP_FLAT_SWAP_VARIANT)
TOP_FLAT_SWAP_REPORTS = $(TOP_WORK)/reports/asap7/pcu_top/$(TOP_FLAT_SWAP_VARIANT)
TOP_FLAT_SWAP_LOGS = $(TOP_WORK)/logs/asap7/pcu_top/$(TOP_FLAT_SWAP_VARIANT)
TOP_FLAT_SWAP_SETUP_MARGIN ?= 3
TOP_FLAT_SWAP_HOLD_MARGIN ?= 3
TOP_FLAT_SWAP_THREADS ?= 4
TOP_FLAT_SWAP_RUNS = SS_func FF_func FF_shift
TOP_FLAT_SWAP_LISTS = $(foreach run,$(TOP_FLAT_SWAP_RUNS),$(TOP_FLAT_SWAP_REPORTS)/flat/$(run)/flat_swaps.txt)

$(STAGE_SETTINGS)/pcu_top_eco_flat_swap.txt: settings-force
	$(call stage_settings,$@,TOP_FLAT_SWAP_SETUP_MARGIN TOP_FLAT_SWAP_HOLD_MARGIN TOP_FLAT_SWAP_RUNS \
		TOP_ECO_SETUP_MARGIN TOP_ECO_HOLD_MARGIN TOP_ECO_HOLD_STEPS TOP_ECO_SETUP_PATHS \
		TOP_FLAT_INPUT_SHIFT TOP_FLAT_INPUT_HOLD_SHIFT)

# The flat sessions, each of which misses by design: what counts is the list
# that each writes before its verdict
$(TOP_FLAT_SWAP_LISTS) &: $(TOP_PUSH_RESULTS)/6_final.v $(TOP_PUSH_RESULTS)/6_final.spef \
		$(SLICE_FINAL_RESULTS)/6_final.v $(SLICE_FINAL_RESULTS)/6_final.spef $(call src,$(TOP_SDC)) \
		$(call src,scripts/flat_timing.tcl) $(call src,flow/common/clock_reference.tcl) $(call src,flow/pcu_top/flat_swaps.tcl) \
		$(STAGE_SETTINGS)/pcu_top_eco_flat_swap.txt
	rm -rf $(TOP_FLAT_SWAP_REPORTS)/flat
	mkdir -p $(TOP_FLAT_SWAP_REPORTS)/flat/top/layout $(TOP_FLAT_SWAP_REPORTS)/flat/top/parasitics \
		$(TOP_FLAT_SWAP_REPORTS)/flat/slice/layout $(TOP_FLAT_SWAP_REPORTS)/flat/slice/parasitics
	ln -s $(abspath $(TOP_PUSH_RESULTS)/6_final.v) $(TOP_FLAT_SWAP_REPORTS)/flat/top/layout/final.v
	ln -s $(abspath $(SLICE_FINAL_RESULTS)/6_final.v) $(TOP_FLAT_SWAP_REPORTS)/flat/slice/layout/final.v
	for corner in SS FF; do \
		ln -s $(abspath $(TOP_PUSH_RESULTS)/6_final.spef) $(TOP_FLAT_SWAP_REPORTS)/flat/top/parasitics/$$corner.spef; \
		ln -s $(abspath $(SLICE_FINAL_RESULTS)/6_final.spef) $(TOP_FLAT_SWAP_REPORTS)/flat/slice/parasitics/$$corner.spef; \
	done
	for run in $(TOP_FLAT_SWAP_RUNS); do \
		FLAT_CORNER=$${run%_*} FLAT_MODE=$${run#*_} FLAT_OUT=$(TOP_FLAT_SWAP_REPORTS)/flat \
			FLAT_TOP_DIR=$(TOP_FLAT_SWAP_REPORTS)/flat/top FLAT_SLICE_DIR=$(TOP_FLAT_SWAP_REPORTS)/flat/slice FLAT_SDC=$(TOP_SDC) \
			FLAT_AFTER_TCL=flow/pcu_top/flat_swaps.tcl FLAT_SWAP_SETUP_MARGIN=$(TOP_FLAT_SWAP_SETUP_MARGIN) \
			FLAT_SWAP_HOLD_MARGIN=$(TOP_FLAT_SWAP_HOLD_MARGIN) FLAT_PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
			FLAT_THREADS=$(TOP_FLAT_SWAP_THREADS) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_CUT_FROM="$(FLAT_CUT_FROM)" \
			sta -no_init -exit -threads $(TOP_FLAT_SWAP_THREADS) scripts/flat_timing.tcl > $(TOP_FLAT_SWAP_REPORTS)/flat/$$run.log 2>&1; \
		grep "^FLAT-TIMING" $(TOP_FLAT_SWAP_REPORTS)/flat/$$run.log; \
		test -f $(TOP_FLAT_SWAP_REPORTS)/flat/$$run/flat_swaps.txt \
			|| { echo "the flat session $$run wrote no list of swaps, see $(TOP_FLAT_SWAP_REPORTS)/flat/$$run.log"; exit 1; }; \
	done

$(TOP_FLAT_SWAP_RESULTS)/5_route.odb: $(TOP_PUSH_RESULTS)/6_final.odb $(TOP_FLAT_SWAP_LISTS) $(TOP_OBJECTS)/vars.tcl $(call src,$(TOP_SDC)) \
		$(call src,flow/common/eco_swap.tcl) $(call src,flow/pcu_top/flat_swaps_apply.tcl) $(call src,$(TOP_FLAT_INPUT_FILES)) \
		$(STAGE_SETTINGS)/pcu_top_eco_flat_swap.txt
	@test $(TOP_PUSH_RESULTS)/6_final.spef -nt $< || { echo "$(TOP_PUSH_RESULTS)/6_final.spef is missing or older than $<"; exit 1; }
	mkdir -p $(TOP_FLAT_SWAP_LOGS) $(TOP_FLAT_SWAP_REPORTS)
	ECO_VARS=$(TOP_OBJECTS)/vars.tcl ECO_DB=$< ECO_SDC=$(TOP_SDC) ECO_MODE=func \
		ECO_SPEF_SLOW=$(TOP_PUSH_RESULTS)/6_final.spef ECO_SPEF_FAST=$(TOP_PUSH_RESULTS)/6_final.spef \
		ECO_OUT=$(TOP_FLAT_SWAP_RESULTS) ECO_REPORT=$(TOP_FLAT_SWAP_REPORTS)/eco.rpt \
		ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
		ECO_HOLD_STEPS=$(TOP_ECO_HOLD_STEPS) ECO_SETUP_PATHS=$(TOP_ECO_SETUP_PATHS) \
		ECO_EDITS_TCL="flow/pcu_top/flat_inputs.tcl flow/pcu_top/flat_swaps_apply.tcl" ECO_FLAT_SWAPS="$(TOP_FLAT_SWAP_LISTS)" \
		ECO_INPUT_SHIFT=$(TOP_FLAT_INPUT_SHIFT) ECO_INPUT_HOLD_SHIFT=$(TOP_FLAT_INPUT_HOLD_SHIFT) \
		$(TOP_ECO_OPENROAD) flow/common/eco_swap.tcl > $(TOP_FLAT_SWAP_LOGS)/5_eco.log 2>&1 \
		|| { tail -n 20 $(TOP_FLAT_SWAP_LOGS)/5_eco.log; exit 1; }
	grep "FLW-094[4-6]\|FLW-0952" $(TOP_FLAT_SWAP_LOGS)/5_eco.log
	cat $(TOP_FLAT_SWAP_REPORTS)/eco.rpt

$(TOP_FLAT_SWAP_RESULTS)/6_final.gds: $(TOP_FLAT_SWAP_RESULTS)/5_route.odb $(TOP_SLICE_GDS)
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(TOP_FLAT_SWAP_VARIANT) do-finish > $(TOP_WORK)/eco_flat_swap_final.log 2>&1
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(TOP_FLAT_SWAP_VARIANT) do-gds > $(TOP_WORK)/eco_flat_swap_gds.log 2>&1

$(TOP_FLAT_SWAP_RESULTS)/6_final.odb $(TOP_FLAT_SWAP_RESULTS)/6_final.v $(TOP_FLAT_SWAP_RESULTS)/6_final.spef: \
	$(TOP_FLAT_SWAP_RESULTS)/6_final.gds ;

.PHONY: top-eco-flat-swap
top-eco-flat-swap: $(TOP_FLAT_SWAP_RESULTS)/6_final.gds

# The top that signs off is the flat timing's swap round
TOP_FINAL_RESULTS = $(TOP_FLAT_SWAP_RESULTS)

# A closing stage on the fix stage, as a variant beside the stages that sign
# off: the kit-update ECO's closing stage (eco/top_eco.mk) with the same
# settings, on the frozen kit. It was run on the kept top of release 1.1,
# whose flat timing at freeze missed setup at SS in func by 41.1 ps on 54
# paths from env_ready through the gather's load-enable buffers, which stood
# 47 um from their driver and loads since placement. It did not route clean:
# after its 9 slice-input repeaters and 2 moved buffers, the first attempt's
# router left 1 violation and the fresh checks after the nine others 7, 4, 1,
# 3, 21, 17, 16, 28 and 8 markers on routed nets (runs/flat_timing.rst). The
# top that the make files now build closes flat timing by the four stages
# above instead; neither the hand-off views nor the kit-update ECO take this
# variant.
TOP_CLOSE_VARIANT = eco_close
TOP_CLOSE_RESULTS = $(TOP_WORK)/results/asap7/pcu_top/$(TOP_CLOSE_VARIANT)
TOP_CLOSE_REPORTS = $(TOP_WORK)/reports/asap7/pcu_top/$(TOP_CLOSE_VARIANT)
TOP_CLOSE_LOGS = $(TOP_WORK)/logs/asap7/pcu_top/$(TOP_CLOSE_VARIANT)

$(TOP_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_eco_close.txt: private TOP_FIX_SETUP_SPLIT = BUFx12f_ASAP7_75t_SL
$(TOP_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_eco_close.txt: private TOP_FIX_HOLD_CORNERS = slow fast
$(TOP_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_eco_close.txt: private TOP_FIX_CHECK_RECHECK = 2
$(TOP_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_eco_close.txt: private TOP_FIX_ATTEMPTS = 10
$(TOP_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_eco_close.txt: private TOP_FIX_BLOCK_SLEW = 300
$(TOP_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_eco_close.txt: private TOP_FIX_BLOCK_GUARD = 250
$(TOP_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_eco_close.txt: private TOP_FIX_MOVE_DETOUR = 30
$(TOP_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_eco_close.txt: private TOP_FIX_MOVE_NEAR = 20
$(TOP_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_eco_close.txt: private TOP_FIX_MOVE_GUARD = 40
$(TOP_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_eco_close.txt: private TOP_FIX_ROUTE_SAMPLE = 1
$(TOP_CLOSE_RESULTS)/5_route.odb $(STAGE_SETTINGS)/pcu_top_eco_close.txt: private TOP_FIX_CHECK_NEAR = 0.3
$(STAGE_SETTINGS)/pcu_top_eco_close.txt: settings-force
	$(call stage_settings,$@,$(TOP_FIX_SETTINGS))

$(TOP_CLOSE_RESULTS)/5_route.odb: $(TOP_FIX_RESULTS)/6_final.odb $(TOP_OBJECTS)/vars.tcl $(call src,$(TOP_SDC)) \
		$(call src,flow/pcu_top/eco_fix.tcl) $(call src,flow/common/held_route.tcl) $(call src,flow/common/held_route_mend.tcl) \
		$(call src,flow/common/route_check.tcl) $(STAGE_SETTINGS)/pcu_top_eco_close.txt
	@test $(TOP_FIX_RESULTS)/6_final.spef -nt $< || { echo "$(TOP_FIX_RESULTS)/6_final.spef is missing or older than $<"; exit 1; }
	$(call eco_fix_stage,$(TOP_OBJECTS)/vars.tcl,$<,$(TOP_FIX_RESULTS)/6_final.spef,$(TOP_CLOSE_RESULTS),$(TOP_CLOSE_REPORTS),$(TOP_CLOSE_LOGS),$(TOP_ECO_OPENROAD),0,0)

$(TOP_CLOSE_RESULTS)/6_final.gds: $(TOP_CLOSE_RESULTS)/5_route.odb $(TOP_SLICE_GDS)
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(TOP_CLOSE_VARIANT) do-finish > $(TOP_CLOSE_LOGS)/6_finish.log 2>&1
	$(TOP_ECO_ORFS) FLOW_VARIANT=$(TOP_CLOSE_VARIANT) do-gds > $(TOP_CLOSE_LOGS)/6_gds.log 2>&1

$(TOP_CLOSE_RESULTS)/6_final.odb $(TOP_CLOSE_RESULTS)/6_final.v $(TOP_CLOSE_RESULTS)/6_final.spef: \
	$(TOP_CLOSE_RESULTS)/6_final.gds ;

# Its sign-off at freeze, with the configuration of the top that signs off
# read on this variant (not run, since the stage does not route clean)
.PHONY: top-eco-close signoff-top-close
top-eco-close: $(TOP_CLOSE_RESULTS)/6_final.gds

signoff-top-close: $(TOP_CLOSE_RESULTS)/6_final.gds
	$(SIGNOFF) signoff/pcu_top.toml -D work=$(TOP_WORK) -D variant=$(TOP_CLOSE_VARIANT) --out build/signoff/top_close

# Every ECO stage holds its thread count as a setting
$(foreach results,$(TOP_ECO_ROUTE_RESULTS) $(TOP_ECO_RESULTS) $(TOP_FIX_RESULTS) $(TOP_FLAT_RESULTS) $(TOP_TRIM_RESULTS) \
		$(TOP_BLOCK_RESULTS) $(TOP_PUSH_RESULTS) $(TOP_FLAT_SWAP_RESULTS) $(TOP_CLOSE_RESULTS),$(results)/5_route.odb $(results)/6_final.gds): \
	$(call threads,TOP_ECO_THREADS)
