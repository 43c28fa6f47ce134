# The 160 MHz grade: the same layout under the grade's limits and SDCs
include = ["signoff/kpiv_160.limits.toml", "signoff/kpiv.power.toml", "signoff/kpiv.common.toml",
    "signoff/kpiv.unread.toml"]
design = "design_160.json"

[[mode]]
name = "func"
sdc = ["constraints/kpiv_160_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kpiv_160_shift.sdc"]

[files]
synth = "build/kpiv/synth/kpiv.v"
def = "build/kpiv/final.def"
gds = "build/kpiv/final.gds"

# The committed views of the grade (make views); the abstract is the
# layout's and serves both grades
[[rebuilt]]
committed = "views/kpiv.lef"
built = "build/kpiv/views/kpiv.lef"

[[rebuilt]]
committed = "views/160/kpiv_*.lib"
built = "build/kpiv/views/160/kpiv_*.lib"

[[rebuilt]]
committed = "views/160/kpiv_*.sdc"
built = "build/kpiv/views/160/kpiv_*.sdc"

# Outline, pins and their order as release 2.0 placed them in the chip's
# slot and releases 2.1 and 2.2 kept them, against release 2.1's final block
# as make frozen-start builds it from that release's commit. The logic is
# not kept, since release 3.0 changes the clocking of most registers.
[frozen]
start = "build/release-2.1/build/kpiv/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 takes the slot of releases 2.1 and 2.2 in the chip's floorplan unchanged, so the chip's abstract does not change"
