# Firefinch-TSC

Firefinch-TSC is a touch controller for 12-inch in-cell automotive displays, implemented in IHP SG13G2. It
takes digitized sense samples from four TDDI source drivers over four 4-bit links, correlates every sample at
eight frequencies in four demodulator lanes, keeps a noise spectrum per channel to choose the drive
frequency, tracks up to ten touches on the 48 x 30 electrode matrix and reports them to the host over SPI.
The chip runs at 115.2 MHz and holds twelve SRAM macros inside a 66-pad ring.

![Finished layout](doc/layout.png)

The picture is drawn from the GDS of run R30 (flow/gds_picture.py): the seal ring, the pad ring with its 66
bond pads (the 24 link pads on the south edge), the north row of single-port macros and the two rows of
two-port accumulator macros, and the TopMetal1 and TopMetal2 core ring and mesh over the standard-cell area.

## Release 1.8

Release 1.8 is the last commit that changes this section, and replaces release 1.7 (run R21). It repairs six defects
of release 1.7 in scanning, doze, seeding and link handling (runs/route-22.rst, section 1), each with a
testbench case that fails on release 1.7 and passes now:

- In sync mode a slot descriptor that reached the driver control at a slot's last mid-set was lost and
  scanning stopped; it now follows back to back (idle run).
- Doze slots are never judged noisy, so a noisy scan slot no longer blocks doze_touch (doze run).
- After a hop the baselines are carried to the new frequency by a scale per channel, in a carry pass at the
  end of the hop frame, instead of being seeded from that frame's raw values, so a finger that rests, lands,
  moves or lifts in the hop frame is reported correctly (interface specification, section 4.5; rescan and hop
  runs).
- A link's channels are seeded again once the link is enabled or leaves reset (links run).
- A link in reset when a slot is issued counts as disabled for that slot (links run).
- The link back ends drain what the receivers write after a slot has ended, so clean links show no overflow
  after a link 0 reset in mid-slot or a stop after framing errors (resets and linkerr runs).

The interface specification, the integration notes and the specification were also corrected where they
said something false or left it out (commit 009ca6b).

The change is laid out by a new run from synthesis (run R23, runs/route-22.rst, section 3), not by an ECO on
release 1.7's database, and closed by an ECO stage on run R23's routed database (run R24, runs/route-24.rst).
That stage, flow/eco_close.tcl (commit 68a531f), is part of the flow and runs in every build between the
eco_fix stage and finish. It gives two far-end groups of register clock pins a clock buffer of their own,
balances afe_clk1's early leaves once more and repairs hold at fast with a margin. Run R24 is run R23's build
folder in a clone of commit 68a531f, in which no stage before eco_close reran, followed by `make finish` and
`make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record RUN=R24`.

`signoff run signoff/firefinch.toml -D stage=finish -j 12 --record` at commit 2d3b4de (this release's
testbench, the same layout) on run R24's database reads SIGNOFF OPEN, with 26 checks passed and none failed.
Two items stay open on 'tool:' rows, so release 1.8 is not signed off: routing's top_layer item, as in every
release, and the mutants check, whose Verilog of the RTL as Yosys reads it fails the hop run with no mutant on
(a part-select with a negative start in tsc_sched). In release 1.8 tests/mutants.py stood in for the mutants
check. The first sign-off of run R24, at commit 68a531f, failed only on two rows of signoff/pending under
which nothing failed any more, which commit 645889a removed.

## Targets and results

The targets of the specification against the measured results of run R30 (runs/route-30.rst), the finished
layout of the RTL on main, are given in the following table; run R30 is not signed off (section Status).
Figures name the check or script that made them; runs/ holds the records, and doc/results.rst gives the
power, IR drop and timing in full.

| Target | Limit | Result (run R30) | Check |
|---|---|---|---|
| Demodulation throughput | at least 57.6 MS/s | 57.6 MS/s | signoff bench |
| Hop latency, listen slot to drv_freq | at most 384 clk cycles | 341 | signoff bench |
| Image engine, one frame | at most 1,600 clk cycles | 1,130 | signoff bench |
| Setup, func and doze, every corner, extracted | met | met; slow +0.288 ns (lane 2's quadrature macro output to its BIST capture), typical +1.103 ns and fast +1.426 ns (recovery at spi_cs_n); TNS 0 | signoff slack |
| Hold, every mode and corner | met | met; fast +0.034 ns in func, doze and shift (a link 2 FIFO scan input), typical +0.104 ns, slow +0.185 ns | signoff slack |
| Setup, shift | met | met, +2.279 ns at slow | signoff slack |
| Slew, capacitance, fanout | within limits | met at every corner and mode (28 of 28 items) | signoff electrical |
| Clock-pin slew at typical | at most 150 ps | **missed**: 236.81 ps at link 2's FIFO register memory[444], 19 of 13,034 pins over, in each mode | signoff clocks |
| Routing, antennas | clean | no open, short or rule marker; 0 antenna nets | signoff routing and antenna |
| Antennas on the GDS, SRAM inputs' own metal counted, each diode from the layer that joins it | clean (the kit's ratio, at most 200) | clean: no item | tests/antenna_layers.py |
| DRC on the GDS with seal ring and fill | clean | clean: 3 of 3 items, rules and density; the 775 Pad.fR markers where a bond pad meets its I/O cell, inside the pad cells, not counted; extra rules not run | signoff drc |
| LVS | clean | clean: 26 of 26 items; the SRAMs and the kit's pad cells compared as black boxes | signoff lvs |
| Static IR drop at full load | at most 1.6% | 0.288% (3.45 mV) on VDD, 0.254% (3.05 mV) on VSS, at 72.41 mW, fed at the core pads | signoff ir |
| Full-load power, typical, pads included | (no limit) | 72.41 mW over the bench's full-load window | signoff power |
| Idle power, slow corner | at most 12% of full load | 11.53% of 55.39 mW (typical 11.48%); 0.47 points to spare | tests/power_ratio.py |
| Doze power, slow corner | at most 30% of full load | **missed**: 30.51% of 55.39 mW (typical 30.52%), 0.51 points over | tests/power_ratio.py |
| Die area | at most 10,098,544 um2 | 10,098,544 um2 (4,607 x 2,192 um) | signoff goals |
| Size | about 32,000 cells (estimate) | 80,177 cells after synthesis, buffers and ties aside | signoff size |
| Starting core utilization | 53% | outline fixed from 53% at RTL freeze; the RTL on main fills 55.9% of it, 61.7% placed | flow/check_floorplan.py |
| Line and branch coverage | at least 90% | 99.45% of lines, 98.10% of branches | signoff coverage |
| Gate simulation, synthesized and final netlists | every run passes | 22 of 22 items, the BIST run over all twelve macros among them | signoff gatesim |
| Scan shift through four chains at 20 MHz | every chain | 4 of 4 chains on the final netlist (3,234 to 3,236 shift stages) | tests/scan_shift.py |
| No unknown control output after reset (four-state) | none | none | tests/reset_x.py |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30 and 15 of 20 | signoff mutants |
| Clock trees (specification, section 4.2) | insertion at most 7.5 ns; skew at most 0.35 ns in a group, 0.8 ns over clk, 0.5 ns a link clock; macro lead 0.5 to 1.0 ns | **missed**: 91 of 94 within target; insertion 5.736 ns; skew over clk 0.825 ns (missed), worst of the other groups 0.322 ns; link clocks 0.411 to 0.434 ns but afe_clk2 0.820 ns (missed); leads 0.679 to 0.865 ns but lane 2's quadrature macro 0.407 ns (missed) | tests/clock_tree.py |

## Status

The design is not signed off. Run R30 (runs/route-30.rst) is the first finished layout of the RTL on main
(9809041, the repairs below), and the targets table above gives its figures. Release 1.8's layout (run R24)
is the last one that passed every check but the two 'tool:' rows then open. On run R30 the own checks miss
four targets:

- doze power 30.51% of full load at slow (limit 30%; release 1.8: 29.98%), tests/power_ratio.py;
- afe_clk2's skew 0.820 ns at slow (at most 0.5 ns), clk's skew over all leaves 0.825 ns (at most 0.8 ns) and
  the macro clock lead of lane 2's quadrature macro 0.407 ns (0.5 to 1.0 ns), tests/clock_tree.py.

`make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record RUN=R30` at 4b71c49 on run R30's database reads
SIGNOFF FAIL: 26 checks passed; clocks failed on clock-pin slew at typical (236.81 ps at link 2's FIFO
register memory[444], 19 of 13,034 pins over 150 ps, in each mode); routing stays open on its top_layer
'tool:' row. Setup and hold are met at every corner and mode (slack, 57 of 57 items), and DRC, LVS, antenna,
IR, electrical, gate simulation, coverage and mutants pass. On the finished database, read with the flow's
own extraction after sign-off, the 28 register clock pins over 0.19 ns of slew at slow (memory[444] at
0.354 ns) hang on eco_close's own cells: six of its far-end clock buffers (close_slew_4 to close_slew_9) and
two of its link leaf delay cells, each an sg13g2_buf_4 whose registers lie up to 234 um apart and which
stands 185 to 309 um from the farthest of them; close_slew_9 stands 137 um from the centre of its three
registers, at which the stage inserted it.

The RTL repairs since release 1.8:

- The carry pass after a hop scales each channel's baselines by m x 2^e / 256, with a ten-bit mantissa and an
  exponent from -8 to 18, so that a finger resting through a hop to a frequency with four or more times the
  response stays reported. A node whose old baseline is no more than TOUCH_THRESHOLD restarts from its raw
  value, because scaled by a large change of response its noise alone passes the threshold (interface
  specification, section 4.5). The rescan run's fivefold hop fails on release 1.8's RTL, and the hop run's
  check for false touches after a hop from frequency 6 to 2 fails on the RTL of 1ddbb1d, which scaled such
  baselines too.
- A link 0 reset in the cycle of a readout launch holds the launch back (specification, section 2.3). On
  release 1.8's RTL the resets run's launch sweep stops with no slot issued after the reset.
- Interface 2.4 says when a slot is issued.

On the RTL of 9809041, signoff's bench passes 19 of 19 items, coverage reads 99.45% of lines and 98.10% of
branches, and the mutants check passes, 26 of 30 and 15 of 20 (verification notes, section 4; run R30's
sign-off gave the same figures).

The flow changes that made run R30, after runs R25 to R29 (runs/route-25.rst, runs/route-27.rst) had failed
to finish:

- placement leaves a quarter of the lowest 130 um of rows, where the link FIFOs sit, empty during global
  placement (soft blockages, removed after it), so that the clock trees and later repairs find sites there
  (3316458; run R27's rows were 0.91 to 1.03 full after the tree stage, and its eco_close stopped on
  DPL-0036);
- eco_close takes each rebuffer chain of four or more cells that lies within 100 um of its driver down to its
  last cell (f96d1f9; run R30's eco_fix database had one of 45 cells, 16 um from driver to load, at
  -0.648 ns), and sizes each sg13g2_buf_1 or sg13g2_buf_2 over 0.25 ns of slew on a path within 0.10 ns at
  slow up to sg13g2_buf_4, before its hold repair and on its routed extraction (4b71c49);
- eco_close's hold-on-extraction section reads out its path ends before asking for setup slack; asked
  between them, it had crashed the stage (f96d1f9).

What is open, from the records:

- Doze power: against release 1.8 at typical, doze rose from 20.23 to 20.84 mW and full load from 67.5 to
  68.3 mW. The clock root and always-on tree drew 3.63 mW in doze (release 1.8: 3.41 mW), the largest
  part after lane 0. The tree has about 700 sg13g2_buf_16 on the link FIFO entry clocks; smaller tree
  buffers (trial T33 in runs/route-27.rst) were not run to the end.
- Link clock balance: afe_clk2 spread 0.547 ns before eco_fix's leaf balance and 0.779 ns after it; eco_close's
  balance (145 branches delayed) left 0.820 ns, with four link 2 FIFO registers of one entry at 4.23 ns
  against 4.00 ns for the next latest. Where the two stages' delay cells landed was not measured.
- Trials T36 and T37 (runs/route-30.rst, section 5) kept sg13g2_buf_1 out of the whole placement and took
  the tree stage's own rebuffer chains out again: the tree stage read -0.002 ns and the route stage -0.372 ns
  (run R30: -0.515 and -0.737 ns). T37 was stopped in its eco_close; those changes are not on main.

Release 1.8's repairs added 9,608 cells after synthesis against release 1.7 (the carry pass's dividers,
multipliers and registers, the seed flags and the link busy synchronizers), which fill the frozen core to
55.6%, and its idle and doze ratios rose from 8.96% and 27.64% to 10.92% and 29.98% at slow; the RTL on main
has 80,177 cells after synthesis (run R27's synthesis, which run R30 took over).

The kit's extra DRC rules are not run: on this die they took over 1 h 38 min in run R3 without finishing,
and the configuration leaves them out as signoff's setting for a release of this size does
(decks.extra_rules).

signoff's routing check counts the 52 signal ports on the bond pads' TopMetal2 as nets above Metal5. That
item stays open as a fault of the check's reading of a pad ring ('tool:' row in signoff/pending; tried again
with signoff 1.6d in runs R11, R13 to R21, R23, R24 and R30), and tests/signal_layers.py stands in for it: no signal or clock wire of the
routed DEF lies above Metal5.

## Rebuild

`make signoff RUN=<name>` in a fresh clone with an empty build/ (a link to a cache folder serves) rebuilds
every stage from synthesis to the GDS with seal ring and fill, writes the hand-off views, runs `signoff run
signoff/firefinch.toml -D stage=finish` and the project's own checks, and writes doc/pinout.rst and the
results documents from that build. Run R23 took 2 h 24 min from synthesis to the end of the finish stage on
four threads a stage and fourteen for detailed routing and the ECO routes (the eco_fix stage 43 min), and the
sign-off (-j 14; its lvs check 2,613 s) ran for about 45 min after it, with the own checks beside it
(runs/route-22.rst, section 3). The eco_close stage took 919 s on run R23's database and the finish stage
685 s after it (run R24, runs/route-24.rst). In run R30 the eco_close stage took 2,280 s, the finish stage
546 s, and signoff's run (-j 14, beside the own checks) 1,949 s to its lvs check (runs/route-30.rst).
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
| `make finish` | the stages after placement: clock trees, shift-mode hold repair, global route, detailed route, the shift-mode and functional ECOs, the shift-hold stage, and the eco_fix and eco_close stages after them, then the GDS with seal ring and fill, the abstract LEF, the netlist and the SPEF |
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
and `signoff run signoff/firefinch.toml --only lock,design,bench,coverage,mutants`. Build output goes to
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
