# Firefinch-TSC

Firefinch-TSC is a touch controller for 12-inch in-cell automotive displays, implemented in IHP SG13G2. It
takes digitized sense samples from four TDDI source drivers over four 4-bit links, correlates every sample at
eight frequencies in four demodulator lanes, keeps a noise spectrum per channel to choose the drive
frequency, tracks up to ten touches on the 48 x 30 electrode matrix and reports them to the host over SPI.
The chip runs at 115.2 MHz and holds twelve SRAM macros inside a 66-pad ring.

![Placed layout](doc/layout.png)

The picture shows the placed database of run P3 (commit 5024c69): the pad ring with the 24 link pads on the south edge, the Q and I rows of
accumulator macros with the lane logic between them, and the north row of single-port macros.

## Targets and results

The targets of the specification against the measured results are given in the following table. Figures
name the run and commit that made them; runs/ holds the records.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Demodulation throughput | at least 57.6 MS/s | 57.6 MS/s (bench_demod_msps) | bench workload, c5215ff |
| Hop latency, listen slot to drv_freq | at most 384 clk cycles | 341 (bench_max_hop_cycles) | bench hop, c5215ff |
| Image engine, one frame | at most 1,600 clk cycles | 1,130 (bench_max_image_cycles) | bench workload, c5215ff |
| Setup, func, slow corner, after placement | WNS within 5% of 8.68 ns (-0.43 ns) | WNS +0.182 ns, TNS 0 (ideal clocks) | P3, 5024c69 |
| Setup and hold after the clock tree and global route (func, estimated parasitics) | met | setup -1.029 ns (SPI pins), clk -0.21 ns; hold +0.011 slow, +0.026 fast | R1, 4216509 |
| Setup and hold, every mode, slow and fast, extracted | met | not run yet | |
| Idle power | at most 12% of full load | not measured yet | |
| Doze power | at most 30% of full load | not measured yet | |
| Static IR drop at full load | at most 1.6% (2% at 1.25 x) | not measured yet | |
| DRC and LVS on the GDS with seal ring and fill | clean | not run yet | |
| Size | about 32,000 cells (estimate) | 70,267 logic cells, 1,172,048 um2 | S1, 5207127 |
| Starting core utilization | 53% | 53.0% outline, 58% placed | P3, 5024c69 |
| Line and branch coverage | at least 90% | 99.4% of lines, 99.1% of branches | signoff coverage, cfa70a5 |
| Gate simulation, synthesized and placed netlists | every run passes | 20 of 20 items | signoff gatesim, 4fbd863 |
| Scan shift through four chains at 20 MHz | every chain | 4 of 4 pass on the placed database (2,953 to 2,955 stages) | tests/scan_shift.py, P3 |
| No unknown control output after reset (four-state) | none | none | tests/reset_x.py, 92ae92d |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | signoff mutants, c5215ff |

## Status

The design is not signed off. The full-size RTL, the bench, the reference model, the constraints for func,
doze and shift, and the flow through placement are in place, and placement meets setup at the slow corner
with ideal clocks. Continuous integration runs the flow through placement, the floorplan and scan check,
signoff's early, placement, macro and grid checks, and `signoff run --only lock,design,bench,mutants`.

The clock trees and global route have run (run R1: no overflow, macro clock lead 0.71 to 0.94 ns), but the
spi_sck tree leaves the SPI pin registers 1.45 ns ahead of its mean arrival, and detailed routing of an earlier
database stopped with about 7,250 Metal2 violations. Open: a clean detailed route, the GDS with seal ring and
fill, the full sign-off in every mode and corner, the power ratios, IR drop, simulation of the routed
netlist, and RTL freeze with its final outline. The design
is 2.2 times the planned 32,000 cells (runs/synth-lanes.rst), so the outline at 53% utilization is larger
than the plan's first core (specification.rst, section 7).

## Use

The repository needs the installed tools: OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog,
KLayout, Python 3, GNU make, the IHP SG13G2 kit in `$PDK_ROOT` and the flow scripts' platform files in
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command of continuous integration; it calls `make ci` |
| `make model` | the reference model's unit tests |
| `make bench` | `signoff run signoff/firefinch.toml --only design,bench` |
| `make place` | synthesis, floorplan, pad ring, macros, power grid, scan and placement |
| `make check` | the floorplan and scan target check on the placed database |
| `make early` | signoff's early check of constraints on the placed database |
| `make lanes` | synthesis at 3, 4 and 5 lanes with the cell count of each |
| `make scan-shift`, `make reset-x` | the project's own scan shift and four-state reset checks; `-case` targets show each failing |

`make ci` runs, in order, the flow through placement, the floorplan check and its failing case
(tests/cases/bad_floorplan.tcl), signoff's early check, the placement, macro and grid checks, the four-state
reset check and its failing case, and
`signoff run signoff/firefinch.toml --only lock,design,bench,mutants`. Build output goes to build/, which may
be a link to a cache folder.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file; `firefinch` is the chip with its pad ring, `tsc_core` the core |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model and its tests |
| constraints/ | SDC for the modes func, doze and shift |
| flow/ | the Tcl flow, one file per stage, and the floorplan check |
| signoff/ | the sign-off configuration and the specification's locked limits |
| doc/ | specification, interface, integration notes, design review, verification |
| runs/ | the table of runs and a record of each run that decided something |
| tests/cases/ | inputs written for the project's own checks |
