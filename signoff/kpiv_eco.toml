# Release 1.2: the ECO on the routed block of release 1.1, with the patched
# RTL and testbench, the patched netlist, and the layout that the ECO's
# stages build from the released database (make eco)
include = ["signoff/kpiv.limits.toml", "signoff/kpiv.power.toml", "signoff/kpiv.common.toml",
    "signoff/kpiv_eco.frozen.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/kpiv/synth/kpiv.v"
def = "build/eco/kpiv/final.def"
gds = "build/eco/kpiv/final.gds"

# The ECO's own hand-off views (make eco-views, then make eco-commit-views)
[[rebuilt]]
committed = "views/eco/kpiv.lef"
built = "build/eco/kpiv/views/kpiv.lef"

[[rebuilt]]
committed = "views/eco/kpiv_*.lib"
built = "build/eco/kpiv/views/kpiv_*.lib"

[[rebuilt]]
committed = "views/eco/kpiv_*.sdc"
built = "build/eco/kpiv/views/kpiv_*.sdc"

# Targets of the ECO, set from the cone sizes before it ran (the
# specification's ECO section derives them)
[[goal]]
figure = "cells_added"
max = 438

[[goal]]
figure = "cells_removed"
max = 70

[[goal]]
figure = "nets_rerouted"
max = 978

# Every start cell is held
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
