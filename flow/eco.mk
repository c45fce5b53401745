# BARRIER-RULE ECO
# A stage on the base revision's repaired, routed database. The patched RTL is
# synthesized in full for equivalence, and the controller alone, old and new,
# for the record of the change. The layout patch itself is derived from the
# database's own netlist.
ECO          ?= build/eco
ECO_WORK     ?= build/eco_work
ECO_STAMPS    = $(ECO)/stamps
ECO_LOGS      = $(ECO)/logs
ECO_REPORTS   = $(ECO)/reports
ECO_BASE     ?= $(BUILD)/5_4_vt_swap.odb
ECO_BASE_SPEF ?= $(BUILD)/5_3_repair.spef
ECO_THREADS  ?= 6
# ABC script that maps the patch's logic (flow/eco_map.tcl): for area, so that
# the patch adds few cells.
ECO_ABC_SCRIPT ?= +strash;dch,-f;map,-a;topo;dnsize
# setup.tcl sets the thread count from THREADS, so the ECO sessions pass theirs.
ECO_OPENROAD  = THREADS=$(ECO_THREADS) openroad -no_init -no_splash -threads $(ECO_THREADS) -exit

# The patched controller, from the revision's own rule.
ECO_RTL_FILES  = $(subst rtl/cfgseq_inject_ctrl.sv,$(ECO_RTL),$(RTL_FILES))
CONTROLLER_RTL = rtl/cfgseq_pkg.sv

.PHONY: eco eco-synth eco-diff eco-scan-sim

# SYNTHESIS OF THE PATCHED RTL
$(ECO_STAMPS)/1_synth.sha: $(ECO_RTL) FORCE
	@$(call stamp,$@,$(ECO_RTL_FILES) flow/synth.tcl $(SYNTH_LIBS),$(SYNTH_VARS))

$(ECO)/1_synth.v: $(ECO_STAMPS)/1_synth.sha
	@mkdir -p $(ECO)/synth $(ECO_LOGS) $(ECO_REPORTS)
	DESIGN_TOP=$(DESIGN_TOP) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	  SYNTH_NETLIST=$@.partial SYNTH_WORK=$(ECO)/synth \
	  yosys -q -l $(ECO_LOGS)/1_synth.log -c flow/synth.tcl
	mv $@.partial $@
	$(PYTHON) flow/cell_count.py $@ --slvt-max $(SLVT_MAX_PCT) | tee $(ECO_REPORTS)/1_synth.cells.txt

eco-synth: $(ECO)/1_synth.v

# THE CONTROLLER ALONE, OLD AND NEW
CONTROLLER_SOURCE_base = rtl/cfgseq_inject_ctrl.sv
CONTROLLER_SOURCE_eco  = $(ECO_RTL)

$(ECO_WORK)/stamps/controller_base.sha: FORCE
	@$(call stamp,$@,$(CONTROLLER_RTL) $(CONTROLLER_SOURCE_base) flow/synth.tcl $(SYNTH_LIBS),$(SYNTH_VARS))

$(ECO_WORK)/stamps/controller_eco.sha: $(ECO_RTL) FORCE
	@$(call stamp,$@,$(CONTROLLER_RTL) $(CONTROLLER_SOURCE_eco) flow/synth.tcl $(SYNTH_LIBS),$(SYNTH_VARS))

$(ECO_WORK)/controller_%.v: $(ECO_WORK)/stamps/controller_%.sha
	@mkdir -p $(ECO_WORK)/synth_$*
	DESIGN_TOP=cfgseq_inject_ctrl RTL_FILES="$(CONTROLLER_RTL) $(CONTROLLER_SOURCE_$*)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	  SYNTH_NETLIST=$@.partial SYNTH_WORK=$(ECO_WORK)/synth_$* \
	  yosys -q -l $(ECO_WORK)/synth_$*/synth.log -c flow/synth.tcl
	mv $@.partial $@

$(ECO_REPORTS)/eco_controller.txt: $(ECO_WORK)/controller_base.v $(ECO_WORK)/controller_eco.v \
                                   scripts/eco_patch.py scripts/eco_logic.py flow/eco_map.tcl
	@mkdir -p $(ECO_REPORTS)
	SYNTH_LIBS="$(SYNTH_LIBS)" $(PYTHON) scripts/eco_patch.py diff --old $(ECO_WORK)/controller_base.v \
	  --new $(ECO_WORK)/controller_eco.v --reference $(ECO_WORK)/controller_eco.v --liberty $(SLOW_LIBS) \
	  --work $(ECO_WORK)/controller_diff --report $@

eco-diff: $(ECO_REPORTS)/eco_controller.txt

# ECO STAGE
# The patch pass works on the base database and its extracted wires. Its
# result is extracted, and the repair pass mends what the new wires cost.
# The base database is read, never rebuilt from here: it is named in the
# stamp, not as a prerequisite.
ECO_VARS = $(LIB_VARS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER FILL_CELLS \
           ROUTE_SETUP_MARGIN_PS ROUTE_HOLD_MARGIN_PS ROUTE_SLEW_MARGIN_PCT ECO_THREADS ECO_ABC_SCRIPT \
           ROUTE_DRT_PASSES ROUTE_DRT_CALLS ROUTE_RELEASE_UM ROUTE_ACCESS_REACH_UM ECO_REPAIR_PASSES
ECO_SCRIPTS = flow/eco.tcl flow/eco_netlist.tcl flow/eco_map.tcl scripts/eco_patch.py scripts/eco_logic.py \
              flow/eco_route.py flow/eco_route_call.tcl flow/repair_rounds.py flow/route_call.tcl

$(ECO_STAMPS)/5_1_eco.sha: $(ECO)/1_synth.v FORCE
	@$(call stamp,$@,$(ECO_BASE) $(ECO_BASE_SPEF) $(ECO)/1_synth.v $(ECO_SCRIPTS) $(SETUP_INPUTS),$(ECO_VARS))

eco_pass = INPUT=$(1) SPEF=$(2) OUTPUT=$(3) ECO_PASS=$(4) ECO_NETLIST=$(ECO)/1_synth.v PATCH_ABC_SCRIPT="$(ECO_ABC_SCRIPT)" \
	  ECO_WORK=$(ECO_WORK) ECO_REPORTS=$(ECO_REPORTS) ECO_LOG=$(ECO_LOGS)/$(5).log \
	  BASE_CHAINS=$(FLOW_REPORTS)/scan_chains.txt PYTHON=$(PYTHON) SYNTH_LIBS="$(SYNTH_LIBS)" \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/$(5).log flow/eco.tcl

# Each pass leaves its changed nets without wires; eco_route.py routes them in
# calls of the router, a session each.
eco_route = THREADS=$(ECO_THREADS) ECO_REPORTS=$(ECO_REPORTS) \
	  $(PYTHON) flow/eco_route.py --input $(1) --output $(2) --name $(3)

$(ECO)/5_1_eco_unrouted.odb: $(ECO_STAMPS)/5_1_eco.sha
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS) $(ECO_WORK)
	$(call eco_pass,$(ECO_BASE),$(ECO_BASE_SPEF),$@,patch,5_1_eco)

$(ECO)/5_1_eco.odb: $(ECO)/5_1_eco_unrouted.odb
	$(call eco_route,$<,$@,5_1_eco)

$(ECO)/5_1_eco.spef: $(ECO)/5_1_eco.odb flow/extract.tcl
	INPUT=$< SPEF=$@ REPORT_NAME=5_1_eco FLOW_REPORTS=$(ECO_REPORTS) \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/5_1_extract.log flow/extract.tcl

# Repair passes, each on the routed database and extraction of the pass
# before: 5_2 on the patch pass's, 5_3 on 5_2's. A pass times the nets that
# it edits without wires, and gains less once they are routed (R9e, try 3:
# +5.2 ps in the repair pass's own view, -140.4 ps on its extraction), so the
# second pass starts from what the first one's wires cost.
ECO_REPAIR_PASSES ?= 2
ECO_REPAIR_NUMBERS = $(wordlist 1,$(ECO_REPAIR_PASSES),2 3)
ifneq ($(words $(ECO_REPAIR_NUMBERS)),$(ECO_REPAIR_PASSES))
$(error ECO_REPAIR_PASSES=$(ECO_REPAIR_PASSES): one or two repair passes)
endif
ECO_LAST     = $(lastword $(ECO_REPAIR_NUMBERS))
ECO_REPAIRED = $(ECO)/5_$(ECO_LAST)_eco.odb

# eco_repair_rule,NUMBER,NUMBER OF THE PASS BEFORE
define eco_repair_rule
$(ECO)/5_$(1)_eco_unrouted.odb: $(ECO)/5_$(2)_eco.spef
	$$(call eco_pass,$(ECO)/5_$(2)_eco.odb,$(ECO)/5_$(2)_eco.spef,$$@,repair$(1),5_$(1)_eco)

$(ECO)/5_$(1)_eco.odb: $(ECO)/5_$(1)_eco_unrouted.odb
	$$(call eco_route,$$<,$$@,5_$(1)_eco)

$(ECO)/5_$(1)_eco.spef: $(ECO)/5_$(1)_eco.odb flow/extract.tcl
	INPUT=$$< SPEF=$$@ REPORT_NAME=5_$(1)_eco FLOW_REPORTS=$(ECO_REPORTS) \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/5_$(1)_extract.log flow/extract.tcl
endef
$(eval $(call eco_repair_rule,2,1))
$(eval $(call eco_repair_rule,3,2))

$(ECO_REPORTS)/eco_changes.txt $(ECO_REPORTS)/eco_drivers.txt $(ECO_REPORTS)/scan_chains.txt: $(ECO_REPAIRED) ;

# LOAD ISOLATION
# On the last repair pass's routed database and extraction, drivers on the
# worst setup path give their other loads to a new buffer, within what is left
# of the ECO's budget (flow/eco_isolate.tcl). Stamped on its own, so that the
# passes before keep theirs.
ISOLATE_MAX    ?= 8
ISOLATE_BUFFER ?= BUFx4f_ASAP7_75t_SL
# Routed wire of R9f's isolation nets over the kit's estimate on their pins'
# half-perimeter (flow/eco_isolate.tcl).
ISOLATE_WIRE_FACTOR ?= 2.26
ISOLATE_VARS    = ECO_INSTANCES ISOLATE_MAX ISOLATE_BUFFER ISOLATE_WIRE_FACTOR ROUTE_SETUP_MARGIN_PS ECO_THREADS
ECO_ISOLATED    = $(ECO)/5_isolate.odb

$(ECO_STAMPS)/5_isolate.sha: FORCE
	@mkdir -p $(ECO_STAMPS)
	@$(call stamp,$@,flow/eco_isolate.tcl $(SETUP_INPUTS),$(ISOLATE_VARS))

$(ECO)/5_isolate_unrouted.odb: $(ECO_STAMPS)/5_isolate.sha $(ECO)/5_$(ECO_LAST)_eco.spef
	INPUT=$(ECO_REPAIRED) SPEF=$(ECO)/5_$(ECO_LAST)_eco.spef OUTPUT=$@ ECO_CHANGES=$(ECO_REPORTS)/eco_changes.txt \
	  ISOLATE_MAX=$(ISOLATE_MAX) ISOLATE_BUFFER=$(ISOLATE_BUFFER) ISOLATE_WIRE_FACTOR=$(ISOLATE_WIRE_FACTOR) \
	  ISOLATE_CELLS=$(ECO_REPORTS)/eco_isolate_cells.txt \
	  ISOLATE_DRIVERS=$(ECO_REPORTS)/eco_isolate_drivers.txt ISOLATE_CHANGES=$(ECO_REPORTS)/eco_isolate_changes.txt \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/5_isolate.log flow/eco_isolate.tcl

$(ECO_ISOLATED): $(ECO)/5_isolate_unrouted.odb
	$(call eco_route,$<,$@,5_isolate)

$(ECO)/5_isolate.spef: $(ECO_ISOLATED) flow/extract.tcl
	INPUT=$< SPEF=$@ REPORT_NAME=5_isolate FLOW_REPORTS=$(ECO_REPORTS) \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/5_isolate_extract.log flow/extract.tcl

$(ECO_REPORTS)/eco_isolate_cells.txt $(ECO_REPORTS)/eco_isolate_drivers.txt $(ECO_REPORTS)/eco_isolate_changes.txt: $(ECO_ISOLATED) ;

# LAST SETUP MISSES
# As in the base flow: on the load isolation's extraction, cells on paths
# short of setup take a faster flavour of the same outline, and no wire moves
# (flow/vt_swap.tcl). The ECO's swap may also take the scan flops' SDFHx1 to
# another flavour; the base rounds' DONT_USE_CELLS keeps every SDF* cell from
# repair, since synthesis maps to DFFHQN and the floorplan swaps each to SDFH.
# On R9f's final layout, barrier_slot[4] and barrier_slot[0] (SDFHx1 in LVT)
# started the two failing paths; in their SLVT flavour setup went from -46.2
# to -17.2 ps. Then the registers that end paths still short of setup take
# their SLVT flavour where that pays and keeps hold
# (flow/eco_endpoint_swap.tcl). The swapped cells' loads join the watched pins.
ECO_SWAP_DONT_USE ?= $(filter-out SDF*,$(DONT_USE_CELLS)) SDFL* SDFHx2* SDFHx3* SDFHx4*

$(ECO_STAMPS)/swap.sha: FORCE
	@mkdir -p $(ECO_STAMPS)
	@$(call stamp,$@,flow/vt_swap.tcl flow/eco_swap_watch.tcl $(SETUP_INPUTS),ECO_SWAP_DONT_USE VT_SWAP_MARGIN_PS ECO_THREADS)

$(ECO_STAMPS)/endpoint.sha: FORCE
	@mkdir -p $(ECO_STAMPS)
	@$(call stamp,$@,flow/eco_endpoint_swap.tcl flow/eco_swap_watch.tcl $(SETUP_INPUTS),VT_SWAP_MARGIN_PS ROUTE_HOLD_MARGIN_PS ECO_THREADS)

# The swap's choice in a session of its own, then the swaps on the database as
# it was, then the swapped cells' loads.
$(ECO)/5_4_flavour.odb: $(ECO)/5_isolate.spef $(ECO_STAMPS)/swap.sha
	@mkdir -p $(ECO_REPORTS)/swap
	INPUT=$(ECO_ISOLATED) SPEF=$(ECO)/5_isolate.spef VT_SWAP_STEP=choose VT_SWAP_LIST=$(ECO_REPORTS)/swap/swaps.txt \
	  VT_SWAP_MARGIN_PS=$(VT_SWAP_MARGIN_PS) FLOW_REPORTS=$(ECO_REPORTS)/swap DONT_USE_CELLS="$(ECO_SWAP_DONT_USE)" \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/swap_choose.log flow/vt_swap.tcl
	INPUT=$(ECO_ISOLATED) VT_SWAP_STEP=apply VT_SWAP_LIST=$(ECO_REPORTS)/swap/swaps.txt OUTPUT=$@.partial.odb \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/swap_apply.log flow/vt_swap.tcl
	INPUT=$@.partial.odb VT_SWAP_LIST=$(ECO_REPORTS)/swap/swaps.txt WATCH_OUT=$(ECO_REPORTS)/swap/drivers.txt \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/swap_watch.log flow/eco_swap_watch.tcl
	mv $@.partial.odb $@

$(ECO)/5_4_vt_swap.odb: $(ECO)/5_4_flavour.odb $(ECO_STAMPS)/endpoint.sha
	@mkdir -p $(ECO_REPORTS)/endpoint
	INPUT=$< SPEF=$(ECO)/5_isolate.spef VT_SWAP_MARGIN_PS=$(VT_SWAP_MARGIN_PS) ROUTE_HOLD_MARGIN_PS=$(ROUTE_HOLD_MARGIN_PS) \
	  ENDPOINT_SUMMARY=$(ECO_REPORTS)/endpoint/5_4_vt_swap.txt ENDPOINT_LIST=$(ECO_REPORTS)/endpoint/swaps.txt \
	  OUTPUT=$@.partial.odb $(ECO_OPENROAD) -log $(ECO_LOGS)/endpoint_swap.log flow/eco_endpoint_swap.tcl
	INPUT=$@.partial.odb VT_SWAP_LIST=$(ECO_REPORTS)/endpoint/swaps.txt WATCH_OUT=$(ECO_REPORTS)/endpoint/drivers.txt \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/endpoint_watch.log flow/eco_swap_watch.tcl
	mv $@.partial.odb $@

ECO_SWAPS = $(foreach step,swap endpoint,$(ECO_REPORTS)/$(step)/5_4_vt_swap.txt)
ECO_SWAP_DRIVERS = $(foreach step,swap endpoint,$(ECO_REPORTS)/$(step)/drivers.txt)
$(ECO_REPORTS)/swap/5_4_vt_swap.txt $(ECO_REPORTS)/swap/drivers.txt: $(ECO)/5_4_flavour.odb ;
$(ECO_REPORTS)/endpoint/5_4_vt_swap.txt $(ECO_REPORTS)/endpoint/drivers.txt: $(ECO)/5_4_vt_swap.odb ;

# FINAL VIEWS
# The base flow's scripts, on the ECO database.
$(ECO)/6_final.odb: $(ECO)/5_4_vt_swap.odb flow/final.tcl flow/stream_gds.py
	INPUT=$< OUTPUT=$@ FINAL_DEF=$(ECO)/6_final.def FINAL_NETLIST=$(ECO)/6_final.v \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/6_final.log flow/final.tcl
	GDS_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	  GDS_DEF=$(ECO)/6_final.def GDS_CELLS="$(CELL_GDS)" GDS_ABSTRACT=$(SRAM_NAME) GDS_OUT=$(ECO)/6_final.gds \
	  klayout -zz -r flow/stream_gds.py

# TIMING BEFORE AND AFTER
# The ECO database is extracted in a session of its own. Each database is then
# timed in each mode at SS, TT and FF, one corner a session.
ECO_MODES   = func shift
ECO_CORNERS = SS TT FF
MODE_SDC_func  = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)
CORNER_LIBS_SS = $(SLOW_LIBS)
CORNER_LIBS_TT = $(foreach vt,$(VT_LIST),$(call corner_libs,$(vt),TT)) $(SRAM_LIB)
CORNER_LIBS_FF = $(FAST_LIBS)
TIMING_INPUT_base = $(ECO_BASE)
TIMING_SPEF_base  = $(ECO_BASE_SPEF)
TIMING_INPUT_eco  = $(ECO)/6_final.odb
TIMING_SPEF_eco   = $(ECO)/6_final.spef

$(ECO)/6_final.spef: $(ECO)/6_final.odb flow/extract.tcl
	INPUT=$< SPEF=$@ REPORT_NAME=6_final FLOW_REPORTS=$(ECO_REPORTS) \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/6_extract.log flow/extract.tcl

# timing_REVISION_MODE_CORNER.txt
eco_field = $(word $(2),$(subst _, ,$(1)))

$(ECO_REPORTS)/timing_%.txt: $(ECO)/6_final.spef $(ECO_SWAP_DRIVERS) $(ECO_REPORTS)/eco_isolate_drivers.txt \
                             flow/eco_timing.tcl
	INPUT=$(TIMING_INPUT_$(call eco_field,$*,1)) SPEF=$(TIMING_SPEF_$(call eco_field,$*,1)) \
	  MODE_SDC=$(MODE_SDC_$(call eco_field,$*,2)) CORNER=$(call eco_field,$*,3) \
	  CORNER_LIBS="$(CORNER_LIBS_$(call eco_field,$*,3))" WATCH="$(ECO_REPORTS)/eco_drivers.txt $(ECO_REPORTS)/eco_isolate_drivers.txt $(ECO_SWAP_DRIVERS)" TIMING_OUT=$@ \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/timing_$*.log flow/eco_timing.tcl

ECO_TIMING = $(foreach revision,base eco,$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),\
               $(ECO_REPORTS)/timing_$(revision)_$(mode)_$(corner).txt)))

# Rerouted nets: the final DEFs of the base and of the ECO compared net by net.
$(ECO_REPORTS)/eco_nets.txt: $(ECO)/6_final.odb scripts/eco_nets.py
	$(PYTHON) scripts/eco_nets.py --base $(BUILD)/6_final.def --eco $(ECO)/6_final.def --out $@

$(ECO_REPORTS)/eco.txt: $(ECO_TIMING) $(ECO_REPORTS)/eco_changes.txt $(ECO_REPORTS)/eco_isolate_changes.txt $(ECO_SWAPS) \
                        $(ECO_REPORTS)/eco_nets.txt scripts/eco_report.py
	$(PYTHON) scripts/eco_report.py --changes $(ECO_REPORTS)/eco_changes.txt $(ECO_REPORTS)/eco_isolate_changes.txt \
	  --nets $(ECO_REPORTS)/eco_nets.txt --swaps $(ECO_SWAPS) \
	  --drivers $(ECO_REPORTS)/eco_drivers.txt $(ECO_REPORTS)/eco_isolate_drivers.txt $(ECO_SWAP_DRIVERS) --reports $(ECO_REPORTS) --modes $(ECO_MODES) --out $@

# SCAN SHIFT
# The chain report of the ECO, with the longer chain, against its netlist, as
# built.
eco-scan-sim:
	$(PYTHON) scripts/scan_shift_sim.py $(ECO)/6_final.v --chains $(ECO_REPORTS)/scan_chains.txt \
	  --work $(ECO_WORK)/scan_shift

eco: $(ECO)/6_final.odb $(ECO)/1_synth.v $(ECO_REPORTS)/eco.txt $(ECO_REPORTS)/eco_controller.txt
	@cat $(ECO_REPORTS)/eco.txt
