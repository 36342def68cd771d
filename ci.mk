# Continuous integration
#
# The bench, mutants, coverage, the constraints' refusal, the test
# generator's tests and the equivalence run once, since the RTL, the
# constraints and the netlist are shared. The flow through global placement,
# the early sign-off, the floorplan check and the feed points run for each
# variant, the two variants side by side on separate cores.

BUILD ?= build
DESIGN ?= sncp
CI_DEF ?= $(BUILD)/global_place/$(DESIGN).def
CI_FLOORPLAN_DEF ?= $(BUILD)/floorplan/$(DESIGN).def
CI_JOBS ?= 8
CI_VARIANTS := standard compact
CI_STEPS := ci-bench ci-lock ci-grade-unset ci-atpg-tests ci-flows equivalence ci-early-variants ci-floorplan-variants \
  ci-floorplan-turned ci-power-sources-variants ci-power-sources-other
CHECK_TOOL = openroad -no_init -no_splash -exit -threads 1
CI_LOG := build/ci

.PHONY: ci ci-bench ci-lock ci-grade-unset ci-atpg-tests ci-flows ci-early ci-early-variants ci-floorplan ci-floorplan-variants \
  ci-floorplan-turned ci-power-sources ci-power-sources-variants ci-power-sources-other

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

# Run one target for both variants side by side, each on its half of the
# cores, and fail if either fails: $(call both_variants,TARGET,THREADS)
both_variants = @mkdir -p $(CI_LOG); cores=$$(nproc); half=$$((cores / 2)); index=0; \
	for variant in $(CI_VARIANTS); do \
	    if [ $$index -eq 0 ]; then range=0-$$((half - 1)); else range=$$half-$$((cores - 1)); fi; \
	    ( taskset -c $$range $(MAKE) --no-print-directory $(1) VARIANT=$$variant $(2) > $(CI_LOG)/$(1)_$$variant.log 2>&1; \
	      echo $$? > $(CI_LOG)/$(1)_$$variant.status ) & \
	    index=$$((index + 1)); \
	done; \
	wait; \
	failed=0; \
	for variant in $(CI_VARIANTS); do \
	    status=$$(cat $(CI_LOG)/$(1)_$$variant.status); \
	    tail -n 8 $(CI_LOG)/$(1)_$$variant.log | sed "s/^/[$$variant] /"; \
	    echo "ci: $(1) of $$variant on its cores exit $$status"; \
	    [ "$$status" = 0 ] || failed=1; \
	done; \
	test $$failed -eq 0

# Design description, testbench, mutants and coverage, with the 1,250 MHz
# grade's configuration; the bench is the same for every configuration
ci-bench:
	signoff run signoff/$(FLOW_GRADE).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-ci -j $(CI_JOBS)

# The locked files of the standard grade and of the compact derivative
ci-lock:
	signoff run signoff/$(DESIGN).toml --only lock --out $(BUILD)/signoff-ci-lock -j $(CI_JOBS)
	signoff run signoff/sncp_compact.toml --only lock --out $(BUILD)/signoff-ci-lock-compact -j $(CI_JOBS)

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

# Both variants' flows through global placement with their checks
ci-flows:
	$(call both_variants,ci-flow,)

# Constraints and taps on the placed design, at the grade that the variant's
# flow closes at
ci-early:
	signoff run signoff/$(FLOW_GRADE).toml --early $(CI_DEF) --out $(BUILD)/signoff-early -j $(CI_JOBS)

ci-early-variants:
	$(call both_variants,ci-early,CI_JOBS=$$half)

# Floorplan and scan targets
ci-floorplan:
	PLACED_DEF=$(CI_DEF) FLOORPLAN_DEF=$(CI_FLOORPLAN_DEF) FLOW_CONFIG='flow/config.mk $(VARIANT_FILE)' \
	  $(CHECK_TOOL) checks/floorplan_check.tcl

ci-floorplan-variants:
	@for variant in $(CI_VARIANTS); do $(MAKE) --no-print-directory ci-floorplan VARIANT=$$variant || exit 1; done

# The same check must fail on a copy with one macro turned
ci-floorplan-turned:
	tclsh tests/cases/turned_macro.tcl $(CI_DEF) $(BUILD)/checks/turned_macro.def
	@if PLACED_DEF=$(BUILD)/checks/turned_macro.def FLOORPLAN_DEF=$(CI_FLOORPLAN_DEF) FLOW_CONFIG='flow/config.mk $(VARIANT_FILE)' \
	    $(CHECK_TOOL) checks/floorplan_check.tcl > $(BUILD)/checks/turned_macro.log 2>&1; then \
	    echo "ci: the floorplan check passed a turned macro"; exit 1; \
	fi
	grep "^FAIL macro_orientation" $(BUILD)/checks/turned_macro.log

# The bump feed points in each sign-off configuration of the variant match
# the grid just built: $(call compare_sources,CONFIG FILES)
compare_sources = mkdir -p $(BUILD)/checks; \
	grep -E '^(sources\.|    \["M9")' $(BUILD)/pdn/power_sources.toml > $(BUILD)/checks/sources_built.txt; \
	for config in $(1); do \
	    name=$$(basename $$config .toml); \
	    grep -E '^(sources\.|    \["M9")' $$config > $(BUILD)/checks/sources_$$name.txt; \
	    diff -q $(BUILD)/checks/sources_$$name.txt $(BUILD)/checks/sources_built.txt > /dev/null || \
	        { echo "ci: feed points of $$config differ from the $(VARIANT) grid"; exit 1; }; \
	    echo "ci: feed points of $$config match the $(VARIANT) grid"; \
	done
ci-power-sources:
	@$(call compare_sources,$(addprefix signoff/,$(addsuffix .toml,$(SIGNOFF_CONFIGS))))

ci-power-sources-variants:
	@for variant in $(CI_VARIANTS); do $(MAKE) --no-print-directory ci-power-sources VARIANT=$$variant || exit 1; done

# A configuration that carries the other variant's feed points must fail the
# comparison: the standard grade's list in a copy of the compact
# configuration, compared with the compact grid
ci-power-sources-other:
	@mkdir -p build/compact/checks
	python3 -c "import re, sys; standard = open('signoff/sncp.toml').read(); compact = open('signoff/sncp_compact.toml').read(); \
	  pick = lambda text: re.search(r'^sources\.VDD = .*?^\]\nsources\.VSS = .*?^\]\n', text, re.S | re.M); \
	  sys.exit('ci: no feed point lists found') if not (pick(standard) and pick(compact)) else None; \
	  open('build/compact/checks/other_sources.toml', 'w').write(compact.replace(pick(compact).group(0), pick(standard).group(0)))"
	@if $(MAKE) --no-print-directory compare-sources-file VARIANT=compact SOURCES_FILE=build/compact/checks/other_sources.toml \
	    > build/compact/checks/other_sources.log 2>&1; then \
	    echo "ci: the compact grid's comparison passed the standard grade's feed points"; exit 1; \
	fi
	grep "^ci: feed points of build/compact/checks/other_sources.toml differ from the compact grid" build/compact/checks/other_sources.log

.PHONY: compare-sources-file
compare-sources-file:
	@$(call compare_sources,$(SOURCES_FILE))
