# Tools of the flow and their command lines, included by the Makefile

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS ?= 4
SYNTH_CMD = gatesyn $(SYNTH_SCRIPT)

# Lines of the synthesis log that the excerpt keeps: errors, warnings, the self-check
# and the summary of cells, area and slack.
SYNTH_EXCERPT = grep -E '^(ERROR|Warning)|\[(PROOF-001|FLOW-04[0-2]|FLOW-046)\]'

# Placement and routing, with OpenROAD's command line and Tcl
PNR_CMD ?= laypnr -exit -no_splash -no_init

# Pictures and the GDS merge stay with the open tools.
OPENROAD_CMD ?= openroad

# Simulation
SIM_CMD ?= poppy sim

# Equivalence
EQUIV_CMD ?= eqcheck --config

# Versions, for the record of a run
TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
