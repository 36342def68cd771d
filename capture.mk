# Capture-cycle power and static IR drop
#
# The sign-off's power and IR checks take the testbench's workload, which
# cannot load the scan chains. The at-speed patterns' busiest launch-to-capture
# cycle, with its filled don't-care bits, switches far more logic, so this step
# annotates that cycle from the test generator's activity on the final layout
# and solves the static drop on the sign-off's grid and feed points. GRADE
# names the sign-off configuration, one of the variant's SIGNOFF_CONFIGS.
# The step runs in OpenROAD on the final DEF, because the router's grid
# analysis gives other drops than the sign-off's on the same instance powers
# (tools/README.rst).

GRADE ?= $(FLOW_GRADE)
CAPTURE_IR_OUT ?= $(BUILD)/capture_ir/$(GRADE)
CAPTURE_IR_ACTIVITY_DIR ?= $(BUILD)/atpg_transition
# The sign-off run of the configuration, which gives the workload's power
CAPTURE_IR_SIGNOFF ?= $(BUILD)/signoff/$(GRADE)
CAPTURE_IR_WORKLOAD = $(CAPTURE_IR_SIGNOFF)/report.json
CAPTURE_IR_CASES = $(CAPTURE_IR_OUT)/cases
CAPTURE_IR_MODE := atspeed
# The sign-off's power check takes the typical corner
CAPTURE_IR_CORNER := TT
CAPTURE_IR_SECONDS := 1200

.PHONY: capture-ir capture-ir-all capture-ir-crosscheck capture-ir-cases capture-ir-case-missing-activity \
  capture-ir-case-empty-activity capture-ir-case-renamed-net capture-ir-case-random-fill

capture_ir_grade = test -n "$(filter $(GRADE),$(SIGNOFF_CONFIGS))" || \
  { echo "capture ir: GRADE is $(GRADE), not one of the $(VARIANT) layout's configurations $(SIGNOFF_CONFIGS)"; exit 1; }

# Inputs of both steps
capture_ir_inputs = CAPTURE_IR_CONFIG=signoff/$(GRADE).toml CAPTURE_IR_DEF=$(RELEASE_DIR)/$(DESIGN).def \
  CAPTURE_IR_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' CAPTURE_IR_LIBS='$(call corner_libs,$(CAPTURE_IR_CORNER))' \
  CAPTURE_IR_MACRO_LIBS='$(MACRO_LIBS)'

# Solve the grid of a folder on its instance powers: $(call capture_ir_grid,FOLDER)
capture_ir_grid = env CAPTURE_IR_STEP=grid CAPTURE_IR_OUT=$(1) $(capture_ir_inputs) \
  timeout $(CAPTURE_IR_SECONDS) $(STA_TOOL) checks/capture_ir.tcl > $(1)/grid.out 2>&1

# Run one cycle in a fresh folder, its power step and its grid step side by
# side unless the sixth argument is "power", and print their result lines:
# $(call capture_ir,CYCLE,MODE,ACTIVITY,SCALE,FOLDER[,power])
capture_ir_steps = power $(if $(filter power,$(6)),,grid)
capture_ir = ( rm -rf $(5) && mkdir -p $(5) || exit 1; \
  { env CAPTURE_IR_STEP=power CAPTURE_IR_CYCLE=$(1) CAPTURE_IR_MODE=$(2) CAPTURE_IR_ACTIVITY=$(3) CAPTURE_IR_SCALE=$(4) \
    CAPTURE_IR_OUT=$(5) CAPTURE_IR_WORKLOAD=$(CAPTURE_IR_WORKLOAD) CAPTURE_IR_CORNER=$(CAPTURE_IR_CORNER) \
    CAPTURE_IR_SPEF=$(RELEASE_DIR)/$(DESIGN).spef $(capture_ir_inputs) \
    timeout $(CAPTURE_IR_SECONDS) $(STA_TOOL) checks/capture_ir.tcl > $(5)/power.out 2>&1 || touch $(5)/power.failed; } \
  $(if $(filter power,$(6)),,& { $(call capture_ir_grid,$(5)) || touch $(5)/grid.failed; }; wait); \
  status=0; \
  for step in $(capture_ir_steps); do \
      grep "^capture ir:" $(5)/$$step.out; \
      if [ -e $(5)/$$step.failed ]; then \
          status=1; \
          if ! grep -q "^capture ir: FAIL$$" $(5)/$$step.out; then \
              tail -n 5 $(5)/$$step.out; echo "capture ir: the $(1) cycle's $$step step stopped, see $(5)/$$step.out"; \
          fi; \
      fi; \
  done; \
  exit $$status )

# Solve the capture cycle and draw its maps, then report the shift cycle's
# power. The grid takes six minutes, so the shift drop is solved only where
# the shift cycle draws more than the workload, whose drop the sign-off holds
# to the same bar.
capture-ir:
	@$(capture_ir_grade)
	@echo "capture ir: $(VARIANT) layout, $(GRADE), capture cycle"
	@status=0; \
	$(call capture_ir,capture,$(CAPTURE_IR_MODE),$(CAPTURE_IR_ACTIVITY_DIR)/capture_activity.tsv,1,$(CAPTURE_IR_OUT)/capture) \
	  || status=1; \
	if [ -s $(CAPTURE_IR_OUT)/capture/ir/VDD.voltage.csv ] && [ -s $(CAPTURE_IR_OUT)/capture/ir/VSS.voltage.csv ]; then \
	    python3 checks/ir_maps.py $(CAPTURE_IR_OUT)/capture $(CAPTURE_IR_OUT)/capture/maps "in the $(GRADE) capture cycle" \
	      || status=1; \
	fi; \
	echo "capture ir: $(VARIANT) layout, $(GRADE), shift cycle"; \
	$(call capture_ir,shift,shift,$(CAPTURE_IR_ACTIVITY_DIR)/shift_activity.tsv,1,$(CAPTURE_IR_OUT)/shift,power) || status=1; \
	if awk 'BEGIN { FS = "\t" } $$1 == "power_mw" { power = $$2 } $$1 == "workload_power_mw" { workload = $$2 } \
	  END { exit !(power > workload) }' $(CAPTURE_IR_OUT)/shift/figures.tsv 2>/dev/null; then \
	    echo "capture ir: the shift cycle draws more than the workload, so its drop is solved too"; \
	    $(call capture_ir_grid,$(CAPTURE_IR_OUT)/shift) || status=1; \
	    grep "^capture ir: .*\(worst drop\|PASS\|FAIL\)" $(CAPTURE_IR_OUT)/shift/grid.out; \
	fi; \
	cat $(CAPTURE_IR_OUT)/capture/report.txt $(CAPTURE_IR_OUT)/shift/report.txt 2>/dev/null; \
	test $$status -eq 0

# Run the step at every configuration, each on its own layout
capture-ir-all:
	@failed=0; \
	for entry in $(SIGNOFF_TABLE); do \
	    $(MAKE) --no-print-directory capture-ir GRADE=$${entry%%:*} VARIANT=$${entry#*:} || failed=1; \
	done; \
	test $$failed -eq 0

# Solve the grid on the sign-off's own instance powers of the workload,
# which must give exactly the sign-off's voltage maps
CAPTURE_IR_CROSSCHECK = $(CAPTURE_IR_OUT)/crosscheck
capture-ir-crosscheck:
	@$(capture_ir_grade)
	@test -s $(CAPTURE_IR_SIGNOFF)/power/instances.tsv || \
	  { echo "capture ir: no instance powers in $(CAPTURE_IR_SIGNOFF)/power, from the sign-off run"; exit 1; }
	@rm -rf $(CAPTURE_IR_CROSSCHECK) && mkdir -p $(CAPTURE_IR_CROSSCHECK)
	@CAPTURE_IR_POWERS=$(CAPTURE_IR_SIGNOFF)/power/instances.tsv $(call capture_ir_grid,$(CAPTURE_IR_CROSSCHECK)); \
	status=$$?; grep "^capture ir:" $(CAPTURE_IR_CROSSCHECK)/grid.out; \
	for rail in VDD VSS; do \
	    ours=$$(grep -o "Worstcase IR drop.*" $(CAPTURE_IR_CROSSCHECK)/ir/$$rail.log 2>/dev/null); \
	    theirs=$$(grep -o "Worstcase IR drop.*" $(CAPTURE_IR_SIGNOFF)/ir/$$rail.log); \
	    if cmp -s $(CAPTURE_IR_CROSSCHECK)/ir/$$rail.voltage.csv $(CAPTURE_IR_SIGNOFF)/ir/$$rail.voltage.csv; then \
	        echo "capture ir: $$rail voltage map equal to the sign-off's ($$ours)"; \
	    else \
	        echo "capture ir: $$rail voltage map differs from the sign-off's (here $${ours:-none}, sign-off $$theirs)"; status=1; \
	    fi; \
	done; \
	test $$status -eq 0

# Each case must fail the step or read higher
capture-ir-cases:
	$(MAKE) --no-print-directory capture-ir-case-missing-activity
	$(MAKE) --no-print-directory capture-ir-case-empty-activity
	$(MAKE) --no-print-directory capture-ir-case-renamed-net
	$(MAKE) --no-print-directory capture-ir-case-random-fill

capture-ir-case-missing-activity:
	@$(capture_ir_grade)
	@mkdir -p $(CAPTURE_IR_CASES) && rm -f $(CAPTURE_IR_CASES)/missing_activity.tsv
	@if $(call capture_ir,capture,$(CAPTURE_IR_MODE),$(CAPTURE_IR_CASES)/missing_activity.tsv,1,$(CAPTURE_IR_CASES)/missing_activity); then \
	    echo "capture ir: the step passed without an activity file"; exit 1; \
	fi
	grep "^capture ir: the activity file .*/missing_activity.tsv is missing" $(CAPTURE_IR_CASES)/missing_activity/power.out

capture-ir-case-empty-activity:
	@$(capture_ir_grade)
	@mkdir -p $(CAPTURE_IR_CASES) && printf '# header lines only\n' > $(CAPTURE_IR_CASES)/empty_activity.tsv
	@if $(call capture_ir,capture,$(CAPTURE_IR_MODE),$(CAPTURE_IR_CASES)/empty_activity.tsv,1,$(CAPTURE_IR_CASES)/empty_activity); then \
	    echo "capture ir: the step passed an activity file that lists no nets"; exit 1; \
	fi
	grep "^capture ir: the activity file .*/empty_activity.tsv lists no nets" $(CAPTURE_IR_CASES)/empty_activity/power.out

# Rename the first net of the pattern set's activity, which leaves one net
# unknown to the design and one signal net of the design unlisted
capture-ir-case-renamed-net:
	@$(capture_ir_grade)
	@mkdir -p $(CAPTURE_IR_CASES)
	awk 'BEGIN { FS = OFS = "\t" } !/^#/ && !renamed { $$1 = $$1 "_renamed"; renamed = 1 } { print }' \
	  $(CAPTURE_IR_ACTIVITY_DIR)/capture_activity.tsv > $(CAPTURE_IR_CASES)/renamed_net.tsv
	@if $(call capture_ir,capture,$(CAPTURE_IR_MODE),$(CAPTURE_IR_CASES)/renamed_net.tsv,1,$(CAPTURE_IR_CASES)/renamed_net); then \
	    echo "capture ir: the step passed an activity file with a net that the design lacks"; exit 1; \
	fi
	grep "^capture ir: 1 nets of the file are not in the design" $(CAPTURE_IR_CASES)/renamed_net/power.out
	grep "^capture ir: 1 signal nets of the design are not in the file" $(CAPTURE_IR_CASES)/renamed_net/power.out

# The random fill with every activity doubled must read a higher drop on each
# rail than the pattern set's own fill. Its run may fail the bar, but must
# reach a result.
capture-ir-case-random-fill:
	@$(capture_ir_grade)
	@grep -q "^result" $(CAPTURE_IR_OUT)/capture/figures.tsv 2>/dev/null || \
	  { echo "capture ir: no result of the pattern set's own fill in $(CAPTURE_IR_OUT)/capture, from make capture-ir"; exit 1; }
	@mkdir -p $(CAPTURE_IR_CASES)
	@$(call capture_ir,capture,$(CAPTURE_IR_MODE),$(CAPTURE_IR_ACTIVITY_DIR)/capture_activity_random.tsv,2,$(CAPTURE_IR_CASES)/random_fill) \
	  || echo "capture ir: the random fill doubled fails the bar, which this case allows"
	@grep -q "^result" $(CAPTURE_IR_CASES)/random_fill/figures.tsv 2>/dev/null || \
	  { echo "capture ir: the random fill reached no result"; exit 1; }
	@awk 'BEGIN { FS = "\t" } FNR == 1 { run++ } \
	  $$1 ~ /_worst_mv$$/ { rail = $$1; sub(/_worst_mv$$/, "", rail); drop[run, rail] = $$2; if (run == 1) rails[++count] = rail } \
	  END { failed = 0; \
	        for (number = 1; number <= count; number++) { \
	            rail = rails[number]; \
	            printf "capture ir: %s worst drop %.2f mV with the pattern set, %.2f mV with random fill doubled\n", \
	              rail, drop[1, rail], drop[2, rail]; \
	            if (!(drop[2, rail] > drop[1, rail])) failed = 1; \
	        } \
	        if (count == 0 || failed) { print "capture ir: the random fill doubled does not read higher on every rail"; exit 1 } }' \
	  $(CAPTURE_IR_OUT)/capture/figures.tsv $(CAPTURE_IR_CASES)/random_fill/figures.tsv
