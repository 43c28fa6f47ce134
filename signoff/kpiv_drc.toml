# The kit's full DRC deck, extra rules included, on the routed block. The
# main configurations leave the extra rules out, as sign-off allows over
# 10,000 cells; this one runs them, alone: make drc-full.
include = ["signoff/kpiv.limits.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/kpiv/final"
synth = "build/kpiv/synth/kpiv.v"

[files]
synth = "$synth"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/kpiv_func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[decks]
extra_rules = true
