# Project checks outside signoff: four-state reset, scan shift and unit assertion simulations

CHECKS_OUT ?= build/checks
CHECKS_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_MACROS = sim/fakeram_256x128.sv sim/fakeram7_64x256.sv
CHECKS_THREADS ?= 4
CHECKS_OPENROAD = openroad -no_init -exit -threads $(CHECKS_THREADS)

# CI runs CHECKS, grouped by the databases that they need. A scan shift
# through the whole top (CHECKS_GATES) takes about seven minutes a run.
CHECKS_RTL = reset-x reset-x-test unit-assertions unit-assertions-test
CHECKS_SLICE = reset-x-gates-test scan-shift-slice scan-shift-slice-test
CHECKS_TOP = reset-x-gates
CHECKS = $(CHECKS_RTL) $(CHECKS_SLICE) $(CHECKS_TOP)
CHECKS_GATES = scan-shift-top scan-shift-top-test

# Sign-off runs the project's scripts on the routed databases of both levels
# at freeze and after the kit update: the four-state reset on the RTL and on
# both netlists, scan shift through all 68 chains and the targets, each with
# its failing case built from the same databases. Flat timing reads the
# sign-off folders.
SIGNOFF_SCRIPTS = flat-timing flat-timing-eco reset-x reset-x-test targets-test \
	signoff-scripts-frozen signoff-scripts-eco
SIGNOFF_STATE_CHECKS = reset-x-gates reset-x-gates-test reset-x-gates-top-test scan-shift-top scan-shift-top-test targets targets-final-test
SIGNOFF_SCRIPTS_JOBS ?= 2

.PHONY: checks checks-gates reset-x reset-x-slice reset-x-top reset-x-test reset-x-gates reset-x-gates-test reset-x-gates-top-test \
	scan-shift-slice scan-shift-slice-test scan-shift-top scan-shift-top-test unit-assertions unit-assertions-test

checks: $(CHECKS)

checks-gates: $(CHECKS_GATES)

# Databases of both levels, the final one where it exists
GATES_SLICE_DB ?= $(firstword $(wildcard $(SLICE_FINAL_RESULTS)/6_final.odb) $(SLICE_RESULTS)/3_place.odb)
GATES_TOP_DB ?= $(firstword $(wildcard $(TOP_FINAL_RESULTS)/6_final.odb) $(TOP_RESULTS)/3_place.odb)
GATES_SLICE_CHAINS ?= $(SLICE_WORK)/scan_chains.tsv
GATES_TOP_CHAINS ?= $(TOP_WORK)/scan_chains.tsv

# $(call state_checks,output folder,slice database,top database)
define state_checks
$(MAKE) --no-print-directory -k CHECKS_OUT=$(1) TARGETS_OUT=$(1)/targets \
	GATES_SLICE_DB=$(2) GATES_TOP_DB=$(3) TARGETS_SLICE_FINAL_DB=$(2) TARGETS_TOP_FINAL_DB=$(3) \
	$(SIGNOFF_STATE_CHECKS)
endef

.PHONY: signoff-scripts signoff-scripts-frozen signoff-scripts-eco targets-final-cases

signoff-scripts:
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_SCRIPTS_JOBS) --output-sync=target $(SIGNOFF_SCRIPTS)

signoff-scripts-frozen:
	$(call state_checks,$(CHECKS_OUT)/frozen,$(SLICE_FINAL_RESULTS)/6_final.odb,$(TOP_FINAL_RESULTS)/6_final.odb)

# The kit-update top's last stage (TOP_KIT_LAST_RESULTS, eco/top_eco.mk) is
# the database that its sign-off reads and that is handed off
signoff-scripts-eco:
	$(call state_checks,$(CHECKS_OUT)/eco,$(SLICE_KIT_ECO_RESULTS)/6_final.odb,$(TOP_KIT_LAST_RESULTS)/6_final.odb)

# $(call write_netlist,database,netlist)
write_netlist = NETLIST_DB=$(1) NETLIST_OUT=$(2) $(CHECKS_OPENROAD) scripts/write_netlist.tcl > $(2:.v=.log) 2>&1

# Four-state reset simulation in Icarus, on the RTL unless a level's netlist
# files are given (the top's netlist with the slice's)

RESET_X_SLICE_NETLIST ?=
RESET_X_TOP_NETLIST ?=
RESET_X = python3 scripts/reset_x.py --cells $(CHECKS_CELLS)

reset-x: reset-x-slice reset-x-top

reset-x-slice:
	$(RESET_X) --design designs/pcu_slice.json --bench tests/reset_x/pcu_slice_reset_x.sv \
		--out $(CHECKS_OUT)/reset_x_slice $(if $(RESET_X_SLICE_NETLIST),--netlist $(RESET_X_SLICE_NETLIST))

reset-x-top:
	$(RESET_X) --design designs/pcu_top.json --bench tests/reset_x/pcu_top_reset_x.sv \
		--out $(CHECKS_OUT)/reset_x_top $(if $(RESET_X_TOP_NETLIST),--netlist $(RESET_X_TOP_NETLIST))

# The check must fail on a clock gate that leaves the reset out of its enable,
# which keeps the register file unknown through reset
reset-x-test:
	@mkdir -p $(CHECKS_OUT)
	! $(RESET_X) --design designs/pcu_top.json --bench tests/reset_x/pcu_top_reset_x.sv \
		--out $(CHECKS_OUT)/reset_x_test --swap tests/cases/reset_x_gate_without_reset/pcu_clock_gate.sv \
		> $(CHECKS_OUT)/reset_x_test.log 2>&1
	grep -q "RESET-X FAIL bf_ready is x" $(CHECKS_OUT)/reset_x_test.log
	@echo "reset_x.py rejects a clock gate without the reset in its enable"

# The same on the netlists of both levels, with the kit's cell models
RESET_X_GATES_OUT = $(CHECKS_OUT)/reset_x_gates

reset-x-gates: $(GATES_SLICE_DB) $(GATES_TOP_DB)
	mkdir -p $(RESET_X_GATES_OUT)
	$(call write_netlist,$(GATES_SLICE_DB),$(RESET_X_GATES_OUT)/pcu_slice.v)
	$(call write_netlist,$(GATES_TOP_DB),$(RESET_X_GATES_OUT)/pcu_top.v)
	$(MAKE) --no-print-directory reset-x CHECKS_OUT=$(RESET_X_GATES_OUT) \
		RESET_X_SLICE_NETLIST=$(RESET_X_GATES_OUT)/pcu_slice.v \
		RESET_X_TOP_NETLIST="$(RESET_X_GATES_OUT)/pcu_top.v $(RESET_X_GATES_OUT)/pcu_slice.v"

# The gate-level check must fail on a slice whose reset register has lost its
# input, so that the kit's models are seen to carry the unknown to the outputs
reset-x-gates-test: $(GATES_SLICE_DB)
	mkdir -p $(RESET_X_GATES_OUT)_test
	CASE_DB=$< CASE_OUT=$(RESET_X_GATES_OUT)_test/pcu_slice.v \
		$(CHECKS_OPENROAD) tests/cases/reset_x_slice_reset_cut.tcl > $(RESET_X_GATES_OUT)_test/case.log 2>&1
	! $(RESET_X) --design designs/pcu_slice.json --bench tests/reset_x/pcu_slice_reset_x.sv \
		--out $(RESET_X_GATES_OUT)_test --netlist $(RESET_X_GATES_OUT)_test/pcu_slice.v \
		> $(RESET_X_GATES_OUT)_test/reset_x.out 2>&1
	grep -q "RESET-X FAIL out_valid is x" $(RESET_X_GATES_OUT)_test/reset_x.out
	@echo "reset_x.py rejects a slice netlist whose reset register has no input"

# The same on the top's netlist, whose bf_ready register has lost its input
reset-x-gates-top-test: $(GATES_SLICE_DB) $(GATES_TOP_DB)
	mkdir -p $(RESET_X_GATES_OUT)_top_test
	$(call write_netlist,$(GATES_SLICE_DB),$(RESET_X_GATES_OUT)_top_test/pcu_slice.v)
	CASE_DB=$(GATES_TOP_DB) CASE_OUT=$(RESET_X_GATES_OUT)_top_test/pcu_top.v \
		$(CHECKS_OPENROAD) tests/cases/reset_x_top_ready_cut.tcl > $(RESET_X_GATES_OUT)_top_test/case.log 2>&1
	! $(RESET_X) --design designs/pcu_top.json --bench tests/reset_x/pcu_top_reset_x.sv \
		--out $(RESET_X_GATES_OUT)_top_test \
		--netlist $(RESET_X_GATES_OUT)_top_test/pcu_top.v $(RESET_X_GATES_OUT)_top_test/pcu_slice.v \
		> $(RESET_X_GATES_OUT)_top_test/reset_x.out 2>&1
	grep -q "RESET-X FAIL bf_ready is x" $(RESET_X_GATES_OUT)_top_test/reset_x.out
	@echo "reset_x.py rejects a top netlist whose bf_ready register has no input"

# Scan shift simulation of the slice, whose chains are stitched after global
# placement

SCAN_SLICE_DB ?= $(GATES_SLICE_DB)
SCAN_SLICE_CHAINS ?= $(GATES_SLICE_CHAINS)
SCAN_SLICE_OUT = $(CHECKS_OUT)/scan_shift_slice
SCAN_SHIFT = python3 scripts/scan_shift.py --cells $(CHECKS_CELLS) --models $(CHECKS_MACROS)

scan-shift-slice: $(SCAN_SLICE_DB)
	mkdir -p $(SCAN_SLICE_OUT)
	$(call write_netlist,$<,$(SCAN_SLICE_OUT)/pcu_slice.v)
	$(SCAN_SHIFT) --netlist $(SCAN_SLICE_OUT)/pcu_slice.v --chains $(SCAN_SLICE_CHAINS) --out $(SCAN_SLICE_OUT)

# The check must fail on the same netlist with two scan inputs of chain 1 swapped
scan-shift-slice-test: $(SCAN_SLICE_DB)
	mkdir -p $(SCAN_SLICE_OUT)_test
	CASE_DB=$< CASE_CHAINS=$(SCAN_SLICE_CHAINS) CASE_OUT=$(SCAN_SLICE_OUT)_test/pcu_slice.v \
		$(CHECKS_OPENROAD) tests/cases/scan_chain_swapped.tcl > $(SCAN_SLICE_OUT)_test/case.log 2>&1
	! $(SCAN_SHIFT) --netlist $(SCAN_SLICE_OUT)_test/pcu_slice.v --chains $(SCAN_SLICE_CHAINS) \
		--out $(SCAN_SLICE_OUT)_test > $(SCAN_SLICE_OUT)_test/scan_shift.out 2>&1
	grep -q "SCAN-SHIFT FAIL chain 1 of" $(SCAN_SLICE_OUT)_test/scan_shift.out
	@echo "scan_shift.py rejects chain 1 with two scan inputs swapped"

# Scan shift through all 68 chains of the top, with the slice's netlist linked
# in: chain 8*i+k runs through chain k of slice i, chains 64 to 66 are the
# top's own on clk, and chain 67 shifts on reg_clk

SCAN_TOP_DB ?= $(GATES_TOP_DB)
SCAN_TOP_CHAINS ?= $(GATES_TOP_CHAINS)
SCAN_TOP_OUT = $(CHECKS_OUT)/scan_shift_top
SCAN_TOP_SLICES = --block-chains $(SCAN_SLICE_CHAINS) --block-instance 'g_slice[{}].u_slice' --clock reg_clk=67

scan-shift-top: $(SCAN_TOP_DB) $(SCAN_SLICE_DB)
	mkdir -p $(SCAN_TOP_OUT)
	$(call write_netlist,$(SCAN_TOP_DB),$(SCAN_TOP_OUT)/pcu_top.v)
	$(call write_netlist,$(SCAN_SLICE_DB),$(SCAN_TOP_OUT)/pcu_slice.v)
	$(SCAN_SHIFT) --netlist $(SCAN_TOP_OUT)/pcu_top.v $(SCAN_TOP_OUT)/pcu_slice.v --chains $(SCAN_TOP_CHAINS) \
		$(SCAN_TOP_SLICES) --out $(SCAN_TOP_OUT)

# The check must fail on the top with chains 0 and 1 of slice 2 crossed at
# the slice's pins
scan-shift-top-test: $(SCAN_TOP_DB) $(SCAN_SLICE_DB)
	mkdir -p $(SCAN_TOP_OUT)_test
	CASE_DB=$(SCAN_TOP_DB) CASE_OUT=$(SCAN_TOP_OUT)_test/pcu_top.v \
		$(CHECKS_OPENROAD) tests/cases/scan_slice_chains_crossed.tcl > $(SCAN_TOP_OUT)_test/case.log 2>&1
	$(call write_netlist,$(SCAN_SLICE_DB),$(SCAN_TOP_OUT)_test/pcu_slice.v)
	! $(SCAN_SHIFT) --netlist $(SCAN_TOP_OUT)_test/pcu_top.v $(SCAN_TOP_OUT)_test/pcu_slice.v \
		--chains $(SCAN_TOP_CHAINS) $(SCAN_TOP_SLICES) --out $(SCAN_TOP_OUT)_test \
		> $(SCAN_TOP_OUT)_test/scan_shift.out 2>&1
	grep -q "SCAN-SHIFT FAIL chain 16 of" $(SCAN_TOP_OUT)_test/scan_shift.out
	grep -q "SCAN-SHIFT FAIL chain 17 of" $(SCAN_TOP_OUT)_test/scan_shift.out
	@echo "scan_shift.py rejects the top with two slice chains crossed"

# Unit assertions, bound into the RTL and run with every bench run of both
# levels in Verilator. Sign-off cannot run them, because its design check
# refuses a bench that binds into the design and its mutant runs simulate a
# flattened netlist.

UNIT_ASSERTIONS_JOBS ?= 3
UNIT_ASSERTIONS_OUT = $(CHECKS_OUT)/unit_assertions
UNIT_ASSERTIONS = python3 scripts/unit_assertions.py --jobs $(UNIT_ASSERTIONS_JOBS)

unit-assertions:
	$(UNIT_ASSERTIONS) --design designs/pcu_slice.json designs/pcu_top.json --out $(UNIT_ASSERTIONS_OUT)

# Each case is a mutant that survived sign-off's draw, applied to a copy of the
# RTL. Every run that is made must fail, on the named assertion. The cases run
# side by side, each building on one job, with the two top cases first because
# they take longest.
# $(call unit_assertions_case,case,level,assertion,plusargs)
UNIT_CASES_OUT = $(CHECKS_OUT)/unit_assertions_test
UNIT_CASES = mutant_top3 mutant_top7 mutant_slice16 mutant_slice105

.PHONY: $(UNIT_CASES:%=unit-assertions-%)

define unit_assertions_case
rm -rf $(UNIT_CASES_OUT)/$(1)
mkdir -p $(UNIT_CASES_OUT)/$(1)
cp -r rtl $(UNIT_CASES_OUT)/$(1)/rtl
patch -s -p1 -d $(UNIT_CASES_OUT)/$(1)/rtl < tests/cases/$(1).patch
! $(UNIT_ASSERTIONS) --design designs/$(2).json --rtl $(UNIT_CASES_OUT)/$(1)/rtl $(if $(4),--plusargs $(4)) \
	--out $(UNIT_CASES_OUT)/$(1) > $(UNIT_CASES_OUT)/$(1).out 2>&1
grep -q "^UNIT-ASSERTIONS FAIL " $(UNIT_CASES_OUT)/$(1).out
! grep ": PASS, " $(UNIT_CASES_OUT)/$(1).out
grep -q "^UNIT-ASSERTIONS $(2) .*: FAIL \[[0-9]*\] dut\..*\.$(3): " $(UNIT_CASES_OUT)/$(1).out
@echo "unit_assertions.py rejects $(1) on $(3) in $$(grep -c ': FAIL ' $(UNIT_CASES_OUT)/$(1).out) of $$(grep -c '^UNIT-ASSERTIONS $(2) ' $(UNIT_CASES_OUT)/$(1).out) runs"
endef

unit-assertions-test:
	$(MAKE) --no-print-directory -j$(UNIT_ASSERTIONS_JOBS) --output-sync=target UNIT_ASSERTIONS_JOBS=1 \
		$(UNIT_CASES:%=unit-assertions-%)

unit-assertions-mutant_slice16:
	$(call unit_assertions_case,mutant_slice16,pcu_slice,gate_closed_when_idle,)

unit-assertions-mutant_slice105:
	$(call unit_assertions_case,mutant_slice105,pcu_slice,slot_loads,+test=reset)

unit-assertions-mutant_top3:
	$(call unit_assertions_case,mutant_top3,pcu_top,enable_cleared,+test=reset_core)

unit-assertions-mutant_top7:
	$(call unit_assertions_case,mutant_top7,pcu_top,slot_loads,+test=reset_core)
