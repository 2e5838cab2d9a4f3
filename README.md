# Firefinch-TSC

Firefinch-TSC is a touch controller for 12-inch in-cell automotive displays, implemented in IHP SG13G2. It
takes digitized sense samples from four TDDI source drivers over four 4-bit links, correlates every sample at
eight frequencies in four demodulator lanes, keeps a noise spectrum per channel to choose the drive
frequency, tracks up to ten touches on the 48 x 30 electrode matrix and reports them to the host over SPI.
The chip runs at 115.2 MHz and holds twelve SRAM macros inside a 66-pad ring.

![Placed layout](doc/layout.png)

The picture shows the finished database of run R5 (RTL of commit 3b7cb9e, flow of commit 459057a): the pad
ring with the 24 link pads on the south edge, the Q and I rows of accumulator macros with the lane logic
between them, and the north row of single-port macros.

## Targets and results

The targets of the specification against the measured results are given in the following table. Figures
name the run and commit that made them; runs/ holds the records. Run R5 took the clock-gated RTL of commit
3b7cb9e with the flow of commit 459057a to a GDS with seal ring and fill, and its sign-off ran with
`make signoff` on that build.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Demodulation throughput | at least 57.6 MS/s | 57.6 MS/s (bench_demod_msps) | signoff bench, R5 |
| Hop latency, listen slot to drv_freq | at most 384 clk cycles | 341 (bench_max_hop_cycles) | signoff bench, R5 |
| Image engine, one frame | at most 1,600 clk cycles | 1,130 (bench_max_image_cycles) | signoff bench, R5 |
| Setup, func and doze, every corner, extracted | met | slow: -0.553 ns, TNS -3.879 ns on 31 endpoints (missed); typical and fast met | signoff slack, R5, 459057a |
| Hold, func and doze, every corner | met | met | signoff slack, R5 |
| Setup and hold, shift | met | setup met; hold -0.749 ns at slow on 4 clock-gate enables of the link FIFOs (missed) | signoff slack, R5 |
| Slew, capacitance, fanout | within limits | at slow 15 slew and 5 capacitance pins over, at typical and fast 1 slew pin (missed) | signoff electrical, R5 |
| Clock-pin slew at typical | at most 150 ps | 183 ps on 3 link FIFO entries (missed) | signoff clocks, R5 |
| Routing, antennas | clean | 0 router violations, 0 antenna nets, no short | signoff routing and antenna, R5 |
| DRC on the GDS with seal ring and fill | clean | 3 TM2.b markers at supply pad straps (missed); density met (Metal2 43.3%, lowest window above 25%); the kit's pad markers (Pad.fR) not counted, extra rules not run | signoff drc, R5 |
| LVS | clean | clean | signoff lvs, R5 |
| Static IR drop at full load | at most 1.6% | 0.24% on VDD, 0.21% on VSS, fed at the ten core pads | signoff ir, R5 |
| Full-load power, typical | (no limit) | 52.97 mW, pads included | signoff power, R5 |
| Idle power | at most 12% of full load | 8.53% of 61.52 mW (cells and SRAMs, final netlist and SPEF) | tests/power_ratio.py, R5 |
| Doze power | at most 30% of full load | 29.39% | tests/power_ratio.py, R5 |
| Size | about 32,000 cells (estimate) | 67,980 logic cells, 1,168,631 um2 | R5, RTL 3b7cb9e |
| Starting core utilization | 53% | 53.0% outline, 57.9% placed | R5 |
| Line and branch coverage | at least 90% | 99.32% of lines, 97.99% of branches | signoff coverage, R5 |
| Gate simulation, synthesized and final netlists | every run passes | 20 of 20 items | signoff gatesim, R5 |
| Scan shift through four chains at 20 MHz | every chain | 4 of 4 chains pass on the finished database (2,954 to 2,956 stages) | tests/scan_shift.py, R5 |
| No unknown control output after reset (four-state) | none | none | tests/reset_x.py, R5 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | signoff mutants, R5 |

## Status

The design is not signed off. Run R5 took the full-size chip with its clock gates through clock trees
balanced per gate, shift-mode hold repair, routing, an ECO, the GDS with seal ring and fill, and
`make signoff`. Every miss stands in signoff/pending with its figure, and runs/route-5.rst has the
diagnosis. The remaining setup misses are the performance counter's carry, the lanes' stage-1 sample
registers fed by drive_frequency, the frame SRAMs' inputs and three clock-gate enables. The shift-mode misses
are clock-gate enables, which no stage after placement repairs in that mode.

The kit's extra DRC rules are not run: on this die they took over 1 h 38 min in run R3 without finishing,
and the configuration leaves them out as a release of this size does (decks.extra_rules).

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
and `signoff run signoff/firefinch.toml --only lock,design,bench,coverage,mutants`. Build output goes to build/, which
may be a link to a cache folder. CI judges the placed database; `make signoff` passes `-D stage=finish` so that
signoff reads the finished one.

## Hand-off views

`make views` writes the hand-off views from the finished database (build/flow/finish.odb) and the files that
the finish stage writes beside it, and stops with an error when a view is missing or empty. Each Liberty
corner, each mode's SDC and the simulation netlist are written by flow/views.tcl in an OpenROAD session of
their own, because with several corners loaded every timing view takes the slow corner's delays. The views
are given in the following table. They stay in build/ and are not committed.

| View | Path under build/ | Written by |
|---|---|---|
| GDS with seal ring and fill | flow/firefinch.gds | `make finish`, checked by `make views` |
| abstract LEF | flow/firefinch.lef | `make finish`, checked by `make views` |
| netlist for LVS, pad ring and physical cells included | flow/firefinch.v | `make finish`, checked by `make views` |
| netlist for simulation, without fill, decap, tap, antenna, pad filler, corner, bond pad and supply pad cells | flow/firefinch_logic.v | `make views` |
| Liberty of the functional mode at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) | flow/firefinch_slow.lib, flow/firefinch_typ.lib, flow/firefinch_fast.lib | `make views` |
| SPEF | flow/firefinch.spef, copied to flow/firefinch_slow.spef, flow/firefinch_typ.spef, flow/firefinch_fast.spef | `make finish`, copied by `make views`; the platform has one set of extraction rules, so the three files are the same extraction under each corner's name |
| SDC of each mode as read | flow/firefinch_func.sdc, flow/firefinch_doze.sdc, flow/firefinch_shift.sdc | `make views` (read_sdc, then write_sdc) |
| pinout | doc/pinout.rst (committed) | `make pinout`, generated by flow/pinout.py |

`make signoff` builds the views first and checks the pinout with `make pinout pinout-case`. The case swaps two
link pads in a copy of the database (tests/cases/swap_pads.tcl), on which flow/pinout.py must fail.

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
