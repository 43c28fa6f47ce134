# Kakariki-PIV

Kakariki-PIV is the PIV correlation engine of a flow camera SoC. It takes a
pair of 64x64-pixel tiles from the camera's DMA, runs one to four passes of
window-deformation correlation over 49 grid points (16x16 windows, a residual
search of plus or minus 4 pixels, 27 correlation lanes, a Gaussian peak fit
and a normalized median test), and streams the validated vectors out. It is
one flat block on IHP SG13G2 with eight SRAM macros, signed off at 137.5 MHz
and, as a faster grade, at 160 MHz, in an L-shaped outline around the
image-sensor receiver.

![Routed block of release 3.0](runs/layout.png)

Release 3.0 rolls release 2.2's outlier interrupt into the RTL and cuts the
power at the workload by clock gating by register group, tile bank reads only
for new words and smaller clock leaf buffers, with the function, cycle
counts, outline, pins and pin order of release 2.2 (specification, section
Power recovery). The release 3.0 figures come from run signoff-14 on the candidate layout
power-02 (commit 72fb938), release 2.2's from signoff-10. Release 3.0 is
not signed off yet: one check fails (see Status).

## Targets and results

| Target | Limit (137.5 / 160 MHz) | 2.2, 137.5 MHz | 3.0, 137.5 MHz | 2.2, 160 MHz | 3.0, 160 MHz | Measured by |
|---|---|---|---|---|---|---|
| Power at the workload (typical, func) | 81.2 / 94.5 mW | 90.3 mW | 43.7 mW | 105.0 mW | 50.8 mW | sign-off power and goals |
| Cycles per vector per pass, sustained workload | at most 870 | 794 | 794 | 794 | 794 | bench, workload run |
| Setup at slow / typical / fast, func | met; +0.10 ns at slow, 160 MHz | +1.264 / +2.280 / +2.672 ns | +1.347 / +2.246 / +2.645 ns | +0.274 / +1.290 / +1.682 ns | +0.357 / +1.256 / +1.655 ns | sign-off slack |
| Hold at slow / fast, func | +0.10 ns at both | +0.385 / +0.110 ns | +0.352 / +0.115 ns | the same | +0.352 / +0.115 ns | sign-off slack |
| Scan shift at 25 MHz, setup (slow) / hold (fast) | met | +11.160 / +0.110 ns | +12.675 / +0.115 ns | the same | +12.675 / +0.115 ns | sign-off slack, shift mode |
| Clock skew in the core domain | 0.6 ns | 0.239 ns | 0.348 ns | the same | 0.348 ns | sign-off clocks |
| Static IR drop per rail | 3% | 0.17% | 0.12% | 0.20% | 0.14% | sign-off ir |
| Cells synthesized / placed | about 31,000 planned | 41,597 / 54,842 | 34,933 / 50,249 | the same | the same | sign-off size and placement |
| Utilization of the L core, floorplan / placement | 53% at the start, 56% at most placed | 53.1% / 55.8% | 51.2% / 53.9% | the same | the same | floorplan script and check |
| Wire length |  | 2.996 m | 2.955 m | the same | the same | sign-off routing |
| Outline, ports, pins, pin order | release 2.1's | kept | kept ([frozen] 4 of 4) | kept | kept | sign-off frozen |

## Status

Closed, on the candidate layout power-02 unless named:

- The outlier interrupt of release 2.2 is hand-written RTL, the bench is the
  locked one with its `outlier_irq` runs, and the metal-only stage, its
  patches and configurations left main (their records stay in runs/).
  Sign-off's lock passes, and its design, bench, coverage and mutants checks
  pass at both grades. doc/interface.rst states the cycle relation between
  a W1C of `OUTLIER` and a replace event.
- The power recovery: 196 clock gates in place of 38 (lanes by group, the
  resampler, validator, peak unit and control units), tile bank reads only
  for new words, and clock leaf clusters driven by `sg13g2_buf_4`
  (specification, section Power recovery; record
  [runs/power-recovery.rst](runs/power-recovery.rst)).
- Every new gate opens on its domain's reset as well as its load, takes
  `scan_en` on its test enable, and has a unit bench that counts its loads
  over a sweep, a barrier and a stall. `tests/unit/plant_faults.py` ties
  each enable high and low: 120 of 120 planted faults fail their bench.
- Own checks on power-02: scan shift through 8 chains, the four-state
  check, the abstract trial, equivalence of the placed netlist and the unit
  benches pass; at both grades the path, capture, hand-off and skew reports
  pass (record [runs/release-3.0.rst](runs/release-3.0.rst)).
- The interface specification states the pair's beat count, the unlisted
  bits, the edges of `PAIR_DONE`, `DMA_ERROR`, `BUSY` and a pair's start,
  and the first window's wait in `STALL_RESAMPLER`; the integration notes
  give power-03's figures, power-02's where power-03 has none.
- Power at the workload: 43.7 mW at 137.5 MHz and 50.8 mW at 160 MHz,
  52% under release 2.2 and within both goals (signoff-14). Setup at
  160 MHz +0.357 ns at the slow corner, hold +0.115 ns at the fast and
  +0.352 ns at the slow corner, all over the +0.10 ns floors.

Open (the first three items stand in [tb/pending](tb/pending), the electrical one as a row for each grade):

- Electrical at both grades: signoff-14 found a `buf_1` driving tile bank
  2's tied BIST pins at 0.528 ns against 0.5 ns, since the router's timer
  gives a tie net no slew. The repair stage now sizes such drivers
  (power-03, the layout that make builds and whose views are committed,
  0.157 ns on power-02's parasitics), but power-03 has had no sign-off.
- The model trial fails at its early end in the shift mode at the fast
  corner: the model is 2.87 ps narrower than the band that sign-off covers
  at the pins, against the trial's 0.5 ps (pessimistic). The reports at
  both grades ran on power-03's DEF with power-02's parasitics and are to
  be run again on one layout.
- The utilization at the floorplan is 51.2% of the L core against the
  specification's 53% within half a point. The outline is frozen and the
  gates took out more hold multiplexers than they added; only a new outline
  or logic added to reach a size would restore it.
- Release 3.0 is not released: `make release` in a clean clone and `make
  drc-full` have not been run, so the release bars and the release's own
  checks are still to come. CI passed on a clean clone of cdfd936 with an
  empty HOME in 640 s (run ci-21).
- The early SRAM clocks still take 14 delay buffers after their feed points
  (the plan asks for a tap), and no sizing recovery after routing was tried.
- The compute gates of the lanes close only at pass barriers, so they save
  little. The peak unit still issues up to 196 unused plane reads (peaks on
  a plane's edge), kept because dropping them would move the cycle at which
  it frees each plane.
- The resampler unit bench takes two expected counts from internal
  signals. The control unit bench compares `IRQ_STATUS` on bits 0 to 2
  only, since it does not model replaced vectors.
- The bench's ten runs take about 170 s against sign-off's 40 s.
- The 18-lane build was not run on release 3.0's RTL. The chip's team has
  taken no abstract or model of any release.


## Using the repository

The test command is

    make ci

It runs the model check, the checks of the generated 160 MHz SDCs and
design description, sign-off's lock, design, bench, mutants and coverage
checks at 137.5 MHz and its lock, design and bench checks at 160 MHz, the
unit testbenches, the flow through placement at 6.25 ns, equivalence of the
placed netlist with the RTL, sign-off's early checks of both grades on the
placed DEF, the floorplan and scan target check, the scan shift and the
four-state reset check, in two lanes of eight and four threads. `.ci/run`
installs its packages and calls it from a clean checkout.

`make signoff` builds every stage to GDS and the hand-off views, checks the
floorplan, scan and feed-point targets, signs off `kpiv` (137.5 MHz, the
specification's limits) and `kpiv_160` (the grade's limits) with
`--record`, and runs the own scripts: at both grades the stall and
broadcast path report, the capture report, the hand-off check, the model
trial and the clock skew, and once the scan shift, the four-state check and
the abstract trial. `make release` does the same under sign-off's release
bars. `make power-table`, `make activity-table` and `make power-estimate`
give the power by class and unit, the register loads and SRAM accesses, and
an estimate of a layout stage; `make unit` and
`python3 tests/unit/plant_faults.py` run the unit benches and their planted
faults. `make help` lists the rest. Releases 1.0 to 2.2 rebuild from their
own commits (runs/release-*.rst give them).

The project needs the machine's `signoff` command (version 1.6d), which is
the sign-off, and the synthesis, layout, simulation and equivalence tools
that [tools/README.rst](tools/README.rst) lists with their versions, together
with OpenROAD, OpenSTA, KLayout, Verilator, Yosys, Python 3 and the IHP
SG13G2 kit under `$PDK_ROOT` with the flow's platform under `$FLOW_HOME`.
`build/` holds every result and is not committed.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | top-level testbench, a model of the kit's clock gate, the pending list |
| model/ | bit-exact reference model and case generator |
| tests/ | cases, unit testbenches with planted faults, scan, four-state and power dump wrappers |
| constraints/ | SDCs of both modes at 137.5 MHz and the 160 MHz grade's |
| flow/ | the layout flow, one script per stage |
| tools/ | the binding of the flow to the team's tools |
| signoff/ | sign-off configurations, locked limits, feed points |
| scripts/ | own checks and reports, power and activity tables |
| views/ | the abstract and the timing models and SDCs of both grades |
| doc/ | specification, interface, arithmetic, integration notes, review |
| runs/ | table and records of the runs that decided something |
