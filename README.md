# Kakariki-PIV

Kakariki-PIV is the PIV correlation engine of a flow camera SoC. It takes a
pair of 64x64-pixel tiles from the camera's DMA, runs one to four passes of
window-deformation correlation over 49 grid points (16x16 windows, a residual
search of plus or minus 4 pixels, 27 correlation lanes, a Gaussian peak fit
and a normalized median test), and streams the validated vectors out. It is
one flat block on IHP SG13G2 with eight SRAM macros, signed off at 137.5 MHz
and, as a faster grade, at 160 MHz, and its outline is an L around the
image-sensor receiver.

![Routed block](runs/layout.png)

## Release 2.2

Release 2.2 adds an interrupt for the validator's outliers. `IRQ_STATUS`
bit 3 `OUTLIER` is set by every vector that the validator replaces (the
events that `OUTLIER_COUNT` counts) and is cleared by writing 1 to it, and
`IRQ_ENABLE` bit 3 lets it raise `irq`, as bits 0 to 2 do (interface
specification, section AXI4-Lite registers). For software nothing else
changes: every other bit, register, port and cycle is release 2.1's, and
bit 3 of both registers read 0 before. For the chip, the abstract, pins,
pin order and outline are release 2.1's, and the views in views/ and
views/160 are release 2.2's.

Release 2.1 was on its way to tape-out, so the change is made in metal
alone on its routed database, with its spare cells: five spare flip-flops
and 29 spare gates of three clusters, joined to live nets and routed by the
stage flow/outlier_irq.tcl, with no cell added, moved, resized or removed
(specification, section Outlier interrupt). Release 2.1's RTL, testbench,
model, constraints and flow are unchanged, so `make` still rebuilds its
final block. The RTL and testbench changes are patches in eco/, which make
applies to copies under build/eco. The change is signed off at 137.5 MHz
under the specification's limits (signoff/kpiv_eco.toml) and at 160 MHz
under the grade's (signoff/kpiv_eco_160.toml), each with a [frozen] table
that keeps the base layers, ports, pins, pin order and outline of release
2.1's final block as this checkout's make builds it.

Release 2.2 is commit 750b286. Its figures below come from the run
signoff-10, both of the change's configurations with `--record` on the
changed layout of 67ec1fb, which 750b286's `make` rebuilds: **SIGNOFF
PASS kpiv_eco** (31 passed; levels, faults and record not applicable) and
**SIGNOFF PASS kpiv_eco_160** (31 passed; the same), with every own script
passing at both grades on the same layout. `make release` in a clean clone (built from an empty build folder at
67ec1fb, then fast-forwarded to 750b286, which changes only the run tables) gave **SIGNOFF PASS kpiv_eco: 32 passed; not applicable: levels, faults** and **SIGNOFF PASS kpiv_eco_160: 32 passed; not applicable: levels, faults** under the release bars (run release-2.2); the release run's own checks had begun when this was written and were cut by the session's end, so the own scripts' results are those of signoff-10 on the same layout (make rebuilt the DEF byte for byte). The record
of the change ([runs/outlier-irq.rst](runs/outlier-irq.rst)) gives its three
arrangements, and the release record
([runs/release-2.2.rst](runs/release-2.2.rst)) a before-and-after table of
releases 2.1 and 2.2 at both grades.

| Release 2.2 change | |
|---|---|
| Spares in use | 5 flip-flops (3 on `axi_clk` from `regs_1` and `regs_2`, 2 on `clk` from `resampler_4`) and 29 gates, 34 cells of 3 clusters; 17 clusters untouched |
| Base layers | no cell added, removed, resized or moved, fill included (sign-off frozen, 5 of 5); 73 nets with new wires (goal at most 80) |
| New crossings, worst hold at fast (sign-off's parasitics) | toggle to its seen copy +0.110 ns; `OUTLIER` to `read_data_q[3]` (0.65 ns hold uncertainty) +0.447 ns; `IRQ_ENABLE[3]` to `irq_q` +0.326 ns (`make crossing-report`) |
| Testbench | `+test=outlier_irq` added; the workload still runs at 794 cycles per vector per pass |
| Mutants of the new logic (`make eco-mutants`) | 13 of 15 caught by the release's bench (eco-mutants-01); 15 of 15 with the test added after the release (c72f20b, eco-mutants-02); sign-off's own draw on the patched RTL 27 of 30 and 19 of 20 |
| Models' clock band at the pins | -0.3191 to +0.5837 ns at slow and -0.3093 to +0.5918 ns at fast, the band that sign-off's -0.3 to +0.6 ns at the sources covers at the pins |

The commits after 750b286 change no RTL patch, constraint, flow stage,
layout or view. They add the crossing report, the change's pictures and
records, the integration notes and specification text of release 2.2, the
DRC run with the extra rules on the changed layout (drc-full-06, no
marker), and a reworked and extended bench patch (c5c6788, c72f20b) that
catches the two surviving mutants of the new logic.

## Release 2.1

Release 2.1 is release 2.0 made ready for tape-out, with 20 clusters of
spare cells in its layout and timing models that name their supplies and
check the clock band (record [runs/release-2.1.rst](runs/release-2.1.rst)).
It is commit 7e7bdb1, whose `make release` in a clean clone gave **SIGNOFF
PASS kpiv_160** (32 passed) and **SIGNOFF PASS kpiv** (31 passed) under the
release bars (run release-2.1). `make signoff-2.1` and `make release-2.1`
sign off its final block from this checkout, and views/2.1 holds its views
as the current view scripts write them (release 2.1's shipped copies are at
7e7bdb1).

| Spare cells | |
|---|---|
| Cluster | 2 `sdfrbpq_1`, 2 each of `inv_2`, `nand2_1`, `nor2_1`, 1 each of `mux2_1`, `xor2_1`, `a21oi_1`, `o21ai_1`, `nand3_1`, `buf_2`, and 5 tie cells of its own |
| Count and area | 20 clusters, 380 cells with their tie cells, 5,516 um2 (0.20 points of the L core) |
| Places, clusters by unit | AXI register block 2 (on `axi_clk`), stall unit 1 and stall register 1, vector output 1, peak unit 1, validator 3, resampler 4, window feed 1, lane row 0 (west leg) 3, lane rows 1 and 2 (south leg) 2 and 1 |
| Used by release 2.2 | `regs_1` all 14 cells, `regs_2` 9 (one flip-flop and 4 gates left), `resampler_4` 11 (3 gates left); 17 clusters untouched |

Release 2.0 is commit 5bd0f28, release 1.2 commit 38c4b34, release 1.1
commit 85cce56 and release 1.0 commit ca78663. Each rebuilds from its own
commit with its own make: for example `git worktree add ../kpiv-2.0
5bd0f28`, then `make release` in that folder.

## Targets and results

The 137.5 MHz columns hold the specification's limits, the 160 MHz columns
the grade's. Release 2.1's figures come from signoff-08 and the own scripts
on the layout of r21-03 (commit 7e7bdb1), release 2.2's from signoff-10 and
the own scripts on the changed layout (commit 67ec1fb, the layout that
750b286 rebuilds). The picture above is of release 2.1's layout, which
release 2.2 changes only in a few wires near the west edge
([runs/outlier-irq-regs_1.png](runs/outlier-irq-regs_1.png) and the other
pictures of the change).

| Target | Limit | 2.1, 137.5 MHz | 2.2, 137.5 MHz | 2.1, 160 MHz | 2.2, 160 MHz | Measured by |
|---|---|---|---|---|---|---|
| Cycles per vector per pass, sustained workload | at most 870 | 794 | 794 | 794 | 794 | bench, workload run |
| Core clock, setup at slow / typical / fast | 7.27 or 6.25 ns, met | +1.264 / +2.280 / +2.672 ns | +1.264 / +2.280 / +2.672 ns | +0.274 / +1.290 / +1.682 ns | +0.274 / +1.290 / +1.682 ns | sign-off slack |
| Hold at slow / typical / fast | met | +0.383 / +0.212 / +0.116 ns | +0.385 / +0.212 / +0.110 ns | the same as 137.5 MHz | the same as 137.5 MHz | sign-off slack |
| Scan test at 25 MHz, setup (slow) and hold (fast) | met | +11.184 and +0.116 ns | +11.160 and +0.110 ns | the same | the same | sign-off slack, shift mode; `make capture-report` |
| New crossings of release 2.2, worst setup (slow) and hold (fast) | met | | +2.539 and +0.110 ns | | +1.549 and +0.110 ns | `make crossing-report` |
| Stall and broadcast paths, worst setup (slow) and hold (fast) | met, no exception | +1.391 ns (edge 1), +0.213 ns (edge 3) | +1.391 ns (edge 1), +0.213 ns (edge 3) | +0.401 ns (edge 1), +0.213 ns | +0.401 ns (edge 1), +0.213 ns | `make path-report` |
| Stall to the lane clock gates, setup (slow) | met | +4.670 ns | +4.670 ns | +3.680 ns | +3.680 ns | `make path-report` |
| DMA inputs, stream outputs, `vec_ready`, setup (slow) / hold (fast) | met within the port budgets | +1.696 / +0.176, +2.209 / +0.194, +1.558 / +0.188 ns | +1.696 / +0.176, +2.209 / +0.193, +1.558 / +0.189 ns | +0.706, +1.219, +0.568 ns | +0.706, +1.219, +0.568 ns | `make handoff-check` (the block's reference session) |
| AXI inputs and outputs, setup (slow) / hold (fast) | met within the port budgets | +5.566 / +0.113, +5.964 / +0.158 ns | +5.566 / +0.113, +5.964 / +0.159 ns | +3.586, +3.984 ns | +3.586, +3.984 ns | `make handoff-check` |
| Transition, data and clock nets | 0.5 ns and 0.25 ns | met | met | met | met | sign-off electrical |
| Clock skew in the core domain | 0.6 ns | 0.239 ns; 0.472 ns spread | 0.239 ns; 0.472 ns spread | the same layout | the same layout | sign-off clocks; `make clock-skew` |
| Utilization of the L | 53% at the start | 52.9% (53.1% with the spares), 55.8% | no cell moved | the same layout | the same layout | floorplan script; floorplan check |
| Outline, `die_area_um2` | at most 3,643,100 um2 | 3,643,097 um2 | 3,643,097 um2; base layers, ports, pins, pin order and outline equal to release 2.1's | the same | the same | sign-off goals and frozen |
| Static IR drop per rail | 3% | 0.17% (2.08 mV) | 0.17% (2.08 mV) | 0.20% (2.42 mV) | 0.20% (2.42 mV) | sign-off ir |
| DRC, LVS, antennas, router | clean | clean, and 0 markers of 862 rules (drc-full-05) | clean, and no marker with the extra rules (drc-full-06) | the same layout | the same layout | sign-off decks and layout, `make drc-full` |
| Hand-off SDCs and timing models against the block | within 2 ps and 10 ps | 0.5 ps and 2.6 ps at most | 0.4 ps and 2.6 ps at most | the same | the same | `make handoff-check`, `make model-trial` at each grade |
| Models' `clk` to `axi_clk` checks | met inside the band, failed 10 ps outside | met from -0.3 to +0.6 ns, 16 ps optimistic at the late end | met inside -0.3191 to +0.5837 ns (slow) and -0.3093 to +0.5918 ns (fast), failed 10 ps outside | the same | the same | `make model-trial` at each grade |
| Cells | about 31,000 planned, 62,000 ceiling | 41,364 synthesized, 54,842 placed | 41,597 synthesized from the patched RTL, 54,842 placed | the same | the same | sign-off size and placement |
| Power at the workload | | 90.3 mW | 90.3 mW | 105.0 mW | 105.0 mW | sign-off power |
| Wire length | | 2.991 m | 2.996 m | the same | the same | sign-off placement and routing |

## Status

Closed:

- Release 2.2's outlier interrupt in metal alone on release 2.1's routed
  database: five spare flip-flops and 29 spare gates, no cell added,
  removed, resized or moved, both grades signed off on the changed layout
  with [frozen] keeping the base layers, ports, pins, pin order and outline
  (signoff-10). Every new crossing meets hold at the fast corner without a
  delay cell, through the plan of the specification's section Outlier
  interrupt, after three arrangements of the spares (outlier-irq-01 to -03).
- The change's RTL and testbench are patches in eco/, which make applies
  to copies; release 2.1's RTL, testbench, model, constraints and flow are
  unchanged, and the lock still holds release 2.1's RTL, testbench and
  model. Equivalence and the rtl check prove the changed netlist against
  the patched RTL and its synthesis.
- The floorplan and scan target check holds a spare flip-flop in use to a
  data input from logic or a port, an output loaded beyond its scan path
  and a reset on its own tie cell or a reset net; it passes on the change
  and fails with an unused spare flip-flop, whose data input is still
  tied, added to the list.
- The timing models' clock checks are optimistic at neither end at either
  corner: the models and the integration notes state the band at the pins
  that sign-off covers, measured on the layout when the views are written,
  and `make model-trial` meets its ends and fails 10 ps outside them at both
  grades, modes and corners.
- The spare trial of release 2.1 is retired (its record stays in
  [runs/spare-trial-01.rst](runs/spare-trial-01.rst)).
- Release 2.1's work stays closed (record
  [runs/release-2.1.rst](runs/release-2.1.rst)).

Open and not checked:

- Release 2.2's commit 750b286 carries the bench patch of ab2c5ae. Two
  mutants of the new logic survived its `+test=outlier_irq` (the clear
  toggle and its seen copy kept through an AXI reset, eco-mutants-01). The
  bench patch was reworked and extended after the release (c5c6788 and
  c72f20b): its third run catches both (eco-mutants-02, 15 of 15), and the
  other seven runs pass on that build. Sign-off's lock, design and bench
  checks of kpiv_eco pass with it (bench 14 of 14, run signoff-11), but
  no release run has judged it yet.
- The same-edge check of `+test=outlier_irq` lines a clear up with an
  outlier event by a cycle phase that this RTL has and the interface
  document does not state, and the test infers the events' timing from
  `irq`.
- The toggle's path to its seen copy is the block's worst hold path,
  +0.110 ns at the fast corner against release 2.1's +0.116 ns; the
  change has no delay cell to add there.
- Three spare clusters are now partly or wholly used (`regs_1` has no spare
  left, `regs_2` one flip-flop and four gates, `resampler_4` three gates),
  so a further change in the AXI register block would need spares from
  farther away.
- The plan's 28 spare clusters are 20: the SRAM columns and their channels
  take none, and the empty areas none. The resampler's cells in the bank
  channels have no spare within 150 um.
- The band at the pins reaches the models through comment lines of the
  hand-off SDC, and the trial allows it 0.5 ps of difference from its own
  measurement, a figure taken from release 2.1's layout. Only OpenSTA has
  read the models.
- Sign-off's mutant check runs the top-level testbench alone, so its
  survivors count there (27 of 30 and 19 of 20 caught, within its bars).
- The bench's runs took longer than the 40 s that sign-off asks for
  (191 s and 183 s for the ten runs of release 2.2 in signoff-10, with a
  second sign-off and other runs beside it); the bench patch slows the
  existing runs by 4 to 13%.
- Sign-off's rtl check rests on 20,000 random cycles for 77 of 24,640
  compare points (resampler channel A's assembly register), and power
  leaves out glitches, as its notes say.
- Global routing of release 2.1 ended with 11 gcell edges over the
  adjusted capacity (none short of real tracks); the detailed routes of both
  releases are clean.
- The 18-lane build passes seven of the nine runs of release 2.1's bench.
- The chip's top-level team has taken no release's abstract or models.
  The abstract trial uses a stand-in chip and receiver.
- The capture report cannot separate capture from shift at a flip-flop,
  since the timer checks both inputs of a scan flip-flop whatever `scan_en`
  holds; sign-off's shift-mode figures cover both.
- No locked limit was found to misstate the requirements, and
  signoff/pending and tb/pending hold no open row.

There is one level, so no flat timing across a hierarchy is needed.

## Violation classes at 6.25 ns and their fixes (release 2.0)

The first layout of the rolled-in RTL at 6.25 ns (run g160-01, release 1.1's
flow and floorplan) was grouped by path class with `make endpoint-classes`
on sign-off's parasitics ([runs/g160-01.rst](runs/g160-01.rst),
[runs/g160-02.rst](runs/g160-02.rst)).

| Class | g160-01 (worst, slow) | Cause | Fix | g160-06 |
|---|---|---|---|---|
| SRAM reads (edge 1, tile banks, field memory, plane buffer): 369 endpoints under +0.3 ns | +0.015 ns | clock-to-output 5.44 ns; the SRAM clock came 0.22 ns after its capture register, behind the flow's delay buffers | SRAM clock pins fed from higher up the tree, 0.25 ns before clk's mean (flow) | worst class, +0.367 ns |
| AXI inputs | +0.073 ns | the read multiplexer's last cells carried 2.0 ns of hold delay for the clk-to-axi_clk status paths | address, write data and strobe registered at the ports, used at the handshake; no added latency (RTL) | over +0.5 ns |
| Broadcast edge 4 | +0.239 ns | leg fan-out to 72 multiplier inputs a bit (1.26 ns), then a 3.8 ns product | one leg per three lanes (RTL); a product that is shallow from the pixel (kpiv_product, RTL) | over +0.5 ns |
| Shift-mode hold | -0.069 ns (fast) | axi_rst_n through the test-mode reset bypass to u_regs.toggle_seen_q; the flow repaired hold only under the functional constraints | hold repaired under the shift mode's constraints after global routing (flow) | met, +0.113 ns worst hold |
| Peak unit's plane inputs | +0.32 ns into plane_q, over +0.5 ns after it | the SRAM read binds, not the wire to the peak unit | no second input register (the plan's); the early SRAM clock serves it | over +0.5 ns |
| Slew (found in g160-04) | 0.528 ns on a hold buffer's input | the flow's repair kept 10% of the limit against sign-off's slow capacitance times 1.12 | repair keeps 20% (flow) | met |

## Using the repository

The test command is

    make ci

which runs, with the lines of each step, the model check, the checks of
the generated SDCs and design descriptions (the 160 MHz grade's and
release 2.2's), sign-off's lock, design, bench, mutants and coverage checks
at 137.5 MHz and its lock, design and bench checks at 160 MHz on release
2.1's sources, the patch step and sign-off's lock, design and bench checks
of release 2.2 at 137.5 MHz, the unit testbenches, the flow through
placement at 6.25 ns, equivalence of the placed netlist with the RTL,
sign-off's early constraint checks of both grades on the placed DEF, the
floorplan and scan target check (spare cells included), the scan shift and
the four-state reset check. The steps run in two lanes side by side, on
eight and four threads. `.ci/run` installs its packages and calls it from a
clean checkout. A rehearsal of `.ci/run` on a clean clone of 42edfd2 with
an empty HOME passed 15 of 15 steps in 24.0 minutes beside the release
run's sign-off (run ci-19). Before release 2.2, a rehearsal on a
clean clone of a821bae with an empty HOME and nothing else running passed
12 of 12 steps in 13.5 minutes (run ci-18).

`make signoff` builds release 2.1's final block from its sources, then the
change on it (`make outlier-irq`: the stage, its GDS and its views), runs
the floorplan and scan target check on the changed DEF with the spares in
use and the feed-point check, and signs off kpiv_eco and kpiv_eco_160 with
`--record`, one after the other. Then the own scripts run on the changed
layout: at both grades the stall and broadcast path report, the capture
report, the hand-off check, the model trial (port groups and the clock band
checks) and the clock skew, and once the scan shift, the four-state check
and the abstract trial. `make release` does the same with sign-off's release
bars, the two sign-off runs side by side. `make signoff-2.1` and `make
release-2.1` do the same for release 2.1's final block with kpiv and
kpiv_160. Own targets of the change: `make crossing-report LAYOUT=outlier_irq
GRADE=160` (the new crossings), `make eco-mutants` (mutants of the new
logic), `make record-outlier-irq-pictures` (the pictures under runs/), and
`LAYOUT=outlier_irq` on the other reports and checks. `make drc-full` runs
the kit's DRC deck with its extra rules on the changed layout (about 40
minutes; `DRC_LAYOUT=final` for release 2.1's). `make endpoint-classes
GRADE=160` groups the setup endpoints under +0.5 ns by path class. Run one
make at a time in a build folder, since two can race on the stages' content
stamps. `make help` lists the other targets.

The project needs the machine's `signoff` command (version 1.6d), which is
the sign-off, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps,
together with OpenROAD, OpenSTA, KLayout, Verilator, Python 3, git and the
IHP SG13G2 kit under `$PDK_ROOT` and the flow's platform views of it under
`$FLOW_HOME/platforms`; make stops at once, naming the setting, if either is
missing. `build/` holds every result and is not committed.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file (release 2.1) |
| eco/ | release 2.2's RTL and testbench patches and their make file |
| tb/ | top-level testbench and a simulation model of the kit's clock gate |
| model/ | bit-exact reference model and the case generator |
| tests/ | test cases, unit testbenches, scan and four-state testbenches |
| views/ | release 2.2's LEF abstract, and the 137.5 MHz grade's timing models and hand-off SDCs, written by `make views LAYOUT=outlier_irq`; views/160 holds the 160 MHz grade's, views/2.1 release 2.1's |
| constraints/ | SDCs of the func and shift modes at 137.5 MHz, and the 160 MHz grade's, written by scripts/grade.py |
| design.json, design_160.json, design_eco*.json | the design descriptions for sign-off at each grade, release 2.1's and release 2.2's (written by scripts/grade.py and scripts/eco_design.py) |
| flow/ | the layout flow, one script per stage |
| tools/ | the binding of the flow to the team's tools |
| signoff/ | sign-off configurations (137.5 MHz and 160 MHz for releases 2.1 and 2.2, and the DRC with the extra rules), the locked limits of both grades and the grid's feed points |
| scripts/ | floorplan check, feed points, path, crossing, clock skew, capture and endpoint-class reports, hand-off check, model trial, grade and design generators, mutants of the change |
| doc/ | specification, interface, arithmetic, integration notes, review |
| runs/ | table and records of the runs that decided something |
