# Firefinch-TSC

Firefinch-TSC is a touch controller for 12-inch in-cell automotive displays, implemented in IHP SG13G2. It
takes digitized sense samples from four TDDI source drivers over four 4-bit links, correlates every sample at
eight frequencies in four demodulator lanes, keeps a noise spectrum per channel to choose the drive
frequency, tracks up to ten touches on the 48 x 30 electrode matrix and reports them to the host over SPI.
The chip runs at 115.2 MHz and holds twelve SRAM macros inside a 66-pad ring.

![Finished layout](doc/layout.png)

The picture is drawn from the GDS of run R21 (flow/gds_picture.py): the seal ring, the pad ring with its 66
bond pads (the 24 link pads on the south edge), the north row of single-port macros and the two rows of
two-port accumulator macros, and the TopMetal1 and TopMetal2 core ring and mesh over the standard-cell area.

## Release 1.7

Release 1.7 is the commit that adds this section, and replaces release 1.6 (run R19). Its figures come from
run R21 (runs/route-21.rst, section 4): `make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record RUN=R21` in a
fresh clone of commit 58c3b3a with an empty build folder, from synthesis to the GDS with seal ring and fill,
the views, the sign-off and the project's own checks. The release commit keeps every build input of that
run; it adds the run's record and its generated documents (doc/pinout.rst, doc/results_power.rst,
doc/results_timing.rst, runs/signoff.csv) and this picture. signoff reads SIGNOFF OPEN: 27 checks pass, and
only the routing check's top_layer item stays open, as a fault of the check ('tool:' row in signoff/pending),
with tests/signal_layers.py standing in for it. Release 1.7 is therefore not signed off by signoff's
verdict. Every project check passes, tests/antenna_layers.py among them (release 1.6 failed it on three
gates).

## Targets and results

The targets of the specification against the measured results of run R21 (commit 58c3b3a) are given in the following table.
Figures name the check or script that made them; runs/ holds the records, and doc/results.rst gives the
power, IR drop and timing in full.

| Target | Limit | Result (run R21) | Check |
|---|---|---|---|
| Demodulation throughput | at least 57.6 MS/s | 57.6 MS/s | signoff bench |
| Hop latency, listen slot to drv_freq | at most 384 clk cycles | 341 | signoff bench |
| Image engine, one frame | at most 1,600 clk cycles | 1,130 | signoff bench |
| Setup, func and doze, every corner, extracted | met | met; slow +0.342 ns, typical +0.985 ns, fast +1.344 ns; TNS 0 | signoff slack |
| Hold, every mode and corner | met | met; worst +0.073 ns (fast corner, every mode); slow +0.275 ns | signoff slack |
| Setup, shift | met | met, +1.994 ns at slow | signoff slack |
| Slew, capacitance, fanout | within limits | met at every corner and mode (28 of 28 items) | signoff electrical |
| Clock-pin slew at typical | at most 150 ps | 85.55 ps (u_core.g_link[0].u_link.framing_event); 0 of 12,009 pins over | signoff clocks |
| Routing, antennas | clean | no open, short or rule marker; 0 antenna nets | signoff routing and antenna |
| Antennas on the GDS, SRAM inputs' own metal counted, each diode from the layer that joins it | clean (the kit's ratio, at most 200) | clean: no item; run R19's GDS: 3 gates over 200, worst 215.7; run R17's: 58 gate shapes, worst 271.3 | tests/antenna_layers.py |
| DRC on the GDS with seal ring and fill | clean | clean: 3 of 3 items, rules and density; the 775 Pad.fR markers where a bond pad meets its I/O cell, inside the pad cells, not counted; extra rules not run | signoff drc |
| LVS | clean | clean: 26 of 26 items; the SRAMs and the kit's pad cells compared as black boxes | signoff lvs |
| Static IR drop at full load | at most 1.6% | 0.283% (3.40 mV) on VDD, 0.230% (2.76 mV) on VSS, at 63.24 mW, fed at the core pads | signoff ir |
| Full-load power, typical, pads included | (no limit) | 63.24 mW over the bench's full-load window | signoff power |
| Idle power, slow corner | at most 12% of full load | 8.96% of 50.52 mW (typical 8.88%); 3.04 points to spare | tests/power_ratio.py |
| Doze power, slow corner | at most 30% of full load | 27.64% of 50.52 mW (typical 27.61%); 2.36 points to spare | tests/power_ratio.py |
| Die area | at most 10,098,544 um2 | 10,098,544 um2 (4,607 x 2,192 um) | signoff goals |
| Size | about 32,000 cells (estimate) | 68,335 cells after synthesis (68,281 without buffers and ties), 1,177,435 um2 | signoff size |
| Starting core utilization | 53% | 53.2% outline, 58.2% placed | flow/check_floorplan.py |
| Line and branch coverage | at least 90% | 99.33% of lines (2,537 of 2,554), 98.05% of branches (1,206 of 1,230) | signoff coverage |
| Gate simulation, synthesized and final netlists | every run passes | 20 of 20 items, the BIST run over all twelve macros among them | signoff gatesim |
| Scan shift through four chains at 20 MHz | every chain | 4 of 4 chains on the final netlist (2,979 to 2,980 shift stages) | tests/scan_shift.py |
| No unknown control output after reset (four-state) | none | none | tests/reset_x.py |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | signoff mutants |
| Clock trees (specification, section 4.2) | insertion at most 7.5 ns; skew at most 0.35 ns in a group, 0.8 ns over clk, 0.5 ns a link clock; macro lead 0.5 to 1.0 ns | 94 of 94 within target: insertion 5.308 ns, skew 0.731 ns over clk, worst of 76 groups 0.286 ns, link clocks 0.311 to 0.356 ns, leads 0.701 to 0.893 ns | tests/clock_tree.py |

## Status

The design is not signed off: signoff's verdict carries the top_layer item, a fault of the check, and
nothing else. Every project check passes on run R21.

The kit's antenna deck, run with each diode counted only from the layer that joins it (tests/antenna_layers.py),
sees the metal inside each SRAM that the macro's LEF gives as the input pin's ANTENNAMAXAREACAR (up to 82.4)
and that signoff's antenna check and the router's check_antennas leave out. On run R17's GDS it read 58 gate
shapes inside the SRAMs over the ratio of 200, worst 271.3. Commit cf63f0e puts a diode just outside the halo
beside every SRAM input that logic drives (1,443), commit 4d92e6b a diode beside any pin that the eco_fix
stage's buffers leave over the ratio (runs/route-18.rst), commit f98132a a diode at each gate within 5% of its
ratio, and commit 58c3b3a an antenna buffer at each block pin within 5% of the ratio once the block's own
metal is added, since the router can join a pin's diode over Metal5 (runs/route-21.rst). Run R21's GDS has
no item over the ratio. Against run R19, setup in shift rose from +1.968 to +1.994 ns and the other slack
figures moved by 2 ps at the most. The idle and doze ratios keep 3.04 and 2.36 points below their limits at
slow.

Open, with its figure: the top_layer item ('tool:' row in signoff/pending).

The kit's extra DRC rules are not run: on this die they took over 1 h 38 min in run R3 without finishing,
and the configuration leaves them out as signoff's setting for a release of this size does
(decks.extra_rules).

signoff's routing check counts the 52 signal ports on the bond pads' TopMetal2 as nets above Metal5. That
item stays open as a fault of the check's reading of a pad ring ('tool:' row in signoff/pending; tried again
with signoff 1.6d in runs R11 and R13 to R21), and tests/signal_layers.py stands in for it: no signal or clock wire of the
routed DEF lies above Metal5.

## Rebuild

`make signoff RUN=<name>` in a fresh clone with an empty build/ (a link to a cache folder serves) rebuilds
every stage from synthesis to the GDS with seal ring and fill, writes the hand-off views, runs `signoff run
signoff/firefinch.toml -D stage=finish` and the project's own checks, and writes doc/pinout.rst and the
results documents from that build. Run R21 took 2 h 16 min in all on four threads a stage and fourteen for
detailed routing and the ECO routes, 1 h 21 min of it from synthesis to the end of the finish stage and the
rest for the views, the sign-off (-j 14; its lvs check 1,836 s) and the own checks, with tests/antenna_layers.py
(32 min on four threads) beside the sign-off (runs/route-21.rst, section 4). Run R14 had taken 4 h 38 min on
the same steps; the stages ran two to three times faster from run R15 on, for a reason that was not looked into.
Each stage is redone only when the content of its inputs changes.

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
| `make finish` | the stages after placement: clock trees, shift-mode hold repair, global route, detailed route, the shift-mode and functional ECOs, the shift-hold stage and the eco_fix stage after them, then the GDS with seal ring and fill, the abstract LEF, the netlist and the SPEF |
| `make views` | the hand-off views of the finished chip (section below) |
| `make signoff RUN=<name>` | the views, the full sign-off on the finished database and GDS, the project's own checks, and the pinout and results documents |
| `make power-ratio` | idle and doze power against full load on the final netlist with its SPEF, judged at the slow corner |
| `make clock-tree` | insertion delay, skew and macro lead of the finished clock trees against the specification's targets; `tests/clock_tree.py --placement` judges a tree stage's database on wire estimates |
| `make pinout`, `make results RUN=<name>` | doc/pinout.rst from the finished database, and doc/results_power.rst and doc/results_timing.rst from the run's outputs |
| `make gds-picture` | the layout picture from the finished GDS |
| `make shift-capture` | the proof behind the shift mode's hold false paths to the scan flops' D pins and the clock gates' GATE pins |
| `make signal-layers` | no signal or clock wire of the routed DEF above Metal5, in place of signoff's top_layer item |
| `make antenna-layers` | the kit's antenna deck on the finished GDS with each diode counted only from the layer that joins it, which sees the SRAM inputs' own metal that signoff's antenna check leaves out (about 35 min) |
| `make check` | the floorplan and scan target check on the placed database |
| `make early` | signoff's early check of constraints on the placed database |
| `make lanes` | synthesis at 3, 4 and 5 lanes with the cell count of each |
| `make scan-shift`, `make reset-x` | the project's own scan shift and four-state reset checks |

Each of the project's own checks has a `-case` target that shows it failing on a bad input.

`make ci` runs, in order, the flow through placement, the floorplan check and its failing case
(tests/cases/bad_floorplan.tcl), signoff's early check, the placement, macro and grid checks, the shift-mode
proof and its failing cases (tests/cases/bad_scan_cell.lib, tests/cases/bad_clock_gate.lib), the four-state reset check and its failing case,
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
