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

# Equivalence of a netlist against the RTL
RUN_EQUIVALENCE = tools/equivalence.sh

# Versions
TOOL_VERSIONS = $(SYNTHESIS) --version && $(LAYOUT) -version && $(SIMULATOR) --version && $(EQUIVALENCE) --version

# Hold repair that pads only the ends under the margin, and keeps no slack in hand at the others
HOLD_MISSED_ONLY = -hold_missed_only
