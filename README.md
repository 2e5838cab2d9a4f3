# Firefinch-TSC

Firefinch-TSC is a touch controller for 12-inch in-cell automotive displays, implemented in IHP SG13G2. It
takes digitized sense samples from four TDDI source drivers over four 4-bit links, correlates every sample at
eight frequencies in four demodulator lanes, keeps a noise spectrum per channel to choose the drive
frequency, tracks up to ten touches on the 48 x 30 electrode matrix and reports them to the host over SPI.
The chip runs at 115.2 MHz and holds twelve SRAM macros inside a 66-pad ring.

![Finished layout](doc/layout.png)

The picture is drawn from the GDS of run R32 (flow/gds_picture.py): the seal ring, the pad ring with its 66
bond pads (the 24 link pads on the south edge), the north row of single-port macros and the two rows of
two-port accumulator macros, and the TopMetal1 and TopMetal2 core ring and mesh over the standard-cell area.

## Status

The design is not signed off. Run R32 (runs/route-32.rst) is the finished layout of the RTL on main, and
`make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record RUN=R32` at 279c1f8 on it reads SIGNOFF OPEN: 27
checks pass, and electrical and routing stay open on their rows in signoff/pending. Lane 1's quadrature macro
output A_DOUT[2] drives 84.7 fF at slow against its 64 fF limit (electrical). The eco_final stage buffered
it, but its buffer was legalized 246.5 um from the pin. Routing is open on its top_layer 'tool:' row. Setup
and hold are met in every mode and corner, clock-pin slew passes, and DRC and LVS pass. The kit's extra DRC
rules, which signoff leaves out on a die of this size, find no marker on 39 windows, the filler layers and the
seal ring of the GDS (tests/drc_cuts.py).

Of the project's own checks, afe_clk1's skew misses its target: 0.761 ns at slow against 0.5 ns
(tests/clock_tree.py). It stands in signoff/pending with its cause. The tree stage holds afe_clk1 against one
far branch 1.7 ns after its earliest leaves, so nearly every leaf takes a delay chain, and routed those
chains spread. Runs R30, R31 and R31b missed this target through three different balances (afe_clk2
0.820 ns, afe_clk1 0.923 and 0.761 ns), and mending it needs the tree stage's balance changed and a new run
from the tree stage. tests/antenna_layers.py, which counts the SRAM inputs' own metal, finds one register
input inside lane 1's quadrature macro at a cumulative ratio of 208.4 against 200, also listed in
signoff/pending. Every other own check passes, the doze ratio among them (28.71% at slow).

## Targets and results

The targets of the specification against the measured results of run R32 (runs/route-32.rst), the finished
layout of the RTL on main, are given in the following table. Figures name the check or script that made
them, and doc/results.rst gives the power, IR drop and timing in full.

| Target | Limit | Result (run R32) | Check |
|---|---|---|---|
| Demodulation throughput | at least 57.6 MS/s | 57.6 MS/s | signoff bench |
| Hop latency, listen slot to drv_freq | at most 384 clk cycles | 341 | signoff bench |
| Image engine, one frame | at most 1,600 clk cycles | 1,130 | signoff bench |
| Setup, func and doze, every corner, extracted | met | met; slow +0.312 ns (access_address[0] to access_read_data[6]), typical +1.172 ns, fast +1.452 ns; TNS 0 | signoff slack |
| Hold, every mode and corner | met | met; fast +0.083 ns in func and doze (u_drive's acknowledge synchronizer), typical +0.131 ns, slow +0.193 ns; shift at least +0.117 ns | signoff slack |
| Setup, shift | met | met, +1.443 ns at slow | signoff slack |
| Slew, capacitance, fanout | within limits | **missed**: 19 of 28 items; lane 1's quadrature macro A_DOUT[2] drives 84.7 fF at slow, 76.25 fF typical and 67.82 fF fast (at most 64 fF), in every mode | signoff electrical |
| Clock-pin slew at typical | at most 150 ps | met in every mode (39 of 39 items) | signoff clocks |
| Routing, antennas | clean | no open, short or rule marker; 0 antenna nets | signoff routing and antenna |
| Antennas on the GDS, SRAM inputs' own metal counted, each diode from the layer that joins it | clean (the kit's ratio, at most 200) | **missed**: 8 items at 2 gate shapes of one register input inside lane 1's quadrature macro at (1817.1, 636.0) um, worst cumulative ratio 208.4 | tests/antenna_layers.py |
| DRC on the GDS with seal ring and fill | clean | clean: 3 of 3 items, the kit's main rules and density | signoff drc |
| DRC, the kit's extra rules | clean | clean on 41 cuts: 39 windows of 100 um (3.86% of the die) under the main and extra rules, the filler layers of the whole die and the seal ring whole; 89 Pad.fR markers at the kit's pad cells noted, as in signoff | tests/drc_cuts.py |
| LVS | clean | clean: 26 of 26 items; the SRAMs and the kit's pad cells compared as black boxes | signoff lvs |
| Static IR drop at full load | at most 1.6% | 0.275% (3.30 mV) on VDD, 0.264% (3.17 mV) on VSS, at 62.30 mW, fed at the core pads | signoff ir |
| Idle power, slow corner | at most 12% of full load | 9.64% of 51.01 mW (typical 9.54%) | tests/power_ratio.py |
| Doze power, slow corner | at most 30% of full load | 28.71% of 51.01 mW (typical 28.68%); 1.29 points to spare | tests/power_ratio.py |
| Die area | at most 10,098,544 um2 | 10,098,544 um2 (4,607 x 2,192 um) | signoff goals |
| Size | about 32,000 cells (estimate) | 79,742 cells after synthesis, buffers and ties aside | signoff size |
| Starting core utilization | 53% | outline fixed from 53% at RTL freeze; the RTL on main fills 55.9% of it, 61.6% placed | flow/check_floorplan.py |
| Line and branch coverage | at least 90% | 99.53% of lines, 98.33% of branches | signoff coverage |
| Gate simulation, synthesized and final netlists | every run passes | 24 of 24 items, the BIST run over all twelve macros among them | signoff gatesim |
| Scan shift through four chains at 20 MHz | every chain | 4 of 4 chains on the final netlist (3,236 to 3,238 shift stages) | tests/scan_shift.py |
| No unknown control output after reset (four-state) | none | none | tests/reset_x.py |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30 and 15 of 20 | signoff mutants |
| Clock trees (specification, section 4.2) | insertion at most 7.5 ns; skew at most 0.35 ns in a group, 0.8 ns over clk, 0.5 ns a link clock; macro lead 0.5 to 1.0 ns | **missed**: 93 of 94 within target; insertion 6.202 ns; skew over clk 0.788 ns, worst group 0.275 ns; link clocks 0.338 to 0.347 ns but afe_clk1 0.761 ns (missed); leads 0.667 to 0.895 ns | tests/clock_tree.py |

signoff's DRC runs the kit's main rules and its density rules on the whole GDS. The kit's extra rules took
over 1 h 38 min on this die without finishing, and the configuration leaves them out as signoff's setting
for a release of this size does (decks.extra_rules). tests/drc_cuts.py runs both decks with the kit's
run_drc.py on cuts of the GDS instead: windows with a 20 um margin, whose markers count only inside the
window, a cut of the filler layers of the whole die, which the extra rules' filler checks read, and the seal
ring's cell whole, whose rules need the complete ring. The die outside the windows is judged under the
extra rules only for fill and the seal ring.

signoff's routing check counts the 52 signal ports on the bond pads' TopMetal2 as nets above Metal5. That
item stays open as a fault of the check's reading of a pad ring ('tool:' row in signoff/pending), and
tests/signal_layers.py stands in for it: no signal or clock wire of the routed DEF lies above Metal5.

## Rebuild

`make signoff RUN=<name>` in a fresh clone with an empty build/ (a link to a cache folder serves) rebuilds
every stage from synthesis to the GDS with seal ring and fill, writes the hand-off views, runs `signoff run
signoff/firefinch.toml -D stage=finish` and the project's own checks, and writes doc/pinout.rst and the
results documents from that build. Each stage is redone only when the content of its inputs changes. In run
R32 the stages from synthesis to eco_final took 3 h 17 min on four threads a stage and fourteen for detailed
routing and the ECO routes, the finish stage 747 s, and `make signoff` about 2 h (runs/route-32.rst).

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
| `make finish` | the stages after placement: clock trees, shift-mode hold repair, global route, detailed route, the shift-mode and functional ECOs, the shift-hold stage, the eco_fix, eco_close and eco_final stages after them, then the GDS with seal ring and fill, the abstract LEF, the netlist and the SPEF |
| `make views` | the hand-off views of the finished chip (section below) |
| `make signoff RUN=<name>` | the views, the full sign-off on the finished database and GDS, the project's own checks, and the pinout and results documents |
| `make power-ratio` | idle and doze power against full load on the final netlist with its SPEF, judged at the slow corner |
| `make clock-tree` | insertion delay, skew and macro lead of the finished clock trees against the specification's targets; `tests/clock_tree.py --placement` judges a tree stage's database on wire estimates |
| `make pinout`, `make results RUN=<name>` | doc/pinout.rst from the finished database, and doc/results_power.rst and doc/results_timing.rst from the run's outputs |
| `make gds-picture` | the layout picture from the finished GDS |
| `make shift-capture` | the proof behind the shift mode's hold false paths to the scan flops' D pins and the clock gates' GATE pins |
| `make signal-layers` | no signal or clock wire of the routed DEF above Metal5, in place of signoff's top_layer item |
| `make drc-cuts` | the kit's main and extra DRC rules on cuts of the finished GDS: 39 windows, the filler layers of the whole die and the seal ring (about 15 min) |
| `make fill-rules` | the metal fill of routed-like wiring (tests/cases/ragged_metal.py) judged by the same decks |
| `make antenna-layers` | the kit's antenna deck on the finished GDS with each diode counted only from the layer that joins it, which sees the SRAM inputs' own metal that signoff's antenna check leaves out (about 35 min) |
| `make check` | the floorplan and scan target check on the placed database |
| `make early` | signoff's early check of constraints on the placed database |
| `make lanes` | synthesis at 3, 4 and 5 lanes with the cell count of each |
| `make scan-shift`, `make reset-x` | the project's own scan shift and four-state reset checks |

Each of the project's own checks has a `-case` target that shows it failing on a bad input.

`make ci` runs, in order, the flow through placement, the floorplan check and its failing case
(tests/cases/bad_floorplan.tcl), signoff's early check, the placement, macro and grid checks, the shift-mode
proof and its failing cases (tests/cases/bad_scan_cell.lib, tests/cases/bad_clock_gate.lib), the four-state reset check and its failing case,
the fill rules check and the failing case of tests/drc_cuts.py (a Metal2 filler 0.5 um wide), and `signoff run signoff/firefinch.toml --only lock,design,bench,coverage,mutants`. Build output goes to
build/, which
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
| Liberty of the functional mode at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C), one corner a session, written from the functional constraints without their set_driving_cell line so that no arc carries an input driver's delay | flow/firefinch_slow.lib, flow/firefinch_typ.lib, flow/firefinch_fast.lib | `make views` |
| SPEF | flow/firefinch.spef (nominal), flow/firefinch_slow.spef, flow/firefinch_typ.spef, flow/firefinch_fast.spef | `make finish`, then `make views`; the kit has one set of extraction rules with nominal values, so each corner's file is that extraction with the corner's capacitance unit (1.12 at slow, 1 at typical, 0.88 at fast, flow/config.tcl), as sign-off reads the corners, and each Liberty view is timed on its own corner's file |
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
