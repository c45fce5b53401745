# HAND-OFF VIEWS
# The views of REV (base, eco, spare or metal) come from that revision's final build, which
# these rules never start, so its final stage must be built first.
REV ?= base
VIEWS_SOURCE_base = $(BUILD)
VIEWS_SOURCE_eco  = $(ECO)
VIEWS_SOURCE_spare = $(SPARE_BUILD)
VIEWS_SOURCE_metal = $(METAL)
VIEWS_SOURCE     ?= $(VIEWS_SOURCE_$(REV))
VIEWS_DATABASE   ?= $(VIEWS_SOURCE)/6_final.odb
VIEWS_NETLIST    ?= $(VIEWS_SOURCE)/6_final.v
VIEWS_GDS        ?= $(VIEWS_SOURCE)/6_final.gds
VIEWS            ?= build/views/$(REV)
VIEWS_WORK        = $(VIEWS)/work
VIEWS_COMMITTED  ?= views/$(REV)
VIEWS_THREADS    ?= 4

ifeq ($(VIEWS_SOURCE),)
$(error REV=$(REV) is not base, eco, spare or metal)
endif

# CORNERS
# The SRAM has a typical view only, which serves every corner.
VIEW_CORNERS = SS TT FF
TYPICAL_LIBS = $(foreach vt,$(VT_LIST),$(call corner_libs,$(vt),TT)) $(SRAM_LIB)
VIEW_LIBS_SS = $(SLOW_LIBS)
VIEW_LIBS_TT = $(TYPICAL_LIBS)
VIEW_LIBS_FF = $(FAST_LIBS)
export VIEW_LIBS_SS VIEW_LIBS_TT VIEW_LIBS_FF
VIEW_MODES   = func shift
VIEW_SDC_func  = $(FUNC_SDC)
VIEW_SDC_shift = $(SHIFT_SDC)

# The views' sessions run at their own thread count, which changes no view, so
# their stamps leave the flow's count out.
VIEWS_OPENROAD = THREADS=$(VIEWS_THREADS) openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STRIP    = $(PYTHON) flow/views_strip.py
view_stamp     = $(PYTHON) flow/stamp.py $(1) $(2)

VIEW_FILES = $(VIEWS)/$(DESIGN_TOP).gds $(VIEWS)/$(DESIGN_TOP).v $(VIEWS)/$(DESIGN_TOP).lef \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).spef $(VIEWS)/$(DESIGN_TOP)_$(corner).lib) \
             $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN_TOP)_$(mode).sdc)
COMMITTED_VIEWS = $(DESIGN_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_$(corner).lib) \
                  $(foreach mode,$(VIEW_MODES),$(DESIGN_TOP)_$(mode).sdc)

# Stamps made by the pattern rules are kept, or make would delete them and
# rebuild every view on the next call.
VIEW_STAMPS = $(VIEWS_WORK)/gds.sha $(VIEWS_WORK)/netlist.sha $(VIEWS_WORK)/lef.sha \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/spef_$(corner).sha $(VIEWS_WORK)/lib_$(corner).sha) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS_WORK)/sdc_$(mode).sha)
.SECONDARY: $(VIEW_STAMPS)

.PHONY: views views-commit views-lef views-spef views-lib views-sdc
views: $(VIEW_FILES)
views-lef: $(VIEWS)/$(DESIGN_TOP).lef
views-spef: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).spef)
views-lib: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).lib)
views-sdc: $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN_TOP)_$(mode).sdc)

views-commit: views
	mkdir -p $(VIEWS_COMMITTED)
	cd $(VIEWS) && cp $(COMMITTED_VIEWS) $(CURDIR)/$(VIEWS_COMMITTED)/

# GDS AND NETLIST
$(VIEWS_WORK)/gds.sha: FORCE
	@$(call view_stamp,$@,$(VIEWS_GDS))

$(VIEWS)/$(DESIGN_TOP).gds: $(VIEWS_WORK)/gds.sha
	cp $(VIEWS_GDS) $@.partial
	mv $@.partial $@

$(VIEWS_WORK)/netlist.sha: FORCE
	@$(call view_stamp,$@,$(VIEWS_NETLIST))

$(VIEWS)/$(DESIGN_TOP).v: $(VIEWS_WORK)/netlist.sha
	cp $(VIEWS_NETLIST) $@.partial
	mv $@.partial $@

# LEF ABSTRACT
$(VIEWS_WORK)/lef.sha: FORCE
	@$(call view_stamp,$@,$(VIEWS_DATABASE) $(VIEWS_NETLIST) flow/views_lef.tcl flow/views_strip.py flow/views_check.py)

$(VIEWS)/$(DESIGN_TOP).lef: $(VIEWS_WORK)/lef.sha
	@mkdir -p $(VIEWS_WORK)/logs
	INPUT=$(VIEWS_DATABASE) OUTPUT=$(VIEWS_WORK)/$(DESIGN_TOP).raw.lef \
	  $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/logs/lef.log flow/views_lef.tcl
	$(VIEWS_STRIP) $(VIEWS_WORK)/$(DESIGN_TOP).raw.lef $@.partial
	$(PYTHON) flow/views_check.py lef $@.partial --top $(DESIGN_TOP) --netlist $(VIEWS_NETLIST) \
	  --supply-layer $(TOP_SUPPLY_LAYER) --max-layer $(TOP_SUPPLY_LAYER)
	mv $@.partial $@

# PARASITICS
# One extraction for each corner, with the flow's rules and via resistances.
# The kit has one set of rules, so the three files are equal.
$(VIEWS_WORK)/spef_%.sha: FORCE
	@$(call view_stamp,$@,$(VIEWS_DATABASE) $(PLATFORM_DIR)/rcx_patterns.rules flow/views_extract.tcl flow/views_strip.py)

$(VIEWS)/$(DESIGN_TOP)_%.spef: $(VIEWS_WORK)/spef_%.sha
	@mkdir -p $(VIEWS_WORK)/logs
	INPUT=$(VIEWS_DATABASE) VIEW_CORNER=$* OUTPUT=$(VIEWS_WORK)/$(DESIGN_TOP)_$*.raw.spef \
	  $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/logs/spef_$*.log flow/views_extract.tcl
	$(VIEWS_STRIP) $(VIEWS_WORK)/$(DESIGN_TOP)_$*.raw.spef $@.partial
	mv $@.partial $@

# TIMING ABSTRACTS
# write_timing_model counts the input ports' driving cell into every arc, so
# the abstracts are written from the func constraints without it. Each corner
# is written in a session that holds only its own libraries, because with
# several loaded every abstract takes the slow clock-to-output.
$(VIEWS_WORK)/$(DESIGN_TOP)_model.sdc: $(FUNC_SDC) flow/views_strip.py
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_STRIP) --drop-driving-cells $< $@

$(VIEWS_WORK)/lib_%.sha: $(VIEWS)/$(DESIGN_TOP)_%.spef $(VIEWS_WORK)/$(DESIGN_TOP)_model.sdc FORCE
	@$(call view_stamp,$@,$(VIEWS_DATABASE) $(VIEWS_NETLIST) $(VIEWS)/$(DESIGN_TOP)_$*.spef \
	  $(VIEWS_WORK)/$(DESIGN_TOP)_model.sdc flow/views.tcl flow/views_strip.py flow/views_check.py $(VIEW_LIBS_$*))

$(VIEWS)/$(DESIGN_TOP)_%.lib: $(VIEWS_WORK)/lib_%.sha
	@mkdir -p $(VIEWS_WORK)/logs $(VIEWS_WORK)/reports
	INPUT=$(VIEWS_DATABASE) VIEW_CORNER=$* VIEW_SPEF=$(VIEWS)/$(DESIGN_TOP)_$*.spef \
	  VIEW_SDC=$(VIEWS_WORK)/$(DESIGN_TOP)_model.sdc VIEW_REPORT=$(VIEWS_WORK)/reports/clock_$*.txt \
	  OUTPUT=$(VIEWS_WORK)/$(DESIGN_TOP)_$*.raw.lib \
	  $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/logs/lib_$*.log flow/views.tcl
	$(VIEWS_STRIP) $(VIEWS_WORK)/$(DESIGN_TOP)_$*.raw.lib $@.partial
	$(PYTHON) flow/views_check.py lib $@.partial --top $(DESIGN_TOP) --netlist $(VIEWS_NETLIST)
	mv $@.partial $@

# MODE CONSTRAINTS
# Each mode's SDC as the timer reads it on the final layout, with every corner
# loaded, so that the port budgets name the register nearest the mean clock
# arrival at all three.
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).spef)

$(VIEWS_WORK)/sdc_%.sha: $(VIEW_SPEFS) FORCE
	@$(call view_stamp,$@,$(VIEWS_DATABASE) $(VIEW_SPEFS) $(VIEW_SDC_$*) flow/views_sdc.tcl flow/views_strip.py \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEW_LIBS_$(corner))))

$(VIEWS)/$(DESIGN_TOP)_%.sdc: $(VIEWS_WORK)/sdc_%.sha
	@mkdir -p $(VIEWS_WORK)/logs
	INPUT=$(VIEWS_DATABASE) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_SPEFS="$(VIEW_SPEFS)" VIEW_SDC=$(VIEW_SDC_$*) \
	  OUTPUT=$(VIEWS_WORK)/$(DESIGN_TOP)_$*.raw.sdc \
	  $(VIEWS_OPENROAD) -log $(VIEWS_WORK)/logs/sdc_$*.log flow/views_sdc.tcl
	$(VIEWS_STRIP) $(VIEWS_WORK)/$(DESIGN_TOP)_$*.raw.sdc $@.partial
	mv $@.partial $@

# INTEGRATION NOTES
# The pin, clock and scan tables of the integration notes, from the base
# revision's final database, views and chain report. RUN names the run in the
# tables' source line.
RUN ?=
INTEGRATION_TABLES = $(PYTHON) scripts/integration_tables.py --db $(BUILD)/6_final.odb \
                     --views build/views/base --chains $(FLOW_REPORTS)/scan_chains.txt $(if $(RUN),--run $(RUN))

.PHONY: integration-tables check-integration-tables
integration-tables:
	$(MAKE) --no-print-directory views REV=base
	$(INTEGRATION_TABLES)

check-integration-tables:
	$(INTEGRATION_TABLES) --check
