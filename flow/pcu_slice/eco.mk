# Timing ECO on the routed slice, written as a flow variant of its own so
# that the base variant stays as it was routed. The slice needs Vt swaps
# alone (flow/common/eco_swap.tcl), so no wire moves.

SLICE_ECO_VARIANT = eco
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/pcu_slice/$(SLICE_ECO_VARIANT)
SLICE_ECO_REPORTS = $(SLICE_WORK)/reports/asap7/pcu_slice/$(SLICE_ECO_VARIANT)
SLICE_ECO_LOGS = $(SLICE_WORK)/logs/asap7/pcu_slice/$(SLICE_ECO_VARIANT)

# Parasitics of the routed slice: the flow's own extraction, which equals
# sign-off's but for its date line, for the slow and the fast corner
SLICE_ECO_SPEF_SLOW ?= $(SLICE_RESULTS)/6_final.spef
SLICE_ECO_SPEF_FAST ?= $(SLICE_RESULTS)/6_final.spef

# The slice that signs off and that the top takes in is this variant
SLICE_FINAL_RESULTS = $(SLICE_ECO_RESULTS)

SLICE_ECO_SETUP_MARGIN ?= 4

# Clock taps that routing left late are trimmed by Vt swaps first
SLICE_ECO_EDITS ?= flow/pcu_slice/clock_vt_trim.tcl

.PHONY: slice-eco slice-eco-final

slice-eco: $(SLICE_ECO_RESULTS)/5_route.odb

# Parasitics older than the database come from another layout, whose nets
# read_spef would put on this one without a word.
$(STAGE_SETTINGS)/pcu_slice_eco.txt: settings-force
	$(call stage_settings,$@,SLICE_ECO_SPEF_SLOW SLICE_ECO_SPEF_FAST SLICE_ECO_SETUP_MARGIN SLICE_ECO_EDITS)

$(SLICE_ECO_RESULTS)/5_route.odb: $(SLICE_RESULTS)/6_final.odb $(SLICE_OBJECTS)/vars.tcl $(call src,$(SLICE_SDC)) \
		$(call src,flow/common/eco_swap.tcl) $(call src,$(SLICE_ECO_EDITS)) $(call src,flow/pcu_slice/clock_tree.tcl) $(call src,flow/common/clock_balance.tcl) \
		$(STAGE_SETTINGS)/pcu_slice_eco.txt
	@for spef in $(SLICE_ECO_SPEF_SLOW) $(SLICE_ECO_SPEF_FAST); do \
		test $$spef -nt $< || { echo "$$spef is missing or older than $<"; exit 1; }; \
	done
	mkdir -p $(SLICE_ECO_LOGS)
	ECO_VARS=$(SLICE_OBJECTS)/vars.tcl ECO_DB=$< ECO_SDC=$(SLICE_SDC) \
		ECO_SPEF_SLOW=$(SLICE_ECO_SPEF_SLOW) ECO_SPEF_FAST=$(SLICE_ECO_SPEF_FAST) \
		ECO_OUT=$(SLICE_ECO_RESULTS) ECO_REPORT=$(SLICE_ECO_REPORTS)/eco.rpt \
		ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) ECO_EDITS_TCL=$(SLICE_ECO_EDITS) \
		$(SLICE_OPENROAD) flow/common/eco_swap.tcl > $(SLICE_ECO_LOGS)/5_eco.log 2>&1 \
		|| { tail -n 20 $(SLICE_ECO_LOGS)/5_eco.log; exit 1; }
	cat $(SLICE_ECO_REPORTS)/eco.rpt

# Final report, netlist, parasitics and GDS of the variant, without the
# flow's drop analysis, as for the base variant
slice-eco-final: $(SLICE_ECO_RESULTS)/6_final.gds

$(SLICE_ECO_RESULTS)/6_final.gds: $(SLICE_ECO_RESULTS)/5_route.odb
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_ECO_VARIANT) do-finish PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=
	$(SLICE_ORFS) FLOW_VARIANT=$(SLICE_ECO_VARIANT) do-gds

$(SLICE_ECO_RESULTS)/6_final.odb $(SLICE_ECO_RESULTS)/6_final.v $(SLICE_ECO_RESULTS)/6_final.spef: \
	$(SLICE_ECO_RESULTS)/6_final.gds ;

$(SLICE_ECO_RESULTS)/5_route.odb $(SLICE_ECO_RESULTS)/6_final.gds: $(call threads,SLICE_THREADS)

# The signed-off slice for the documents (doc/images/pcu_slice_routed.png is
# made here)
slice-image-routed: $(SLICE_FINAL_RESULTS)/6_final.odb
	IMAGE_DB=$< IMAGE_OUT=doc/images/pcu_slice_routed.png IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
		$(SLICE_OPENROAD) flow/common/save_image.tcl

.PHONY: slice-image-routed
