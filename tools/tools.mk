# Tool commands

SYNTHESIS   = gatesyn
LAYOUT      = laypnr
SIMULATOR   = poppy
EQUIVALENCE = eqcheck

# Synthesis
# The script reads its inputs from the exported settings.
RUN_SYNTHESIS = $(SYNTHESIS) tools/synth.tcl

# Layout stages
RUN_LAYOUT = $(LAYOUT) -exit -no_splash -no_init -threads $(THREADS)

# Hold repair
# Without -hold_missed_only the router also pads endpoints that already meet the hold margin.
HOLD_REPAIR_ARGS = $(if $(filter 0,$(HOLD_PADDING)),-hold_missed_only)

# Equivalence of a netlist against the RTL
RUN_EQUIVALENCE = tools/equivalence.sh

# Versions
TOOL_VERSIONS = $(SYNTHESIS) --version && $(LAYOUT) -version && $(SIMULATOR) --version && $(EQUIVALENCE) --version
