# METAL-ONLY REVISION
# The barrier-rule change on the spare base's signed-off routed database, in
# metal and via layers alone: the hand-derived change (eco/metal) is bound to
# spares, base and spare pins are reconnected, and the changed nets are routed
# again. No cell is added, removed, moved, resized or swapped, and fill stays.
METAL         ?= build/metal
METAL_WORK    ?= build/metal_work
METAL_STAMPS   = $(METAL)/stamps
METAL_LOGS     = $(METAL)/logs
METAL_REPORTS  = $(METAL)/reports
METAL_BASE    ?= $(SPARE_BUILD)/6_final.odb
METAL_CHANGE  ?= eco/metal/change.txt
METAL_FIRST   ?= eco/metal/first.txt
METAL_THREADS ?= 6
METAL_OPENROAD = THREADS=$(METAL_THREADS) openroad -no_init -no_splash -threads $(METAL_THREADS) -exit
METAL_SCRIPTS  = flow/eco_metal.tcl flow/metal_apply.tcl flow/eco_netlist.tcl scripts/metal_patch.py scripts/eco_patch.py \
                 scripts/eco_logic.py flow/eco_route.py flow/eco_route_call.tcl flow/repair_rounds.py flow/route_call.tcl
METAL_VARS     = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_DRT_PASSES ROUTE_DRT_CALLS \
                 ROUTE_RELEASE_UM ROUTE_ACCESS_REACH_UM METAL_THREADS

.PHONY: metal metal-trial metal-scan-sim

# The netlist of the patched RTL is the ECO revision's.
$(METAL)/1_synth.v: $(ECO)/1_synth.v
	@mkdir -p $(@D)
	cp $< $@.partial
	mv $@.partial $@

# The spare base is read, never rebuilt from here.
$(METAL_STAMPS)/5_1_metal.sha: $(METAL)/1_synth.v FORCE
	@$(call stamp,$@,$(METAL_BASE) $(METAL_CHANGE) $(METAL_FIRST) $(METAL)/1_synth.v $(SPARE_BUILD)/1_synth.v \
	  $(SPARE_BUILD)/reports/scan_chains.txt $(METAL_SCRIPTS) $(SETUP_INPUTS),$(METAL_VARS))

$(METAL)/5_1_metal_unrouted.odb: $(METAL_STAMPS)/5_1_metal.sha
	@mkdir -p $(METAL_LOGS) $(METAL_REPORTS) $(METAL_WORK)
	INPUT=$(METAL_BASE) OUTPUT=$@ METAL_WORK=$(METAL_WORK) METAL_REPORTS=$(METAL_REPORTS) \
	  METAL_CHANGE=$(METAL_CHANGE) METAL_FIRST=$(METAL_FIRST) METAL_SYNTH=$(SPARE_BUILD)/1_synth.v ECO_NETLIST=$(METAL)/1_synth.v \
	  BASE_CHAINS=$(SPARE_BUILD)/reports/scan_chains.txt PYTHON=$(PYTHON) \
	  $(METAL_OPENROAD) -log $(METAL_LOGS)/5_1_metal.log flow/eco_metal.tcl

$(METAL)/5_1_metal.odb: $(METAL)/5_1_metal_unrouted.odb
	THREADS=$(METAL_THREADS) ECO_REPORTS=$(METAL_REPORTS) \
	  $(PYTHON) flow/eco_route.py --input $< --output $@ --name 5_1_metal

# TRIAL
# The change on the spare base's tree database, on placement estimates: the
# timing of the changed paths at SS, and the base cells on them that a faster
# flavour of the same outline speeds up (flow/metal_trial.tcl). Its list of
# swaps is committed as flow/metal_trial_swaps.txt, which the spare base's
# flow applies before its last swap.
TRIAL_BASE      ?= $(SPARE_BUILD)/4_cts.odb
TRIAL           ?= build/metal_trial
TRIAL_MARGIN_PS ?= 10

metal-trial: $(METAL)/1_synth.v
	@mkdir -p $(TRIAL)/reports $(TRIAL)/logs
	INPUT=$(TRIAL_BASE) METAL_WORK=$(TRIAL)/work METAL_REPORTS=$(TRIAL)/reports TRIAL_MARGIN_PS=$(TRIAL_MARGIN_PS) \
	  METAL_CHANGE=$(METAL_CHANGE) METAL_FIRST=$(METAL_FIRST) METAL_SYNTH=$(SPARE_BUILD)/1_synth.v \
	  BASE_CHAINS=$(SPARE_BUILD)/reports/scan_chains.txt PYTHON=$(PYTHON) \
	  $(METAL_OPENROAD) -log $(TRIAL)/logs/trial.log flow/metal_trial.tcl

# FINAL VIEWS
# The base flow's final stage, whose fill finds no gap to fill.
$(METAL)/6_final.odb: $(METAL)/5_1_metal.odb flow/final.tcl flow/stream_gds.py
	INPUT=$< OUTPUT=$@ FINAL_DEF=$(METAL)/6_final.def FINAL_NETLIST=$(METAL)/6_final.v FLOW_REPORTS=$(METAL_REPORTS) \
	  $(METAL_OPENROAD) -log $(METAL_LOGS)/6_final.log flow/final.tcl
	GDS_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	  GDS_DEF=$(METAL)/6_final.def GDS_CELLS="$(CELL_GDS)" GDS_ABSTRACT=$(SRAM_NAME) GDS_OUT=$(METAL)/6_final.gds \
	  klayout -zz -r flow/stream_gds.py

# TIMING BEFORE AND AFTER
# As for the ECO revision: each database in each mode at SS, TT and FF, one
# corner a session, on its own extraction.
$(SPARE_BUILD)/6_final.spef: $(METAL_BASE) flow/extract.tcl
	INPUT=$< SPEF=$@ REPORT_NAME=6_final FLOW_REPORTS=$(SPARE_BUILD)/reports \
	  $(METAL_OPENROAD) -log $(SPARE_BUILD)/logs/6_extract.log flow/extract.tcl

$(METAL)/6_final.spef: $(METAL)/6_final.odb flow/extract.tcl
	INPUT=$< SPEF=$@ REPORT_NAME=6_final FLOW_REPORTS=$(METAL_REPORTS) \
	  $(METAL_OPENROAD) -log $(METAL_LOGS)/6_extract.log flow/extract.tcl

METAL_INPUT_base = $(METAL_BASE)
METAL_SPEF_base  = $(SPARE_BUILD)/6_final.spef
METAL_INPUT_eco  = $(METAL)/6_final.odb
METAL_SPEF_eco   = $(METAL)/6_final.spef

$(METAL_REPORTS)/timing_%.txt: $(SPARE_BUILD)/6_final.spef $(METAL)/6_final.spef flow/eco_timing.tcl
	INPUT=$(METAL_INPUT_$(call eco_field,$*,1)) SPEF=$(METAL_SPEF_$(call eco_field,$*,1)) \
	  MODE_SDC=$(MODE_SDC_$(call eco_field,$*,2)) CORNER=$(call eco_field,$*,3) \
	  CORNER_LIBS="$(CORNER_LIBS_$(call eco_field,$*,3))" WATCH="$(METAL_REPORTS)/eco_drivers.txt" TIMING_OUT=$@ \
	  $(METAL_OPENROAD) -log $(METAL_LOGS)/timing_$*.log flow/eco_timing.tcl

METAL_TIMING = $(foreach revision,base eco,$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),\
                 $(METAL_REPORTS)/timing_$(revision)_$(mode)_$(corner).txt)))

# The clock leaves that take the mask flops, with their sinks' worst slew at
# TT before and after.
METAL_LEAVES = $(METAL_REPORTS)/leaves_base.txt $(METAL_REPORTS)/leaves_eco.txt

$(METAL_REPORTS)/leaves_%.txt: $(SPARE_BUILD)/6_final.spef $(METAL)/6_final.spef flow/metal_leaf.tcl
	INPUT=$(METAL_INPUT_$*) SPEF=$(METAL_SPEF_$*) MODE_SDC=$(FUNC_SDC) CORNER_LIBS="$(CORNER_LIBS_TT)" \
	  LEAF_NETS="$$(sed -n 's/^  mask.*: \(\S*\) (as .*/\1/p' $(METAL_REPORTS)/metal_cells.txt | sort -u)" LEAF_OUT=$@ \
	  $(METAL_OPENROAD) -log $(METAL_LOGS)/leaves_$*.log flow/metal_leaf.tcl

$(METAL_REPORTS)/eco_nets.txt: $(METAL)/6_final.odb scripts/eco_nets.py
	$(PYTHON) scripts/eco_nets.py --base $(SPARE_BUILD)/6_final.def --eco $(METAL)/6_final.def --out $@

# No flavour is swapped in metal.
$(METAL_REPORTS)/swaps.txt:
	@mkdir -p $(@D)
	echo "cells swapped 0" > $@

$(METAL_REPORTS)/metal.txt: $(METAL_TIMING) $(METAL_REPORTS)/eco_nets.txt $(METAL_REPORTS)/swaps.txt scripts/eco_report.py
	$(PYTHON) scripts/eco_report.py --title "Metal-only barrier-rule change on the spare base" \
	  --changes $(METAL_REPORTS)/eco_changes.txt --nets $(METAL_REPORTS)/eco_nets.txt --swaps $(METAL_REPORTS)/swaps.txt \
	  --drivers $(METAL_REPORTS)/eco_drivers.txt --reports $(METAL_REPORTS) --modes $(ECO_MODES) --out $@

metal-scan-sim:
	$(PYTHON) scripts/scan_shift_sim.py $(METAL)/6_final.v --chains $(METAL_REPORTS)/scan_chains.txt \
	  --work $(METAL_WORK)/scan_shift

metal: $(METAL)/6_final.odb $(METAL_REPORTS)/metal.txt $(METAL_LEAVES)
	@cat $(METAL_REPORTS)/metal.txt
	@echo "clock leaves of the mask flops at TT: net, sinks, worst slew (ps), before and after"
	@cat $(METAL_LEAVES)
