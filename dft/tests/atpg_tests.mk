# Test generator regression

BUILD ?= build
ATPG_TEST_LIBS ?= $(BUILD)/libs
ATPG_TEST_OUT ?= $(BUILD)/atpg_tests

.PHONY: atpg-tests

# Run the generator on the hand-made circuits and compare every fault class
atpg-tests: $(ATPG_TEST_LIBS)/done
	python3 dft/tests/run_tests.py --out $(ATPG_TEST_OUT) $(ATPG_TEST_LIBS)
