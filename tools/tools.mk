# Tool commands for the Makefile

TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null; laypnr --version 2>/dev/null; \
                   poppy --version 2>/dev/null; eqcheck --version 2>/dev/null)

# Synthesis: netlist, statistics, reports and stages into $(B), or the folder given third
synthesize = gatesyn tools/synth.tcl $(or $(3),$(B)) $(SYNTH_THREADS) $(1) $(2)

# Synthesis by another script (the speed grade's): script, SDC, RTL files and build folder
synthesize_with = gatesyn $(1) $(or $(4),$(B)) $(SYNTH_THREADS) $(2) $(3)

# Layout: one stage script, run from the repository root, on $(B) or the build folder given third
layout = RAB_BUILD=$(or $(3),$(B)) RAB_THREADS=$(THREADS) $(2) \
         laypnr -exit -no_splash -threads $(THREADS) $(1)

# Kit cell models for the wrappers in the RTL and for netlists
cell_models = tools/cell_models.sh $(1)

# Testbench runs; the runner fills in the top, files and plusargs of each run
SIMULATE = poppy sim -nospecify --timescale {timescale} --top {top} --seed {seed} {files} $(B)/cells/*.v {plusargs}

# Scan shift through every chain of a layout netlist
scan_shift = tools/scan_shift.sh $(1) $(2) $(3)

# Equivalence of a layout netlist with the RTL
equivalence = tools/equiv.sh $(1) $(2) $(3) $(THREADS) $(4)

# Wiring faults (opens, dead ends, rings, overlaps) of a routed database, listed into a log
wiring_check = RAB_BUILD=$(1) RAB_THREADS=$(THREADS) RAB_WIRING_DB=$(2) \
               laypnr -exit -no_splash -threads $(THREADS) tools/layout/wiring_check.tcl
