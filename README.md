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

## Release 2.1

Release 2.1 is release 2.0 made ready for tape-out. Its RTL, function,
constraints, outline, pins and pin order are release 2.0's, so the chip's
floorplan and top-level timing take it as before. Two things change. The
layout carries 20 clusters of spare cells for a later metal-only change,
and the timing models name VDD and VSS as their pins' supplies, hold the
clock pins to the constraints' 0.25 ns transition limit and check the band
of `axi_clk` against `clk` at the pins. One layout is implemented at
6.25 ns and signed off at 137.5 MHz under the specification's limits
(signoff/kpiv.toml) and at 160 MHz under the grade's
(signoff/kpiv_160.toml, whose [frozen] table keeps ports, pins, pin order
and outline against release 2.0's layout, which `make frozen-start` builds
from 5bd0f28).

Release 2.1 is commit 7e7bdb1. Its figures below come from the run
signoff-08, both sign-off configurations with `--record` on the layout of
run r21-03, which that commit's `make` rebuilds: **SIGNOFF PASS kpiv_160**
(31 passed; levels, faults and record not applicable) and **SIGNOFF PASS
kpiv** (30 passed; frozen, levels, faults and record not applicable), with
every own script passing at both grades on the same layout. `make release`
in a clean clone of 7e7bdb1 with an empty build folder then gave **SIGNOFF
PASS kpiv_160** (32 passed; levels and faults not applicable) and **SIGNOFF
PASS kpiv** (31 passed; frozen, levels and faults not applicable) under the
release bars, with every own script passing, in 105 minutes; its final DEF
equals signoff-08's byte for byte. `make drc-full` found no marker in 862
rules on that layout (drc-full-05). The release record
([runs/release-2.1.rst](runs/release-2.1.rst)) has the lines and a
before-and-after table of both releases at both grades.

| Spare cells | |
|---|---|
| Cluster | 2 `sdfrbpq_1`, 2 each of `inv_2`, `nand2_1`, `nor2_1`, 1 each of `mux2_1`, `xor2_1`, `a21oi_1`, `o21ai_1`, `nand3_1`, `buf_2`, and 5 tie cells of its own |
| Count and area | 20 clusters, 380 cells with their tie cells, 5,516 um2 (0.20 points of the L core) |
| Places, clusters by unit | AXI register block 2 (on `axi_clk`), stall unit 1 and stall register 1, vector output 1, peak unit 1, validator 3, resampler 4, window feed 1, lane row 0 (west leg) 3, lane rows 1 and 2 (south leg) 2 and 1 |
| Utilization of the L | 52.9% at the floorplan (53.1% with the spares), 55.8% after placement (bound 56.0%) |

The specification's section "Spare cells" says how they are tied, clocked
and chained and how a metal-only change uses them, and the record of runs
r21-01 to r21-03 ([runs/r21.rst](runs/r21.rst)) has their picture.

The commits after 7e7bdb1 change no RTL, constraint, flow stage or view.
They run CI in two lanes, add a metal-only trial with the spares and its
sign-off configuration, let the floorplan and scan target check take a list
of spares in use, give design_160.json a key that names its generator,
and let the final block and the trial share one GDS merge recipe, which
gives the same GDS as before apart from its header dates.
Both configurations, run on 45b3d57 without `--record` and on the release
layout, still gave **SIGNOFF PASS kpiv_160** (32 passed; levels and faults
not applicable) and **SIGNOFF PASS kpiv** (31 passed; frozen, levels and
faults not applicable), each comparing its figures with runs/signoff.csv
(record 15 of 15; run signoff-09).

Release 2.0 is commit 5bd0f28, release 1.2 commit 38c4b34, release 1.1
commit 85cce56 and release 1.0 commit ca78663. Each rebuilds from its own
commit with its own make: for example `git worktree add ../kpiv-2.0
5bd0f28`, then `make release` in that folder.

## Targets and results

The 137.5 MHz columns hold the specification's limits, the 160 MHz columns
the grade's. Release 2.0's figures come from signoff-07 and the own scripts
on the layout of g160-06 (commit 5bd0f28), release 2.1's from signoff-08 and
the own scripts on the layout of r21-03. The picture above is of release
2.1's layout.

| Target | Limit | 2.0, 137.5 MHz | 2.1, 137.5 MHz | 2.0, 160 MHz | 2.1, 160 MHz | Measured by |
|---|---|---|---|---|---|---|
| Cycles per vector per pass, sustained workload | at most 870 | 794 | 794 | 794 | 794 | bench, workload run |
| Core clock, setup at slow / typical / fast | 7.27 or 6.25 ns, met | +1.357 / +2.219 / +2.651 ns | +1.264 / +2.280 / +2.672 ns | +0.367 / +1.229 / +1.661 ns | +0.274 / +1.290 / +1.682 ns | sign-off slack |
| Hold at slow / typical / fast | met | +0.378 / +0.213 / +0.113 ns | +0.383 / +0.212 / +0.116 ns | the same as 137.5 MHz | the same as 137.5 MHz | sign-off slack |
| Scan test at 25 MHz, setup (slow) and hold (fast) | met | +12.764 and +0.113 ns | +11.184 and +0.116 ns | the same | the same | sign-off slack, shift mode; `make capture-report` |
| Stall and broadcast paths, worst setup (slow) and hold (fast) | met, no exception | +1.472 ns (edge 1), +0.215 ns (edge 3) | +1.391 ns (edge 1), +0.213 ns (edge 3) | +0.482 ns (edge 1), +0.215 ns | +0.401 ns (edge 1), +0.213 ns | `make path-report` |
| Stall to the lane clock gates, setup (slow) | met | +3.985 ns | +4.670 ns | +2.995 ns | +3.680 ns | `make path-report` |
| DMA inputs, stream outputs, `vec_ready`, setup (slow) / hold (fast) | met within the port budgets | +1.622 / +0.140, +2.165 / +0.163, +1.433 / +0.228 ns | +1.696 / +0.176, +2.209 / +0.194, +1.558 / +0.188 ns | +0.632, +1.175, +0.443 ns | +0.706, +1.219, +0.568 ns | `make handoff-check` (the block's reference session) |
| AXI inputs and outputs, setup (slow) / hold (fast) | met within the port budgets | +5.629 / +0.118, +5.975 / +0.158 ns | +5.566 / +0.113, +5.964 / +0.158 ns | +3.649, +3.995 ns | +3.586, +3.984 ns | `make handoff-check` |
| Transition, data and clock nets | 0.5 ns and 0.25 ns | met | met | met | met | sign-off electrical |
| Clock skew in the core domain | 0.6 ns | 0.225 ns (sign-off); 0.493 ns spread with the SRAM clocks taken early (slow) | 0.239 ns; 0.472 ns spread | the same layout | the same layout | sign-off clocks; `make clock-skew` |
| Starting utilization of the L | 53% | 52.9% at the floorplan, 55.6% at placement | 52.9% (53.1% with the spares), 55.8% | the same layout | the same layout | floorplan script; floorplan check on the placed DEF (-0.5 / +3.0 points) |
| Outline, `die_area_um2` | at most 3,643,100 um2 | 3,643,097 um2 | 3,643,097 um2; ports, pins, pin order and outline equal to release 2.0's | the same | the same | sign-off goals; frozen in kpiv_160 |
| Static IR drop per rail | 3% | 0.12% (1.43 mV) | 0.17% (2.08 mV) | 0.14% (1.66 mV) | 0.20% (2.42 mV) | sign-off ir |
| DRC, LVS, antennas, router | clean | clean, and 0 markers of 862 rules with the extra rules (drc-full-04) | clean, and 0 markers of 862 rules (drc-full-05) | the same layout | the same layout | sign-off decks and layout, `make drc-full` |
| Hand-off SDCs and timing models against the block | within 2 ps and 10 ps | 0.3 ps and 3.3 ps at most | 0.5 ps and 2.6 ps at most | the same | the same | `make handoff-check`, `make model-trial` at each grade |
| Models' `clk` to `axi_clk` checks: met from -0.3 to +0.6 ns, failed at -0.31 and +0.61 ns | both modes and corners | no checks | met and failed as required | no checks | met and failed as required | `make model-trial` at each grade |
| Cells | about 31,000 planned, 62,000 ceiling | 41,364 synthesized, 53,857 placed | 41,364 synthesized, 54,842 placed | the same | the same | sign-off size and placement |
| Power at the workload | | 89.9 mW | 90.3 mW | 104.6 mW | 105.0 mW | sign-off power |
| Wire length | | 2.972 m | 2.991 m | the same | the same | sign-off placement and routing |

## Status

Closed:

- Spare cells in the layout (specification, "Spare cells"): 20 clusters by
  unit, ties of their own at eight loads at most, the gates dont_touch after
  the tie step and the stitching, the flip-flops on their own domain's tree
  and in its scan chains. The floorplan and scan target check, the scan
  shift and the four-state reset check cover them, and the flow through
  global placement in CI places them.
- A metal-only change can use the spares: a trial on the final block put
  a spare buffer and two spare inverters in series on live nets and routed
  seven nets with no cell added, moved, resized or removed; sign-off's
  frozen check with the base layers kept, and its equivalence, routing,
  DRC, LVS, antenna, slack and electrical checks, passed on it
  ([runs/spare-trial-01.rst](runs/spare-trial-01.rst)).
- Timing models of both grades, modes and corners with related supply pins,
  the 0.25 ns clock-pin transition limit and the clock band checks, written
  by a script that make runs and held equal to a rebuild by sign-off. `make
  model-trial` meets the band's ends and fails 10 ps outside them at both
  grades (integration notes, "Supply pins, clock pins and clock checks in
  the models").
- SRAM clock pins fed from the nearest tree net that lands before the
  target: at most one buffer in front of a pin, against four in release 2.0.
- Both grades signed off on the new layout (signoff-08, and release-2.1
  under the release bars), with [frozen] against release 2.0's layout and
  the lock holding release 2.0's RTL; `make drc-full` clean (drc-full-05).
- design_160.json names its generator in a key of its own, since JSON has
  no comments (sign-off's design check passes with it), and `make
  check-grade` holds it to a fresh generation.
- Release 2.0's work stays closed: the 160 MHz grade's fixes at their causes
  ([runs/g160-01.rst](runs/g160-01.rst), [runs/g160-02.rst](runs/g160-02.rst)),
  the hand-off SDCs and their check, mutants and coverage (27 of 30, 19 of
  20; [runs/mutants.rst](runs/mutants.rst)).

Open and not checked:

- The plan's 28 spare clusters are 20: the SRAM columns and their channels
  take none, since clusters there broke the clock tree's spread limit, and
  the empty areas none, since clusters there stretched the tree. The
  resampler's cells in the bank channels have no spare within 150 um.
- The spare trial ran eight of sign-off's checks at 160 MHz and, of the
  own scripts, only the floorplan and scan target check (with the list of
  spares in use), on two short nets of one load each.
- The models' clock checks measure at the block's pins, where sign-off took
  the band before the input drivers: they are 16 ps optimistic at the late
  end and 19 ps pessimistic at the early end (slow corner). Only OpenSTA
  has read them.
- CI runs in two lanes since 67d2f87 and took 13.5 minutes alone on a
  clean clone of a821bae (run ci-18). Sign-off's function checks at
  137.5 MHz take 12.4 of them, so CI cannot fall much further while they
  run on eight threads.
- Sign-off's mutant check runs the top-level testbench alone, so the four
  survivors still count there (within its bars).
- The bench's nine runs took 123 s together in signoff-08, with a second
  sign-off beside it, over the 40 s that sign-off asks for.
- Sign-off's rtl check rests on 20,000 random cycles for 77 of 24,625
  compare points (resampler channel A's assembly register), and power leaves
  out glitches, as its notes say.
- Global routing ends with 11 gcell edges over the adjusted capacity (none
  short of real tracks); the detailed route is clean.
- The 18-lane build passes seven of the nine runs; its workload run misses
  870 cycles (1,313 a vector a pass) and its regs run needs the resampler
  to fall behind, which the slower array never lets happen.
- The chip's top-level team has taken neither grade's abstract nor models.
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

which runs, with the lines of each step, the model check, the check of
the 160 MHz grade's generated SDCs and design description, sign-off's lock,
design, bench, mutants and coverage checks at 137.5 MHz, its lock, design and
bench checks at 160 MHz, the unit testbenches, the flow through placement at
6.25 ns, equivalence of the placed netlist with the RTL, sign-off's early
constraint checks of both configurations on the placed DEF, the floorplan
and scan target check (spare cells included), the scan shift and the
four-state reset check. The first three run in one lane and the rest in a
second lane beside it, on eight and four threads. `.ci/run` installs its
packages and calls it from a clean checkout. A rehearsal of `.ci/run` on a
clean clone of a821bae with an empty HOME and nothing else running passed
12 of 12 steps in 13.5 minutes (run ci-18), and one on 67d2f87 in 15.4
minutes with a layout run of four threads beside it (ci-17).
With the steps in one lane, the clone of 3ac2a9c (the commit that states
release 2.1) passed in 19.9 minutes alone (ci-16) and that of 7e7bdb1
(release 2.1) in 25.7 minutes beside the release run (ci-15). A rehearsal
on a clean clone of 5216ff4 on a newly laid machine passed 12 of 12 in 9.8
minutes (run ci-14). One before it, with the whole environment stripped
(no `PDK_ROOT` or `FLOW_HOME`), failed 8 of 12 steps on missing kit files
without naming the cause; make now stops at once and names the missing
setting.

`make signoff` rebuilds every stage to GDS, builds release 2.0's layout from
its commit for the [frozen] table (`make frozen-start`), and runs the whole
sign-off at both grades with `--record`, then the own scripts: at both grades
the stall and broadcast path report, the capture report, the hand-off check
and the model trial (port groups and the clock band checks), and once the
clock skew, scan shift, four-state check and abstract trial. `make
record-spares-picture` draws the spare clusters on the placed block for the
run record. `make release` does the same with sign-off's release
bars, the two sign-off runs side by side. The spare trial's targets are retired, and its record stays in runs/.
`make drc-full` runs the kit's DRC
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
| signoff/ | sign-off configurations (137.5 MHz and 160 MHz for releases 2.1 and 2.2, and the DRC with the extra rules), the locked limits of both grades and the grid's feed points |
| scripts/ | floorplan check, feed points, path, clock skew, capture and endpoint-class reports, hand-off check, model trial, grade generator |
| doc/ | specification, interface, arithmetic, integration notes, review |
| runs/ | table and records of the runs that decided something |
