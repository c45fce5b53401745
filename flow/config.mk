# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SRAM_NAME     = fakeram_256x128
SRAM_LEF      = $(PLATFORM_DIR)/lef/$(SRAM_NAME).lef
SRAM_LIB      = $(LIB_DIR)/$(SRAM_NAME).lib

# THREADS
# Pinned: the placer, the tree builder, repair and the router give results that
# depend on the thread count, so every stage runs at this count and records it
# in its stamp. Results repeat exactly at a fixed count.
THREADS = 8

# VT PLAN
# The first flavour gives the flops, clock gates and clock buffers.
VT_LIST     ?= LVT RVT SLVT
PRIMARY_VT   = $(word 1,$(VT_LIST))
vt_tag       = $(patsubst %VT,%,$(1))
PRIMARY_TAG  = $(call vt_tag,$(PRIMARY_VT))
SLVT_MAX_PCT = 25

# Synthesis maps to LVT and RVT. Timing repair may take SLVT on the paths that
# still miss, which keeps its share well under the limit.
SYNTH_VT ?= LVT RVT

cell_lef     = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(1))_1x_220121a.lef
corner_libs  = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

CELL_LEFS = $(foreach vt,$(VT_LIST),$(call cell_lef,$(vt)))
SLOW_LIBS = $(foreach vt,$(VT_LIST),$(call corner_libs,$(vt),SS)) $(SRAM_LIB)
FAST_LIBS = $(foreach vt,$(VT_LIST),$(call corner_libs,$(vt),FF)) $(SRAM_LIB)
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),$(call corner_libs,$(vt),SS)) $(SRAM_LIB)
FLOP_LIB  = $(LIB_DIR)/asap7sc7p5t_SEQ_$(PRIMARY_VT)_SS_nldm_220123.lib

# Small drive strengths and the HB delay cells crowd the pin access. DFFHQx4 has
# no scan twin, so every flop maps to DFFHQN and is swapped to SDFH in the floorplan.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TIE_HI_CELL = TIEHIx1_ASAP7_75t_$(PRIMARY_TAG)
TIE_LO_CELL = TIELOx1_ASAP7_75t_$(PRIMARY_TAG)
TAP_CELL    = TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
BUFFER_CELL = BUFx2_ASAP7_75t_$(PRIMARY_TAG)
CLOCK_BUFFERS = BUFx4_ASAP7_75t_$(PRIMARY_TAG) BUFx8_ASAP7_75t_$(PRIMARY_TAG) BUFx12_ASAP7_75t_$(PRIMARY_TAG)

# SYNTHESIS
CLOCK_PERIOD_PS = 1000
KEEP_MODULES    = cfgseq_inject_ctrl

# FLOORPLAN
CORE_UTILIZATION = 0.56
CORE_ASPECT      = 0.5
CORE_MARGIN_UM   = 2.16
END_MARGIN_MIN_UM = 8.64
PIN_CHANNEL_UM   = 15.12
CENTRE_CHANNEL_UM = 15.12
SRAM_HALO_UM     = 1.08
ECO_INSTANCES    = 300
PLACED_UTILIZATION_MAX = 0.70

# POWER GRID
TOP_SUPPLY_LAYER = M9
PDN_FOLLOW_WIDTH = 0.018
PDN_M5_WIDTH = 0.12
PDN_M5_PITCH = 10.8
PDN_M6_WIDTH = 0.288
PDN_M6_PITCH = 5.4
PDN_M7_WIDTH = 0.544
PDN_M7_PITCH = 10.8
PDN_M8_WIDTH = 1.6
PDN_M8_PITCH = 21.6
PDN_M9_WIDTH = 1.6
PDN_M9_PITCH = 21.6

# SCAN
SCAN_CHAINS       = 16
SCAN_CORE_CHAINS  = 15

# PLACEMENT
PLACE_DENSITY      = 0.66
TAP_DISTANCE_UM    = 25
MIN_ROUTING_LAYER  = M2
MAX_ROUTING_LAYER  = M7
MIN_CLOCK_LAYER    = M4
# Run R4, with no repair after routing, lost 14 ps of setup and 9 ps of hold
# from global routing to sign-off. The margins carry that through placement,
# the tree and global routing.
SETUP_MARGIN_PS    = 20
HOLD_MARGIN_PS     = 10

# REPAIR ON EXTRACTED WIRES
# Sign-off allows 60 ps of clock slew at the typical corner and 50 ps between a
# port register and the mean latency. The margins cover the gap between the
# flow's extraction and sign-off's.
CLOCK_LEAF_SLEW_PS      = 45
PORT_REGISTER_OFFSET_PS = 40
ROUTE_SETUP_MARGIN_PS   = 10
ROUTE_HOLD_MARGIN_PS    = 4
ROUTE_SLEW_MARGIN_PCT   = 20

# Rounds of repair and routing of the changed nets, each on a new extraction,
# until the extracted figures meet sign-off's limits with these margins.
ROUTE_REPAIR_ROUNDS     = 2
ROUND_SETUP_TARGET_PS   = 2
ROUND_HOLD_TARGET_PS    = 2
ROUND_CLOCK_SLEW_PS     = 55

# Detailed routing in a round: search and repair passes per call, calls in
# all, and the distance around a remaining marker within which data nets are
# routed again. Run R8's round took 16 passes to reach 5 violations and kept
# 4 for 30 more.
ROUTE_DRT_PASSES        = 20
ROUTE_DRT_CALLS         = 6
ROUTE_RELEASE_UM        = 1.0
# Setup margin of the flavour swap after the last round, on its extraction.
VT_SWAP_MARGIN_PS       = 5
# Around a cell whose pin stopped the router for want of an access point.
ROUTE_ACCESS_REACH_UM   = 3.0

# CLOCK TREE
SRAM_CLOCK_LEAD_PS = 60

# ROUTING AND FILL
# Each flavour's rows take decaps and fillers of their own implant.
DECAP_SIZES = 10 6 4 2 1
FILL_CELLS = $(foreach vt,$(VT_LIST),$(foreach size,$(DECAP_SIZES),DECAPx$(size)_ASAP7_75t_$(call vt_tag,$(vt))) \
               FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
CELL_GDS   = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
