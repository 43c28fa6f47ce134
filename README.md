# Kakariki-PIV

Kakariki-PIV is the PIV correlation engine of a flow camera SoC. It takes a
pair of 64x64-pixel tiles from the camera's DMA, runs one to four passes of
window-deformation correlation over 49 grid points (16x16 windows, a residual
search of plus or minus 4 pixels, 27 correlation lanes, a Gaussian peak fit
and a normalized median test), and streams the validated vectors out. It is
one flat block on IHP SG13G2 at 137.5 MHz with eight SRAM macros, and its
outline is an L around the image-sensor receiver.

![Routed block](runs/layout.png)

## Release 1.2

Release 1.2 is commit 38c4b34. It changes one function: a correlation
plane whose 81 values are all equal, as a blank or uniform tile gives, now
keeps the predictor as its vector instead of moving it by (-4, -4) pixels a
pass, and the vector is flagged NOPEAK in bit 31 of the vector word
(specification, "Release 1.2: flat correlation planes"). A sequence of pairs
in which no plane is flat gives the vectors of release 1.1 bit for bit.

The change is an ECO on the routed database of release 1.1, which `make`
still rebuilds exactly from the frozen RTL, testbench, model, constraints,
synthesis script and flow scripts. The function lives as patches in eco/,
and `make eco-layout` copies the fan-in cones of the 17 changed and 12 new
registers from a synthesis of the patched RTL into that database: 136 cells
copied, 45 swept, 12 scan flip-flops added, 216 repair buffers, no start
cell moved or resized, 890 nets routed again
([runs/eco-1.2.rst](runs/eco-1.2.rst)). The ECO's cells are marked in
[runs/layout-eco.png](runs/layout-eco.png).

`make release` in a clean clone of that commit with an empty build folder
gave **SIGNOFF PASS** for the ECO's configuration (32 passed; levels and
faults not applicable), with the [frozen] figures and the ECO's targets among
them, and SIGNOFF PASS for release 1.1's layout (31 passed) in the same run;
every own script and trial passed on both layouts, in 96 minutes
([runs/release-1.2.rst](runs/release-1.2.rst)). The ECO's
hand-off views are in views/eco, release 1.1's stay in views/.

Release 1.1 (commit 85cce56) and release 1.0 (commit ca78663) still build as
they were released, and main still rebuilds and signs off release 1.1's
layout in `make signoff`.

## Targets and results

Release 1.1's figures come from the run release-1.1 on the layout of commit
85cce56, and release 1.2's from the run release-1.2 on the ECO's layout of
commit 38c4b34. The picture above is of release 1.1's layout.

| Target | Specification | Release 1.1 (release-1.1) | Release 1.2 (release-1.2) | Measured by |
|---|---|---|---|---|
| Cycles per vector per pass, sustained workload | at most 870 | 794 | 794 | bench, workload run |
| Core clock, setup at slow / typical / fast | 7.27 ns, met | +0.992 / +1.987 / +2.498 ns | +0.299 / +1.983 / +2.497 ns | sign-off slack |
| Hold at slow / typical / fast | met | +0.408 / +0.226 / +0.121 ns | +0.410 / +0.227 / +0.121 ns | sign-off slack |
| Scan test at 25 MHz, shift and capture | met | setup +17.748 ns (slow), hold +0.121 ns (fast) | setup +17.747 ns (slow), hold +0.121 ns (fast) | sign-off slack, shift mode; `make capture-report` |
| Stall and broadcast paths, worst setup and hold at both corners | met, no exception | setup +1.070 ns (edge 4, slow), hold +0.231 ns (edge 3, fast) | setup +1.060 ns (edge 4, slow), hold +0.231 ns (edge 3, fast) | `make path-report` |
| Transition, data and clock nets | 0.5 ns and 0.25 ns | worst 0.469 and 0.181 ns (slow) | met (sign-off electrical) | sign-off electrical; OpenSTA over every pin (1.1) |
| Clock skew in the core domain | 0.6 ns | 0.181 ns | 0.181 ns | `make clock-skew`, sign-off clocks |
| Starting utilization of the L | 53% | 53.0% at the floorplan, 55.4% at placement | release 1.1's placement, 55,190 cells placed | floorplan script; floorplan check on the placed DEF, which allows -0.5 / +3.0 points |
| Outline, `die_area_um2` | at most 3,643,100 um2 | 3,643,097 um2 (1,908.48 by 1,908.90 um) | 3,643,097 um2 | sign-off goals |
| Static IR drop per rail | 3% | 0.14% (1.69 mV) | 0.14% (1.71 mV) | sign-off ir |
| DRC, LVS, antennas, router | clean | 0 markers of 590 main rules (0 of 862 with the extra rules, drc-full-03), clean, clean, 0 | 0 markers of the main rules, clean, clean, 0 | sign-off decks and layout, `make drc-full` |
| Hand-off SDCs and timing models against the block | within 2 ps and 10 ps | 0.3 ps and 2.8 ps at most | within 2 ps and 10 ps | `make handoff-check`, `make model-trial` |
| ECO targets: cells added, removed, nets rerouted | at most 438, 70, 978; none moved or resized | | 364, 45, 890; 0 and 0 | sign-off frozen and goals |
| Cells | about 31,000 planned, 62,000 ceiling | 42,526 synthesized, 54,871 placed | 42,850 synthesized, 55,190 placed | sign-off size and placement |
| Power at the workload | | 90.6 mW | 90.7 mW | sign-off power |

## Status

Both releases are signed off. Release 1.2: release-1.2 gave SIGNOFF PASS
under the release bars for the ECO's configuration, and every own script and
trial passed on the ECO's layout. Release 1.1:
release-1.1 gave SIGNOFF PASS under the release bars on its own layout, with
the same own scripts passing, and main still rebuilds and signs it off. The
project's own scripts are the floorplan and scan target check on the placed
and routed layout, feed points of the grid, stall and broadcast path report,
clock skew, capture report, scan shift through all eight chains, four-state
reset check, hand-off check, model trial and abstract trial. RTL freeze is
declared in the specification with the outline, which the locked limits
hold as a goal and both layouts keep: a bounding box of 1,908.48 by
1,908.90 um (`die_area_um2` 3,643,097 as sign-off reports it) and an L core
of 2,739,211 um2. Nothing is listed in signoff/pending.

Closed:

- Release 1.2's function, flat planes flagged NOPEAK, specified in the
  specification, interface and arithmetic, with the ECO's registers, cone
  sizes and targets. The patched model writes thirteen cases (five of them
  new), and the patched testbench adds the runs flat and flat_sequence, which
  fail on the released RTL. On the patched RTL sign-off's bench (nine runs),
  gate simulation, coverage (99.0% of lines, 98.0% of branches) and mutants
  (27 of 30, 19 of 20, the same four survivors as release 1.1) pass.
- The ECO on the routed database of release 1.1 as make stages, with sign-off
  of its own (signoff/kpiv_eco.toml: the locked limits, a [frozen] table from
  the release 1.1 database and the ECO's targets as goals), and the ECO's
  hand-off views in views/eco ([runs/eco-1.2.rst](runs/eco-1.2.rst)).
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
  allows over 10,000 cells; `make drc-full` runs them, and did so on release
  1.1's layout (drc-full-03) but not on the ECO's.
- Sign-off's rtl check rests on random cycles for 289 lane product bits, and
  power leaves out glitches, as its notes say.
- Global routing after the repair on the global routes ends with 13 gcell
  edges one or two tracks over the adjusted capacity (none short of real
  tracks); the detailed route is clean.
- On release 1.1's layout a flat field after blank frames still drifts by
  (-4, -4) pixels a pass, as its arithmetic defined; release 1.2 keeps the
  predictor and flags the vector.
- The ECO's new flat-plane logic holds release 1.2's worst setup path, +0.299
  ns at the slow corner against release 1.1's +0.992 ns. It crosses the die
  from the plane buffer's registers to the peak registers, as the released
  comparator beside it does.
- The patched testbench's nine runs took 51 s together in sign-off, while a
  layout ran beside it, over the 40 s that sign-off asks for; alone they
  took 28.5 s.
- The unit benches and the 18-lane build test the released RTL only. The
  patched model changes the backend unit bench's vectors, and the new runs
  were not tried on 18 lanes.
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
lock, design, bench, mutants and coverage checks, the same lock, design and
bench checks of the release 1.2 ECO's configuration on the patched copy, the
unit testbenches, the
flow through placement, equivalence of the placed netlist with the RTL,
sign-off's early constraint checks on the placed DEF, the floorplan and scan
target check, the scan shift and the four-state reset check. `.ci/run`
installs its packages and calls it from a clean checkout. A rehearsal of
`.ci/run` on a clean clone of 38c4b34 (release 1.2) with an empty HOME
passed 10 of 10 steps in 17.7 minutes, while release-1.2 ran on the same
machine. `make signoff`
rebuilds every stage to GDS and runs the whole sign-off, the own scripts,
the abstract trial, the hand-off check and the model trial on release 1.1's
layout, then builds the release 1.2 ECO on it (`make eco-layout`) and does
the same there with the ECO's configuration. `make release` does both with
sign-off's release bars, the two sign-off runs side by side (96 minutes in
release-1.2, on four cores each). `make drc-full` runs the kit's DRC deck with its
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
| rtl/ | SystemVerilog of the block as released in 1.1, one module per file |
| eco/ | release 1.2: patches to the RTL, model and testbench, the ECO's scripts and make stages |
| tb/ | top-level testbench and a simulation model of the kit's clock gate |
| model/ | bit-exact reference model and the case generator |
| tests/ | test cases, unit testbenches, scan and four-state testbenches |
| views/ | LEF abstract, timing models and hand-off SDCs of the routed block, written by `make views`; views/eco holds the ECO's |
| constraints/ | SDC of the func and shift modes |
| flow/ | the layout flow, one script per stage |
| tools/ | the binding of the flow to the team's tools |
| signoff/ | sign-off configurations (the block, the ECO, and the block's DRC with the extra rules), the locked limits and the grid's feed points |
| scripts/ | floorplan check, feed points, path, clock skew and capture reports, hand-off check and model trial |
| doc/ | specification, interface, arithmetic, integration notes, review |
| runs/ | table and records of the runs that decided something |
