# Settings of the block that both grades share: SRAMs, allowed structures,
# scan, power and decks. The unread inputs are in a file of their own.

# A flat block of about 60,000 cells with eight SRAMs and fill: every tool
# gets three times its usual time
patience = 3

# The specification's transition limit on data nets, which both modes' SDCs set
[timing]
max_slew_ns = 0.5

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The register block answers every access with OKAY, as the Kakariki-PIV
# interface says under AXI4-Lite registers
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched into chains after global placement"

# Static drop in the functional mode, at the activity of the bench's workload
# run. The feed points are in kpiv.power.toml, written by
# scripts/power_sources.py from the routed grid.
[power]
mode = "func"
workload = "test=workload"

# Over 10,000 cells the kit's extra rules are left out, as at a release
[decks]
extra_rules = false
