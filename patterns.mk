# Stuck-at pattern simulation

BUILD ?= build
DESIGN ?= sncp
PATTERNS_DIR ?= $(BUILD)/atpg
# The netlist that the patterns are made for, without fill and tap cells
PATTERNS_NETLIST ?= $(or $(RELEASE_DIR),$(BUILD)/final)/$(DESIGN)_logic.v
PATTERNS_OUT := $(BUILD)/checks/patterns_sim
PATTERNS_INPUTS = -netlist $(PATTERNS_NETLIST) -stil $(PATTERNS_DIR)/patterns.stil
# The chain whose polarity the case flips
PATTERNS_FLIPPED_CHAIN := 5
SIM_THREADS ?= 4
SIM_SEED ?= 1
export SIM_THREADS SIM_SEED

.PHONY: patterns-sim patterns-sim-run patterns-sim-case-stuck-net patterns-sim-case-flipped-polarity

# Run the check and both cases, one simulation at a time
patterns-sim:
	$(MAKE) --no-print-directory patterns-sim-run
	$(MAKE) --no-print-directory patterns-sim-case-stuck-net
	$(MAKE) --no-print-directory patterns-sim-case-flipped-polarity

# Every pattern loaded directly, a sample shifted through the chains, and forced faults
patterns-sim-run: $(PATTERNS_DIR)/done
	tclsh checks/patterns_sim.tcl $(PATTERNS_INPUTS) -chains $(PATTERNS_DIR)/chains.tsv \
	  -faults $(PATTERNS_DIR)/faults.tsv -out $(PATTERNS_OUT)

# Force the D net of a flop that the first single-pulse serial pattern
# changes to the opposite of its expected bit
patterns-sim-case-stuck-net: $(PATTERNS_DIR)/done
	@mkdir -p $(PATTERNS_OUT)/cases
	python3 dft/stil_vectors.py --stil $(PATTERNS_DIR)/patterns.stil --chains $(PATTERNS_DIR)/chains.tsv \
	  --out $(PATTERNS_OUT)/cases/vectors
	tclsh tests/cases/stuck_net.tcl $(PATTERNS_OUT)/cases/vectors $(PATTERNS_NETLIST) $(PATTERNS_OUT)/cases/stuck_net.txt
	@if tclsh checks/patterns_sim.tcl $(PATTERNS_INPUTS) -chains $(PATTERNS_DIR)/chains.tsv -runs serial \
	    -stuck $$(head -n 1 $(PATTERNS_OUT)/cases/stuck_net.txt) -out $(PATTERNS_OUT)/stuck_net \
	    > $(PATTERNS_OUT)/stuck_net.log 2>&1; then \
	    echo "patterns sim: the serial run passed with a stuck net"; exit 1; \
	fi
	grep -m 3 -F "(flop $$(sed -n 2p $(PATTERNS_OUT)/cases/stuck_net.txt)) expected" $(PATTERNS_OUT)/stuck_net.log
	grep "^patterns_sim serial: FAIL" $(PATTERNS_OUT)/stuck_net.log

# Flip one chain's polarity in a copy of the chain list for the direct run
patterns-sim-case-flipped-polarity: $(PATTERNS_DIR)/done
	tclsh tests/cases/flipped_polarity.tcl $(PATTERNS_DIR)/chains.tsv $(PATTERNS_FLIPPED_CHAIN) \
	  $(PATTERNS_OUT)/cases/flipped_polarity.tsv
	@if tclsh checks/patterns_sim.tcl $(PATTERNS_INPUTS) -chains $(PATTERNS_OUT)/cases/flipped_polarity.tsv -runs direct \
	    -out $(PATTERNS_OUT)/flipped_polarity > $(PATTERNS_OUT)/flipped_polarity.log 2>&1; then \
	    echo "patterns sim: the direct run passed with chain $(PATTERNS_FLIPPED_CHAIN) flipped"; exit 1; \
	fi
	grep "^patterns_sim direct: chain $(PATTERNS_FLIPPED_CHAIN): " $(PATTERNS_OUT)/flipped_polarity.log
