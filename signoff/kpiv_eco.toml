# Release 2.2 at 137.5 MHz: IRQ_STATUS and IRQ_ENABLE bit 3 OUTLIER, made in
# metal alone on release 2.1's final block, under the specification's limits
include = ["signoff/kpiv.limits.toml", "signoff/kpiv.power.toml", "signoff/kpiv.common.toml",
    "signoff/kpiv_eco.unread.toml"]
design = "design_eco.json"

[[mode]]
name = "func"
sdc = ["constraints/kpiv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kpiv_shift.sdc"]

# The patched RTL resynthesized (make eco-synth), and the changed layout
# (make outlier-irq)
[files]
synth = "build/eco/synth/kpiv.v"
def = "build/kpiv/outlier_irq/kpiv.def"
gds = "build/kpiv/outlier_irq/kpiv.gds"

# Release 2.2's committed hand-off views equal a rebuild of the changed layout
[[rebuilt]]
committed = "views/kpiv.lef"
built = "build/kpiv/outlier_irq/views/kpiv.lef"

[[rebuilt]]
committed = "views/kpiv_*.lib"
built = "build/kpiv/outlier_irq/views/kpiv_*.lib"

[[rebuilt]]
committed = "views/kpiv_*.sdc"
built = "build/kpiv/outlier_irq/views/kpiv_*.sdc"

# Against release 2.1's final block as this checkout's make builds it. The
# logic is not kept, since the change adds function.
[frozen]
start = "build/kpiv/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change: every cell of release 2.1's final block, fill included, stays in its place, and the slot's ports, pins and outline in the chip stay as they were"

# Metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The stage routes 58 nets again, and sign-off counted 73 nets with changed
# wires on its result (specification, section Outlier interrupt)
[[goal]]
figure = "nets_rerouted"
max = 80
