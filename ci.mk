# Continuous integration

BUILD ?= build
DESIGN ?= sncp
CI_DEF ?= $(BUILD)/global_place/$(DESIGN).def
CI_FLOORPLAN_DEF ?= $(BUILD)/floorplan/$(DESIGN).def
CI_JOBS ?= 8
CI_STEPS := eco-src eco-case-offset-patch ci-bench ci-bench-base ci-flow equivalence ci-early ci-floorplan ci-floorplan-turned \
  ci-power-sources
CHECK_TOOL = openroad -no_init -no_splash -exit -threads 1

.PHONY: ci ci-bench ci-bench-base ci-early ci-floorplan ci-floorplan-turned ci-power-sources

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

# The release's function, from the patched copy: design description,
# testbench, mutants and coverage
ci-bench: $(ECO_DESIGN)
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci-eco -j $(CI_JOBS)

# Release 1.1's function, from the frozen design: design description and testbench
ci-bench-base:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(BUILD)/signoff-ci -j $(CI_JOBS)

# Constraints and taps on the placed design
ci-early:
	signoff run signoff/$(DESIGN).toml --early $(CI_DEF) --out $(BUILD)/signoff-early -j $(CI_JOBS)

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

# The bump feed points in the sign-off configuration match the grid just built
ci-power-sources:
	@mkdir -p $(BUILD)/checks
	grep -E '^(sources\.|    \["M9")' signoff/$(DESIGN).toml > $(BUILD)/checks/sources_committed.txt
	grep -E '^(sources\.|    \["M9")' $(BUILD)/pdn/power_sources.toml > $(BUILD)/checks/sources_built.txt
	diff $(BUILD)/checks/sources_committed.txt $(BUILD)/checks/sources_built.txt
