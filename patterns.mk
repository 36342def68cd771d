# Scan pattern simulation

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

# Transition-delay pattern simulation. A layout's grades share one pattern
# set, which is simulated once from the STIL of the first grade, because the
# simulation has no delays. The other grade's STIL must give the same vectors.
PATTERNS_TRANSITION_DIR ?= $(BUILD)/atpg_transition
PATTERNS_TRANSITION_STIL ?= $(PATTERNS_TRANSITION_DIR)/patterns.stil
PATTERNS_TRANSITION_GRADE_STIL ?= $(PATTERNS_TRANSITION_DIR)/patterns_sncp_1250.stil
PATTERNS_TRANSITION_GRADE_PS ?= 800
PATTERNS_TRANSITION_OUT := $(BUILD)/checks/patterns_sim_transition
PATTERNS_TRANSITION_INPUTS = -netlist $(PATTERNS_NETLIST) -stil $(PATTERNS_TRANSITION_STIL) -model transition
PATTERNS_TRANSITION_CASES := $(PATTERNS_TRANSITION_OUT)/cases

.PHONY: patterns-sim-transition patterns-sim-transition-run patterns-sim-transition-case-stuck-net \
  patterns-sim-transition-case-flipped-polarity patterns-sim-transition-case-moved-faults \
  patterns-sim-transition-grade patterns-sim-transition-case-other-grade

# Run the check and its cases, one simulation at a time
patterns-sim-transition:
	$(MAKE) --no-print-directory patterns-sim-transition-run
	$(MAKE) --no-print-directory patterns-sim-transition-case-stuck-net
	$(MAKE) --no-print-directory patterns-sim-transition-case-flipped-polarity
	$(MAKE) --no-print-directory patterns-sim-transition-case-moved-faults

# Every pattern loaded directly, a sample shifted through the chains, and delay faults
patterns-sim-transition-run: $(PATTERNS_TRANSITION_DIR)/done
	tclsh checks/patterns_sim.tcl $(PATTERNS_TRANSITION_INPUTS) -chains $(PATTERNS_TRANSITION_DIR)/chains.tsv \
	  -faults $(PATTERNS_TRANSITION_DIR)/faults.tsv -out $(PATTERNS_TRANSITION_OUT)

# Force the D net of a flop that the serial pattern with the fewest pulses
# changes to the opposite of its expected bit
patterns-sim-transition-case-stuck-net: $(PATTERNS_TRANSITION_DIR)/done
	@mkdir -p $(PATTERNS_TRANSITION_CASES)
	python3 dft/stil_vectors.py --stil $(PATTERNS_TRANSITION_STIL) --chains $(PATTERNS_TRANSITION_DIR)/chains.tsv \
	  --out $(PATTERNS_TRANSITION_CASES)/vectors
	tclsh tests/cases/stuck_net_transition.tcl $(PATTERNS_TRANSITION_CASES)/vectors $(PATTERNS_NETLIST) \
	  $(PATTERNS_TRANSITION_CASES)/stuck_net.txt
	@if tclsh checks/patterns_sim.tcl $(PATTERNS_TRANSITION_INPUTS) -chains $(PATTERNS_TRANSITION_DIR)/chains.tsv -runs serial \
	    -stuck $$(head -n 1 $(PATTERNS_TRANSITION_CASES)/stuck_net.txt) -out $(PATTERNS_TRANSITION_OUT)/stuck_net \
	    > $(PATTERNS_TRANSITION_OUT)/stuck_net.log 2>&1; then \
	    echo "patterns sim: the serial run of the transition patterns passed with a stuck net"; exit 1; \
	fi
	grep -m 3 -F "(flop $$(sed -n 2p $(PATTERNS_TRANSITION_CASES)/stuck_net.txt)) expected" $(PATTERNS_TRANSITION_OUT)/stuck_net.log
	grep "^patterns_sim serial: FAIL" $(PATTERNS_TRANSITION_OUT)/stuck_net.log

# Flip one chain's polarity in a copy of the chain list for the direct run
patterns-sim-transition-case-flipped-polarity: $(PATTERNS_TRANSITION_DIR)/done
	tclsh tests/cases/flipped_polarity.tcl $(PATTERNS_TRANSITION_DIR)/chains.tsv $(PATTERNS_FLIPPED_CHAIN) \
	  $(PATTERNS_TRANSITION_CASES)/flipped_polarity.tsv
	@if tclsh checks/patterns_sim.tcl $(PATTERNS_TRANSITION_INPUTS) -chains $(PATTERNS_TRANSITION_CASES)/flipped_polarity.tsv \
	    -runs direct -out $(PATTERNS_TRANSITION_OUT)/flipped_polarity > $(PATTERNS_TRANSITION_OUT)/flipped_polarity.log 2>&1; then \
	    echo "patterns sim: the direct run of the transition patterns passed with chain $(PATTERNS_FLIPPED_CHAIN) flipped"; exit 1; \
	fi
	grep "^patterns_sim direct: chain $(PATTERNS_FLIPPED_CHAIN): " $(PATTERNS_TRANSITION_OUT)/flipped_polarity.log

# Move every detected fault to the pattern after its own, so that the same
# sample is held where it is not launched or not observed
patterns-sim-transition-case-moved-faults: $(PATTERNS_TRANSITION_DIR)/done
	@mkdir -p $(PATTERNS_TRANSITION_CASES)
	python3 dft/stil_vectors.py --stil $(PATTERNS_TRANSITION_STIL) --chains $(PATTERNS_TRANSITION_DIR)/chains.tsv \
	  --out $(PATTERNS_TRANSITION_CASES)/vectors
	tclsh tests/cases/moved_faults.tcl $(PATTERNS_TRANSITION_DIR)/faults.tsv $(PATTERNS_TRANSITION_CASES)/vectors \
	  $(PATTERNS_TRANSITION_CASES)/moved_faults.tsv
	@if tclsh checks/patterns_sim.tcl $(PATTERNS_TRANSITION_INPUTS) -chains $(PATTERNS_TRANSITION_DIR)/chains.tsv -runs faults \
	    -faults $(PATTERNS_TRANSITION_CASES)/moved_faults.tsv -out $(PATTERNS_TRANSITION_OUT)/moved_faults \
	    > $(PATTERNS_TRANSITION_OUT)/moved_faults.log 2>&1; then \
	    echo "patterns sim: the faults run passed with every fault moved to another pattern"; exit 1; \
	fi
	grep -m 3 "^patterns_sim faults: fault .* missed$$" $(PATTERNS_TRANSITION_OUT)/moved_faults.log
	grep "^patterns_sim faults: FAIL" $(PATTERNS_TRANSITION_OUT)/moved_faults.log

# Read the other grade's STIL and compare its vectors with the first grade's
patterns-sim-transition-grade: $(PATTERNS_TRANSITION_DIR)/done
	tclsh tests/cases/same_vectors.tcl $(PATTERNS_TRANSITION_STIL) $(PATTERNS_TRANSITION_GRADE_STIL) \
	  $(PATTERNS_TRANSITION_DIR)/chains.tsv $(PATTERNS_TRANSITION_GRADE_PS) $(PATTERNS_TRANSITION_CASES)/grade

# Flip the last bit that pattern 1 shifts into scan_in[2] in a copy of the
# other grade's STIL, which must then differ from the first grade's
patterns-sim-transition-case-other-grade: $(PATTERNS_TRANSITION_DIR)/done
	@mkdir -p $(PATTERNS_TRANSITION_CASES)
	awk 'flip && /^    "scan_in\[2\]" = / { if (!sub(/0;$$/, "1;")) sub(/1;$$/, "0;"); flip = 0 } \
	  /"pattern_1": Call/ { flip = 1 } { print }' $(PATTERNS_TRANSITION_GRADE_STIL) > $(PATTERNS_TRANSITION_CASES)/other_grade.stil
	@if tclsh tests/cases/same_vectors.tcl $(PATTERNS_TRANSITION_STIL) $(PATTERNS_TRANSITION_CASES)/other_grade.stil \
	    $(PATTERNS_TRANSITION_DIR)/chains.tsv $(PATTERNS_TRANSITION_GRADE_PS) $(PATTERNS_TRANSITION_CASES)/other_grade \
	    > $(PATTERNS_TRANSITION_CASES)/other_grade.log 2>&1; then \
	    echo "patterns sim: the vectors of both grades agree with a load bit flipped"; exit 1; \
	fi
	grep "^same_vectors: the vectors of .* differ in direct_load.hex" $(PATTERNS_TRANSITION_CASES)/other_grade.log
