# Tools behind each step of the flow

# Synthesis: gatesyn with its script, which reads RTL_FILES, SDC_FILE,
# DONT_USE_CELLS, THREADS and writes SYNTH_DIR
SYNTH = gatesyn tools/synth.tcl

# Floorplan, grid, placement and the later layout steps: laypnr runs the
# OpenROAD scripts of flow/
PNR = laypnr -exit

# Versions of the tools, part of every stage's content stamp
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1 | tr ' ' '_') $(shell laypnr --version 2>&1 | head -1 | tr ' ' '_')

# Equivalence, scan shift and four-state checks
include tools/checks.mk
