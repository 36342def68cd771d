# sncp implementation flow

include flow/config.mk
include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.DELETE_ON_ERROR:
.PHONY: all libs synth floorplan place stitch cts route final gds views layout layout-standard layout-compact views-check views-case-truncated \
  pin-positions chain-table pin-table spare-table bump-table ci-flow equivalence picture layout-script versions clean-flow FORCE

$(foreach setting,$(GRADE_SETTINGS),$(eval export $(setting)))
export FLOW_HOME DESIGN LANES PLATFORM_DIR BUILD RTL_FILES SYNTH_SDC SDC_FILE SDC_READ_DIR
export TECH_LEF CELL_LEFS MACRO_LEFS CELL_LIBS MACRO_LIBS
export SYNTH_EFFORT DONT_USE SIZED_FLOPS CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS
export VARIANT DIE_AREA CORE_AREA PIN_POSITIONS UTILIZATION_LIMIT PIN_CHANNEL BUS_CHANNEL_MIN MACRO_NAMES MACRO_ORDER STAGE_GUIDE STAGE_PORT_CELLS
export TAP_CELL TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export BUMP_PITCH BUMP_PAD M9_PAIR_OFFSET M9_EXTEND PLACE_DENSITY PLACE_THREADS PLACE_SEED FLOP_SLEW_TARGET
export SPARE_MIX SPARE_TIE SPARE_GRID_GROUPS SPARE_LANE_GROUPS SPARE_CROSSBAR_GROUPS SPARE_CONFIG_GROUPS
export SCAN_FAB_CHAINS SCAN_PORT_BUFFER CORNER HOLD_CORNER CELL_LIBS_SS CELL_LIBS_TT CELL_LIBS_FF
export CTS_BUFFERS CTS_ROOT_BUFFER CTS_WIRE_LAYER CTS_MAX_SKEW CTS_MAX_SLEW CTS_LEAF_SLEW SETUP_MARGIN HOLD_MARGIN HOLD_CELLS
export ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS SLEW_SPLIT_BUFFER FILL_CELLS RELEASE_DIR

all: place

# Add the CI steps, when the checkout has them
-include eco.mk
-include ci.mk
-include signoff.mk
-include lanes.mk

# The layout that the views, the checks and the sign-off read: the final
# one, or the one with a metal-only ECO when a change table is given
RELEASE_DIR := $(if $(ECO_TABLE),$(ECO_OUT),$(BUILD)/final)

# Scan test of that layout, and the test generator's own tests
-include dft.mk
-include dft/tests/atpg_tests.mk
-include patterns.mk
-include capture.mk

SDC_INPUTS = $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.tcl)
LAYOUT_COMMON = $(BUILD)/libs/done flow/load.tcl $(LOAD_HOOK) $(SDC_INPUTS)

# Make the run-time libraries
libs: $(BUILD)/libs/done
$(BUILD)/libs/inputs.sha: FORCE
	@STAMP_SETTINGS='$(LIB_SETS) $(CORNER) $(MACRO_NAMES)' scripts/content_stamp.sh $@ scripts/kit_libs.tcl scripts/macro_libs.tcl
$(BUILD)/libs/done: $(BUILD)/libs/inputs.sha
	tclsh scripts/kit_libs.tcl $(LIB_DIR) $(CORNER) $(LIB_SETS)
	tclsh scripts/macro_libs.tcl $(LIB_DIR) $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
	cp $< $@

# Make the libraries of the other corners, for hold repair and the views
$(BUILD)/libs/corners.sha: FORCE
	@STAMP_SETTINGS='$(LIB_SETS) $(VIEW_CORNERS)' scripts/content_stamp.sh $@ scripts/kit_libs.tcl
$(BUILD)/libs/corners.done: $(BUILD)/libs/corners.sha
	$(foreach corner,$(filter-out $(CORNER),$(VIEW_CORNERS)),tclsh scripts/kit_libs.tcl $(LIB_DIR) $(corner) $(LIB_SETS) &&) true
	cp $< $@

# Synthesize
synth: $(BUILD)/synth/$(DESIGN).v
$(BUILD)/synth/inputs.sha: $(BUILD)/libs/done FORCE
	@STAMP_SETTINGS='$(SYNTH_GRADE_SETTINGS) $(LANES) $(DONT_USE) $(SYNTH_EFFORT) $(LIB_SETS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS)' scripts/content_stamp.sh $@ \
	  $(BUILD)/libs/done $(RTL_FILES) $(SYNTH_SDC) $(SDC_INPUTS) tools/synth.tcl
# The sources are copied first, so that the equivalence check reads exactly
# the RTL that the netlist was built from.
SYNTH_RTL = $(addprefix $(BUILD)/synth/rtl/,$(notdir $(RTL_FILES)))
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	@echo "synth: $(words $(RTL_FILES)) source files, LANES=$(LANES)"
	rm -rf $(BUILD)/synth/rtl && mkdir -p $(BUILD)/synth/rtl && cp $(RTL_FILES) $(BUILD)/synth/rtl/
	$(SYNTH_GRADE_SETTINGS) SYNTH_DIR=$(BUILD)/synth RTL_FILES='$(SYNTH_RTL)' scripts/run_stage.sh synth $(synth_command)
	@test -s $@

# Run a layout stage, which reads the one before and saves its own database
define layout_stage
$(BUILD)/$(1)/inputs.sha: $(2) FORCE
	@STAMP_SETTINGS='$(GRADE_SETTINGS) $(LIB_SETS) $(DONT_USE) $(SIZED_FLOPS) $(4)' scripts/content_stamp.sh $$@ $(3) $(LAYOUT_COMMON) flow/$(1).tcl $(5)
$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha
	STAGE=$(1) scripts/run_stage.sh $(1) $$(call $(or $(6),layout_command),flow/$(1).tcl,$(BUILD)/$(1)/$(1).log)
	@test -s $$@
endef

# Arguments: stage, the file that must exist before it, what its stamp hashes
# of the stage before, its settings, its other scripts and, for a stage with
# its own thread count, its command
$(eval $(call layout_stage,floorplan,$(BUILD)/synth/$(DESIGN).v,$(BUILD)/synth/$(DESIGN).v,\
  $(DIE_AREA) $(CORE_AREA) $(UTILIZATION_LIMIT) $(PIN_CHANNEL) $(MACRO_ORDER) $(STAGE_GUIDE) $(STAGE_PORT_CELLS) \
  $(BUS_CHANNEL_MIN) $(TAP_CELL) $(TAP_DISTANCE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER),$(PIN_POSITIONS)))
$(eval $(call layout_stage,scan_swap,$(BUILD)/floorplan/$(DESIGN).odb,$(BUILD)/floorplan/inputs.sha,,))
$(eval $(call layout_stage,pdn,$(BUILD)/scan_swap/$(DESIGN).odb,$(BUILD)/scan_swap/inputs.sha,\
  $(BUMP_PITCH) $(BUMP_PAD) $(M9_PAIR_OFFSET) $(M9_EXTEND),scripts/power_sources.tcl))
$(eval $(call layout_stage,global_place,$(BUILD)/pdn/$(DESIGN).odb,$(BUILD)/pdn/inputs.sha,$(PLACE_DENSITY) $(PLACE_SEED),))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/global_place/$(DESIGN).odb,$(BUILD)/global_place/inputs.sha,\
  $(SCAN_FAB_CHAINS) $(SCAN_PORT_BUFFER),))
$(eval $(call layout_stage,place,$(BUILD)/scan_stitch/$(DESIGN).odb,$(BUILD)/scan_stitch/inputs.sha,\
  $(FLOP_SLEW_TARGET) $(SETUP_MARGIN) $(STAGE_PORT_CELLS) $(SPARE_MIX) $(SPARE_TIE) $(SPARE_GRID_GROUPS) $(SPARE_LANE_GROUPS) $(SPARE_CROSSBAR_GROUPS) $(SPARE_CONFIG_GROUPS),\
  flow/spares.tcl))
$(eval $(call layout_stage,cts,$(BUILD)/place/$(DESIGN).odb $(BUILD)/libs/corners.done,$(BUILD)/place/inputs.sha $(BUILD)/libs/corners.done,\
  $(HOLD_CORNER) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_WIRE_LAYER) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(CTS_LEAF_SLEW) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_CELLS),\
  scripts/stage_summary.tcl scripts/clock_slew.tcl flow/scan_order.tcl $(CTS_HOOK) $(HOLD_HOOK)))
$(eval $(call layout_stage,global_route,$(BUILD)/cts/$(DESIGN).odb,$(BUILD)/cts/inputs.sha,\
  $(HOLD_CORNER) $(ROUTE_SIGNAL_LAYERS) $(ROUTE_CLOCK_LAYERS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_CELLS),scripts/stage_summary.tcl $(HOLD_HOOK)))
$(eval $(call layout_stage,detailed_route,$(BUILD)/global_route/$(DESIGN).odb,$(BUILD)/global_route/inputs.sha,\
  $(ROUTE_THREADS) $(ROUTE_SIGNAL_LAYERS) $(ROUTE_CLOCK_LAYERS),scripts/stage_summary.tcl scripts/extract_timing.tcl scripts/route_violations.tcl,route_command))
$(eval $(call layout_stage,route_eco,$(BUILD)/detailed_route/$(DESIGN).odb,$(BUILD)/detailed_route/inputs.sha,\
  $(ROUTE_THREADS) $(ROUTE_SIGNAL_LAYERS) $(ROUTE_CLOCK_LAYERS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_CELLS) $(SLEW_SPLIT_BUFFER),\
  scripts/stage_summary.tcl scripts/clock_slew.tcl scripts/extract_timing.tcl scripts/route_violations.tcl $(HOLD_HOOK),route_command))
$(eval $(call layout_stage,final,$(BUILD)/route_eco/$(DESIGN).odb,$(BUILD)/route_eco/inputs.sha,\
  $(FILL_CELLS),scripts/stage_summary.tcl scripts/extract_timing.tcl scripts/clock_slew.tcl scripts/scan_chains.tcl))

floorplan: $(BUILD)/pdn/$(DESIGN).odb
stitch: $(BUILD)/scan_stitch/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route_eco/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).odb

# Merge the cell layouts into the final GDS
gds: $(BUILD)/final/$(DESIGN).gds
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb scripts/merge_gds.py
	klayout -zz -rd def_file=$(BUILD)/final/$(DESIGN).def -rd gds_out=$@ -rd lyt=$(KLAYOUT_TECH) \
	  -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' -rd gds_files='$(CELL_GDS)' -rd top=$(DESIGN) \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r scripts/merge_gds.py > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	@tail -3 $(BUILD)/final/gds.log

# Write the hand-off views of each grade: a timing model per corner and the
# constraints of each mode, named after the grade's sign-off configuration,
# and once for both the SPEF per corner, the abstract and the netlist
VIEWS := $(BUILD)/views
MODES := func bist shift
VIEW_GRADES := $(FLOW_GRADE) $(filter-out $(FLOW_GRADE),$(SIGNOFF_CONFIGS))
OTHER_GRADE := $(filter-out $(FLOW_GRADE),$(SIGNOFF_CONFIGS))
SDC_DIR := $(dir $(SDC_FILE))
VIEW_SDC_INPUTS := $(wildcard $(SDC_DIR)*.sdc $(SDC_DIR)*.tcl)
FLOW_GRADE_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(FLOW_GRADE)_$(corner).lib)
OTHER_GRADE_LIBS := $(if $(OTHER_GRADE),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(OTHER_GRADE)_$(corner).lib))
VIEW_SDCS := $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(MODES),$(VIEWS)/$(grade)_$(mode).sdc))
views: $(FLOW_GRADE_LIBS) $(OTHER_GRADE_LIBS) $(VIEW_SDCS)
$(VIEWS)/constraints/done: $(VIEW_SDC_INPUTS) scripts/view_constraints.tcl
	tclsh scripts/view_constraints.tcl $(VIEWS)/constraints $(VIEW_SDC_INPUTS)
	touch $@

# Run one grade and corner in a session of its own: $(call write_view,GRADE,CORNER,EXTRACT)
write_view = env $(call grade_settings,$(1)) SDC_FILE=$(VIEWS)/constraints/func.sdc VIEW_NAME=$(1) VIEW_CORNER=$(2) \
  VIEW_EXTRACT=$(3) $(call layout_command,flow/views.tcl,$(VIEWS)/views_$(1)_$(2).log) > $(VIEWS)/views_$(1)_$(2).out 2>&1 \
  || { tail -20 $(VIEWS)/views_$(1)_$(2).out; exit 1; }
VIEW_INPUTS = $(RELEASE_DIR)/$(DESIGN).odb $(VIEWS)/constraints/done $(BUILD)/libs/corners.done flow/views.tcl signoff/$(1).toml
$(FLOW_GRADE_LIBS): $(VIEWS)/$(FLOW_GRADE)_%.lib: $(call VIEW_INPUTS,$(FLOW_GRADE))
	@echo "views: $(FLOW_GRADE) at $*, with the parasitics"
	$(call write_view,$(FLOW_GRADE),$*,1)
	@test -s $@
ifneq ($(OTHER_GRADE),)
$(OTHER_GRADE_LIBS): $(VIEWS)/$(OTHER_GRADE)_%.lib: $(VIEWS)/$(FLOW_GRADE)_%.lib $(call VIEW_INPUTS,$(OTHER_GRADE))
	@echo "views: $(OTHER_GRADE) at $*"
	$(call write_view,$(OTHER_GRADE),$*,0)
	@test -s $@
endif

# Write each grade's constraints of one mode
define view_sdc_rule
$(VIEWS)/$(1)_$(2).sdc: $(RELEASE_DIR)/$(DESIGN).odb $(SDC_INPUTS) $(SDC_DIR)$(2).sdc flow/view_sdc.tcl signoff/$(1).toml
	@echo "views: $(1) constraints of $(2)"
	env $$(call grade_settings,$(1)) SDC_FILE=$(SDC_DIR)$(2).sdc VIEW_NAME=$(1) \
	  $$(call layout_command,flow/view_sdc.tcl,$(VIEWS)/sdc_$(1)_$(2).log) > $(VIEWS)/sdc_$(1)_$(2).out 2>&1 \
	  || { tail -20 $(VIEWS)/sdc_$(1)_$(2).out; exit 1; }
	@test -s $$@
endef
$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(MODES),$(eval $(call view_sdc_rule,$(grade),$(mode)))))

# Build the layout to its GDS, the synthesized netlist, which is the
# reference for equivalence, and the views of the variant's grades
layout: synth $(BUILD)/final/$(DESIGN).gds views

# Build one variant's layout by name
layout-standard layout-compact:
	$(MAKE) --no-print-directory layout VARIANT=$(@:layout-%=%)

# Read every view back, the timing and netlist views in the timer and the
# GDS in the layout viewer, with one result line each in readback.log
VIEW_FILES = $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) \
  $(FLOW_GRADE_LIBS) $(OTHER_GRADE_LIBS) $(VIEW_SDCS) $(RELEASE_DIR)/$(DESIGN).gds
VIEW_READ_SECONDS := 900
read_view = timeout $(VIEW_READ_SECONDS) env VIEW_FILE=$(1) openroad -no_init -no_splash -exit -threads 4 \
  scripts/read_views.tcl > $(2) 2>&1
read_gds = timeout $(VIEW_READ_SECONDS) klayout -b -rd gds_file=$(1) -rd top=$(DESIGN) -rd empty_cells='$(MACRO_NAMES)' \
  -r scripts/read_views_gds.py > $(2) 2>&1
views-check: views $(RELEASE_DIR)/$(DESIGN).gds
	@mkdir -p $(VIEWS)/readback
	@rm -f $(VIEWS)/readback.log; failed=0; \
	for view in $(VIEW_FILES); do \
	    name=$$(basename $$view); log=$(VIEWS)/readback/$$name.log; \
	    echo "views: reading $$view"; \
	    case $$name in \
	        *.gds) $(call read_gds,$$view,$$log) ;; \
	        *) $(call read_view,$$view,$$log) ;; \
	    esac; \
	    status=$$?; \
	    line=$$(grep "^views: $$name " $$log | tail -n 1); \
	    if [ $$status -ne 0 ]; then \
	        failed=$$((failed + 1)); \
	        case "$$line" in *" FAIL "*) ;; *) line="views: $$name FAIL exit $$status without a result, see $$log" ;; esac; \
	    elif [ -z "$$line" ]; then \
	        failed=$$((failed + 1)); line="views: $$name FAIL no result line, see $$log"; \
	    fi; \
	    echo "$$line" | tee -a $(VIEWS)/readback.log; \
	done; \
	echo "views: $$failed of $(words $(VIEW_FILES)) views failed" | tee -a $(VIEWS)/readback.log; \
	test $$failed -eq 0

# The read-back must fail on a copy of a view that was cut short: the
# typical Liberty of the variant's last grade
TRUNCATED_VIEW := $(lastword $(VIEW_GRADES))_TT.lib
views-case-truncated:
	tclsh tests/cases/truncated_view.tcl $(VIEWS)/$(TRUNCATED_VIEW) $(BUILD)/checks/truncated_view/$(TRUNCATED_VIEW)
	@if $(call read_view,$(BUILD)/checks/truncated_view/$(TRUNCATED_VIEW),$(BUILD)/checks/truncated_view.log); then \
	    echo "views: the read-back passed a truncated Liberty"; exit 1; \
	fi
	grep "^views: $(TRUNCATED_VIEW) FAIL" $(BUILD)/checks/truncated_view.log

# Draw a variant's pin table from the standard's, where the variant gives
# its geometry
pin-positions:
	@test -n "$(PIN_GEOMETRY)" || { echo "pin-positions: the $(VARIANT) variant's table is not drawn from another"; exit 1; }
	python3 scripts/variant_pins.py flow/variants/standard_pins.tsv $(PIN_POSITIONS) $(PIN_GEOMETRY)

# Write the generated tables of the documents: the scan chains from the
# chain list of the final layout, the pins from the abstract, the spare
# cells from the final DEF and the bumps from the power grid
chain-table:
	python3 scripts/chain_table.py $(SCAN_CHAINS) doc/scan_chains$(DOC_SUFFIX).rst '$(DOC_TITLE) scan chains'
pin-table:
	python3 scripts/pin_table.py $(VIEWS)/$(DESIGN).lef doc/pins$(DOC_SUFFIX).rst '$(DOC_TITLE) pins'
spare-table:
	python3 scripts/spare_table.py $(BUILD)/final/$(DESIGN).def doc/spare_cells$(DOC_SUFFIX).rst '$(DOC_TITLE) spare cells'
bump-table:
	python3 scripts/bump_table.py $(BUILD)/pdn/bumps.tsv doc/bumps$(DOC_SUFFIX).rst '$(DOC_TITLE) bumps'

# Check the flow through global placement
ci-flow: $(BUILD)/global_place/$(DESIGN).odb
	STAGE=global_place $(call layout_command,scripts/flow_checks.tcl,$(BUILD)/global_place/checks.log)

# Prove the last netlist equal to the RTL
EQ_STAGE ?= place
EQ_TARGET = $(if $(filter synth,$(EQ_STAGE)),$(BUILD)/synth/$(DESIGN).v,$(BUILD)/$(EQ_STAGE)/$(DESIGN).odb)
equivalence: $(EQ_TARGET)
	RTL_FILES='$(SYNTH_RTL)' $(call equivalence_command,$(BUILD)/$(EQ_STAGE)/$(DESIGN).v,$(BUILD)/equivalence)

# Draw the placed design, or another stage's: make picture PICTURE_STAGE=final
PICTURE_STAGE ?= place
picture: $(BUILD)/$(PICTURE_STAGE)/$(DESIGN).png
$(BUILD)/%/$(DESIGN).png: $(BUILD)/%/$(DESIGN).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$*/$(DESIGN).def PICTURE_PNG=$@ \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl

# Run any layout script in the flow's environment: make layout-script SCRIPT=FILE
layout-script:
	$(call layout_command,$(SCRIPT),$(BUILD)/layout-script.log)

versions:
	@$(tool_versions)

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan_swap $(BUILD)/pdn $(BUILD)/global_place $(BUILD)/scan_stitch \
	  $(BUILD)/place $(BUILD)/cts $(BUILD)/global_route $(BUILD)/detailed_route $(BUILD)/route_eco $(BUILD)/final $(BUILD)/views $(BUILD)/equivalence

FORCE:
