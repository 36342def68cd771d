# sncp implementation flow

include flow/config.mk
include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.DELETE_ON_ERROR:
.PHONY: all libs synth floorplan place ci-flow eqcheck picture layout-script versions clean-flow FORCE

export FLOW_HOME DESIGN LANES PLATFORM_DIR BUILD RTL_FILES SDC_FILE SDC_READ_DIR
export TECH_LEF CELL_LEFS MACRO_LEFS CELL_LIBS MACRO_LIBS
export SYNTH_EFFORT DONT_USE
export DIE_ASPECT CORE_MARGIN_SITES CORE_MARGIN_ROWS UTILIZATION_LIMIT REPAIR_GROWTH PIN_CHANNEL BUS_CHANNEL_MIN MACRO_NAMES
export TAP_CELL TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export BUMP_PITCH BUMP_PAD M9_PAIR_OFFSET PLACE_DENSITY PLACE_THREADS PLACE_SEED

all: place

# Add the CI steps, when the checkout has them
-include ci.mk
-include signoff.mk
-include lanes.mk

SDC_INPUTS = $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl)
LAYOUT_COMMON = $(BUILD)/libs/done flow/load.tcl $(SDC_INPUTS)

# Make the run-time libraries
libs: $(BUILD)/libs/done
$(BUILD)/libs/inputs.sha: FORCE
	@STAMP_SETTINGS='$(LIB_SETS) $(CORNER) $(MACRO_NAMES)' scripts/content_stamp.sh $@ scripts/kit_libs.tcl scripts/macro_libs.tcl
$(BUILD)/libs/done: $(BUILD)/libs/inputs.sha
	tclsh scripts/kit_libs.tcl $(LIB_DIR) $(CORNER) $(LIB_SETS)
	tclsh scripts/macro_libs.tcl $(LIB_DIR) $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
	cp $< $@

# Synthesize
synth: $(BUILD)/synth/$(DESIGN).v
$(BUILD)/synth/inputs.sha: $(BUILD)/libs/done FORCE
	@STAMP_SETTINGS='$(LANES) $(DONT_USE) $(SYNTH_EFFORT) $(LIB_SETS)' scripts/content_stamp.sh $@ \
	  $(BUILD)/libs/done $(RTL_FILES) $(SDC_INPUTS) tools/synth.tcl
# The sources are copied first, so that the equivalence check reads exactly
# the RTL that the netlist was built from.
SYNTH_RTL = $(addprefix $(BUILD)/synth/rtl/,$(notdir $(RTL_FILES)))
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	@echo "synth: $(words $(RTL_FILES)) source files, LANES=$(LANES)"
	rm -rf $(BUILD)/synth/rtl && mkdir -p $(BUILD)/synth/rtl && cp $(RTL_FILES) $(BUILD)/synth/rtl/
	SYNTH_DIR=$(BUILD)/synth RTL_FILES='$(SYNTH_RTL)' scripts/run_stage.sh synth $(synth_command)
	@test -s $@

# Run a layout stage, which reads the one before and saves its own database
define layout_stage
$(BUILD)/$(1)/inputs.sha: $(2) FORCE
	@STAMP_SETTINGS='$(LIB_SETS) $(DONT_USE) $(4)' scripts/content_stamp.sh $$@ $(3) $(LAYOUT_COMMON) flow/$(1).tcl $(5)
$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha
	STAGE=$(1) scripts/run_stage.sh $(1) $$(call layout_command,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log)
	@test -s $$@
endef

# Arguments: stage, the file that must exist before it, what its stamp hashes
# of the stage before, its settings and its other scripts
$(eval $(call layout_stage,floorplan,$(BUILD)/synth/$(DESIGN).v,$(BUILD)/synth/$(DESIGN).v,\
  $(DIE_ASPECT) $(CORE_MARGIN_SITES) $(CORE_MARGIN_ROWS) $(UTILIZATION_LIMIT) $(REPAIR_GROWTH) $(PIN_CHANNEL) \
  $(BUS_CHANNEL_MIN) $(TAP_CELL) $(TAP_DISTANCE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER),))
$(eval $(call layout_stage,scan_swap,$(BUILD)/floorplan/$(DESIGN).odb,$(BUILD)/floorplan/inputs.sha,,))
$(eval $(call layout_stage,pdn,$(BUILD)/scan_swap/$(DESIGN).odb,$(BUILD)/scan_swap/inputs.sha,\
  $(BUMP_PITCH) $(BUMP_PAD) $(M9_PAIR_OFFSET),scripts/power_sources.tcl))
$(eval $(call layout_stage,global_place,$(BUILD)/pdn/$(DESIGN).odb,$(BUILD)/pdn/inputs.sha,$(PLACE_DENSITY) $(PLACE_SEED),))
$(eval $(call layout_stage,place,$(BUILD)/global_place/$(DESIGN).odb,$(BUILD)/global_place/inputs.sha,,))

floorplan: $(BUILD)/pdn/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb

# Check the flow through global placement
ci-flow: $(BUILD)/global_place/$(DESIGN).odb
	STAGE=global_place $(call layout_command,scripts/flow_checks.tcl,$(BUILD)/global_place/checks.log)

# Prove the last netlist equal to the RTL
EQ_STAGE ?= place
EQ_TARGET = $(if $(filter synth,$(EQ_STAGE)),$(BUILD)/synth/$(DESIGN).v,$(BUILD)/$(EQ_STAGE)/$(DESIGN).odb)
eqcheck: $(EQ_TARGET)
	RTL_FILES='$(SYNTH_RTL)' $(call eqcheck_command,$(BUILD)/$(EQ_STAGE)/$(DESIGN).v,$(BUILD)/eqcheck)

# Draw the placed design
picture: $(BUILD)/place/$(DESIGN).png
$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/$(DESIGN).def PICTURE_PNG=$@ \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

# Run any layout script in the flow's environment: make layout-script SCRIPT=FILE
layout-script:
	$(call layout_command,$(SCRIPT),$(BUILD)/layout-script.log)

versions:
	@$(tool_versions)

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan_swap $(BUILD)/pdn $(BUILD)/global_place $(BUILD)/place $(BUILD)/eqcheck

FORCE:
