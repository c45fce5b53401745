include flow/config.mk flow/spares.mk

# The spare base's folder always builds as the spare base, at its own count,
# so that a target named with BUILD=build/spare never rebuilds it as the base.
BUILD ?= build/flow
SPARES ?= $(if $(filter $(SPARE_BUILD),$(BUILD)),1,0)
ifeq ($(SPARES),1)
THREADS = $(SPARE_THREADS)
endif

DESIGN_JSON ?= design.json
DESIGN_TOP  ?= cfgseq
STAMPS       = $(BUILD)/stamps
LOGS         = $(BUILD)/logs
FUNC_SDC    ?= constraints/cfgseq_func.sdc
SHIFT_SDC   ?= constraints/cfgseq_shift.sdc
SIGNOFF     ?= signoff/cfgseq.toml
PYTHON      ?= python3

RTL_FILES := $(shell $(PYTHON) flow/design_files.py $(DESIGN_JSON))

export PLATFORM_DIR TECH_LEF SRAM_LEF SRAM_NAME THREADS DESIGN_TOP
export CELL_LEFS SLOW_LIBS FAST_LIBS FLOP_LIB DONT_USE_CELLS
export TIE_HI_CELL TIE_LO_CELL TAP_CELL BUFFER_CELL CLOCK_BUFFERS
export CLOCK_PERIOD_PS KEEP_MODULES
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN_UM END_MARGIN_MIN_UM
export PIN_CHANNEL_UM CENTRE_CHANNEL_UM SRAM_HALO_UM ECO_INSTANCES
export PDN_FOLLOW_WIDTH PDN_M5_WIDTH PDN_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH
export PDN_M7_WIDTH PDN_M7_PITCH PDN_M8_WIDTH PDN_M8_PITCH PDN_M9_WIDTH PDN_M9_PITCH
export SCAN_CHAINS SCAN_CORE_CHAINS
export PLACE_DENSITY TAP_DISTANCE_UM MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER FILL_CELLS
export SETUP_MARGIN_PS HOLD_MARGIN_PS SRAM_CLOCK_LEAD_PS
export CLOCK_LEAF_SLEW_PS PORT_REGISTER_OFFSET_PS ROUTE_SETUP_MARGIN_PS ROUTE_HOLD_MARGIN_PS
export FUNC_SDC
export SPARE_TIE SPARE_POOL SPARE_GATES_PER_TIE SPARE_FLOPS_PER_TIE SPARE_FLOOR SPARE_FLOOR_AREA_UM2 SPARE_POOL_BAND_UM
export FLOW_REPORTS = $(BUILD)/reports

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
stamp    = $(PYTHON) flow/stamp.py $(1) $(2) $(foreach v,$(3) THREADS,--value '$(v)=$($(v))')

SETUP_INPUTS  = flow/setup.tcl $(FUNC_SDC)
LIB_VARS      = VT_LIST DONT_USE_CELLS
SYNTH_VARS    = $(LIB_VARS) SYNTH_VT CLOCK_PERIOD_PS KEEP_MODULES DESIGN_TOP
FLOOR_VARS    = CORE_UTILIZATION CORE_ASPECT CORE_MARGIN_UM END_MARGIN_MIN_UM \
                PIN_CHANNEL_UM CENTRE_CHANNEL_UM SRAM_HALO_UM ECO_INSTANCES TAP_DISTANCE_UM
PDN_VARS      = PDN_FOLLOW_WIDTH PDN_M5_WIDTH PDN_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH \
                PDN_M7_WIDTH PDN_M7_PITCH PDN_M8_WIDTH PDN_M8_PITCH PDN_M9_WIDTH PDN_M9_PITCH
PLACE_VARS    = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_MARGIN_PS HOLD_MARGIN_PS
CLOCK_VARS    = SRAM_CLOCK_LEAD_PS CLOCK_BUFFERS MIN_CLOCK_LAYER

.PHONY: all synth scan floorplan place cts route final spare image image-place ci cases model test early check-floorplan check-cases signoff clean-flow FORCE
FORCE:

all: place

synth: $(BUILD)/1_synth.v
scan: $(BUILD)/2_1_scan.odb
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb

# SPARE BASE
# SPARES=1 builds the spare base in a folder of its own. It takes the base
# build's netlist and floorplan, which its inputs equal, and places the spares
# before global placement.
SPARE_SHARED ?= build/flow
SPARE_VARS   = SPARE_TIE SPARE_POOL SPARE_GATES_PER_TIE SPARE_FLOPS_PER_TIE SPARE_FLOOR SPARE_FLOOR_AREA_UM2 SPARE_POOL_BAND_UM

ifeq ($(SPARES),1)
PLACE_START = $(BUILD)/2_4_spares.odb

$(BUILD)/1_synth.v $(BUILD)/2_floorplan.odb: $(BUILD)/%: $(SPARE_SHARED)/%
	@mkdir -p $(@D) $(LOGS) $(FLOW_REPORTS)
	cp $< $@.partial
	mv $@.partial $@

$(STAMPS)/2_4_spares.sha: $(BUILD)/2_floorplan.odb FORCE
	@$(call stamp,$@,$< flow/spares.tcl $(SETUP_INPUTS),$(SPARE_VARS))

$(BUILD)/2_4_spares.odb: $(STAMPS)/2_4_spares.sha
	INPUT=$(BUILD)/2_floorplan.odb OUTPUT=$@ $(OPENROAD) -log $(LOGS)/2_4_spares.log flow/spares.tcl
else
PLACE_START = $(BUILD)/2_floorplan.odb

# SYNTHESIS
$(STAMPS)/1_synth.sha: FORCE
	@$(call stamp,$@,$(RTL_FILES) flow/synth.tcl $(SYNTH_LIBS),$(SYNTH_VARS))

$(BUILD)/1_synth.v: $(STAMPS)/1_synth.sha
	@mkdir -p $(BUILD)/synth $(LOGS) $(FLOW_REPORTS)
	DESIGN_TOP=$(DESIGN_TOP) RTL_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	  SYNTH_NETLIST=$@.partial SYNTH_WORK=$(BUILD)/synth \
	  yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	mv $@.partial $@
	$(PYTHON) flow/cell_count.py $@ --slvt-max $(SLVT_MAX_PCT) | tee $(FLOW_REPORTS)/1_synth.cells.txt

# FLOORPLAN
$(STAMPS)/2_1_scan.sha: $(BUILD)/1_synth.v FORCE
	@$(call stamp,$@,$< flow/scan_swap.tcl $(SETUP_INPUTS),$(LIB_VARS))

$(BUILD)/2_1_scan.odb: $(STAMPS)/2_1_scan.sha
	INPUT=$(BUILD)/1_synth.v OUTPUT=$@ $(OPENROAD) -log $(LOGS)/2_1_scan.log flow/scan_swap.tcl

$(STAMPS)/2_2_floorplan.sha: $(BUILD)/2_1_scan.odb FORCE
	@$(call stamp,$@,$< flow/floorplan.tcl $(SETUP_INPUTS),$(FLOOR_VARS))

$(BUILD)/2_2_floorplan.odb: $(STAMPS)/2_2_floorplan.sha
	INPUT=$(BUILD)/2_1_scan.odb OUTPUT=$@ $(OPENROAD) -log $(LOGS)/2_2_floorplan.log flow/floorplan.tcl

$(STAMPS)/2_floorplan.sha: $(BUILD)/2_2_floorplan.odb FORCE
	@$(call stamp,$@,$< flow/pdn.tcl $(SETUP_INPUTS),$(PDN_VARS))

$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan.sha
	INPUT=$(BUILD)/2_2_floorplan.odb OUTPUT=$@ $(OPENROAD) -log $(LOGS)/2_3_pdn.log flow/pdn.tcl

endif

# PLACEMENT
$(STAMPS)/3_1_global.sha: $(PLACE_START) FORCE
	@$(call stamp,$@,$< flow/global_place.tcl $(SETUP_INPUTS),$(PLACE_VARS))

$(BUILD)/3_1_global.odb: $(STAMPS)/3_1_global.sha
	PLACE_PASS=initial INPUT=$(PLACE_START) OUTPUT=$@ \
	  $(OPENROAD) -log $(LOGS)/3_1_global.log flow/global_place.tcl

$(STAMPS)/3_2_chains.sha: $(BUILD)/3_1_global.odb FORCE
	@$(call stamp,$@,$< flow/scan_chains.tcl $(SETUP_INPUTS),SCAN_CHAINS SCAN_CORE_CHAINS)

$(BUILD)/3_2_chains.odb: $(STAMPS)/3_2_chains.sha
	INPUT=$(BUILD)/3_1_global.odb OUTPUT=$@ $(OPENROAD) -log $(LOGS)/3_2_chains.log flow/scan_chains.tcl

$(STAMPS)/3_3_global.sha: $(BUILD)/3_2_chains.odb FORCE
	@$(call stamp,$@,$< flow/global_place.tcl $(SETUP_INPUTS),$(PLACE_VARS))

$(BUILD)/3_3_global.odb: $(STAMPS)/3_3_global.sha
	PLACE_PASS=timing INPUT=$(BUILD)/3_2_chains.odb OUTPUT=$@ \
	  $(OPENROAD) -log $(LOGS)/3_3_global.log flow/global_place.tcl

$(STAMPS)/3_4_repair.sha: $(BUILD)/3_3_global.odb FORCE
	@$(call stamp,$@,$< flow/repair.tcl $(SETUP_INPUTS),$(PLACE_VARS))

$(BUILD)/3_4_repair.odb: $(STAMPS)/3_4_repair.sha
	INPUT=$(BUILD)/3_3_global.odb OUTPUT=$@ $(OPENROAD) -log $(LOGS)/3_4_repair.log flow/repair.tcl

$(STAMPS)/3_place.sha: $(BUILD)/3_4_repair.odb FORCE
	@$(call stamp,$@,$< flow/detail_place.tcl $(SETUP_INPUTS),$(PLACE_VARS))

$(BUILD)/3_place.odb: $(STAMPS)/3_place.sha
	INPUT=$(BUILD)/3_4_repair.odb OUTPUT=$@ $(OPENROAD) -log $(LOGS)/3_5_detail.log flow/detail_place.tcl

# CLOCK TREE
$(STAMPS)/4_1_tree.sha: $(BUILD)/3_place.odb FORCE
	@$(call stamp,$@,$< flow/clock.tcl $(SETUP_INPUTS),$(CLOCK_VARS) $(PLACE_VARS))

$(BUILD)/4_1_tree.odb: $(STAMPS)/4_1_tree.sha
	INPUT=$(BUILD)/3_place.odb OUTPUT=$@ $(OPENROAD) -log $(LOGS)/4_1_tree.log flow/clock.tcl

$(STAMPS)/4_cts.sha: $(BUILD)/4_1_tree.odb FORCE
	@$(call stamp,$@,$< flow/clock_repair.tcl $(SETUP_INPUTS),$(CLOCK_VARS) $(PLACE_VARS))

$(BUILD)/4_cts.odb: $(STAMPS)/4_cts.sha
	INPUT=$(BUILD)/4_1_tree.odb OUTPUT=$@ $(OPENROAD) -log $(LOGS)/4_2_cts.log flow/clock_repair.tcl

# ROUTING
GRT_VARS   = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER SETUP_MARGIN_PS HOLD_MARGIN_PS
ROUTE_VARS = $(GRT_VARS)

$(STAMPS)/5_1_grt.sha: $(BUILD)/4_cts.odb FORCE
	@$(call stamp,$@,$< flow/global_route.tcl $(SETUP_INPUTS),$(GRT_VARS))

$(BUILD)/5_1_grt.odb: $(STAMPS)/5_1_grt.sha
	INPUT=$(BUILD)/4_cts.odb OUTPUT=$@ $(OPENROAD) -log $(LOGS)/5_1_grt.log flow/global_route.tcl

$(STAMPS)/5_route.sha: $(BUILD)/5_1_grt.odb FORCE
	@$(call stamp,$@,$< flow/detail_route.tcl $(SETUP_INPUTS),$(ROUTE_VARS))

$(BUILD)/5_route.odb: $(STAMPS)/5_route.sha
	INPUT=$(BUILD)/5_1_grt.odb OUTPUT=$@ $(OPENROAD) -log $(LOGS)/5_2_route.log flow/detail_route.tcl

# REPAIR ON EXTRACTED WIRES
# Each round extracts in a session of its own, because extraction drops the
# router's patches from the database in memory, and then repairs and routes
# the changed nets in another.
REPAIR_VARS = $(ROUTE_VARS) CLOCK_BUFFERS CLOCK_LEAF_SLEW_PS PORT_REGISTER_OFFSET_PS \
              ROUTE_SETUP_MARGIN_PS ROUTE_HOLD_MARGIN_PS ROUTE_SLEW_MARGIN_PCT ROUTE_REPAIR_ROUNDS \
              ROUND_SETUP_TARGET_PS ROUND_HOLD_TARGET_PS ROUND_CLOCK_SLEW_PS \
              ROUTE_DRT_PASSES ROUTE_DRT_CALLS ROUTE_RELEASE_UM ROUTE_ACCESS_REACH_UM
export ROUTE_SLEW_MARGIN_PCT ROUND_SETUP_TARGET_PS ROUND_HOLD_TARGET_PS ROUND_CLOCK_SLEW_PS
export ROUTE_DRT_PASSES ROUTE_DRT_CALLS ROUTE_RELEASE_UM ROUTE_ACCESS_REACH_UM

$(STAMPS)/5_3_repair.sha: $(BUILD)/5_route.odb FORCE
	@$(call stamp,$@,$< flow/repair_rounds.py flow/extract.tcl flow/route_repair.tcl flow/route_call.tcl $(SETUP_INPUTS),$(REPAIR_VARS))

$(BUILD)/5_3_repair.odb: $(STAMPS)/5_3_repair.sha
	$(PYTHON) flow/repair_rounds.py --input $(BUILD)/5_route.odb --output $@ --rounds $(ROUTE_REPAIR_ROUNDS)

# TRIAL SWAPS
# The spare base takes the flavours that the metal-only change's trial named
# (flow/metal_trial_swaps.txt) before its last swap.
ifeq ($(SPARES),1)
TRIAL_SWAPS   = flow/metal_trial_swaps.txt
VT_SWAP_START = $(BUILD)/5_3_trial.odb

$(STAMPS)/5_3_trial.sha: $(BUILD)/5_3_repair.odb FORCE
	@$(call stamp,$@,$< flow/trial_swaps.tcl $(TRIAL_SWAPS) $(SETUP_INPUTS))

$(BUILD)/5_3_trial.odb: $(STAMPS)/5_3_trial.sha
	INPUT=$(BUILD)/5_3_repair.odb TRIAL_SWAPS=$(TRIAL_SWAPS) OUTPUT=$@ $(OPENROAD) -log $(LOGS)/5_3_trial.log flow/trial_swaps.tcl
else
VT_SWAP_START = $(BUILD)/5_3_repair.odb
endif

# LAST SETUP MISSES
# Cells on the paths that the last round leaves short of setup take a faster
# flavour of the same outline, on the round's own extraction; no wire moves.
$(STAMPS)/5_4_vt_swap.sha: $(VT_SWAP_START) FORCE
	@$(call stamp,$@,$< $(BUILD)/5_3_repair.spef flow/vt_swap.tcl $(SETUP_INPUTS),VT_SWAP_MARGIN_PS)

$(BUILD)/5_4_vt_swap.odb: $(STAMPS)/5_4_vt_swap.sha
	INPUT=$(VT_SWAP_START) SPEF=$(BUILD)/5_3_repair.spef VT_SWAP_STEP=choose VT_SWAP_LIST=$(FLOW_REPORTS)/5_4_vt_swaps.txt \
	  VT_SWAP_MARGIN_PS=$(VT_SWAP_MARGIN_PS) $(OPENROAD) -log $(LOGS)/5_4_vt_choose.log flow/vt_swap.tcl
	INPUT=$(VT_SWAP_START) VT_SWAP_STEP=apply VT_SWAP_LIST=$(FLOW_REPORTS)/5_4_vt_swaps.txt OUTPUT=$@ \
	  $(OPENROAD) -log $(LOGS)/5_4_vt_apply.log flow/vt_swap.tcl

# CLOSING STAGE
# The spare base closes on its routed database, in passes: long leaves beside
# a dummy load get a buffer at their flops, late port registers' leaves get a
# driver of their own, and the rounds' data repair and routing run again.
ifeq ($(SPARES),1)
CLOSE_VARS  = $(REPAIR_VARS) CLOSE_PASSES CLOSE_LEAF_REACH_UM CLOSE_PORT_LATE_PS CLOSE_RELAY_LEVELS
export CLOSE_PASSES CLOSE_LEAF_REACH_UM CLOSE_PORT_LATE_PS CLOSE_RELAY_LEVELS

$(STAMPS)/5_5_close.sha: $(BUILD)/5_4_vt_swap.odb FORCE
	@$(call stamp,$@,$< flow/close_rounds.py flow/close_clock.tcl flow/repair_rounds.py flow/extract.tcl flow/route_repair.tcl flow/route_call.tcl $(SETUP_INPUTS),$(CLOSE_VARS))

$(BUILD)/5_5_close.odb: $(STAMPS)/5_5_close.sha
	$(PYTHON) flow/close_rounds.py --input $(BUILD)/5_4_vt_swap.odb --output $@

# A last pass routes and extracts its clock edits and far-load splits before
# the data repair, which then sees them on their wires.
TRIM_VARS   = $(CLOSE_VARS) TRIM_PORT_LATE_PS TRIM_RELAY_LEVELS SPLIT_SLEW_LIMIT_PS SPLIT_SLEW_PCT
export TRIM_PORT_LATE_PS TRIM_RELAY_LEVELS SPLIT_SLEW_LIMIT_PS SPLIT_SLEW_PCT

$(STAMPS)/5_6_trim.sha: $(BUILD)/5_5_close.odb FORCE
	@$(call stamp,$@,$< flow/close_trim.py flow/close_rounds.py flow/close_clock.tcl flow/split_slew.tcl flow/repair_rounds.py flow/extract.tcl flow/route_repair.tcl flow/route_call.tcl $(SETUP_INPUTS),$(TRIM_VARS))

$(BUILD)/5_6_trim.odb: $(STAMPS)/5_6_trim.sha
	$(PYTHON) flow/close_trim.py --input $(BUILD)/5_5_close.odb --output $@

# A tuning pass gives the late port registers' leaf buffers and relays, and
# the base cells on the metal-only revision's worst path, the fast flavour in
# place, and moves relays' first buffers off the clock root.
TUNE_VARS   = $(CLOSE_VARS) TUNE_PORT_LATE_PS TUNE_ROOT_CLEAR_UM TUNE_ROOT_AWAY_UM TUNE_PATH_SWAPS
export TUNE_PORT_LATE_PS TUNE_ROOT_CLEAR_UM TUNE_ROOT_AWAY_UM TUNE_PATH_SWAPS

$(STAMPS)/5_7_tune.sha: $(BUILD)/5_6_trim.odb FORCE
	@$(call stamp,$@,$< flow/close_tune.py flow/close_tune.tcl $(TUNE_PATH_SWAPS) flow/close_rounds.py flow/close_clock.tcl flow/repair_rounds.py flow/extract.tcl flow/route_repair.tcl flow/route_call.tcl $(SETUP_INPUTS),$(TUNE_VARS))

$(BUILD)/5_7_tune.odb: $(STAMPS)/5_7_tune.sha
	$(PYTHON) flow/close_tune.py --input $(BUILD)/5_6_trim.odb --output $@

# The last stage gives the clock cells that clock one interface's early port
# registers alone a slower flavour in place (no wire moves), by the list in
# BALANCE_SWAPS; its report goes to its own folder.
FINAL_START   = $(BUILD)/5_8_balance.odb
BALANCE_SWAPS = flow/port_balance_swaps.txt

$(STAMPS)/5_8_balance.sha: $(BUILD)/5_7_tune.odb FORCE
	@$(call stamp,$@,$< flow/trial_swaps.tcl $(BALANCE_SWAPS) $(SETUP_INPUTS))

$(BUILD)/5_8_balance.odb: $(STAMPS)/5_8_balance.sha
	@mkdir -p $(FLOW_REPORTS)/balance
	INPUT=$(BUILD)/5_7_tune.odb TRIAL_SWAPS=$(BALANCE_SWAPS) OUTPUT=$@ FLOW_REPORTS=$(FLOW_REPORTS)/balance \
	  $(OPENROAD) -log $(LOGS)/5_8_balance.log flow/trial_swaps.tcl
else
FINAL_START = $(BUILD)/5_4_vt_swap.odb
endif

# FINAL VIEWS
$(STAMPS)/6_final.sha: $(FINAL_START) FORCE
	@$(call stamp,$@,$< flow/final.tcl flow/stream_gds.py $(SETUP_INPUTS),VT_LIST FILL_CELLS)

$(BUILD)/6_final.odb: $(STAMPS)/6_final.sha
	INPUT=$(FINAL_START) OUTPUT=$@ FINAL_DEF=$(BUILD)/6_final.def FINAL_NETLIST=$(BUILD)/6_final.v \
	  $(OPENROAD) -log $(LOGS)/6_final.log flow/final.tcl
	GDS_LYT=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	  GDS_DEF=$(BUILD)/6_final.def GDS_CELLS="$(CELL_GDS)" GDS_ABSTRACT=$(SRAM_NAME) GDS_OUT=$(BUILD)/6_final.gds \
	  klayout -zz -r flow/stream_gds.py

route: $(BUILD)/5_3_repair.odb
final: $(BUILD)/6_final.odb

# The spare base to its final views, after the base floorplan that it shares.
spare:
	$(MAKE) --no-print-directory floorplan
	$(MAKE) --no-print-directory SPARES=1 BUILD=$(SPARE_BUILD) THREADS=$(SPARE_THREADS) $(SPARE_BUILD)/1_synth.v final

# PICTURES
IMAGE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)

$(BUILD)/%.png: $(BUILD)/%.odb flow/layout_image.py
	INPUT=$< OUTPUT=$(BUILD)/$*.def $(OPENROAD) -log $(LOGS)/$*.def.log flow/write_def.tcl
	IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_DEF=$(BUILD)/$*.def IMAGE_PNG=$@ klayout -b -r flow/layout_image.py

# The routed layout, from its GDS.
$(BUILD)/6_final.png: $(BUILD)/6_final.odb flow/gds_image.py
	IMAGE_GDS=$(BUILD)/6_final.gds IMAGE_PNG=$@ klayout -b -r flow/gds_image.py

image: $(BUILD)/6_final.png
image-place: $(BUILD)/3_place.png

# CHECKS
check-floorplan: $(BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --db $(BUILD)/3_place.odb --config flow/config.mk

EARLY_OUT ?= build/signoff_early
early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF) --early $(BUILD)/3_place.odb --out $(EARLY_OUT)

TEST_CHECKS ?= lock,design,bench,coverage,mutants
test:
	signoff run $(SIGNOFF) --only $(TEST_CHECKS) --out build/signoff/test

check-cases:
	$(PYTHON) model/gen_cases.py --check

# CONTINUOUS INTEGRATION
ci: check-cases test check-floorplan early
	$(MAKE) --no-print-directory test-eco
	$(MAKE) --no-print-directory metal-change-check

# SIGN-OFF
# The four layouts in two chains side by side: the base, its hand-off views
# and sign-off run, then the ECO revision on it; beside it the spare base,
# then the metal-only revision on it. Each layout's own checks follow its
# sign-off run. Each chain runs at its own thread counts (the base at 8 and
# the spare base at 7 while both build) and its sign-off runs take as many
# cores. The shared floorplan and the patched RTL's netlist, which both chains
# read, are made first. In a chain every step runs even when an earlier one
# fails. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff/cfgseq
ECO_SIGNOFF_OUT ?= build/signoff/cfgseq_eco
SPARE_SIGNOFF ?= signoff/cfgseq_spare.toml
SPARE_SIGNOFF_OUT ?= build/signoff/cfgseq_spare
METAL_SIGNOFF ?= signoff/cfgseq_metal.toml
METAL_SIGNOFF_OUT ?= build/signoff/cfgseq_metal
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS_BASE ?= $(THREADS)
SIGNOFF_JOBS_SPARE ?= $(SPARE_THREADS)
chain_mark = echo "$(1): $(2) $$(date -u '+%Y-%m-%d %H:%M:%S')"

.PHONY: layouts spare-final signoff-base signoff-spare
spare-final:
	$(MAKE) --no-print-directory SPARES=1 BUILD=$(SPARE_BUILD) THREADS=$(SPARE_THREADS) $(SPARE_BUILD)/1_synth.v final

layouts: $(BUILD)/6_final.odb spare-final

signoff:
	@$(call chain_mark,signoff,start)
	@$(MAKE) --no-print-directory -j1 floorplan eco-synth || exit 1; \
	status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-base signoff-spare || status=1; \
	$(call chain_mark,signoff,end); \
	exit $$status

signoff-base:
	@$(call chain_mark,$@,start); status=0; \
	$(MAKE) --no-print-directory -j1 $(BUILD)/6_final.odb || status=1; \
	$(call chain_mark,$@,base layout); \
	$(MAKE) --no-print-directory -j1 views || status=1; \
	signoff run $(SIGNOFF) -D flow=$(BUILD) -j $(SIGNOFF_JOBS_BASE) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(call chain_mark,$@,base signed); \
	$(MAKE) --no-print-directory -j1 eco && $(MAKE) --no-print-directory -j1 views REV=eco || status=1; \
	$(call chain_mark,$@,eco layout); \
	signoff run $(ECO_SIGNOFF) -D base=$(BUILD) -D flow=$(ECO) -j $(SIGNOFF_JOBS_BASE) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -j1 checks || status=1; \
	$(MAKE) --no-print-directory -j1 checks BUILD=$(ECO) CHECKS_DIR=build/checks/eco || status=1; \
	$(call chain_mark,$@,end); \
	exit $$status

signoff-spare:
	@$(call chain_mark,$@,start); status=0; \
	$(MAKE) --no-print-directory -j1 spare-final || status=1; \
	$(call chain_mark,$@,spare layout); \
	$(MAKE) --no-print-directory -k -j2 signoff-spare-base signoff-metal-layout || status=1; \
	$(call chain_mark,$@,metal layout); \
	signoff run $(METAL_SIGNOFF) -D base=$(SPARE_BUILD) -D flow=$(METAL) -j $(SIGNOFF_JOBS_SPARE) $(SIGNOFF_FLAGS) --out $(METAL_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -j1 checks BUILD=$(METAL) CHECKS_DIR=build/checks/metal || status=1; \
	$(call chain_mark,$@,end); \
	exit $$status

# Once the spare base is built, its views, sign-off run and own checks run
# beside the metal-only revision's stage, which reads the spare base's final
# database and never writes it.
.PHONY: signoff-spare-base signoff-metal-layout
signoff-spare-base:
	@status=0; \
	$(MAKE) --no-print-directory -j1 views REV=spare || status=1; \
	signoff run $(SPARE_SIGNOFF) -D flow=$(SPARE_BUILD) -j $(SIGNOFF_JOBS_SPARE) $(SIGNOFF_FLAGS) --out $(SPARE_SIGNOFF_OUT) || status=1; \
	$(call chain_mark,signoff-spare,spare signed); \
	$(MAKE) --no-print-directory -j1 checks BUILD=$(SPARE_BUILD) CHECKS_DIR=build/checks/spare || status=1; \
	exit $$status

signoff-metal-layout:
	$(MAKE) --no-print-directory -j1 metal
	$(MAKE) --no-print-directory -j1 views REV=metal

cases:
	$(PYTHON) model/gen_cases.py

model:
	$(MAKE) -C model/murphi

clean-flow:
	rm -rf $(BUILD)

# OWN CHECKS
# The scan and SLVT checks read the final netlist once routing has written it,
# and the clock-tree database before that. The database checks read the final
# database, or the clock-tree one before it, and the link check the final
# netlist, or the synthesis netlist before it.
CHECKS_DIR  ?= build/checks
CHECK_INPUT ?= $(if $(wildcard $(BUILD)/6_final.v),$(BUILD)/6_final.v,$(BUILD)/4_cts.odb)
CHECK_DATABASE ?= $(if $(wildcard $(BUILD)/6_final.odb),$(BUILD)/6_final.odb,$(BUILD)/4_cts.odb)
CHECK_NETLIST  ?= $(if $(wildcard $(BUILD)/6_final.v),$(BUILD)/6_final.v,$(BUILD)/1_synth.v)
SCAN_SIM_INPUT     ?= $(CHECK_INPUT)
FOUR_STATE_NETLIST ?= $(BUILD)/1_synth.v
SLVT_INPUT         ?= $(CHECK_INPUT)
PORT_CLOCK_INPUT   ?= $(CHECK_DATABASE)
LINK_LATENCY_INPUT ?= $(CHECK_NETLIST)
OUTLINE_INPUT      ?= $(CHECK_DATABASE)

.PHONY: scan-sim four-state slvt port-clock link-latency outline checks own-check-faults

scan-sim:
	$(PYTHON) scripts/scan_shift_sim.py $(SCAN_SIM_INPUT) --chains $(FLOW_REPORTS)/scan_chains.txt --work $(CHECKS_DIR)/scan_shift

four-state:
	$(PYTHON) scripts/four_state_sim.py $(FOUR_STATE_NETLIST) --work $(CHECKS_DIR)/four_state

slvt:
	$(PYTHON) scripts/slvt_share.py $(SLVT_INPUT)

port-clock:
	$(PYTHON) scripts/port_clock.py $(PORT_CLOCK_INPUT) --work $(CHECKS_DIR)/port_clock

link-latency:
	$(PYTHON) scripts/link_latency.py $(LINK_LATENCY_INPUT)

outline:
	$(PYTHON) scripts/check_floorplan.py --db $(OUTLINE_INPUT) --config flow/config.mk --only outline

# Every check runs even when an earlier one fails.
checks:
	@status=0; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory slvt || status=1; \
	$(MAKE) --no-print-directory port-clock || status=1; \
	$(MAKE) --no-print-directory link-latency || status=1; \
	$(MAKE) --no-print-directory outline || status=1; \
	exit $$status

# Each check once more on a copy of its input with a fault built in, which it
# must fail.
own-check-faults:
	$(PYTHON) scripts/check_faults.py --work $(CHECKS_DIR)/faults --synth $(FOUR_STATE_NETLIST) \
	  --netlist $(LINK_LATENCY_INPUT) --placed $(BUILD)/3_place.odb --scan-input $(SCAN_SIM_INPUT) \
	  --database $(CHECK_DATABASE) --chains $(FLOW_REPORTS)/scan_chains.txt

# ECO REVISION AND HAND-OFF VIEWS
include eco/rtl.mk eco/metal.mk flow/eco.mk flow/metal.mk flow/views.mk
