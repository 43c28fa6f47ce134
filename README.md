# Kakariki-PIV

Kakariki-PIV is the PIV correlation engine of a flow camera SoC. It takes a
pair of 64x64-pixel tiles from the camera's DMA, runs one to four passes of
window-deformation correlation over 49 grid points (16x16 windows, a residual
search of plus or minus 4 pixels, 27 correlation lanes, a Gaussian peak fit
and a normalized median test), and streams the validated vectors out. It is
one flat block on IHP SG13G2 at 137.5 MHz with eight SRAM macros, and its
outline is an L around the image-sensor receiver.

![Routed block](runs/layout.png)

## Release 1.1

Release 1.1 is commit 85cce56. `make release` (the whole flow, sign-off with
its release bars, the own scripts, the abstract trial, the hand-off check
and the model trial) ran in a clean clone of that commit with an empty build
folder and gave **SIGNOFF PASS** (31 passed; frozen, levels and faults not
applicable), with every own script and trial passing on the same layout. Its record is
[runs/release-1.1.rst](runs/release-1.1.rst). The RTL and the top-level
testbench are those of release 1.0 (the RTL of commit 01ab95f, held by the
locked copy), and the layout changed. The hand-off views are in views/ and
the integration notes in doc/integration.rst.

What changed from release 1.0 (commit ca78663, which still builds as it was
released):

- The hand-off SDCs stand alone. `make views` writes one per mode and
  corner, with every port budget written out against that corner's mean
  clock arrival, and the parasitics of each corner. `make handoff-check`
  shows that they give the block's own slacks within 0.3 ps, and failed on
  release 1.0's SDCs ([runs/handoff-views.rst](runs/handoff-views.rst)).
- The shift mode times capture as well. It leaves `scan_en` free with
  `test_mode` high, and `axi_clk` is a copy of `clk` in it, with the
  functional band between them.
- Both modes limit transitions to 0.5 ns on data and 0.25 ns on clock nets,
  as the specification derives. The worst data transition fell from 2.138 ns
  to 0.469 ns at the slow corner. The flow's design repair meets the limits,
  and tie cells now serve a few nearby loads on nets that nothing rebuffers.
- The timing models were compared with the block at a stand-in top level
  (`make model-trial`): 72 figures within 2.8 ps, with a tolerance of 10 ps,
  and a failure when the fast models stand in for the slow ones.
- `axi_clk`'s tree is balanced to `clk` in finer steps, and the floorplan
  keeps the outline frozen at RTL freeze.

## Targets and results

Every figure comes from the run release-1.1 on the layout of commit 85cce56,
which is also the layout of signoff-05. The picture is of that layout.

| Target | Specification | Measured (release-1.1) | Measured by |
|---|---|---|---|
| Cycles per vector per pass, sustained workload | at most 870 | 794 | bench, workload run |
| Core clock, setup at slow / typical / fast | 7.27 ns, met | +0.992 / +1.987 / +2.498 ns | sign-off slack |
| Hold at slow / typical / fast | met | +0.408 / +0.226 / +0.121 ns | sign-off slack |
| Scan test at 25 MHz, shift and capture | met | setup +17.748 ns (slow), hold +0.121 ns (fast) | sign-off slack, shift mode; `make capture-report` |
| Stall and broadcast paths, worst setup and hold at both corners | met, no exception | setup +1.070 ns (edge 4, slow), hold +0.231 ns (edge 3, fast) | `make path-report` |
| Transition, data and clock nets | 0.5 ns and 0.25 ns | worst 0.469 and 0.181 ns (slow) | sign-off electrical; OpenSTA over every pin |
| Clock skew in the core domain | 0.6 ns | 0.181 ns spread of arrivals (slow), 0.181 ns sign-off skew | `make clock-skew`, sign-off clocks |
| Starting utilization of the L | 53% | 53.0% at the floorplan, 55.4% at placement | floorplan script (cells with flip-flops counted as scan flip-flops, and the SRAMs, over the L core); floorplan check on the placed DEF, which allows -0.5 / +3.0 points |
| Outline, `die_area_um2` | at most 3,643,100 um2 | 3,643,097 um2 (1,908.48 by 1,908.90 um) | sign-off goals |
| Static IR drop per rail | 3% | 0.14% (1.69 mV) | sign-off ir |
| DRC, LVS, antennas, router | clean | 0 markers of 590 main rules (0 of 862 with the extra rules, drc-full-03 on the same layout), clean, clean, 0 | sign-off decks and layout, `make drc-full` |
| Hand-off SDCs and timing models against the block | within 2 ps and 10 ps | 0.3 ps and 2.8 ps at most | `make handoff-check`, `make model-trial` |
| Cells | about 31,000 planned, 62,000 ceiling | 42,526 synthesized, 54,871 placed | sign-off size and placement |
| Power at the workload | | 90.6 mW | sign-off power |

## Status

The block is released and signed off: release-1.1 gave SIGNOFF PASS under
the release bars, and the project's own scripts (floorplan and scan target
check on the placed and routed layout, feed points of the grid, stall and
broadcast path report, clock skew, capture report, scan shift through all
eight chains, four-state reset check, hand-off check, model trial) and the
abstract trial passed on the same layout. RTL freeze is declared in the
specification with the outline, which the locked limits hold as a goal and
the floorplan keeps: a bounding box of 1,908.48 by 1,908.90 um
(`die_area_um2` 3,643,097 as sign-off reports it) and an L core of
2,739,211 um2. Nothing is listed in signoff/pending.

Closed:

- Specification, interface, arithmetic, integration notes and the review
  table (24 findings, each with its fix and the test or run that covers it).
- Bit-exact reference model and eight test cases; RTL at full size; the
  top-level testbench's seven runs; coverage (99.0% of lines, 97.9% of
  branches) and mutants (27 of 30, 19 of 20) under sign-off.
- The four unit testbenches (`make unit`, in CI), each seen failing on a
  planted fault ([runs/unit-faults.rst](runs/unit-faults.rst)). The array
  bench is the test of the plane-full stall, which no port sequence causes,
  and fails if it sees none (15 in its run).
- The kit's full DRC deck with its extra rules on the routed block: 862
  rules, no marker ([runs/drc-full-03.rst](runs/drc-full-03.rst)).
- The 18-lane build passes five of the seven bench runs (`make
  sim-lanes18`). Its workload run misses 870 cycles, since it needs 1,313
  cycles per vector per pass, so 27 lanes are shipped, and its regs run fails
  the check that the straddle case makes the resampler fall behind, which
  the slower 18-lane array never lets happen.
- Flow from RTL to GDS and the hand-off (`make views`: LEF abstract of the
  L, and for the functional and shift modes at the slow and fast corners a
  timing model and an SDC that stands alone, with the netlist and the
  parasitics of each corner). The abstract, the models and the SDCs are
  committed in views/, and sign-off holds them equal to a rebuild.
- The hand-off check and the model trial, each seen failing on a bad input
  ([runs/handoff-views.rst](runs/handoff-views.rst)).
- Capture in test mode, timed by the shift mode's constraints.
- The abstract trial at a stand-in top level (`make abstract-trial`):
  placement with a stand-in receiver in the notch, a TopMetal2 grid on every
  supply strap, and global routes to all 233 signal pins with no overflow
  ([runs/abstract-trial.rst](runs/abstract-trial.rst)).

Open and not checked:

- Four mutants survive, none of which any sequence at the ports reaches
  ([runs/mutants.rst](runs/mutants.rst)).
- The sign-off run itself leaves the kit's extra DRC rules out, which it
  allows over 10,000 cells; `make drc-full` runs them, and did so on this
  layout (drc-full-03).
- Sign-off's rtl check rests on random cycles for 289 lane product bits, and
  power leaves out glitches, as its notes say.
- Global routing after the repair on the global routes ends with 13 gcell
  edges one or two tracks over the adjusted capacity (none short of real
  tracks); the detailed route is clean.
- The flat field after blank frames drifts by (-4, -4) pixels a pass, as the
  arithmetic defines; software should clear the field after frames without
  particles.
- The chip's top-level team has taken neither the abstract nor the timing
  models. The abstract trial uses a stand-in chip and receiver, and its pin
  openings were not tried with a router that keeps every wire out of an
  obstruction. The models hold no path between `clk` and `axi_clk` inside
  the block, give the clock pins a 0.5 ns transition limit instead of
  0.25 ns, and name no related power pin; none was read by another vendor's
  tool ([runs/handoff-views.rst](runs/handoff-views.rst)).
- The capture report cannot separate capture from shift at a flip-flop,
  since the timer checks both inputs of a scan flip-flop whatever `scan_en`
  holds; sign-off's shift-mode figures cover both.

There is one level, so no flat timing across a hierarchy is needed.

## Using the repository

The test command is

    make ci

which runs, step by step with one line each, the model check, sign-off's
lock, design, bench, mutants and coverage checks, the unit testbenches, the
flow through placement, equivalence of the placed netlist with the RTL,
sign-off's early constraint checks on the placed DEF, the floorplan and scan
target check, the scan shift and the four-state reset check. `.ci/run`
installs its packages and calls it from a clean checkout. A rehearsal of
`.ci/run` on a clean clone of aa999b5 (release 1.1 and its records) with an
empty HOME passed 9 of 9 steps in 12.1 minutes. `make signoff`
rebuilds every stage to GDS and runs the whole sign-off, the own scripts,
the abstract trial, the hand-off check and the model trial, in about an hour
and a quarter on four cores, and `make release` does the same with
sign-off's release bars. `make drc-full` runs the kit's DRC deck with its
extra rules (about 50 minutes). Run one make at a time in a build folder,
since two can race on the stages' content stamps. `make help` lists the
other targets.

The project needs the machine's `signoff` command (version 1.6d), which is
the sign-off, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps,
together with OpenROAD, OpenSTA, KLayout, Verilator, Python 3 and the IHP SG13G2 kit
under `$PDK_ROOT`. `build/` holds every result and is not committed.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | top-level testbench and a simulation model of the kit's clock gate |
| model/ | bit-exact reference model and the case generator |
| tests/ | test cases, unit testbenches, scan and four-state testbenches |
| views/ | LEF abstract, timing models and hand-off SDCs of the routed block, written by `make views` |
| constraints/ | SDC of the func and shift modes |
| flow/ | the layout flow, one script per stage |
| tools/ | the binding of the flow to the team's tools |
| signoff/ | sign-off configurations (the block, and its DRC with the extra rules), the locked limits and the grid's feed points |
| scripts/ | floorplan check, feed points, path, clock skew and capture reports, hand-off check and model trial |
| doc/ | specification, interface, arithmetic, integration notes, review |
| runs/ | table and records of the runs that decided something |
