# Flow settings by stage

DESIGN := sncp
LANES ?= 4
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build

# Sources
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILE ?= constraints/func.sdc
SDC_READ_DIR ?= /opt/signoff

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
CELL_LIBS = $(foreach set,$(LIB_SETS),$(foreach group,$(subst $(comma), ,$(word 2,$(subst :, ,$(set)))),\
  $(LIB_DIR)/asap7sc7p5t_$(group)_$(word 1,$(subst :, ,$(set)))_$(CORNER)_nldm_$(release_$(group)).lib))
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

# Synthesis
SYNTH_EFFORT ?= medium

# Floorplan
DIE_ASPECT := 1.5
CORE_MARGIN_SITES := 20
CORE_MARGIN_ROWS := 4
UTILIZATION_LIMIT := 0.50
# Share added to the scan netlist's area for the buffers and resizing of
# placement and repair, as measured on the first placed run
REPAIR_GROWTH := 0.12
PIN_CHANNEL := 9.0
BUS_CHANNEL_MIN := 20.0
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25
# Signals stay on M2 to M7. M1 holds the cell pins and rails, and M8 and M9
# carry power only.
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7

# Power grid
BUMP_PITCH := 50.0
BUMP_PAD := 16.0
M9_PAIR_OFFSET := 4.0

# Placement
PLACE_DENSITY ?= 0.60
PLACE_THREADS := 4
PLACE_SEED ?= 1
