# Metal-only ECO on the final layout
#
# A later change that fits the spare cells is made on the final database
# without moving a cell. Its change table lists every pin to connect, one
# row a cell (see the integration notes, section Spare cells), and
# flow/eco.tcl connects the pins, routes the changed nets and times the
# result in build/eco/final. Release 2.0 has no such change, so ECO_TABLE
# has no default.

.PHONY: eco eco-picture

ECO_DIR := $(BUILD)/eco
ECO_OUT := $(ECO_DIR)/final
ECO_START := $(BUILD)/final/$(DESIGN).odb
ECO_TABLE ?=

# Connect the spares, route the changed nets and time the result
$(ECO_OUT)/inputs.sha: $(ECO_START) $(BUILD)/libs/done $(BUILD)/libs/corners.done FORCE
	@test -n "$(ECO_TABLE)" || { echo "eco: give the change table as ECO_TABLE=FILE"; exit 1; }
	@STAMP_SETTINGS='$(GRADE_SETTINGS) $(LIB_SETS) $(DONT_USE) $(SIZED_FLOPS) $(ROUTE_THREADS) $(ROUTE_SIGNAL_LAYERS) $(ROUTE_CLOCK_LAYERS)' \
	  scripts/content_stamp.sh $@ $(ECO_START) $(BUILD)/libs/done $(BUILD)/libs/corners.done \
	  $(ECO_TABLE) flow/eco.tcl flow/load.tcl $(LOAD_HOOK) $(SDC_INPUTS) \
	  scripts/extract_timing.tcl scripts/clock_slew.tcl scripts/scan_chains.tcl scripts/stage_summary.tcl
$(ECO_OUT)/$(DESIGN).odb: $(ECO_OUT)/inputs.sha
	BUILD=$(ECO_DIR) scripts/run_stage.sh final env BUILD=$(BUILD) ECO_START=$(ECO_START) \
	  ECO_TABLE=$(ECO_TABLE) ECO_OUT=$(ECO_OUT) $(call route_command,flow/eco.tcl,$(ECO_OUT)/eco.log)
	@test -s $@

# Merge the cell layouts into the GDS of the changed layout
$(ECO_OUT)/$(DESIGN).gds: $(ECO_OUT)/$(DESIGN).odb scripts/merge_gds.py
	klayout -zz -rd def_file=$(ECO_OUT)/$(DESIGN).def -rd gds_out=$@ -rd lyt=$(KLAYOUT_TECH) \
	  -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' -rd gds_files='$(CELL_GDS)' -rd top=$(DESIGN) \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r scripts/merge_gds.py > $(ECO_OUT)/gds.log 2>&1 || { tail -20 $(ECO_OUT)/gds.log; exit 1; }
	@tail -3 $(ECO_OUT)/gds.log

eco: $(ECO_OUT)/$(DESIGN).gds

# Draw the changed layout with the used spares marked
eco-picture: $(ECO_OUT)/$(DESIGN).odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_OUT)/$(DESIGN).def PICTURE_PNG=$(ECO_OUT)/$(DESIGN).png \
	  PICTURE_MARK='$(ECO_TABLE)' openroad -no_init -no_splash -exit scripts/layout_picture.tcl
