# Hold buffers of the kit-update slice by class, with and without them, and
# their share of power and area

HOLD_MAKEFILE := $(lastword $(MAKEFILE_LIST))

HOLD_RESULTS ?= build/pcu_slice_kit_eco/results/asap7/pcu_slice/kit_eco
HOLD_DB ?= $(HOLD_RESULTS)/6_final.odb
HOLD_SPEF ?= $(HOLD_RESULTS)/6_final.spef
HOLD_PLATFORM_DIR ?= build/platform_eco/asap7
HOLD_SDC ?= constraints/pcu_slice.sdc
# The workload's activity as sign-off's power check took it
HOLD_ACTIVITY ?= build/signoff/slice_eco/activity/activity.tcl
HOLD_OUT ?= build/hold_classes
HOLD_JOBS ?= 4
HOLD_OPENROAD = openroad -no_init -exit -threads 1

# One session for each corner and mode, and one for power at TT
HOLD_SESSION_NAMES = FF_func FF_shift SS_func SS_shift TT_power
HOLD_SESSION_RESULTS = $(foreach session,$(HOLD_SESSION_NAMES),$(HOLD_OUT)/$(session)/result.tsv)

.PHONY: slice-hold-classes slice-hold-classes-sessions slice-hold-classes-test

slice-hold-classes:
	rm -rf $(HOLD_OUT)
	mkdir -p $(HOLD_OUT)
	$(MAKE) --no-print-directory -f $(HOLD_MAKEFILE) -j $(HOLD_JOBS) slice-hold-classes-sessions
	HOLD_SESSIONS="$(addprefix $(HOLD_OUT)/,$(HOLD_SESSION_NAMES))" HOLD_SUMMARY=$(HOLD_OUT)/summary.txt \
		$(HOLD_OPENROAD) scripts/hold_classes.tcl

slice-hold-classes-sessions: $(HOLD_SESSION_RESULTS)

$(HOLD_OUT)/%/result.tsv:
	HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_SDC=$(HOLD_SDC) HOLD_PLATFORM_DIR=$(HOLD_PLATFORM_DIR) \
		HOLD_CORNER=$(word 1,$(subst _, ,$*)) HOLD_MODE=$(patsubst power,func,$(word 2,$(subst _, ,$*))) \
		HOLD_ACTIVITY=$(if $(filter %_power,$*),$(HOLD_ACTIVITY)) HOLD_OUT=$(HOLD_OUT)/$* \
		$(HOLD_OPENROAD) scripts/hold_classes.tcl > $(HOLD_OUT)/$*.log 2>&1 \
		|| { grep -v STA-1212 $(HOLD_OUT)/$*.log | tail -n 5; exit 1; }

# The script must fail on the placed slice, which has no hold buffer yet, on
# a missing parasitics file and on a session folder without results
HOLD_TEST = $(HOLD_OUT)/test
HOLD_TEST_DB ?= build/pcu_slice/results/asap7/pcu_slice/base/3_place.odb
HOLD_TEST_SESSION = HOLD_ACTIVITY= HOLD_SDC=$(HOLD_SDC) HOLD_PLATFORM_DIR=$(HOLD_PLATFORM_DIR) HOLD_CORNER=FF HOLD_MODE=func \
	$(HOLD_OPENROAD) scripts/hold_classes.tcl

slice-hold-classes-test:
	rm -rf $(HOLD_TEST)
	mkdir -p $(HOLD_TEST)
	! HOLD_DB=$(HOLD_TEST_DB) HOLD_SPEF=$(HOLD_SPEF) HOLD_OUT=$(HOLD_TEST)/placed $(HOLD_TEST_SESSION) \
		> $(HOLD_TEST)/placed.log 2>&1
	grep -q '^FAIL hold_classes: .*/3_place.odb holds no hold buffer' $(HOLD_TEST)/placed.log
	@echo "hold_classes.tcl fails on a database without hold buffers"
	! HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(HOLD_TEST)/missing.spef HOLD_OUT=$(HOLD_TEST)/missing $(HOLD_TEST_SESSION) \
		> $(HOLD_TEST)/missing.log 2>&1
	grep -q '^FAIL hold_classes: no file .*/missing.spef$$' $(HOLD_TEST)/missing.log
	@echo "hold_classes.tcl fails on a missing parasitics file"
	mkdir -p $(HOLD_TEST)/empty
	! HOLD_SESSIONS=$(HOLD_TEST)/empty HOLD_SUMMARY=$(HOLD_TEST)/summary.txt $(HOLD_OPENROAD) scripts/hold_classes.tcl \
		> $(HOLD_TEST)/empty.log 2>&1
	grep -q '^FAIL hold_classes: no file .*/empty/result.tsv$$' $(HOLD_TEST)/empty.log
	@echo "hold_classes.tcl fails on a session folder without results"
