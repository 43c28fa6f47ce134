# Settings of the block that both sign-off configurations share, the
# 137.5 MHz and the 160 MHz grade's on the same layout: SRAMs, allowed structures, scan,
# power and decks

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

# Addresses are word aligned, and every writable field lies in byte 0 of its
# word, at bits 0 to 2, 4 and 5
[[allow]]
what = "unread_input"
names = [
    "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
    "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
    "s_axi_wdata[3]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]",
    "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]",
    "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
    "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]",
    "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
]
reason = "address bits 1 and 0 are ignored, and no register field lies outside bits 0 to 2, 4 and 5 of byte 0"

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
