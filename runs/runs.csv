run,change,stage reached,timing from,setup WNS slow (ns),setup TNS slow (ns),hold WNS slow (ns),hold WNS fast (ns),clk arrival spread (ns),global route overflow,router violations,design area of cells and SRAMs (um2)
grid-01,Metal5 straps over the rows with an offset of 6 rows less 1.1 um,grid (stopped),,,,,,,,,
grid-02,Metal5 straps midway between two rails,grid,,,,,,,,,
cts-01,first clock tree on the committed placement,cts (stopped),,,,,,0.802,,,
cts-02,tree built from buf_8 and buf_16 only,cts (explored),,,,,,0.723,,,
cts-03,late clock gates moved up the tree,global route (stopped),clock tree stage,+0.039,0.000,+0.142,+0.100,0.517,"22,997 gcell edges short of tracks; 2,259 nets across the window buffer B line",,1565775
place-02,peak unit and validator guided into the west leg beside lane row 0,cts (stopped),,,,,,0.834,,,
place-03,placement guides removed after global placement,global route (stopped),clock tree stage,+0.108,0.000,+0.177,+0.100,0.217,"20,477 gcell edges short of tracks; 1,888 nets across the line",,
scan-01,scan chains ordered by row band first,global route (explored),clock tree stage,+0.119,0.000,+0.234,+0.100,0.217,"6,396 tracks over",,
route-01,window channel 100 um and lower layer adjustments,global route (explored),clock tree stage,+0.005,0.000,+0.181,+0.100,0.229,"1,219 tracks over",,
route-02,SRAM column 60 um back from the inner edge,global route (explored),clock tree stage,+0.141,0.000,+0.187,+0.100,0.198,"1,657 tracks over",,
route-03,SRAM column 100 um back from the inner edge,global route (explored),clock tree stage,+0.103,0.000,+0.222,+0.100,0.185,8 tracks over,,
route-04,as route-03 with the guides of the plan (no peak and validator guide),global route (explored),clock tree stage,+0.018,0.000,+0.115,+0.100,0.104,425 tracks over,,
route-05,"route-03 with 60 um between the SRAM column and the plane buffer, extracted",final,extracted wires,+0.209,0.000,+0.008,+0.011,,"2 edges over the adjusted capacity by 1 to 2 tracks, none short of tracks",0,1544961
final-01,"route-05 with 0.25 ns hold margin on the global routes, extracted",final,extracted wires,+0.024,0.000,+0.231,+0.087,0.190,"2 edges over the adjusted capacity by 1 to 2 tracks, none short of tracks",0,1633509
final-02,"final-01 with 0.1 ns hold margin, 0.20 ns hold uncertainty at the SRAM clock pins on the global routes",final,extracted wires,+0.219,0.000,+0.300,+0.092,0.190,"2 edges over the adjusted capacity by 1 to 2 tracks, none short of tracks",0,1547686
eco-01,ECO stage on final-02 with the scan enable free,eco,extracted wires,+0.218,0.000,+0.397,+0.127,,,0,
signoff-01,whole sign-off on final-01,sign-off,sign-off,-0.208,,+0.323,+0.070,0.195 (skew),,0,
final-03,final-02 with RC corners in the flow and the repair after routing,final,"extracted wires, RC corners",+0.203,0.000,+0.406,+0.126,0.243,"2 edges over the adjusted capacity by 1 to 2 tracks, none short of tracks",0,1565271
signoff-02,whole sign-off on final-03,sign-off (pass),sign-off,+0.263,,+0.374,+0.102,0.220 (skew),,0,
release-01,whole flow and sign-off from a clean clone of 67b3ffa (feed select and reset bypass fixes),sign-off (pass),sign-off,+0.815,,+0.412,+0.127,0.171 (skew),,0,
signoff-03,whole flow and sign-off from a clean clone of 9124f66 (main after release-01),sign-off (pass),sign-off,+0.815,,+0.412,+0.127,0.171 (skew),,0,
drc-full-01,"sign-off's drc with the kit's extra rules on the layout of signoff-03, 862 rules, 0 markers",drc (pass),,,,,,,,,
release-1.0-try,make release in a clean clone of 74bf2dc: sign-off refused --release with --record,sign-off (error),,,,,,,,,
release-1.0,make release in a clean clone of ca78663 (release 1.0),sign-off (pass),sign-off,+0.815,,+0.412,+0.127,0.171 (skew),,0,
timing-01,"release 1.0 layout under the new constraints (scan_en free in shift, max transition 0.5 / 0.25 ns): capture timed, 6,640 pins over the data limit at slow (worst 2.138 ns)",sign-off timing (electrical fail),sign-off,+0.815,,+0.412,+0.127,0.171 (skew),,,
slew-01,design repair again after each round of setup repair (fc58a59): 556 pins over at slow (worst 1.327 ns at a reset pin on a tie net),sign-off timing (electrical fail),sign-off,+0.980,,+0.391,+0.118,0.237 (skew),,0,
slew-02,tie nets held after design repair: 546 pins over (the placer had already rebuffered the tie nets),sign-off timing (electrical fail),sign-off,+1.101,,+0.395,+0.114,0.232 (skew),,0,
slew-03,"tie nets held from before placement, one tie cell for eight loads in 20 um strips (939 ties): 20 pins over, worst 0.753 ns on a tie net spanning two units",sign-off timing (electrical fail),sign-off,+0.883,,+0.407,+0.120,0.241 (skew),,0,
slew-04,"tie groups within 40 um (1,894 ties), design repair with a 10% slew margin: no pin over, axi_clk 0.6 ns later than clk at slow",sign-off timing (pass),sign-off,+0.596,,+0.404,+0.127,0.219 (skew),,0,
balance-01,"axi_clk delayed by the largest of three delay cells that the gap takes (7e08886): trees 0.09 ns apart at slow",sign-off timing (pass),sign-off,+1.040,,+0.387,+0.117,0.208 (skew),,0,
signoff-04,"make signoff on 2717e1f: crossings failed (209 unlisted clk/axi_clk crossings in the shift mode, where the clocks were independent) and goals failed (die_area_um2 3,652,100: synthesis under the new transition limit grew the floorplan)",sign-off (fail),sign-off,+1.040,,+0.387,+0.117,0.208 (skew),,0,
drc-full-02,"sign-off's drc with the kit's extra rules on the layout of 7e08886, 862 rules, 0 markers",drc (pass),,,,,,,,,
signoff-05,"make signoff on be755ca (axi_clk a copy of clk in shift, outline frozen in the floorplan): record written",sign-off (pass),sign-off,+0.992,,+0.408,+0.121,0.181 (skew),,0,
drc-full-03,"sign-off's drc with the kit's extra rules on the layout of signoff-05, 862 rules, 0 markers",drc (pass),,,,,,,,,
release-1.1-try,make release in a clean clone of ddd6686: the route stage stopped on a missing congestion report (the router wrote none with no edge over),flow (error),,,,,,,,,
release-1.1,make release in a clean clone of 85cce56 (release 1.1),sign-off (pass),sign-off,+0.992,,+0.408,+0.121,0.181 (skew),0 and 13 edges,0,
eco-01,"release 1.2 ECO with the changed registers' whole cones copied (319 cells): a comparator chain zigzagged across the die",ECO repair (stopped),router extraction,-5.580 (-34.917 before repair),-81.852,+0.364,+0.095,,,0,
eco-02,"ECO reading logic that the released synthesis already had from the layout by name (150 cells copied)",sign-off timing and layout (equiv failed on 16 registers),sign-off,+0.353,,+0.409,+0.121,0.183 (skew),,0,
eco-03,"ECO matching the layout's own netlist (136 cells copied), new flip-flops in chains within the scan target's spread",ECO final,router extraction,+0.378,,+0.411,+0.131,,,0,
signoff-06,"kpiv_eco sign-off with --record on the layout of eco-03, in two parts (22 and 8 checks passed): record written",sign-off (pass),sign-off,+0.299,,+0.410,+0.121,0.181 (skew),,0,
release-1.2,"make release in a clean clone of 38c4b34 (release 1.2): kpiv and kpiv_eco under the release bars, record compared",sign-off (pass),sign-off,+0.299,,+0.410,+0.121,0.181 (skew),,0,
ci-12,".ci/run on a clean clone of 38c4b34 with an empty HOME, beside release-1.2: 10 of 10 steps in 17.7 minutes",CI (pass),,,,,,,,,
g160-01,"release 1.2's RTL rolled in, flow of release 1.1 at 6.25/12.5 ns on the unchanged floorplan; sign-off timing at both grades and endpoint classes",sign-off timing (fail: shift hold),sign-off (kpiv_160),+0.015,,,-0.069 (shift),,,0,
g160-02,"AXI payload registers, nine broadcast legs, SRAM clocks early by 0.30 within 0.15, shift-mode hold repair, scan_en setup left to shift",sign-off timing (pass; skew 0.596 of 0.6),sign-off (kpiv_160),+0.240,,,+0.096,0.596 (own report),,0,
g160-03,"SRAM advance 0.25 within 0.10, feeding buffer taken as 0.27 ns",sign-off timing (pass),sign-off (kpiv_160),+0.285,,,+0.103,0.467 (own report),,0,
g160-04,"kpiv_product in each lane",sign-off timing (fail: slew 0.528 ns),sign-off (kpiv_160),+0.290,,,+0.103,,15,0,
g160-05,"repair keeps 20% of the transition limit in hand",cts (stopped: SRAM clocks 0.18 ns early of target after three delay buffers),flow (cts),,,,,0.567 (flow),,,
g160-06,"up to eight delay buffers before an early SRAM clock pin",sign-off timing (pass),sign-off (kpiv_160),+0.367,,,+0.113,0.493 (own report),8,0,
signoff-07,"kpiv_160 and kpiv sign-off with --record on the layout of g160-06 (commit f24aa6d), side by side on five cores each: record written",sign-off (pass),sign-off,+0.367 (160 MHz) / +1.357 (137.5 MHz),,+0.378,+0.113,0.493 (own report),8,0,
drc-full-04,"make drc-full on the layout of g160-06, beside signoff-07","drc (pass: 862 rules, 0 markers)",,,,,,,,,
ci-13,".ci/run on a clean clone of 5bd0f28 with an empty HOME, beside release-2.0: 12 of 12 steps in 18.3 minutes",CI (pass),,,,,,,,,
release-2.0,"make release in a clean clone of 5bd0f28 (release 2.0): kpiv_160 and kpiv under the release bars side by side, record compared, own scripts at both grades; 91 minutes",sign-off (pass),sign-off,+0.367 (160 MHz) / +1.357 (137.5 MHz),,+0.378,+0.113,0.493 (own report),8,0,
clock-01,"SRAM clock pins fed from the nearest tree net that lands in the window, on release 2.0's netlist and floorplan",final,router extraction,+0.162,,+0.390,+0.115,0.417 (flow),,0,
spare-01,"first spare clusters, eight in the SRAM channels; then 24 clusters outside the channels, placed firm",cts (stopped: clk spread 0.64 ns); then final,router extraction,+0.165,,,+0.127,0.576 (flow),0,0,1529270
r21-01,"spares (24 clusters) and the new SRAM clock feed together",final,router extraction,+0.173,0.000,+0.364,+0.126,0.576 (flow),0,0,1529270
r21-02,"spare cover only where cells fill a fifth of a grid square",place (stopped: 19 clusters of at least 20),,,,,,,,,
r21-03,"spare cover where cells fill a tenth of a grid square: 20 clusters, 380 cells, 5516 um2",final,router extraction,+0.313,0.000,+0.392,+0.113,0.464 (flow),9,0,1527943
signoff-08,"kpiv_160 and kpiv sign-off with --record on the layout of r21-03, side by side on six threads each: record written",sign-off (pass),sign-off,+0.274 (160 MHz) / +1.264 (137.5 MHz),,+0.383,+0.116,0.472 (own report),11,0,
drc-full-05,"make drc-full on the layout of r21-03, beside the release run","drc (pass: 862 rules, 0 markers)",,,,,,,,,
release-2.1,"make release in a clean clone of 7e7bdb1 (release 2.1): kpiv_160 and kpiv under the release bars side by side, record compared, own scripts at both grades; 105 minutes",sign-off (pass),sign-off,+0.274 (160 MHz) / +1.264 (137.5 MHz),,+0.383,+0.116,0.472 (own report),11,0,
ci-15,".ci/run on a clean clone of 7e7bdb1 with an empty HOME, beside release-2.1: 12 of 12 steps in 25.7 minutes",CI (pass),,,,,,,,,
ci-16,".ci/run on a clean clone of 3ac2a9c with an empty HOME, nothing else running: 12 of 12 steps in 19.9 minutes",CI (pass),,,,,,,,,
ci-17,".ci/run on a clean clone of 67d2f87 (CI in two lanes) with an empty HOME, beside a layout run of four threads: 12 of 12 steps in 15.4 minutes, function checks at 137.5 MHz 846 s, the other lane 520 s",CI (pass),,,,,,,,,
spare-trial-01,"metal-only change on the final block of r21-03: the spare buf_2 of regs_1 and both spare inv_2 of stall_1 in series on u_regs._0976_ and u_stall._061_; 7 nets rerouted, no cell added, moved, resized or removed",sign-off (partial: 8 of 8 selected checks pass),sign-off,+0.274,,+0.383,+0.116,,,0,
signoff-09,"kpiv_160 and kpiv sign-off without --record on 45b3d57 (after release 2.1: CI lanes, spare trial, design_160.json generator key, floorplan check's list of spares in use) and the release layout, side by side on five threads each, about 55 minutes: both PASS, record 15 of 15",sign-off (pass),sign-off,+0.274 (160 MHz) / +1.264 (137.5 MHz),,+0.383,+0.116,,11,0,
ci-18,".ci/run on a clean clone of a821bae with an empty HOME, nothing else running: 12 of 12 steps in 13.5 minutes, function checks at 137.5 MHz 741 s",CI (pass),,,,,,,,,
outlier-irq-01,"release 2.2's outlier interrupt on release 2.1's final block, first arrangement (not committed): spare flip-flops and drive-1 gates on every net, the port straight into its copy; every new crossing met hold at the fast corner at global route (toggle to seen copy +0.096 ns), but the port's hold path missed (-0.018 ns) and three nets of 330 to 360 um broke the 0.5 ns transition limit (0.70, 0.55, 0.51 ns)",global route (stopped),router's timer,,,,-0.018,,,,
outlier-irq-02,"second arrangement (51e7a34): drive-2 inverters and buffers on nets over about 200 um, gates with inputs joined where a cluster had none left, the port through two NORs, two NORs at the end of the toggle's path to its seen copy; routed clean; partial sign-off at 160 MHz failed electrical port_buffers on s_axi_wdata[3]",sign-off (partial: electrical fails),router's timer,+0.313,,,+0.038,,,0,
outlier-irq-03,"third arrangement (0774f38): the port buffered by the spare buf_2 of resampler_4, OUTLIER's 700 um net by its inverter pair; 58 nets routed again, 0 router and 0 antenna violations, no cell added, moved, resized or removed; new crossings at least +0.165 ns hold at fast extracted; partial sign-off at 160 MHz passed every selected check but power, whose failure was the configuration's bench period",sign-off (partial),router's timer,+0.313,,+0.385,+0.113,,,0,
eco-mutants-01,"make eco-mutants on 67ec1fb (bench patch of ab2c5ae): 15 mutants of release 2.2's new register logic against the outlier_irq, regs and resets runs of the patched bench, one build; 13 of 15 caught, the clear toggle and the seen copy kept through an AXI reset survive",mutants (fail: 2 survivors),,,,,,,,,
signoff-10,"kpiv_eco and kpiv_eco_160 with --record on 67ec1fb and the change's layout (outlier-irq-03 rebuilt by make, DEF equal), side by side on six threads each in two checkouts of the same commit, about 94 minutes beside the own checks and a mutant run: both PASS (31 passed; levels, faults and record not applicable); the own checks at both grades and once passed on the same layout",sign-off (pass),sign-off,+0.274 (160 MHz) / +1.264 (137.5 MHz),,,+0.110,,,0,
drc-full-06,"make drc-full on release 2.2's changed layout (signoff-10's), four threads beside the release run: PASS, drc 3 of 3, no marker, 2,344 s",DRC (pass),,,,,,,,,
eco-mutants-02,"make eco-mutants with the bench patch of c72f20b (the third outlier_irq run: OUTLIER kept through an AXI reset after one and after two clears of bit 3): 15 of 15 caught, the two survivors of eco-mutants-01 by outlier_irq; the other seven runs of the bench pass on the same build, workload 794 cycles per vector",mutants (pass),,,,,,,,,
signoff-11,"kpiv_eco --only lock,design,bench on 42edfd2 (the bench patch of c72f20b), four threads beside the release run: lock 2 of 2, design 14 of 14, bench 14 of 14 (runs 165 s in all)",sign-off (partial: 3 of 3 selected pass),,,,,,,,,
ci-19,".ci/run on a clean clone of 42edfd2 (release 2.2's CI: patch step, the change's lock, design and bench, the check of its design descriptions) with an empty HOME, beside the release run's sign-off: 15 of 15 steps in 24.0 minutes",CI (pass),,,,,,,,,
release-2.2,"make release in a clean clone of 750b286 (built from an empty build folder at 67ec1fb, fast-forwarded to 750b286, which changes only the run tables; make rebuilt nothing): SIGNOFF PASS kpiv_eco and kpiv_eco_160, 32 passed each (record 15 of 15); floorplan check with the spares in use and feed points PASS; the own checks after sign-off were cut by the session's end",sign-off (pass; own checks not finished),sign-off,+0.274 (160 MHz) / +1.264 (137.5 MHz),,+0.385,+0.110,,,0,
base-01,"release 3.0's baseline: the outlier interrupt rolled into the RTL, release 2.2's flow; placement first stopped (no free place for the stall unit's spare cluster in the tile bank channel), then the cluster search goes twice as far",final,router extraction,+0.312,0.000,+0.382,+0.108,0.464 (flow),,0,
signoff-12,"kpiv and kpiv_160 with --record on base-01 (commit 6ac035a and the spares fix), side by side on four threads each: electrical fails (test_mode's inverter net 0.76 ns, 6 pins over 0.5 ns at slow) and goals (power 92.675 mW at 137.5 MHz against 81.2, 107.8 mW at 160 MHz against 94.5); 29 passed each",sign-off (fail),sign-off,+0.296 (160 MHz) / +1.286 (137.5 MHz),,,+0.106,,,0,
clock-00,"baseline placement, sg13g2_buf_4 added to the clock tree's cell list: 1,694 buffers in 10 levels, clk arrivals spread over 0.762 ns",cts (stopped: spread over 0.6 ns),flow (cts),,,,,0.762 (flow),,,
clock-01,"baseline placement, leaf clusters driven by sg13g2_buf_4 with buf_8 and buf_16 above: 1,725 buffers; power estimate 78.5 to 70.5 mW (clock group 29.0 to 21.2 mW)",final,router extraction,+0.278,0.000,+0.385,+0.115,0.484 (flow),,0,
clock-02,"baseline placement, leaf clusters driven by sg13g2_buf_2: 1,840 buffers, clk arrivals spread over 0.753 ns",cts (stopped: spread over 0.6 ns),flow (cts),,,,,0.753 (flow),,,
lanes-01,"lanes' clock gates by group with release 2.2's tree: spare cover stopped at 19 clusters (then the cover goes on to 20), then clk arrivals spread over 0.643 ns",cts (stopped: spread over 0.6 ns),flow (cts),,,,,0.643 (flow),,,
lanes-02,"lanes' gates with buf_4 leaves: power estimate 65.1 mW",final,router extraction,+0.400,0.000,+0.400,+0.130,0.461 (flow),,0,
lanes-03,"lanes-02 with the slew repair that frees test_mode: no slew over 0.5 ns in OpenSTA on the flow's parasitics",final,router extraction,+0.398,0.000,+0.389,+0.118,0.463 (flow),,0,
power-01,"every measure (lanes, resampler, validator, peak unit, control units, tile bank reads, buf_4 leaves, slew repair); scan stitching first stopped on a buffer between the core reset synchronizer's stages, then follows buffers; 196 clock gates, 2,620 clock buffers; power estimate 38.0 mW; floorplan 51.2%, placement 53.9%",final,router extraction,+0.122,0.000,+0.354,+0.113,0.494 (flow),,0,
signoff-13,"kpiv and kpiv_160 on power-01, stopped after equivalence failed: four SRAM clock pins fed from branches behind clock gates (4 of 2000 macro inputs differ from the synthesized netlist)",sign-off (stopped),,,,,,,,,
power-02,"power-01 with SRAM clock feeds kept off gated branches: 14 delay buffers before early SRAM clock pins",final,router extraction,+0.370,0.000,+0.352,+0.116,0.509 (flow),,0,
power-03,"power-02 from its routed database with the repair stage sizing the 31 drivers of tie nets to drive 4 (sign-off's electrical check failed on a buf_1 at 0.53 ns on power-02's BIST pins); the pin at 0.157 ns on power-02's sign-off parasitics in OpenSTA; no full sign-off yet",final,router extraction,+0.370,0.000,+0.352,+0.116,0.509 (flow),,0,
ci-20,".ci/run on a clean clone of 2a98e41 with an empty HOME, beside signoff-13: 10 of 12 steps passed in 725 s; the function step (its bench had passed 14 of 14) and early_160 were killed when signoff-13's processes were stopped, so this is no rehearsal of the whole run",CI (stopped),,,,,,,,,
signoff-14,"kpiv and kpiv_160 with --record on power-02 (commit 72fb938), side by side on seven threads each, about 65 minutes: 30 passed each, electrical fails (a buf_1 on tile bank 2's tied BIST pins, 4 pins at 0.528 ns against 0.5 at slow); power 43.692 mW at 137.5 MHz and 50.82 mW at 160 MHz, goals met",sign-off (fail),sign-off,+0.357 (160 MHz) / +1.347 (137.5 MHz),,+0.352,+0.115,0.348 (sign-off),,0,
ci-21,".ci/run on a clean clone of cdfd936 with an empty HOME and nothing else running: 12 of 12 steps passed in 640 s; its placement stage, built from the inputs of power-02's placement at four threads, stitched clk chains of 1,074 and 1,075 flip-flops and an axi_clk chain of 76, and the floorplan check read 53.9% of the L core placed, as recorded for power-02",CI,,,,,,,,,
