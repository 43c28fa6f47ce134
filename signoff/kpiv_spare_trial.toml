# The spare trial's layout (make spare-trial) under the 160 MHz grade: the
# final block with a spare buffer and a pair of spare inverters put in
# series on live nets and routed on its database
include = ["signoff/kpiv_160.limits.toml", "signoff/kpiv.power.toml", "signoff/kpiv.common.toml"]
design = "design_160.json"

[[mode]]
name = "func"
sdc = ["constraints/kpiv_160_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kpiv_160_shift.sdc"]

[files]
synth = "build/kpiv/synth/kpiv.v"
def = "build/kpiv/spare_trial/kpiv.def"
gds = "build/kpiv/spare_trial/kpiv.gds"

# A metal-only change: every cell of the final block, fill included, in its
# place, and the slot's ports, pins and outline as they were. The logic may
# differ only by buffers and inverter pairs.
[frozen]
start = "build/kpiv/final.def"
keep = ["base_layers", "logic", "ports", "pins", "pin_order", "outline"]
reason = "the spare trial changes wiring alone, on the final block of release 2.1"
