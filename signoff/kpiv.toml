include = "signoff/kpiv.limits.toml"
design = "design.json"

[files]
synth = "build/kpiv/synth/kpiv.v"
def = "build/kpiv/final.def"
gds = "build/kpiv/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kpiv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kpiv_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched into chains after global placement"
