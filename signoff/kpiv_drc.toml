# The kit's full DRC deck, extra rules included, on a routed layout. The
# main configurations leave the extra rules out, as sign-off allows over
# 10,000 cells; this one runs them, alone: make drc-full. The layout is given
# by the base of its files' names, release 2.2's changed layout unless -D
# layout names another (build/kpiv/final for release 2.1's final block).
include = ["signoff/kpiv.limits.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/kpiv/outlier_irq/kpiv"
synth = "build/eco/synth/kpiv.v"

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
