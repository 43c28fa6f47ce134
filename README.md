# Kakariki-PIV

Kakariki-PIV is the PIV correlation engine of a flow camera SoC. It takes a
pair of 64x64-pixel tiles from the camera's DMA, runs one to four passes of
window-deformation correlation over 49 grid points (16x16 windows, a residual
search of plus or minus 4 pixels, 27 correlation lanes, a Gaussian peak fit
and a normalized median test), and streams the validated vectors out. It is
one flat block on IHP SG13G2 at 137.5 MHz with eight SRAM macros.

![Placed block](runs/layout.png)

## Targets and results

The figures come from the runs named in the last column; the table says at
which commit each run was made.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per vector per pass, sustained workload | at most 870 | 794 | bench, workload run, commit 2f4118c |
| Core clock | 7.27 ns | placed, ideal clocks: +0.52 ns worst setup slack at the slow corner | placement, commit 2059ee8 |
| Cell count | about 31,000 planned, 62,000 ceiling | 42,526 after synthesis | synthesis, commit 2059ee8 |
| Starting utilization of the L | 53% | 54.8% of the L-shaped core after placement | placement, commit 2059ee8 |
| Clock skew, core domain | 0.6 ns | not measured yet (no clock tree) | |
| Setup and hold, both modes, slow and fast | met | not measured yet (not routed) | |
| Static IR drop per rail | 3% | not measured yet | |
| DRC and LVS | clean | not run yet | |

## Status

Closed:

- Specification, interface specification, arithmetic, integration notes
  (started) and the design review table in doc/.
- Bit-exact reference model and its seven test cases.
- RTL of every unit at full size (27 lanes), integrated; the top-level
  testbench's seven runs pass bit-exact, and sign-off's lock, design, bench,
  coverage (98.8% of lines, 97.5% of branches) and mutants checks pass. The
  18-lane build passes the bench runs that do not measure throughput
  (`make sim-lanes18`); it needs 1,313 cycles per vector per pass.
- Constraints for the func and shift modes, and the flow through placement on
  the L floorplan with scan chains, equivalence of the placed netlist with the
  RTL, the floorplan and scan target check, the scan shift and the four-state
  reset check.

Open:

- Clock tree, timing repair, routing, GDS, hand-off views and the whole
  sign-off run.
- Four mutants survive and need better tests (listed in runs/).
- The block is not signed off.

## Using the repository

The test command is

    make ci

which runs the model check, sign-off's lock, design and bench checks, the
flow through placement, equivalence of the placed netlist with the RTL,
sign-off's early constraint checks on the placed DEF, the floorplan and scan
target check, the scan shift simulation and the four-state reset check.
`.ci/run` calls it from a clean checkout. `make help` lists the other targets.

The project needs the machine's `signoff` command (version 1.6d), which is
the sign-off, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions, together with
OpenROAD, KLayout, Verilator, Python 3 and the IHP SG13G2 kit under
`$PDK_ROOT`. `build/` holds every result and is not committed.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | top-level testbench and a simulation model of the kit's clock gate |
| model/ | bit-exact reference model and the case generator |
| tests/ | test cases, unit testbenches, scan and four-state testbenches |
| constraints/ | SDC of the func and shift modes |
| flow/ | the layout flow, one script per stage |
| tools/ | the binding of the flow to the team's tools |
| signoff/ | sign-off configuration and the locked limits |
| scripts/ | the floorplan and scan target check and other helpers of the flow |
| doc/ | specification, interface, arithmetic, integration notes, review |
| runs/ | records of the runs that decided something |
