# Sign-off
#
# Two layouts of one netlist are signed off. The standard variant is signed
# off at two speed grades: signoff/sncp_1250.toml at 1,250 MHz (core_clk
# 800 ps), which its flow closes at, and signoff/sncp.toml at the standard
# grade (912 ps). The compact derivative is signed off at the standard grade
# by signoff/sncp_compact.toml. Each configuration gets the sign-off command,
# the clock tree check at its grade and the IR maps of its run. The checks of
# a layout itself (scan, four-state, BIST, floorplan, spares and views) run
# once a layout, with the configuration of its FLOW_GRADE. VARIANT and CONFIG
# select one for the targets below.

# SIGNOFF_CONFIGS, the configurations of the variant, comes with its settings
CONFIG ?= $(FLOW_GRADE)
# Thread count of one configuration's sign-off run
SIGNOFF_JOBS ?= 7
SIGNOFF_OUT = $(BUILD)/signoff/$(CONFIG)
CHECKS_OUT = $(BUILD)/signoff-checks/$(CONFIG)
# Each run's figures are recorded in runs/signoff.csv under its
# configuration; commit the file after a run that moved them, or leave
# SIGNOFF_RECORD empty to compare them with the committed rows.
SIGNOFF_RECORD ?= --record

PLACED_DEF := $(BUILD)/place/$(DESIGN).def
FLOORPLAN_DEF := $(BUILD)/floorplan/$(DESIGN).def
SCAN_CHAINS := $(BUILD)/cts/chains.tsv
SPARE_LIST := $(BUILD)/place/spares.tsv
FINAL_NETLIST = $(RELEASE_DIR)/$(DESIGN).v
FINAL_DEF = $(RELEASE_DIR)/$(DESIGN).def
CHECK_DESIGN := design.json
# The spares used by a metal-only ECO, none in this release
SPARE_ECO := $(ECO_TABLE)
SPEF_FILE = $(BUILD)/views/$(DESIGN)_$(1).spef
CLOCK_CORNERS := SS TT FF
STA_TOOL = openroad -no_init -no_splash -exit -threads 4

# Each step and the key under which signoff/pending can hold it open. The
# cases are never held open, since each must fail its check.
GRADE_STEPS := signoff-run:signoff \
  signoff-clock-tree:clock_tree \
  signoff-ir-maps:ir_maps signoff-case-truncated-ir:
LAYOUT_STEPS := signoff-scan-shift:scan_shift signoff-case-broken-chain: \
  signoff-four-state:four_state signoff-case-unreset-output: \
  signoff-four-state-workload:four_state_workload signoff-case-unreset-control: \
  signoff-bist:bist_netlist signoff-case-stuck-write: \
  signoff-floorplan:floorplan signoff-case-small-die: signoff-case-over-utilization: \
  $(if $(M9_EXTEND),signoff-case-short-strap:) \
  $(if $(BUS_M6_BUDGET),signoff-m6-use:m6_use signoff-case-long-m6:) \
  signoff-spares:spares signoff-case-moved-spare: \
  views-check:views views-case-truncated:
ECO_STEPS := signoff-case-unlisted-spare: signoff-case-miswired-spare:

ifeq ($(filter $(CONFIG),$(SIGNOFF_CONFIGS)),)
$(error CONFIG is $(CONFIG), not one of $(SIGNOFF_CONFIGS))
endif
SIGNOFF_STEPS := $(GRADE_STEPS) $(if $(filter $(FLOW_GRADE),$(CONFIG)),$(LAYOUT_STEPS) $(if $(ECO_TABLE),$(ECO_STEPS)))

# Modes of the clock-path slew measurement: all of them once the constraints set a limit
CLOCK_MODES := func $(if $(shell grep -l -e '-clock_path' constraints/* 2>/dev/null),bist shift)

.PHONY: signoff signoff-checks signoff-verdict \
  $(foreach step,$(GRADE_STEPS) $(LAYOUT_STEPS) $(ECO_STEPS),$(firstword $(subst :, ,$(step))))

# Every configuration with the variant whose layout it signs off, in two
# waves, and the folder of the summary, which no variant's build owns. Two
# sign-off runs side by side fill the cores and half the memory, so the
# first wave holds the two configurations with a layout's own checks, each
# started when its layout is built, and the second the standard grade, beside
# the two scan tests one after the other.
SIGNOFF_VARIANTS := standard compact
SIGNOFF_FIRST := sncp_1250:standard sncp_compact:compact
SIGNOFF_SECOND := sncp:standard
SIGNOFF_TABLE := $(SIGNOFF_FIRST) $(SIGNOFF_SECOND)
SUMMARY_DIR := build/signoff

# Run the steps of each configuration in a list side by side, each line
# marked with its configuration, for the configurations of one variant where
# one is given: $(call signoff_wave,ENTRIES[,VARIANT])
signoff_wave = for entry in $(1); do \
	    wave_config=$${entry%%:*}; wave_variant=$${entry\#*:}; \
	    if [ -n "$(2)" ] && [ "$$wave_variant" != "$(2)" ]; then continue; fi; \
	    ( $(MAKE) --no-print-directory signoff-checks VARIANT=$$wave_variant CONFIG=$$wave_config 2>&1 \
	      | sed -u "s/^/[$$wave_config] /" | tee $(SUMMARY_DIR)/$$wave_config.steps.log ) & \
	done

# Install the plotting package of the IR maps, then build each layout to GDS
# with its synthesized netlist and views and go on with its configurations
# of the first wave, both layouts side by side. The second wave follows,
# beside both layouts' scan tests, stuck-at and transition-delay. Then each
# configuration's capture-cycle IR drop is solved, all three side by side.
# The summary is PASS only where every configuration, every step of both
# layouts' scan tests and every capture IR step pass.
signoff:
	python3 -m pip install --quiet matplotlib
	@mkdir -p $(SUMMARY_DIR)
	@for variant in $(SIGNOFF_VARIANTS); do \
	    ( $(MAKE) --no-print-directory layout VARIANT=$$variant > $(SUMMARY_DIR)/layout_$$variant.log 2>&1; \
	      status=$$?; echo $$status > $(SUMMARY_DIR)/layout_$$variant.status; \
	      echo "signoff: layout of $$variant exit $$status at $$(date +%H:%M:%S), see $(SUMMARY_DIR)/layout_$$variant.log"; \
	      $(call signoff_wave,$(SIGNOFF_FIRST),$$variant); \
	      wait ) & \
	done; \
	wait
	@$(call signoff_wave,$(SIGNOFF_SECOND)); \
	for variant in $(SIGNOFF_VARIANTS); do \
	    $(MAKE) --no-print-directory signoff-test VARIANT=$$variant 2>&1 \
	      | sed -u "s/^/[test $$variant] /" | tee $(SUMMARY_DIR)/test_$$variant.steps.log; \
	done; \
	wait
	@for entry in $(SIGNOFF_TABLE); do \
	    capture_config=$${entry%%:*}; capture_variant=$${entry#*:}; \
	    ( $(MAKE) --no-print-directory signoff-capture VARIANT=$$capture_variant CONFIG=$$capture_config 2>&1 \
	      | sed -u "s/^/[capture $$capture_config] /" | tee $(SUMMARY_DIR)/capture_$$capture_config.steps.log ) & \
	done; \
	wait
	@overall=PASS; \
	for entry in $(SIGNOFF_TABLE) $(addprefix test:,$(SIGNOFF_VARIANTS)) $(addprefix capture:,$(SIGNOFF_TABLE)); do \
	    case $$entry in \
	        test:*) name="scan test $${entry#test:}"; log=$(SUMMARY_DIR)/test_$${entry#test:}.steps.log; \
	                pattern="signoff: scan test \(PASS\|OPEN\|FAIL\)$$"; prefix="signoff: scan test " ;; \
	        capture:*) capture_entry=$${entry#capture:}; name="capture IR $${capture_entry%%:*}"; \
	                log=$(SUMMARY_DIR)/capture_$${capture_entry%%:*}.steps.log; \
	                pattern="signoff: capture ir \(PASS\|OPEN\|FAIL\)$$"; prefix="signoff: capture ir " ;; \
	        *) name=$${entry%%:*}; log=$(SUMMARY_DIR)/$${entry%%:*}.steps.log; \
	           pattern="signoff: \(PASS\|OPEN\|FAIL\)$$"; prefix="signoff: " ;; \
	    esac; \
	    result=$$(grep -o "$$pattern" $$log 2>/dev/null | tail -n 1); \
	    result=$${result#$$prefix}; \
	    echo "signoff: $$name $${result:-FAIL (no result line)}"; \
	    case "$$result" in \
	        PASS) ;; \
	        OPEN) [ $$overall = PASS ] && overall=OPEN ;; \
	        *) overall=FAIL ;; \
	    esac; \
	done; \
	echo "signoff: $$overall" | tee $(SUMMARY_DIR)/summary.log; \
	test $$overall != FAIL

# Run every step of one configuration and count it as passed, open (failed
# and listed in signoff/pending) or failed
signoff-checks:
	@mkdir -p $(CHECKS_OUT)
	@passed=0; open=0; failed=0; \
	for entry in $(SIGNOFF_STEPS); do \
	    step=$${entry%%:*}; key=$${entry#*:}; \
	    echo "signoff: $$step start $$(date +%H:%M:%S)"; \
	    start=$$(date +%s); \
	    listed=no; \
	    if [ "$$key" = signoff ]; then \
	        if grep -q "^$(CONFIG):" signoff/pending 2>/dev/null; then listed=yes; fi; \
	    elif [ -n "$$key" ] && grep -q "^$$key[[:space:]]" signoff/pending 2>/dev/null; then listed=yes; fi; \
	    if $(MAKE) --no-print-directory $$step CONFIG=$(CONFIG); then \
	        if [ $$listed = yes ]; then failed=$$((failed + 1)); result="FAILED (passes, but signoff/pending still lists $$key)"; \
	        else passed=$$((passed + 1)); result=passed; fi; \
	    elif [ $$listed = yes ]; then \
	        open=$$((open + 1)); result="open (listed in signoff/pending)"; \
	    else \
	        failed=$$((failed + 1)); result=FAILED; \
	    fi; \
	    echo "signoff: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "signoff: $(CONFIG): $$passed passed, $$open open, $$failed failed"; \
	if [ $$failed -gt 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	if [ $$open -gt 0 ]; then echo "signoff: OPEN"; else echo "signoff: PASS"; fi

# Scan test of the final layout: the generator's own tests, the patterns and
# their coverage goal, and the pattern simulations on the final netlist, each
# with the bad input on which it must fail
TEST_STEPS := atpg-tests:atpg_tests atpg:atpg atpg-coverage:test_coverage atpg-case-low-coverage: \
  atpg-case-flipped-chain: patterns-sim-run:patterns_sim patterns-sim-case-stuck-net: \
  patterns-sim-case-flipped-polarity: \
  atpg-transition:atpg_transition atpg-transition-coverage:transition_coverage atpg-transition-case-low-coverage: \
  patterns-sim-transition-run:transition_patterns_sim patterns-sim-transition-case-stuck-net: \
  patterns-sim-transition-case-flipped-polarity: patterns-sim-transition-case-moved-faults: \
  $(if $(word 2,$(SIGNOFF_CONFIGS)),patterns-sim-transition-grade:transition_grade patterns-sim-transition-case-other-grade:) \
  scan-test-time:scan_test_time
TEST_OUT = $(BUILD)/signoff-checks/test

.PHONY: signoff-test $(foreach step,$(TEST_STEPS),$(firstword $(subst :, ,$(step))))

signoff-test:
	@mkdir -p $(TEST_OUT)
	@passed=0; open=0; failed=0; \
	for entry in $(TEST_STEPS); do \
	    step=$${entry%%:*}; key=$${entry#*:}; \
	    echo "signoff: $$step start $$(date +%H:%M:%S)"; \
	    start=$$(date +%s); \
	    listed=no; \
	    if [ -n "$$key" ] && grep -q "^$$key[[:space:]]" signoff/pending 2>/dev/null; then listed=yes; fi; \
	    if $(MAKE) --no-print-directory $$step; then \
	        if [ $$listed = yes ]; then failed=$$((failed + 1)); result="FAILED (passes, but signoff/pending still lists $$key)"; \
	        else passed=$$((passed + 1)); result=passed; fi; \
	    elif [ $$listed = yes ]; then \
	        open=$$((open + 1)); result="open (listed in signoff/pending)"; \
	    else \
	        failed=$$((failed + 1)); result=FAILED; \
	    fi; \
	    echo "signoff: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "signoff: scan test: $$passed passed, $$open open, $$failed failed"; \
	if [ $$failed -gt 0 ]; then echo "signoff: scan test FAIL"; exit 1; fi; \
	if [ $$open -gt 0 ]; then echo "signoff: scan test OPEN"; else echo "signoff: scan test PASS"; fi

# Capture-cycle power and IR drop of one configuration, from its layout's
# transition-delay patterns and its own sign-off run's workload power
CAPTURE_STEPS := capture-ir:capture_ir capture-ir-case-missing-activity: capture-ir-case-empty-activity: \
  capture-ir-case-renamed-net: capture-ir-case-random-fill:

.PHONY: signoff-capture $(foreach step,$(CAPTURE_STEPS),$(firstword $(subst :, ,$(step))))

signoff-capture:
	@passed=0; open=0; failed=0; \
	for entry in $(CAPTURE_STEPS); do \
	    step=$${entry%%:*}; key=$${entry#*:}; \
	    echo "signoff: $$step start $$(date +%H:%M:%S)"; \
	    start=$$(date +%s); \
	    listed=no; \
	    if [ -n "$$key" ] && grep -q "^$$key:$(CONFIG)[[:space:]]" signoff/pending 2>/dev/null; then listed=yes; fi; \
	    if $(MAKE) --no-print-directory $$step GRADE=$(CONFIG); then \
	        if [ $$listed = yes ]; then failed=$$((failed + 1)); result="FAILED (passes, but signoff/pending still lists $$key:$(CONFIG))"; \
	        else passed=$$((passed + 1)); result=passed; fi; \
	    elif [ $$listed = yes ]; then \
	        open=$$((open + 1)); result="open (listed in signoff/pending)"; \
	    else \
	        failed=$$((failed + 1)); result=FAILED; \
	    fi; \
	    echo "signoff: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "signoff: capture ir: $$passed passed, $$open open, $$failed failed"; \
	if [ $$failed -gt 0 ]; then echo "signoff: capture ir FAIL"; exit 1; fi; \
	if [ $$open -gt 0 ]; then echo "signoff: capture ir OPEN"; else echo "signoff: capture ir PASS"; fi

# Full sign-off run. Only SIGNOFF PASS passes the step, and SIGNOFF OPEN
# counts as open when signoff/pending holds the sign-off's own rows.
signoff-run:
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log
	@$(MAKE) --no-print-directory signoff-verdict

signoff-verdict:
	@verdict=$$(grep "^SIGNOFF " $(SIGNOFF_OUT).log | tail -n 1); \
	echo "signoff: verdict $${verdict%% $(CONFIG) *}"; \
	case "$$verdict" in "SIGNOFF PASS "*) ;; *) exit 1 ;; esac

# Scan shift through every chain
signoff-scan-shift:
	tclsh checks/scan_shift.tcl $(FINAL_NETLIST) $(SCAN_CHAINS) $(CHECKS_OUT)/scan_shift

signoff-case-broken-chain:
	tclsh tests/cases/broken_chain.tcl $(FINAL_NETLIST) $(SCAN_CHAINS) $(CHECKS_OUT)/cases/broken_chain.v
	@if tclsh checks/scan_shift.tcl $(CHECKS_OUT)/cases/broken_chain.v $(SCAN_CHAINS) $(CHECKS_OUT)/broken_chain \
	    > $(CHECKS_OUT)/broken_chain.log 2>&1; then \
	    echo "signoff: the scan shift check passed a broken chain"; exit 1; \
	fi
	grep "^scan_shift: chain 5 fails" $(CHECKS_OUT)/broken_chain.log

# Four-state reset
signoff-four-state:
	tclsh checks/four_state.tcl $(FINAL_NETLIST) $(CHECKS_OUT)/four_state

signoff-case-unreset-output:
	tclsh tests/cases/unreset_output.tcl $(FINAL_NETLIST) $(CHECKS_OUT)/cases/unreset_output.v
	@if tclsh checks/four_state.tcl $(CHECKS_OUT)/cases/unreset_output.v $(CHECKS_OUT)/unreset_output \
	    > $(CHECKS_OUT)/unreset_output.log 2>&1; then \
	    echo "signoff: the four-state check passed an output flop without reset"; exit 1; \
	fi
	grep "^four_state: unknown output eg_valid\[3\]" $(CHECKS_OUT)/unreset_output.log

# Four-state workload: lane inputs, macro enables and egress ports after reset
signoff-four-state-workload:
	DESIGN_FILE=$(CHECK_DESIGN) tclsh checks/four_state_workload.tcl $(FINAL_NETLIST) $(CHECKS_OUT)/four_state_workload

signoff-case-unreset-control:
	tclsh tests/cases/unreset_control.tcl $(FINAL_NETLIST) $(CHECKS_OUT)/cases/unreset_control.v
	@if DESIGN_FILE=$(CHECK_DESIGN) tclsh checks/four_state_workload.tcl $(CHECKS_OUT)/cases/unreset_control.v $(CHECKS_OUT)/unreset_control \
	    > $(CHECKS_OUT)/unreset_control.log 2>&1; then \
	    echo "signoff: the four-state workload check passed a read enable flop without reset"; exit 1; \
	fi
	grep "^four state workload: first unknown u_selector\.g_bank\[2\]\.u_bank\.u_config\.u_ram ce_in" $(CHECKS_OUT)/unreset_control.log

# Memory BIST on the final netlist
signoff-bist:
	DESIGN_FILE=$(CHECK_DESIGN) tclsh checks/bist_netlist.tcl $(FINAL_NETLIST) $(CHECKS_OUT)/bist

signoff-case-stuck-write:
	tclsh tests/cases/stuck_write.tcl $(FINAL_NETLIST) $(CHECKS_OUT)/cases/stuck_write.v
	@if DESIGN_FILE=$(CHECK_DESIGN) tclsh checks/bist_netlist.tcl $(CHECKS_OUT)/cases/stuck_write.v $(CHECKS_OUT)/stuck_write \
	    > $(CHECKS_OUT)/stuck_write.log 2>&1; then \
	    echo "signoff: the BIST check passed a macro that never writes"; exit 1; \
	fi
	grep "^bist netlist: run 1 fails" $(CHECKS_OUT)/stuck_write.log

# Clock tree at each corner and the configuration's grade, from the final
# layout and its parasitics
signoff-clock-tree: $(BUILD)/libs/corners.done
	@mkdir -p $(CHECKS_OUT)/clock_tree
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	    for mode in $(CLOCK_MODES); do \
	        env $(call grade_settings,$(CONFIG)) CORNER=$$corner MODE=$$mode CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(call SPEF_FILE,$$corner) \
	        CLOCK_TABLE=$(CHECKS_OUT)/clock_tree/$${corner}_$$mode.tsv \
	        $(STA_TOOL) checks/clock_tree.tcl > $(CHECKS_OUT)/clock_tree/$${corner}_$$mode.log 2>&1 || failed=1; \
	        grep "^clock tree:" $(CHECKS_OUT)/clock_tree/$${corner}_$$mode.log; \
	    done; \
	done; \
	head -n 1 $(CHECKS_OUT)/clock_tree/SS_func.tsv > $(CHECKS_OUT)/clock_tree.tsv 2>/dev/null; \
	for table in $(CHECKS_OUT)/clock_tree/*.tsv; do tail -n +2 $$table >> $(CHECKS_OUT)/clock_tree.tsv; done; \
	echo "clock tree: table $(CHECKS_OUT)/clock_tree.tsv"; \
	test $$failed -eq 0

# Capture paths of scan test in the shift mode, from the final layout and its
# parasitics. The shift mode is the same at both grades.
CAPTURE_CORNERS := SS FF
CAPTURE_SDC ?= constraints/shift.sdc
CAPTURE_OUT ?= $(BUILD)/checks/capture_timing

.PHONY: capture-timing
capture-timing: $(BUILD)/libs/corners.done
	@mkdir -p $(CAPTURE_OUT)
	@failed=0; \
	for corner in $(CAPTURE_CORNERS); do \
	    CORNER=$$corner CAPTURE_DEF=$(FINAL_DEF) CAPTURE_SPEF=$(call SPEF_FILE,$$corner) CAPTURE_SDC=$(CAPTURE_SDC) \
	    CAPTURE_OUT=$(CAPTURE_OUT) $(STA_TOOL) scripts/capture_paths.tcl > $(CAPTURE_OUT)/$$corner.log 2>&1 || failed=1; \
	    grep "^capture paths:" $(CAPTURE_OUT)/$$corner.log; \
	done; \
	test $$failed -eq 0

# IR drop maps by rail from the sign-off run
signoff-ir-maps:
	python3 checks/ir_maps.py $(SIGNOFF_OUT) $(CHECKS_OUT)/ir

signoff-case-truncated-ir:
	tclsh tests/cases/truncated_ir.tcl $(SIGNOFF_OUT) $(CHECKS_OUT)/cases/truncated_ir
	@if python3 checks/ir_maps.py $(CHECKS_OUT)/cases/truncated_ir $(CHECKS_OUT)/cases/truncated_ir/maps \
	    > $(CHECKS_OUT)/truncated_ir.log 2>&1; then \
	    echo "signoff: the IR maps took a cut line"; exit 1; \
	fi
	grep "^ir maps: line .* does not parse" $(CHECKS_OUT)/truncated_ir.log

# Floorplan and scan targets, on the placed layout and on the floorplan
# stage's DEF, which gives the starting utilization against the fixed outline
FLOORPLAN_CHECK = FLOW_CONFIG='flow/config.mk $(VARIANT_FILE)' $(STA_TOOL) checks/floorplan_check.tcl

signoff-floorplan:
	PLACED_DEF=$(PLACED_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) ROUTED_DEF=$(FINAL_DEF) $(FLOORPLAN_CHECK)

signoff-case-small-die:
	tclsh tests/cases/small_die.tcl $(FLOORPLAN_DEF) $(CHECKS_OUT)/cases/small_die.def
	@if PLACED_DEF=$(PLACED_DEF) FLOORPLAN_DEF=$(CHECKS_OUT)/cases/small_die.def $(FLOORPLAN_CHECK) \
	    > $(CHECKS_OUT)/small_die.log 2>&1; then \
	    echo "signoff: the floorplan check passed a die one step smaller than the outline"; exit 1; \
	fi
	grep "^FAIL floorplan_outline" $(CHECKS_OUT)/small_die.log

# The same check must fail on a copy of the floorplan with 4 points of the
# core more in cells, which puts either outline over its ceiling
signoff-case-over-utilization:
	tclsh tests/cases/over_utilization.tcl $(FLOORPLAN_DEF) $(CHECKS_OUT)/cases/over_utilization.def 4
	@if PLACED_DEF=$(PLACED_DEF) FLOORPLAN_DEF=$(CHECKS_OUT)/cases/over_utilization.def $(FLOORPLAN_CHECK) \
	    > $(CHECKS_OUT)/over_utilization.log 2>&1; then \
	    echo "signoff: the floorplan check passed a floorplan over the utilization ceiling"; exit 1; \
	fi
	grep "^FAIL start_utilization" $(CHECKS_OUT)/over_utilization.log

# The feed-point script must fail on the variant's power grid with the M9
# straps ending where the grid would end them, short of the top row of bumps
SHORT_STRAP_DIR = $(CHECKS_OUT)/cases/short_strap
signoff-case-short-strap:
	@rm -rf $(SHORT_STRAP_DIR) && mkdir -p $(SHORT_STRAP_DIR)
	ln -s $(abspath $(BUILD)/scan_swap) $(SHORT_STRAP_DIR)/scan_swap
	@if BUILD=$(SHORT_STRAP_DIR) M9_EXTEND= $(call layout_command,flow/pdn.tcl,$(SHORT_STRAP_DIR)/pdn.log) \
	    > $(CHECKS_OUT)/short_strap.log 2>&1; then \
	    echo "signoff: the feed-point script passed straps that stop short of their bumps"; exit 1; \
	fi
	grep "^power_sources: VDD bump at 75.0 175.0: the strap at x 71.000 spans .*, short of the point at y 175.000" $(CHECKS_OUT)/short_strap.log
	grep "feed points lie past the end of their strap" $(CHECKS_OUT)/short_strap.log

# M6 use over each macro of the bank rows at global route, against the bus's
# budget and the free tracks
GLOBAL_ROUTE_DEF := $(BUILD)/global_route/$(DESIGN).def
GLOBAL_ROUTE_GUIDE := $(BUILD)/global_route/$(DESIGN).guide
signoff-m6-use:
	@mkdir -p $(CHECKS_OUT)
	python3 scripts/m6_use.py $(GLOBAL_ROUTE_DEF) $(GLOBAL_ROUTE_GUIDE) $(CHECKS_OUT)/m6_use.tsv $(BUS_M6_BUDGET)

# The same count must fail on a copy of the guides with every M6 guide run
# across the whole die
signoff-case-long-m6:
	@mkdir -p $(CHECKS_OUT)/cases
	awk '$$5 == "M6" { $$1 = 0; $$3 = 999999999 } { print }' $(GLOBAL_ROUTE_GUIDE) > $(CHECKS_OUT)/cases/long_m6.guide
	@if python3 scripts/m6_use.py $(GLOBAL_ROUTE_DEF) $(CHECKS_OUT)/cases/long_m6.guide $(CHECKS_OUT)/cases/long_m6.tsv \
	    $(BUS_M6_BUDGET) > $(CHECKS_OUT)/long_m6.log 2>&1; then \
	    echo "signoff: the M6 count passed guides that cross every macro"; exit 1; \
	fi
	grep "^m6 use: [0-9]* bus nets, 12 macros over" $(CHECKS_OUT)/long_m6.log

# Spare cells of the final layout: all there, unchanged and in place, the
# used ones wired as the change table gives, the others tied and open
SPARE_CHECK = SPARE_NETLIST=$(FINAL_NETLIST) SPARE_LIST=$(SPARE_LIST) SPARE_ECO=$(SPARE_ECO) $(STA_TOOL) checks/spare_cells.tcl

signoff-spares:
	SPARE_DEF=$(FINAL_DEF) $(SPARE_CHECK)

signoff-case-moved-spare:
	tclsh tests/cases/moved_spare.tcl $(FINAL_DEF) $(CHECKS_OUT)/cases/moved_spare.def
	@if SPARE_DEF=$(CHECKS_OUT)/cases/moved_spare.def $(SPARE_CHECK) > $(CHECKS_OUT)/moved_spare.log 2>&1; then \
	    echo "signoff: the spare check passed a moved spare"; exit 1; \
	fi
	grep "^FAIL places" $(CHECKS_OUT)/moved_spare.log

signoff-case-unlisted-spare:
	tclsh tests/cases/unlisted_spare.tcl $(FINAL_DEF) $(CHECKS_OUT)/cases/unlisted_spare.def $(SPARE_ECO)
	@if SPARE_DEF=$(CHECKS_OUT)/cases/unlisted_spare.def $(SPARE_CHECK) > $(CHECKS_OUT)/unlisted_spare.log 2>&1; then \
	    echo "signoff: the spare check passed a used spare that the change table does not list"; exit 1; \
	fi
	grep "^FAIL tied: 1 spare inputs not held by a spare tie cell .*, 1 spares used but not in the change table" $(CHECKS_OUT)/unlisted_spare.log

signoff-case-miswired-spare:
	tclsh tests/cases/miswired_spare.tcl $(FINAL_DEF) $(CHECKS_OUT)/cases/miswired_spare.def $(SPARE_ECO)
	@if SPARE_DEF=$(CHECKS_OUT)/cases/miswired_spare.def $(SPARE_CHECK) > $(CHECKS_OUT)/miswired_spare.log 2>&1; then \
	    echo "signoff: the spare check passed a used spare on another net than the change table gives"; exit 1; \
	fi
	grep "^FAIL wiring: 1 pins of used spares on another net than the table gives" $(CHECKS_OUT)/miswired_spare.log
