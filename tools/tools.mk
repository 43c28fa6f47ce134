# Tools behind each step of the flow

# Synthesis: gatesyn with its script, which reads RTL_FILES, SDC_FILE,
# DONT_USE_CELLS, THREADS and writes SYNTH_DIR
SYNTH = gatesyn tools/synth.tcl

# Floorplan, grid, placement and the later layout steps: laypnr runs the
# OpenROAD scripts of flow/
PNR = laypnr -exit
