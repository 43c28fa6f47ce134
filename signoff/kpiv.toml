include = ["signoff/kpiv.limits.toml", "signoff/kpiv.power.toml", "signoff/kpiv.common.toml", "signoff/kpiv.unread.toml"]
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

# Release 2.1's committed hand-off views equal a rebuild of its final block
[[rebuilt]]
committed = "views/2.1/kpiv.lef"
built = "build/kpiv/views/kpiv.lef"

[[rebuilt]]
committed = "views/2.1/kpiv_*.lib"
built = "build/kpiv/views/kpiv_*.lib"

[[rebuilt]]
committed = "views/2.1/kpiv_*.sdc"
built = "build/kpiv/views/kpiv_*.sdc"

