# Flow settings by stage

DESIGN := sncp
LANES ?= 4
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# Layout variant: the outline, the macro places, the pins, the bumps and the
# floorplan settings come from flow/variants/VARIANT.mk, and each variant
# builds in a folder of its own. Every other script and setting is shared.
VARIANTS := standard compact
VARIANT ?= standard
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT is $(VARIANT), not one of $(VARIANTS))
endif
BUILD := build/$(VARIANT)
VARIANT_FILE := flow/variants/$(VARIANT).mk
include $(VARIANT_FILE)

# Sources
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
# Synthesis meets the functional mode. The layout stages repair under
# their own constraints, which also see the scan enable.
SYNTH_SDC ?= constraints/func.sdc
SDC_FILE ?= constraints/layout.sdc
SDC_READ_DIR ?= /opt/signoff
# The SDC files read the core period and the core port budgets, in ps, which
# each sign-off configuration sets for its modes. The flow takes those of the
# variant's FLOW_GRADE, the fastest grade that its layout is signed off at.
grade_settings = $(shell python3 scripts/grade_vars.py signoff/$(1).toml)
GRADE_SETTINGS := $(call grade_settings,$(FLOW_GRADE))
ifeq ($(GRADE_SETTINGS),)
$(error no speed grade read from signoff/$(FLOW_GRADE).toml)
endif
# Synthesis meets the 1,250 MHz grade in every variant, so that each variant
# lays out the same netlist
SYNTH_GRADE := sncp_1250
SYNTH_GRADE_SETTINGS := $(call grade_settings,$(SYNTH_GRADE))
ifeq ($(SYNTH_GRADE_SETTINGS),)
$(error no speed grade read from signoff/$(SYNTH_GRADE).toml)
endif

# Libraries
CORNER := SS
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
MACRO_NAMES := fakeram7_256x256 fakeram_256x128
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
LIB_DIR := $(BUILD)/libs
# LVT first: it gives the flops and the clock buffers. SLVT serves the logic,
# and RVT only the instantiated clock gate and the port driver of the SDC.
LIB_SETS := LVT:AO,INVBUF,OA,SIMPLE,SEQ SLVT:AO,INVBUF,OA,SIMPLE RVT:INVBUF,SEQ
corner_libs = $(foreach set,$(LIB_SETS),$(foreach group,$(subst $(comma), ,$(word 2,$(subst :, ,$(set)))),\
  $(LIB_DIR)/asap7sc7p5t_$(group)_$(word 1,$(subst :, ,$(set)))_$(1)_nldm_$(release_$(group)).lib))
CELL_LIBS = $(call corner_libs,$(CORNER))
# Hold is repaired at the fast corner too, and views are written for all three
HOLD_CORNER := FF
VIEW_CORNERS := SS TT FF
CELL_LIBS_SS = $(call corner_libs,SS)
CELL_LIBS_TT = $(call corner_libs,TT)
CELL_LIBS_FF = $(call corner_libs,FF)
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
comma := ,
release_AO := 211120
release_INVBUF := 220122
release_OA := 211120
release_SIMPLE := 211120
release_SEQ := 220123
# Cells that neither synthesis nor repair may choose: flops without a scan
# twin, scan flops (swapped in later), latches, weak cells and RVT.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* \
            SDF* DHL* DLL* ICG*_L *_ASAP7_75t_R
# Repair may size the rising-edge scan flops. Synthesis never picks them,
# since they are swapped in after the floorplan, so a weak flop driving a
# long net would otherwise take a buffer.
SIZED_FLOPS := SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L
# The kit's hold buffers fall under the weak cells, but hold repair alone may
# place them, since each gives two to three times the delay of a BUFx2 for
# its area.
HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Synthesis
SYNTH_EFFORT ?= medium
# Register enables shared by at least this many bits become clock gates. An
# x4 gate drives its group itself, where behind each x1 gate the tree builder
# put a buffer of its own.
CLOCK_GATE_CELL := ICGx4_ASAP7_75t_R
CLOCK_GATE_MIN_BITS := 4

# Floorplan: the outline, pin table, channels and utilization ceiling are
# the variant's
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25
# Signals stay on M2 to M7. M1 holds the cell pins and rails, and M8 and M9
# carry power only.
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# Scan chains. The first chains take the fab_clk flops, the rest core_clk.
SCAN_FAB_CHAINS := 2
SCAN_PORT_BUFFER := BUFx2_ASAP7_75t_L

# Placement
PLACE_DENSITY ?= 0.60
PLACE_THREADS := 4
PLACE_SEED ?= 1
# Flops whose output slew at SS exceeds this, in ps, are sized up before
# repair. Repair buffered every flop net over 250 ps in one trial.
FLOP_SLEW_TARGET := 200
# Spare cells for metal-only ECOs, in groups of the mix below with their tie
# cells: on a grid over the free core, and at the register centres of each
# lane, the crossbar and the config engine. ASAP7 has no multiplexer, so
# AO22 and an inverter make one.
SPARE_MIX := INVx1_ASAP7_75t_L:2 INVx2_ASAP7_75t_L:1 BUFx2_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_L:2 \
             NOR2x1_ASAP7_75t_L:2 AOI21x1_ASAP7_75t_L:1 OAI21x1_ASAP7_75t_L:1 AOI22x1_ASAP7_75t_L:1 \
             OAI22x1_ASAP7_75t_L:1 AO22x1_ASAP7_75t_L:1 SDFHx1_ASAP7_75t_L:1
SPARE_TIE := TIELOx1_ASAP7_75t_L
SPARE_GRID_GROUPS := 28
SPARE_LANE_GROUPS := 1
SPARE_CROSSBAR_GROUPS := 2
SPARE_CONFIG_GROUPS := 1

# Clock tree. Clock wires are estimated on M5, where the tree is routed.
# The smaller buffers and a leaf slew aim of 60 ps at SS let each leaf drive
# more registers. Trials with aims of 32.6, 48 and 60 ps built trees of 980,
# 790 and 806 buffers and drew 55.4, 53.9 and 53.8 mW in all, and the aim of
# 60 ps left setup repair nothing to buffer after the tree. The sink slew
# bound caps the aim at 4/5 of its value, hence 75 ps.
CTS_BUFFERS := BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CTS_WIRE_LAYER := M5
CTS_MAX_SKEW := 30
CTS_MAX_SLEW := 75
CTS_LEAF_SLEW := 60
# Setup is repaired to 15 ps at SS. On the same layout sign-off has read
# setup from 5.7 ps below the flow's last figure (run 21) to 22.8 ps above it.
# Hold is repaired to 8 ps at SS and FF, since sign-off read FF hold up to
# 3.1 ps below the flow's figure, and the last repair runs on the extracted
# wires.
SETUP_MARGIN := 15
HOLD_MARGIN := 8

# Routing
ROUTE_THREADS := 8
ROUTE_SIGNAL_LAYERS := M2-M7
ROUTE_CLOCK_LAYERS := M4-M7
# A net that repair leaves over the slew limit gets one of these in each
# placement region of its loads
SLEW_SPLIT_BUFFER := BUFx4f_ASAP7_75t_L
FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
              FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R

# Final layout. The SRAM macros have LEF abstracts only, so their cells stay
# empty in the GDS, as in the platform's own flow.
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY := fakeram.*
