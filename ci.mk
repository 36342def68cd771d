# Continuous integration

BUILD ?= build
DESIGN ?= sncp
CI_DEF ?= $(BUILD)/global_place/$(DESIGN).def
CI_FLOORPLAN_DEF ?= $(BUILD)/floorplan/$(DESIGN).def
CI_JOBS ?= 8
CI_STEPS := ci-bench ci-lock ci-grade-unset ci-atpg-tests ci-flow equivalence ci-early ci-floorplan ci-floorplan-turned ci-power-sources
CHECK_TOOL = openroad -no_init -no_splash -exit -threads 1

.PHONY: ci ci-bench ci-lock ci-grade-unset ci-atpg-tests ci-early ci-floorplan ci-floorplan-turned ci-power-sources

# Run every step, count the results and fail on any failure
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step start $$(date +%H:%M:%S)"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); result=passed; \
	    else \
	        failed=$$((failed + 1)); result=FAILED; \
	    fi; \
	    echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Design description, testbench, mutants and coverage, with the 1,250 MHz
# grade's configuration; the bench is the same for both grades
ci-bench:
	signoff run signoff/$(FLOW_GRADE).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci -j $(CI_JOBS)

# The locked files of the standard grade
ci-lock:
	signoff run signoff/$(DESIGN).toml --only lock --out $(BUILD)/signoff-ci-lock -j $(CI_JOBS)

# The constraints must refuse to load without a speed grade
ci-grade-unset:
	@mkdir -p $(BUILD)/checks
	@if env -u CORE_PERIOD tclsh constraints/grade.tcl > $(BUILD)/checks/grade_unset.log 2>&1; then \
	    echo "ci: the constraints loaded without a core period"; exit 1; \
	fi
	grep "speed grade: CORE_PERIOD is set neither as a variable nor in the environment" $(BUILD)/checks/grade_unset.log

# The test generator on its small circuits, each bad input included
ci-atpg-tests:
	$(MAKE) --no-print-directory atpg-tests

# Constraints and taps on the placed design, at the grade that the flow closes at
ci-early:
	signoff run signoff/$(FLOW_GRADE).toml --early $(CI_DEF) --out $(BUILD)/signoff-early -j $(CI_JOBS)

# Floorplan and scan targets
ci-floorplan:
	PLACED_DEF=$(CI_DEF) FLOORPLAN_DEF=$(CI_FLOORPLAN_DEF) $(CHECK_TOOL) checks/floorplan_check.tcl

# The same check must fail on a copy with one macro turned
ci-floorplan-turned:
	tclsh tests/cases/turned_macro.tcl $(CI_DEF) $(BUILD)/checks/turned_macro.def
	@if PLACED_DEF=$(BUILD)/checks/turned_macro.def FLOORPLAN_DEF=$(CI_FLOORPLAN_DEF) $(CHECK_TOOL) checks/floorplan_check.tcl > $(BUILD)/checks/turned_macro.log 2>&1; then \
	    echo "ci: the floorplan check passed a turned macro"; exit 1; \
	fi
	grep "^FAIL macro_orientation" $(BUILD)/checks/turned_macro.log

# The bump feed points in each sign-off configuration match the grid just built
ci-power-sources:
	@mkdir -p $(BUILD)/checks
	grep -E '^(sources\.|    \["M9")' $(BUILD)/pdn/power_sources.toml > $(BUILD)/checks/sources_built.txt
	@for config in $(SIGNOFF_CONFIGS); do \
	    grep -E '^(sources\.|    \["M9")' signoff/$$config.toml > $(BUILD)/checks/sources_$$config.txt; \
	    diff $(BUILD)/checks/sources_$$config.txt $(BUILD)/checks/sources_built.txt || exit 1; \
	    echo "ci: feed points of signoff/$$config.toml match the grid"; \
	done
