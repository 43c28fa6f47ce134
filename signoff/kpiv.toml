include = ["signoff/kpiv.limits.toml", "signoff/kpiv.power.toml", "signoff/kpiv.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/kpiv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kpiv_shift.sdc"]

[files]
synth = "build/kpiv/synth/kpiv.v"
def = "build/kpiv/final.def"
gds = "build/kpiv/final.gds"

# Committed hand-off views (make commit-views) equal a rebuild
[[rebuilt]]
committed = "views/kpiv.lef"
built = "build/kpiv/views/kpiv.lef"

[[rebuilt]]
committed = "views/kpiv_*.lib"
built = "build/kpiv/views/kpiv_*.lib"

[[rebuilt]]
committed = "views/kpiv_*.sdc"
built = "build/kpiv/views/kpiv_*.sdc"

