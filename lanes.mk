# Lane regression

.PHONY: lanes

# Build the bench at 4, 6 and 8 lanes and run the datapath runs at each
lanes:
	tclsh scripts/lane_regression.tcl
