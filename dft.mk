# Stuck-at scan test
#
# The patterns are generated on the final layout's netlist without fill and
# tap cells, with the cell functions of the kit's Liberty. The generator runs
# on a pinned thread count and seed, so a run repeats exactly.

ATPG_OUT := $(BUILD)/atpg
ATPG_NETLIST = $(RELEASE_DIR)/$(DESIGN)_logic.v
ATPG_THREADS ?= 8
ATPG_SEED := 1
ATPG_OPTIONS := --threads $(ATPG_THREADS) --seed $(ATPG_SEED)
ATPG_SOURCES := dft/atpg.py dft/netlist.py dft/model.py dft/stil.py dft/engine.cpp dft/sncp.json
# Stuck-at test coverage goal, in percent
ATPG_GOAL := 98.0

.PHONY: atpg atpg-coverage atpg-case-low-coverage atpg-case-flipped-chain

atpg: $(ATPG_OUT)/done
$(ATPG_OUT)/inputs.sha: $(RELEASE_DIR)/$(DESIGN).odb $(BUILD)/libs/done FORCE
	@STAMP_SETTINGS='$(ATPG_OPTIONS)' scripts/content_stamp.sh $@ $(ATPG_NETLIST) $(CELL_LIBS) $(ATPG_SOURCES)
$(ATPG_OUT)/done: $(ATPG_OUT)/inputs.sha
	@if ! command -v z3 > /dev/null; then echo "atpg: the SMT solver z3 is missing"; exit 1; fi
	python3 dft/atpg.py --netlist $(ATPG_NETLIST) --top $(DESIGN) --liberty $(CELL_LIBS) \
	  --config dft/sncp.json --out $(ATPG_OUT) --engine-cache $(BUILD)/dft $(ATPG_OPTIONS)
	cp $< $@

# Hold the test coverage to its goal
atpg-coverage: $(ATPG_OUT)/done
	python3 dft/coverage_goal.py $(ATPG_OUT)/summary.json $(ATPG_GOAL)

# Moving 2.5% of the detected faults to ND must fail the goal
atpg-case-low-coverage: $(ATPG_OUT)/done
	@mkdir -p $(ATPG_OUT)/cases
	python3 -c "import json; s = json.load(open('$(ATPG_OUT)/summary.json')); c = s['classes']; \
	  moved = (c['DT'] + c['DI']) // 40; c['DT'] -= moved; c['ND'] += moved; \
	  json.dump(s, open('$(ATPG_OUT)/cases/low_coverage.json', 'w'))"
	@if python3 dft/coverage_goal.py $(ATPG_OUT)/cases/low_coverage.json $(ATPG_GOAL) > $(ATPG_OUT)/cases/low_coverage.log 2>&1; then \
	    echo "atpg: the coverage goal passed with 2.5% of the detected faults moved to ND"; exit 1; \
	fi
	grep "^atpg coverage: FAIL test coverage" $(ATPG_OUT)/cases/low_coverage.log

# A chain list with one chain's polarity flipped must stop the STIL writer,
# because the chain test's shifted bits no longer rebuild its simulated load
atpg-case-flipped-chain: $(ATPG_OUT)/done
	@mkdir -p $(ATPG_OUT)/cases
	awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 && $$1 == 3 { $$5 = ($$5 == "true") ? "inverted" : "true" } { print }' \
	  $(ATPG_OUT)/chains.tsv > $(ATPG_OUT)/cases/flipped_chains.tsv
	@if python3 dft/atpg.py --netlist $(ATPG_NETLIST) --top $(DESIGN) --liberty $(CELL_LIBS) --config dft/sncp.json \
	    --out $(ATPG_OUT) --chains $(ATPG_OUT)/cases/flipped_chains.tsv --stil-only $(ATPG_OUT)/cases/flipped.stil \
	    > $(ATPG_OUT)/cases/flipped_chain.log 2>&1; then \
	    echo "atpg: the STIL writer took a chain list with chain 3 flipped"; exit 1; \
	fi
	grep "^atpg: error: chain 3: chain test load disagrees with the polarity of position 0" $(ATPG_OUT)/cases/flipped_chain.log

# Transition-delay scan test
#
# Launch-on-capture patterns from the same netlist, chains and generator,
# with a slow-to-rise and a slow-to-fall fault at every pin. The patterns of
# a layout serve each of its configurations, each with a STIL file of its own
# pulse spacing: core_clk at the grade's period and fab_clk at 1,000 ps.

TRANSITION_OUT := $(BUILD)/atpg_transition
TRANSITION_OPTIONS := --fault-model transition --threads $(ATPG_THREADS) --seed $(ATPG_SEED)
# Transition-delay test coverage goal, in percent
TRANSITION_GOAL := 90.0
atspeed_periods = core_clk=$(patsubst CORE_PERIOD=%,%,$(filter CORE_PERIOD=%,$(call grade_settings,$(1)))),fab_clk=1000
TRANSITION_STIL = $(foreach config,$(SIGNOFF_CONFIGS),$(TRANSITION_OUT)/patterns_$(config).stil)

.PHONY: atpg-transition atpg-transition-coverage atpg-transition-case-low-coverage atpg-transition-case-other-grade scan-test-time

atpg-transition: $(TRANSITION_OUT)/done
$(TRANSITION_OUT)/inputs.sha: $(RELEASE_DIR)/$(DESIGN).odb $(BUILD)/libs/done FORCE
	@STAMP_SETTINGS='$(TRANSITION_OPTIONS) $(foreach config,$(SIGNOFF_CONFIGS),$(call atspeed_periods,$(config)))' \
	  scripts/content_stamp.sh $@ $(ATPG_NETLIST) $(CELL_LIBS) $(ATPG_SOURCES)
$(TRANSITION_OUT)/done: $(TRANSITION_OUT)/inputs.sha
	@if ! command -v z3 > /dev/null; then echo "atpg: the SMT solver z3 is missing"; exit 1; fi
	python3 dft/atpg.py --netlist $(ATPG_NETLIST) --top $(DESIGN) --liberty $(CELL_LIBS) \
	  --config dft/sncp.json --out $(TRANSITION_OUT) --engine-cache $(BUILD)/dft $(TRANSITION_OPTIONS) \
	  --atspeed-periods $(call atspeed_periods,$(firstword $(SIGNOFF_CONFIGS)))
	$(foreach config,$(SIGNOFF_CONFIGS),python3 dft/atpg.py --netlist $(ATPG_NETLIST) --top $(DESIGN) --liberty $(CELL_LIBS) \
	  --config dft/sncp.json --out $(TRANSITION_OUT) --fault-model transition --atspeed-periods $(call atspeed_periods,$(config)) \
	  --stil-only $(TRANSITION_OUT)/patterns_$(config).stil &&) true
	cp $< $@

# Hold the transition-delay test coverage to its goal
atpg-transition-coverage: $(TRANSITION_OUT)/done
	python3 dft/coverage_goal.py $(TRANSITION_OUT)/summary.json $(TRANSITION_GOAL)

# Moving 2.5% of the detected faults to ND must fail the goal
atpg-transition-case-low-coverage: $(TRANSITION_OUT)/done
	@mkdir -p $(TRANSITION_OUT)/cases
	python3 -c "import json; s = json.load(open('$(TRANSITION_OUT)/summary.json')); c = s['classes']; \
	  moved = (c['DT'] + c['DI']) // 40; c['DT'] -= moved; c['ND'] += moved; \
	  json.dump(s, open('$(TRANSITION_OUT)/cases/low_coverage.json', 'w'))"
	@if python3 dft/coverage_goal.py $(TRANSITION_OUT)/cases/low_coverage.json $(TRANSITION_GOAL) > $(TRANSITION_OUT)/cases/low_coverage.log 2>&1; then \
	    echo "atpg: the transition coverage goal passed with 2.5% of the detected faults moved to ND"; exit 1; \
	fi
	grep "^atpg coverage: FAIL test coverage" $(TRANSITION_OUT)/cases/low_coverage.log

# Test time of both tests at 100 MHz
scan-test-time: $(ATPG_OUT)/done $(TRANSITION_OUT)/done
	python3 -c "import json; s = json.load(open('$(ATPG_OUT)/summary.json'))['patterns']['cycles']; \
	  t = json.load(open('$(TRANSITION_OUT)/summary.json'))['patterns']['cycles']; \
	  print(f'scan test time: stuck-at {s} cycles, transition-delay {t} cycles, together {s + t} cycles, {(s + t) * 1e-5:.2f} ms at 100 MHz')"
