# Release 1.2: freeze and clear freeze as a metal-only ECO on release 1.1
#
# The frozen design is this checkout's RTL, bench, constraints, scripts and
# settings: make final builds release 1.1's database from them. The change is
# the patches in eco/, which this file applies to a copy of the frozen
# sources under build/eco/src; the copy is synthesized, and flow/eco.tcl
# connects spare cells on the base's final database by the change table.

.PHONY: eco eco-base eco-src eco-synth eco-table eco-picture eco-case-offset-patch

# Patches against release 1.1's files, in the order in which they apply
ECO_PATCHES := eco/01_rtl.patch eco/02_model.patch eco/03_bench.patch eco/04_design.patch
# The frozen design's files that the copy starts from
ECO_COPY := rtl model tb design.json
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SYNTH := $(ECO_DIR)/synth
ECO_OUT := $(ECO_DIR)/final
ECO_TABLE := eco/spare_map.tsv
# The base: release 1.1's final database, built by make final
ECO_START := $(BUILD)/final/$(DESIGN).odb

# The release's final layout, from which the views are written
RELEASE_DIR := $(ECO_OUT)

# The patched copy of the sources, and its design file with the copy's paths
eco-src: $(ECO_DESIGN)
$(ECO_DIR)/src.sha: FORCE
	@STAMP_SETTINGS='$(ECO_SRC)' scripts/content_stamp.sh $@ $(ECO_PATCHES) scripts/apply_patches.sh scripts/eco_design.py \
	  $$(find $(ECO_COPY) -type f | sort)
$(ECO_DESIGN): $(ECO_DIR)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r $(ECO_COPY) $(ECO_SRC)/
	scripts/apply_patches.sh $(ECO_SRC) $(ECO_PATCHES)
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

# The patches must fail on sources that they do not fit exactly: here one
# line added at the top of the lane, which moves every hunk of the RTL's patch
eco-case-offset-patch:
	rm -rf $(BUILD)/checks/offset_patch && mkdir -p $(BUILD)/checks/offset_patch && cp -r $(ECO_COPY) $(BUILD)/checks/offset_patch/
	sed -i '1i // one line more than release 1.1' $(BUILD)/checks/offset_patch/rtl/sncp_lane.v
	@if scripts/apply_patches.sh $(BUILD)/checks/offset_patch $(ECO_PATCHES) > $(BUILD)/checks/offset_patch.log 2>&1; then \
	    cat $(BUILD)/checks/offset_patch.log; echo "eco: the patches applied to a lane with one line more"; exit 1; \
	fi
	grep "^eco: eco/01_rtl.patch does not apply exactly" $(BUILD)/checks/offset_patch.log

# Synthesize the patched copy: its netlist is the reference of the ECO's
# equivalence check
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_RTL = $(addprefix $(ECO_SYNTH)/rtl/,$(notdir $(RTL_FILES)))
eco-synth: $(ECO_SYNTH)/$(DESIGN).v
$(ECO_SYNTH)/inputs.sha: $(BUILD)/libs/done $(ECO_DESIGN) FORCE
	@STAMP_SETTINGS='$(LANES) $(DONT_USE) $(SYNTH_EFFORT) $(LIB_SETS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS)' scripts/content_stamp.sh $@ \
	  $(BUILD)/libs/done $(ECO_RTL_FILES) $(SYNTH_SDC) $(SDC_INPUTS) tools/synth.tcl
$(ECO_SYNTH)/$(DESIGN).v: $(ECO_SYNTH)/inputs.sha
	@echo "eco: synthesizing $(words $(ECO_RTL_FILES)) patched source files, LANES=$(LANES)"
	rm -rf $(ECO_SYNTH)/rtl && mkdir -p $(ECO_SYNTH)/rtl && cp $(ECO_RTL_FILES) $(ECO_SYNTH)/rtl/
	BUILD=$(ECO_DIR) SYNTH_DIR=$(ECO_SYNTH) RTL_FILES='$(ECO_SYNTH_RTL)' scripts/run_stage.sh synth $(synth_command)
	@test -s $@

# Build the base and compare its final DEF and netlist with release 1.1's
eco-base: $(ECO_START)
	cd $(BUILD)/final && sha256sum -c $(CURDIR)/eco/start.sha256

# Regenerate the change table from the base
eco-table: eco-base
	python3 scripts/eco_map.py $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).def $(ECO_TABLE) doc/eco_spares.rst

# Connect the spares, route the changed nets and time the result, then
# compare the final DEF and netlist with release 1.2's (eco/final.sha256)
$(ECO_OUT)/inputs.sha: eco-base $(BUILD)/libs/done $(BUILD)/libs/corners.done FORCE
	@STAMP_SETTINGS='$(LIB_SETS) $(DONT_USE) $(SIZED_FLOPS) $(ROUTE_THREADS) $(ROUTE_SIGNAL_LAYERS) $(ROUTE_CLOCK_LAYERS)' \
	  scripts/content_stamp.sh $@ $(ECO_START) $(BUILD)/libs/done $(BUILD)/libs/corners.done \
	  $(ECO_TABLE) eco/final.sha256 flow/eco.tcl flow/load.tcl $(LOAD_HOOK) $(SDC_INPUTS) \
	  scripts/extract_timing.tcl scripts/clock_slew.tcl scripts/scan_chains.tcl scripts/stage_summary.tcl
$(ECO_OUT)/$(DESIGN).odb: $(ECO_OUT)/inputs.sha
	BUILD=$(ECO_DIR) scripts/run_stage.sh final env BUILD=$(BUILD) ECO_START=$(ECO_START) \
	  ECO_TABLE=$(ECO_TABLE) ECO_OUT=$(ECO_OUT) $(call route_command,flow/eco.tcl,$(ECO_OUT)/eco.log)
	@test -s $@
	cd $(ECO_OUT) && sha256sum -c $(CURDIR)/eco/final.sha256

# Merge the cell layouts into the GDS of the release
$(ECO_OUT)/$(DESIGN).gds: $(ECO_OUT)/$(DESIGN).odb scripts/merge_gds.py
	klayout -zz -rd def_file=$(ECO_OUT)/$(DESIGN).def -rd gds_out=$@ -rd lyt=$(KLAYOUT_TECH) \
	  -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' -rd gds_files='$(CELL_GDS)' -rd top=$(DESIGN) \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r scripts/merge_gds.py > $(ECO_OUT)/gds.log 2>&1 || { tail -20 $(ECO_OUT)/gds.log; exit 1; }
	@tail -3 $(ECO_OUT)/gds.log

# The release: the patched copy, its netlist and the ECO's layout
eco: eco-synth $(ECO_OUT)/$(DESIGN).gds

# Draw the release with the used spares marked
eco-picture: $(ECO_OUT)/$(DESIGN).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_OUT)/$(DESIGN).def PICTURE_PNG=$(ECO_OUT)/$(DESIGN).png \
	  PICTURE_MARK='$(ECO_TABLE)' openroad -no_init -no_splash -exit scripts/layout_picture.tcl
