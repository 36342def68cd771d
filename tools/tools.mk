# Tool commands

GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
POPPY := poppy

SYNTH_THREADS := 4
EQCHECK_THREADS := 4
EQCHECK_BUDGET_S := 1800
export SYNTH_THREADS EQCHECK_THREADS EQCHECK_BUDGET_S

# Hooks that hold the router's own options
CTS_HOOK := tools/hooks/clock_tree.tcl
LOAD_HOOK := tools/hooks/estimates.tcl
HOLD_HOOK := tools/hooks/hold_repair.tcl
export CTS_HOOK LOAD_HOOK HOLD_HOOK

# Synthesis reads its settings from the environment
synth_command = $(GATESYN) tools/synth.tcl

# Layout stage: $(call layout_command,SCRIPT,LOG), and the routing stage on its own thread count
layout_command = $(LAYPNR) -threads $(PLACE_THREADS) -no_init -no_splash -exit -log $(2) $(1)
route_command = $(LAYPNR) -threads $(ROUTE_THREADS) -no_init -no_splash -exit -log $(2) $(1)

# Equivalence of a netlist against the RTL: $(call equivalence_command,NETLIST,FOLDER)
equivalence_command = tclsh tools/eqcheck.tcl $(1) $(2)

# Tool versions for the run records
tool_versions = $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version; $(POPPY) --version
