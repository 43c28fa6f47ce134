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

# Release 2.1's committed views of the grade (make views); the abstract is
# the layout's and serves both grades
[[rebuilt]]
committed = "views/2.1/kpiv.lef"
built = "build/kpiv/views/kpiv.lef"

[[rebuilt]]
committed = "views/2.1/160/kpiv_*.lib"
built = "build/kpiv/views/160/kpiv_*.lib"

[[rebuilt]]
committed = "views/2.1/160/kpiv_*.sdc"
built = "build/kpiv/views/160/kpiv_*.sdc"

# Outline, pins and their order as release 2.0 placed them in the chip's
# slot, against that release's layout as make frozen-start builds it. The
# logic is not kept, since the scan chains are stitched again with the spare
# flip-flops in them.
[frozen]
start = "build/release-2.0/build/kpiv/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 takes release 2.0's slot in the chip's floorplan unchanged"
