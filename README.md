# Firefinch-TSC

Firefinch-TSC is a touch controller for 12-inch in-cell automotive displays, implemented in IHP SG13G2. It
takes digitized sense samples from four TDDI source drivers over four 4-bit links, correlates every sample at
eight frequencies in four demodulator lanes, keeps a noise spectrum per channel to choose the drive
frequency, tracks up to ten touches on the 48 x 30 electrode matrix and reports them to the host over SPI.
The chip runs at 115.2 MHz and holds twelve SRAM macros inside a 66-pad ring.

![Placed layout](doc/layout.png)

The picture shows the finished database of run R3 (flow of commit c74623f): the pad ring with the 24 link pads
on the south edge, the Q and I rows of accumulator macros with the lane logic between them, and the north row
of single-port macros.

## Targets and results

The targets of the specification against the measured results are given in the following table. Figures
name the run and commit that made them; runs/ holds the records. Run R3 is the first full pass to a GDS with
seal ring and fill, on the RTL of commit 5207127; its sign-off ran with `make signoff` on that build.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Demodulation throughput | at least 57.6 MS/s | 57.6 MS/s (bench_demod_msps) | signoff bench, R3 |
| Hop latency, listen slot to drv_freq | at most 384 clk cycles | 341 (bench_max_hop_cycles) | signoff bench, R3 |
| Image engine, one frame | at most 1,600 clk cycles | 1,130 (bench_max_image_cycles) | signoff bench, R3 |
| Setup, func and doze, every corner, extracted | met | slow: -1.588 ns on 17 BIST memory enables (missed); typical and fast met | signoff slack, R3, c74623f |
| Hold, func and doze, every corner | met | met | signoff slack, R3 |
| Setup and hold, shift | met | setup met; hold -0.084 ns on 2 to 4 link synchronizer stages (missed) | signoff slack, R3 |
| Slew, capacitance, fanout | within limits | 84 slew and 42 capacitance misses at slow, worst on SRAM BIST enables (2.70 ns) (missed) | signoff electrical, R3 |
| Clock-pin slew at typical | at most 150 ps | 304 ps on 6 NCO flops of lane 0 (missed) | signoff clocks, R3 |
| Routing, antennas | clean | 0 router violations, 0 antenna nets; 1 VDD-VSS short at a west supply pad strap (missed) | signoff routing and antenna, R3 |
| DRC and LVS on the GDS with seal ring and fill | clean | DRC: 851 markers (TV2.a 321, TV2.b 481, Slt.c.TM2 3, TM1.b 1, metal density 45), the kit's pad markers (Pad.fR) not counted, one part of the extra rules still running when this was written; LVS: one VDD-VSS short, the routing item's (missed) | signoff drc and lvs, R3 |
| Static IR drop at full load | at most 1.6% | 0.36% on VDD, 0.29% on VSS, fed at the ten core pads | signoff ir, R3 |
| Full-load power, typical | (no limit) | 80.9 mW, pads included | signoff power, R3 |
| Idle power | at most 12% of full load | 23.95% of 92.3 mW (missed) | tests/power_ratio.py, R3 |
| Doze power | at most 30% of full load | 43.62% (missed) | tests/power_ratio.py, R3 |
| Idle and doze with the clock gates | as above | 4.84% and 22.80% (estimates, placed netlist) | tests/power_ratio.py, R4 |
| Size | about 32,000 cells (estimate) | 70,267 logic cells, 1,172,048 um2 | R3, RTL 5207127 |
| Starting core utilization | 53% | 53.0% outline, 58% placed, 60% routed | R3 |
| Line and branch coverage | at least 90% | 99.4% of lines, 99.1% of branches | signoff coverage, R3 |
| Gate simulation, synthesized and final netlists | every run passes | 20 of 20 items | signoff gatesim, R3 |
| Scan shift through four chains at 20 MHz | every chain | 4 of 4 chains pass on the finished database (2,953 to 2,955 stages) | tests/scan_shift.py, R3 |
| No unknown control output after reset (four-state) | none | none | tests/reset_x.py, R3 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | signoff mutants, R3 |

## Status

The design is not signed off. Run R3 took the full-size chip through clock trees, shift-mode hold repair,
routing, an ECO, the GDS with seal ring and tiled fill, and `make signoff`. Every miss stands in
signoff/pending with its figure and cause, and runs/route-3.rst has the diagnosis. The power ratios of the
RTL of run R3 miss their targets by far; the clock gates that answer them are committed, but with them the
scheduler's slot-gate enable and the performance counters miss setup after the clock trees (run R4), so the
RTL is not yet proposed for freeze. The candidate outline is derived in specification.rst, section 7.5.

signoff's routing check counts the 52 signal ports on the bond pads' TopMetal2 as nets above Metal5. That
item stays open as a fault of the check's reading of a pad ring, and tests/signal_layers.py stands in for
it: no signal or clock wire of the routed DEF lies above Metal5.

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
| `make finish` | the stages after placement: clock trees, shift-mode hold repair, global route, detailed route, ECO, then the GDS with seal ring and fill, the abstract LEF, the netlist and the SPEF |
| `make views` | one Liberty timing view of the finished chip for each corner, and the SDC as read |
| `make signoff` | the full sign-off on the finished database and GDS, then the project's own checks on it |
| `make power-ratio` | idle and doze power against full load on the final netlist with its SPEF |
| `make shift-capture` | the proof behind the shift mode's false path to the scan flops' D pins |
| `make signal-layers` | no signal or clock wire of the routed DEF above Metal5, in place of signoff's top_layer item |
| `make check` | the floorplan and scan target check on the placed database |
| `make early` | signoff's early check of constraints on the placed database |
| `make lanes` | synthesis at 3, 4 and 5 lanes with the cell count of each |
| `make scan-shift`, `make reset-x` | the project's own scan shift and four-state reset checks |

Each of the project's own checks has a `-case` target that shows it failing on a bad input.

`make ci` runs, in order, the flow through placement, the floorplan check and its failing case
(tests/cases/bad_floorplan.tcl), signoff's early check, the placement, macro and grid checks, the shift-mode
proof and its failing case (tests/cases/bad_scan_cell.lib), the four-state reset check and its failing case,
and `signoff run signoff/firefinch.toml --only lock,design,bench,mutants`. Build output goes to build/, which
may be a link to a cache folder. CI judges the placed database; `make signoff` passes `-D stage=finish` so that
signoff reads the finished one.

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
