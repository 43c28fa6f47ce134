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

## Release 2.0

Release 2.0 is a 160 MHz grade of the block in release 1.2's outline, with
the same pins in the same order, so the chip's floorplan takes it
unchanged. Release 1.2's flat-plane function (NOPEAK) is now part of the
RTL, model and testbench. One layout is implemented at 6.25 ns and signed
off twice: at 137.5 MHz under the specification's limits
(signoff/kpiv.toml) and at 160 MHz under the grade's (signoff/kpiv_160.toml,
with a [frozen] table that keeps ports, pins, pin order and outline against
release 1.2's layout). The specification's section "Speed grade at 160 MHz"
gives the clocks, the budget by path class and the area budget.

Release 2.0 is commit 5bd0f28. Its figures below come from the run
signoff-07, both sign-off configurations with `--record` on the layout of
run g160-06, which that commit's `make` rebuilds: **SIGNOFF PASS kpiv_160**
(31 passed; levels, faults and record not applicable) and **SIGNOFF PASS
kpiv** (30 passed; frozen, levels, faults and record not applicable). The
own scripts passed at both grades on the same layout, and `make drc-full`
found no marker in 862 rules (drc-full-04). `make release` in a clean clone
of 5bd0f28 with an empty build folder then gave **SIGNOFF PASS kpiv_160**
(32 passed; levels and faults not applicable) and **SIGNOFF PASS kpiv** (31
passed; frozen, levels and faults not applicable) under the release bars,
with every own script passing, in 91 minutes; its final DEF equals
signoff-07's byte for byte ([runs/release-2.0.rst](runs/release-2.0.rst)).

Release 1.2 is commit 38c4b34, release 1.1 commit 85cce56 and release 1.0
commit ca78663. Each rebuilds from its own commit with its own make: for
example `git worktree add ../kpiv-1.2 38c4b34`, then `make release` in that
folder (release 1.2's `make eco-layout` builds its layout alone, as `make
frozen-start` does here for the [frozen] table).

## Targets and results

The 137.5 MHz columns hold the specification's limits, the 160 MHz column
the grade's. Release 1.2's figures come from the run release-1.2 on commit
38c4b34, release 2.0's from signoff-07 and the own scripts on the layout of
g160-06 (commit 5bd0f28). The picture above is of release 2.0's layout.

| Target | Limit | Release 1.2, 137.5 MHz (release-1.2) | Release 2.0, 137.5 MHz | Release 2.0, 160 MHz | Measured by |
|---|---|---|---|---|---|
| Cycles per vector per pass, sustained workload | at most 870 | 794 | 794 | 794 | bench, workload run |
| Core clock, setup at slow / typical / fast | 7.27 or 6.25 ns, met | +0.299 / +1.983 / +2.497 ns | +1.357 / +2.219 / +2.651 ns | +0.367 / +1.229 / +1.661 ns | sign-off slack |
| Hold at slow / typical / fast | met | +0.410 / +0.227 / +0.121 ns | +0.378 / +0.213 / +0.113 ns | +0.378 / +0.213 / +0.113 ns | sign-off slack |
| Scan test at 25 MHz, setup (slow) and hold (fast) | met | +17.747 and +0.121 ns | +12.764 and +0.113 ns | +12.764 and +0.113 ns | sign-off slack, shift mode; `make capture-report` |
| Stall and broadcast paths, worst setup (slow) and hold (fast) | met, no exception | +1.060 ns (edge 4), +0.231 ns (edge 3) | +1.472 ns (edge 1), +0.215 ns (edge 3) | +0.482 ns (edge 1), +0.215 ns (edge 3) | `make path-report` |
| Stall to the lane clock gates, setup (slow) | met | | +3.985 ns | +2.995 ns | `make path-report` |
| DMA, stream and `vec_ready` ports, worst setup (slow) and hold (fast) | met within the port budgets | | DMA inputs +1.622 / +0.140, stream outputs +2.165 / +0.163, `vec_ready` +1.433 / +0.228 ns | DMA inputs +0.632 / +0.140, stream outputs +1.175 / +0.163, `vec_ready` +0.443 / +0.228 ns | `make handoff-check` (the block's reference session) |
| AXI inputs and outputs, worst setup (slow) and hold (fast) | met within the port budgets | AXI inputs +1.953 ns at 14.55 ns (release 1.1) | inputs +5.629 / +0.118, outputs +5.975 / +0.158 ns | inputs +3.649 / +0.118, outputs +3.995 / +0.158 ns | `make handoff-check` (the block's reference session) |
| Transition, data and clock nets | 0.5 ns and 0.25 ns | met | met | met | sign-off electrical |
| Clock skew in the core domain | 0.6 ns | 0.181 ns | 0.225 ns (sign-off); 0.493 ns spread with the SRAM clocks taken early (slow) | the same layout | sign-off clocks; `make clock-skew` |
| Starting utilization of the L | 53% | 53.0% at the floorplan, 55.4% at placement (release 1.1) | 52.9% at the floorplan, 55.6% at placement | the same layout | floorplan script; floorplan check on the placed DEF (-0.5 / +3.0 points) |
| Outline, `die_area_um2` | at most 3,643,100 um2 | 3,643,097 um2 | 3,643,097 um2; ports, pins, pin order and outline equal to release 1.2's | the same | sign-off goals; frozen in kpiv_160 |
| Static IR drop per rail | 3% | 0.14% (1.71 mV) | 0.12% (1.43 mV) | 0.14% (1.66 mV) | sign-off ir |
| DRC, LVS, antennas, router | clean | clean (main rules) | clean, and 0 markers of 862 rules with the extra rules (drc-full-04) | the same layout | sign-off decks and layout, `make drc-full` |
| Hand-off SDCs and timing models against the block | within 2 ps and 10 ps | within 2 ps and 10 ps | 0.3 ps and 3.3 ps at most | 0.3 ps and 3.3 ps at most | `make handoff-check`, `make model-trial` at each grade |
| Cells | about 31,000 planned, 62,000 ceiling | 42,850 synthesized, 55,190 placed | 41,364 synthesized, 53,857 placed | the same | sign-off size and placement |
| Power at the workload | | 90.7 mW | 89.9 mW | 104.6 mW | sign-off power |
| Wire length | | 2.841 m | 2.972 m | the same | sign-off placement and routing |

## Status

Closed:

- Release 1.2's flat-plane function rolled into the RTL, model and
  testbench, which are the locked copies (`signoff lock` passes); the model
  writes the thirteen cases of tests/cases, and the unit benches and the
  18-lane build follow the new RTL.
- The 160 MHz grade specified (specification, "Speed grade at 160 MHz"):
  clocks, budget by path class with each class's worst slack in
  signoff-07, area budget, power and IR, and the sign-off of one layout at
  both grades. The integration notes give both grades' clock requirements;
  the AXI latency is unchanged (interface specification, AXI4-Lite
  registers).
- Timing at 6.25 ns, each class fixed at its cause from the reports
  (table above): the AXI payload registers, nine broadcast legs and a
  product that is shallow from the pixel (RTL), SRAM clocks taken early,
  shift-mode hold repair and a 20% slew margin (flow). The peak unit keeps
  one input register, with the reason in the specification.
- One layout, implemented at 6.25 ns in release 1.2's outline with its
  ports, pins and pin order ([frozen] in signoff/kpiv_160.toml against
  release 1.2's layout, which `make frozen-start` builds from 38c4b34),
  signed off at both grades with their own SDCs, views and record.
- Hand-off views of both grades: the LEF, Liberty models of both modes at
  the slow and fast corners, the netlist, SPEF per corner and stand-alone
  SDCs per mode, corner and grade (views/ and views/160, held equal to a
  rebuild by each configuration's rebuilt check).
- Mutants and coverage on the new RTL (27 of 30, 19 of 20; 99.0% of lines,
  97.95% of branches). Of the four survivors, three are now caught by unit
  benches and one changes nothing that any input sequence can show
  ([runs/mutants.rst](runs/mutants.rst)).
- CI as the issue of the grade asks: lock, design and bench of both
  configurations, the flow through global placement at 6.25 ns,
  equivalence, and sign-off's early checks of both configurations on the
  placed DEF, with the earlier steps.

Open and not checked:

- Sign-off's mutant check runs the top-level testbench alone, so the four
  survivors still count there (within its bars).
- The bench's nine runs took 58 s together in signoff-07, with a second
  sign-off beside it, over the 40 s that sign-off asks for.
- Sign-off's rtl check rests on 20,000 random cycles for 78 of 24,625
  compare points (resampler channel A's assembly register), and power leaves
  out glitches, as its notes say.
- Global routing ends with 8 gcell edges over the adjusted capacity (none
  short of real tracks); the detailed route is clean.
- The shift mode's setup fell from +17.747 to +12.764 ns, since the flow no
  longer times `scan_en`'s own setup at 6.25 ns; it has 40 ns in the shift
  mode.
- The 18-lane build passes seven of the nine runs; its workload run misses
  870 cycles (1,313 a vector a pass) and its regs run needs the resampler
  to fall behind, which the slower array never lets happen.
- design_160.json is generated by scripts/grade.py but, being JSON, carries
  no header saying so; `make check-grade` holds it to a fresh generation.
- The chip's top-level team has taken neither grade's abstract nor models.
  The abstract trial uses a stand-in chip and receiver. The models hold no
  path between `clk` and `axi_clk` inside the block, give the clock pins a
  0.5 ns transition limit instead of 0.25 ns, and name no related power pin
  ([runs/handoff-views.rst](runs/handoff-views.rst)).
- The capture report cannot separate capture from shift at a flip-flop,
  since the timer checks both inputs of a scan flip-flop whatever `scan_en`
  holds; sign-off's shift-mode figures cover both.
- No locked limit was found to misstate the requirements, and
  signoff/pending and tb/pending hold no open row.

There is one level, so no flat timing across a hierarchy is needed.

## Violation classes at 6.25 ns and their fixes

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

Release 1.2 (commit 38c4b34) remains the signed-off 137.5 MHz ECO of release
1.1; release 1.1 is commit 85cce56 and release 1.0 commit ca78663. Each is
rebuilt from its own commit: `git worktree add ../kpiv-1.2 38c4b34`, then
`make release` there (release 1.2's `make eco-layout` builds its layout
alone, as `make frozen-start` does here), and likewise for 85cce56 and
ca78663 with their own README.

## Using the repository

The test command is

    make ci

which runs, step by step with one line each, the model check, the check of
the 160 MHz grade's generated SDCs and design description, sign-off's lock,
design, bench, mutants and coverage checks at 137.5 MHz, its lock, design and
bench checks at 160 MHz, the unit testbenches, the flow through placement at
6.25 ns, equivalence of the placed netlist with the RTL, sign-off's early
constraint checks of both configurations on the placed DEF, the floorplan
and scan target check, the scan shift and the four-state reset check.
`.ci/run` installs its packages and calls it from a clean checkout.
A rehearsal of `.ci/run` on a clean clone of 5bd0f28 (release 2.0) with an
empty HOME passed 12 of 12 steps in 18.3 minutes (run ci-13), while the
release run went on beside it. A rehearsal on a clean clone of 5216ff4 on a
newly laid machine, with an empty HOME and nothing else running, passed 12
of 12 in 9.8 minutes (run ci-14). One before it, with the whole environment
stripped (no `PDK_ROOT` or `FLOW_HOME`), failed 8 of 12 steps on missing kit
files without naming the cause; make now stops at once and names the
missing setting.

`make signoff` rebuilds every stage to GDS, builds release 1.2's layout from
its commit for the [frozen] table (`make frozen-start`), and runs the whole
sign-off at both grades with `--record`, then the own scripts: at both grades
the stall and broadcast path report, the capture report, the hand-off check
and the model trial, and once the clock skew, scan shift, four-state check
and abstract trial. `make release` does the same with sign-off's release
bars, the two sign-off runs side by side. `make drc-full` runs the kit's DRC
deck with its extra rules (about 50 minutes). `make endpoint-classes GRADE=160`
groups the setup endpoints under +0.5 ns by path class. Run one make at a
time in a build folder, since two can race on the stages' content stamps.
`make help` lists the other targets.

The project needs the machine's `signoff` command (version 1.6d), which is
the sign-off, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps,
together with OpenROAD, OpenSTA, KLayout, Verilator, Python 3, git and the
IHP SG13G2 kit under `$PDK_ROOT` and the flow's platform views of it under
`$FLOW_HOME/platforms`; make stops at once, naming the setting, if either is
missing. `build/` holds every result and is not committed.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | top-level testbench and a simulation model of the kit's clock gate |
| model/ | bit-exact reference model and the case generator |
| tests/ | test cases, unit testbenches, scan and four-state testbenches |
| views/ | LEF abstract, and the 137.5 MHz grade's timing models and hand-off SDCs, written by `make views`; views/160 holds the 160 MHz grade's |
| constraints/ | SDCs of the func and shift modes at 137.5 MHz, and the 160 MHz grade's, written by scripts/grade.py |
| design.json, design_160.json | the design description for sign-off at each grade (the second written by scripts/grade.py) |
| flow/ | the layout flow, one script per stage |
| tools/ | the binding of the flow to the team's tools |
| signoff/ | sign-off configurations (137.5 MHz, 160 MHz, and the DRC with the extra rules), the locked limits of both grades and the grid's feed points |
| scripts/ | floorplan check, feed points, path, clock skew, capture and endpoint-class reports, hand-off check, model trial, grade generator |
| doc/ | specification, interface, arithmetic, integration notes, review |
| runs/ | table and records of the runs that decided something |
