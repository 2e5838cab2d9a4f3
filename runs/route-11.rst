.. ============================================================================
.. route-11.rst : run R11, run R10's build carried on to GDS and sign-off
.. ============================================================================

=====================================================
Run R11: run R10's build carried on to sign-off
=====================================================

1. What ran
===========

Run R10 (runs/route-10.rst) rebuilt commit e6f867f from an empty build folder and was stopped in its
shift-hold stage. Its record says that its build folder was not kept; it was in fact still on the machine
(/var/cache/firefinch/build-r10) when this run started, with every stage from synthesis to the ECO finished.

Run R11 carried that build on. A fresh clone of commit b878d97 was given a copy of run R10's build folder
without the shift-hold stage's outputs. Commits e6f867f to b878d97 change documents and flow/eco_hold.tcl
alone, and the content stamps of every stage from synthesis to the ECO matched the clone's inputs, so make
kept those stages and ran the shift-hold stage, the finish stage, the views, the sign-off and the own checks
with `make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record RUN=R11`. Every database up to the ECO is
therefore run R10's, built from an empty folder, and its stage figures are in runs/route-10.rst.

The sign-off of that first pass (section 3) found three misses that no earlier stage mends. Commits 61cfa2a,
bbbbf76 and ad3521b add a stage between the shift-hold stage and the finish stage (flow/eco_fix.tcl, section
4), and 888c4da takes the two closed setup rows out of signoff/pending. The new stage ran on a copy of the
shift-hold stage's database in a clone of ad3521b, with the same script and input as the run's own build;
its outputs were moved into the run's build folder with the stage's content stamp (section 4), and
`make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record RUN=R11` ran again at 888c4da from the finish stage on.
The figures of section 5 are that second pass's.

2. The shift-hold stage
=======================

b878d97 keeps the ECO's placement and wires where the shift-hold repair changes no cell, and adds diodes only
while the stage's routing raises the antenna count above the ECO's and a round lowers it. In run R10 the stage
had spent over an hour in antenna rounds for net45710, which the ECO had left at a ratio of 218.6.

The repair found 37 shift-mode endpoints inside the 0.10 ns margin and ended at +0.069 ns. Its table gave
no resized cell and no buffer, but the stage's database holds 30 sg13g2_dlygate4sd3_1 that the ECO's does not
(compared by instance name, master and location), so the repair did add delay cells; run R10's stage did the
same, and its record's "no hold buffer" is wrong. Legalizing them moved no other cell, 60 nets were rerouted
in one detailed route, the antenna count stayed at the ECO's one net, and no antenna round ran. The stage took
1,304 s (its repair ended 157 s in, on four threads, and its routing and extraction 1,273 s in, on ten),
against over an hour unfinished in run R10.

On the flow's own timing of the stage's extraction (shift mode), hold read +0.177 ns at slow and +0.027 ns at
fast after the stage, and shift setup +1.596 ns at slow.

The finish stage then took 1,488 s on four threads (stream 41 s, seal ring 13 s, metal fill 1,006 s, Activ
fill 50 s, the routing layers' fill 329 s, from the TIME lines of its log); it renamed 71 nets that bore an
instance's name (section 6).

3. Sign-off of the first pass
=============================

`signoff run signoff/firefinch.toml -D stage=finish -j 10 --record` ran on the finished database of the
shift-hold stage, beside the project's own checks. Its lines, in the order it gave them:

=============================  ========  =================================================================
Check                          Result    Figure or first miss
=============================  ========  =================================================================
design, size, structure,       pass      bench 18 of 18; coverage, mutants and gatesim as in run R9
placement, bench, coverage,              (section 5 gives the final figures)
equiv, crossings, grid,
parasitics, macros, corners,
gatesim, exceptions,
constrained, sdc, power,
mutants, ir, rtl, lvs
antenna                        fail      net45710 on Metal2 at _091887_/B_N, ratio 218.64 (at most 200)
electrical                     fail      capacitance at slow in every mode: frame 0's SRAM A_DOUT[52],
                                         66.2 fF (at most 64)
clocks                         fail      clock-pin slew at typical in every mode: 151.1 ps (at most 150)
                                         at lane 0's u_log.inphase_normal_q[1], 1 of 12,009 pins
slack                          fail      only the two setup rows of signoff/pending, under which nothing
                                         failed any more ("remove the row"): setup at slow is met
routing                        open      top_layer, the 'tool:' row
drc                            not run   stopped after 69 min, once the misses above had called for the
                                         eco_fix stage; the final pass ran it (section 5)
=============================  ========  =================================================================

The worst setup and hold slack of each mode and corner in this pass, the least of the slack lines of each
report under build/signoff/firefinch/timing/, in ns:

======  ===============  ===============  ===============
Mode    slow setup/hold  typ setup/hold   fast setup/hold
======  ===============  ===============  ===============
func    +0.401 / +0.152  +1.277 / +0.153  +1.544 / +0.068
doze    +0.401 / +0.152  +1.277 / +0.153  +1.544 / +0.068
shift   +1.607 / +0.240  +4.338 / +0.153  +5.696 / +0.068
======  ===============  ===============  ===============

Run R9's two setup endpoints at slow (-0.206 ns, lane 1 to the scheduler) are met: the ECO now reads each
corner's extraction with its own capacitance unit, as sign-off does (runs/route-10.rst, section 1).

The own checks of this pass: scan shift 4 of 4 chains; the idle and doze ratios 10.16% and 28.62% at slow
(1.84 and 1.38 points below their limits, short of the 2 aimed at); tests/clock_tree.py 77 of 91 figures
within target (insertion 6.166 ns met; skew over clk 1.240 ns; 8 of 73 groups over 0.35 ns; afe_clk0 to 3
at 0.501, 1.088, 0.630 and 0.800 ns; frame 1's macro lead 1.039 ns, over 1.0).

4. The eco_fix stage
====================

flow/eco_fix.tcl opens the shift-hold stage's database, reads its extraction at each corner's capacitance
unit, and makes three kinds of change, each from a measurement of the database rather than a list of names:

- SRAM outputs. Each SRAM output whose net carries more than 90% of the SRAM views' 64 fF limit at slow takes
  an sg13g2_buf_4 beside its pin. Two of the 512 outputs with loads qualified: frame 0's A_DOUT[52] at
  66.8 fF (already over the limit on the flow's own extraction, which the ECO had not repaired) and the noise
  SRAM's A_DOUT[50] at 57.9 fF. The 10% covers the fill's coupling, which sign-off reads and the stage's
  extraction does not.
- Clock-pin slew. Each clock buffer that drives a register clock pin over 0.19 ns of slew at slow takes the
  next larger buffer. The bound is 0.8 x 150 ps / 0.63, 0.63 being the ratio of typical to slow on the pin that
  failed (151.1 ps in sign-off, 0.238 ns in the flow). Two far-leaf buffers of lane 0's log unit qualified
  (0.238 and 0.197 ns), both sg13g2_buf_4 that drive six leaf buffers' inputs; they became sg13g2_buf_8.
- Antenna pins. Each gate pin over the ratio in check_antennas takes an sg13g2_buf_4 beside it, whose input's
  gate area (0.3146 um2 against 0.1807 for the nor2b_1's B_N) takes the net's wire. One pin: _091887_/B_N
  on net45710.

repair_timing -hold with the ECO's 0.05 ns margin then added one buffer (at the image divider's
divisor_held[3]). Legalizing moved only the new and resized cells, 12 nets were rerouted in one detailed
route, and check_antennas found no net over the ratio, so no antenna round ran. The stage took 1,613 s
(181 s of changes on four threads, the rest routing and extraction on ten), beside the first pass's
sign-off and a trial. On its own extraction, func setup at slow read +0.206 ns and hold +0.134 ns at slow and
+0.051 ns at fast (before it: +0.207, +0.134 and +0.027 ns).

The run's build took the stage's outputs from that copy (section 1): the database it read was byte for
byte the run's shift-hold database (cmp), and the script was the committed one (same sha256), so make took
the stage as done and ran the finish stage on it.

5. Sign-off of run R11
======================

`make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record RUN=R11` ran again at 888c4da on the build with the
eco_fix stage: the finish stage (1,920 s on four threads, beside trial E11), the views, `signoff run
signoff/firefinch.toml -D stage=finish -j 10 --record` beside the own checks, and `make results RUN=R11`.
The sign-off took 87 min (19:07 to 20:34), its DRC 5,246 s of it, with a trial running at lower priority
on the same cores. The results, from build/signoff/firefinch/report.json:

=============================  ========  =================================================================
Check                          Result    Figure or first miss
=============================  ========  =================================================================
design, size, structure,       pass      bench 18 of 18; coverage 99.33% of lines (2,520 of 2,537) and
placement, bench, coverage,              98.04% of branches (1,198 of 1,222); mutants 27 of 30 and 16 of 20,
equiv, crossings, grid,                  the same seven survivors as e03cc20; gatesim 20 of 20 (the BIST
parasitics, macros, corners,             run over all twelve macros among them); crossings 18 of 18;
gatesim, exceptions,                     68,209 cells without buffers and ties (at most 96,000)
constrained, sdc, rtl, goals
antenna                        pass      0 nets over a ratio (first pass: net45710)
electrical                     pass      28 of 28 items: slew, capacitance and fanout met in every mode and
                                         corner (first pass: A_DOUT[52] at 66.2 fF)
clocks                         pass      clock-pin slew 95.7 ps at typical (at most 150; first pass 151.1
                                         ps), at a link 1 FIFO register; port skew met
slack                          pass      57 of 57 items; setup at slow +0.402 ns, hold worst +0.086 ns
                                         (fast, func and doze)
power                          pass      65.52 mW at typical over the bench's full-load window (162,562 to
                                         552,537 ns), 100% of 321,780 pins annotated
ir                             pass      0.294% (3.53 mV) on VDD and 0.237% (2.84 mV) on VSS at that
                                         power, fed at the core pads (at most 1.6%)
lvs                            pass      clean: 228,234 instances, 93,200 nets and 56 ports compared
drc                            pass      591 rules and density, no marker; the 775 Pad.fR markers inside
                                         the pad cells, where a bond pad meets its I/O cell, not counted;
                                         extra rules not run (decks.extra_rules)
routing                        open      every rule item passes (0 opens, shorts or rule markers of 92,303
                                         signal nets); top_layer, the 'tool:' row, tried again with 1.6d
=============================  ========  =================================================================

The verdict was SIGNOFF OPEN: 27 checks passed, and routing is open with its 'tool:' row alone. The run's
figures are in runs/signoff.csv.

The worst slack of each mode and corner, the least of the slack lines of each report, in ns:

======  ===============  ===============  ===============
Mode    slow setup/hold  typ setup/hold   fast setup/hold
======  ===============  ===============  ===============
func    +0.402 / +0.152  +1.277 / +0.153  +1.544 / +0.086
doze    +0.402 / +0.152  +1.277 / +0.153  +1.544 / +0.086
shift   +1.607 / +0.240  +4.338 / +0.153  +5.696 / +0.095
======  ===============  ===============  ===============

The worst setup path at slow (func), from sign-off's setup report, shortened: it launches at a frame-read
register behind the frame gate's balance chain and captures in the image engine behind the image gate's.
The capture clock reaches its register 4.899 ns after its edge (early, with 5% OCV) and the launch clock
5.275 ns (late), so the path gives 0.376 ns to the two branches' difference, of which the reconvergence
credit returns 0.257 ns.

::

    Startpoint: u_core.frame_read_data[1]$_DFF_PN0_ (clk)
    Endpoint:   u_core.u_image.candidate_a_center[12]$_DFFE_PN0P_ (clk)
                                        5.2750 ^ u_core.frame_read_data[1]$_DFF_PN0_/CLK
         4  202.1392    0.3322    0.3545    5.9677 ^ place32126/X (sg13g2_buf_4)
         8  127.4913    0.8019    0.8339    6.8016 ^ place32124/X (sg13g2_buf_1)
         1   44.8894    0.5273    0.7610    7.5626 v _076231_/X (sg13g2_xor2_1)
         2   65.1690    0.8764    0.9399    8.5026 ^ _076232_/Y (sg13g2_a21oi_1)
       ...
         1   60.8544    0.9357    0.8105   10.5826 ^ _076282_/Y (sg13g2_o21ai_1)
       ...
                    0.2254    0.0005   12.7894 ^ u_core.u_image.candidate_a_center[12]$_DFFE_PN0P_/D
                                       12.7894   data arrival time
                                       13.5794 ^ u_core.u_image.candidate_a_center[12]$_DFFE_PN0P_/CLK
                             -0.2600   clock uncertainty
                              0.2566   clock reconvergence pessimism
                             -0.3850   library setup time
                                       13.1910   data required time
                                        0.4016   slack (MET)

The project's own checks on the finished database gave the results in the following table. Each own
check's failing case ran in the same run and failed as it should.

=======================  ========  ===================================================================
Check                    Result    Figure
=======================  ========  ===================================================================
check_floorplan.py       pass      92 items; outline 4,607 x 2,192 um; 53.1% outline, 58.2% placed
scan_shift.py            pass      4 of 4 chains, 2,979 to 2,980 stages
shift_capture.py         pass      scan flops of both drives and 201 clock gates; 11,920 scan flops
signal_layers.py         pass      91,963 routed signal nets, none above Metal5
reset_x.py               pass      4,345 samples after reset, no unknown control output
power_ratio.py           pass      slow: idle 10.16%, doze 28.62% of 52.04 mW; typical: 10.10% and
                                   28.60% of 64.11 mW; 1.84 and 1.38 points below the limits, short
                                   of the 2 aimed at
pinout.py                pass      66 pads in the specified order
clock_tree.py            fail      clk insertion 6.166 ns at slow (at most 7.5, met); skew over all
                                   leaves 1.240 ns (at most 0.8); 8 of 73 groups over 0.35 ns (worst
                                   lane 0's gate, 0.546 ns); afe_clk0 to 3 at 0.501, 1.088, 0.630
                                   and 0.800 ns (at most 0.5); macro leads 0.509 to 1.040 ns, frame
                                   1's macro over 1.0 ns
timing_summary.py        pass      3 modes, 3 corners, 26 exceptions (make results)
=======================  ========  ===================================================================

The layout picture doc/layout.png is drawn from this run's GDS (make gds-picture).

6. Findings
===========

Clock nets without parasitics in the flow's own timing. cts.tcl creates each trunk buffer and each fanout
clone together with an output net of the same name (odb::dbInst_create and odb::dbNet_create with one name),
and the tree's insert_buffer calls give several nets their buffer's name. A SPEF reader takes a node such as
``clk_split_7:79`` for a pin of the instance clk_split_7, which it does not find (STA-1652, over a thousand
lines in every stage from the detailed route on), and the net is left without parasitics. On run R10's ECO
database with the ECO's own extraction, tests/clock_tree.py stopped on 204 drivers of clock nets without
parasitics. finish.tcl renames such nets before the views are written (71 nets in this run), so sign-off, the
views and the own checks read them fully; but the detailed route, the ECO stages and their timing repairs
timed those clock branches with their pins' loads alone. That is one reason why the ECO's figures and
sign-off's differ (setup at slow: +0.207 ns on the ECO's extraction, +0.401 ns in the first pass of sign-off).
A fix that renames such nets whenever a stage is saved was written (flow/lib.tcl, save_stage) and tried in
trial E11 below; it is not on the main line, because flow/lib.tcl is read by every stage and the change needs
a rebuild from the floorplan (section 7).

Clock skew at the tree stage. tests/clock_tree.py now takes --placement (413acf3), which times a tree stage's
database on the placer's wire estimates. On run R10's tree database it read, as estimates, 1.292 ns of skew
over all clk leaves at slow, 10 groups over 0.35 ns, and insertion up to 7.195 ns. Two causes were measured
there:

- Far leaves. split_far_leaves gives loads more than 250 um from their driver a buffer of their own, one level
  below the driver. 601 register clock pins sit behind those 292 buffers, and in each lane gate's group they
  came out 0.22 to 0.35 ns after their near siblings (lane 0: 6.53 against 6.88 ns mean).
- Balance before cloning. The branch balance ran before the clock-fanout cloning, and on the saved database
  the lane gates' own registers read 0.25 to 0.6 ns later than the balance's last round had left them.

Trial C11 ran the tree stage of a changed cts.tcl on a copy of run R10's placed database: the fanout clones
made before the balance (which then measures them, with each delay chain put ahead of a buffer's clones as
well), and each far group's buffer hung from the net ahead of its driver, one level up. On its database
tests/clock_tree.py --placement read 0.822 ns of skew over clk at slow (run R10's tree: 1.292 ns), 7 groups
over 0.35 ns (run R10: 10), but insertion 7.952 ns against the 7.5 ns limit (run R10: 7.195 ns), because the
balance's target, the latest group before it, rose from 6.312 to 7.579 ns. The change was not committed:
which branch set that target, and why, is still to be found (section 7). An earlier form of the trial, which
gave the near loads of a split net a buffer of their own as well, was stopped in its balance: its target
was 7.127 ns.

Trial E11: the ECO's antenna rounds. The ECO of run R10 ran eight full detailed routes (the first round's
route and three antenna rounds, the second round's route and three more), each 20 to 28 minutes with the
router's pin access. A change to flow/eco_lib.tcl, flow/eco.tcl and flow/eco_hold.tcl routes the first round
without diodes, mends antennas after the second round's route only, and stops a round that does not lower the
count; the same change renames nets that bear an instance's name whenever a stage is saved (flow/lib.tcl).
Trial E11 ran the ECO of that change on a copy of run R10's shift-mode ECO database (eco_shift.odb and the
detailed route's SPEF), at lower priority beside this run's sign-off. Its first round buffered the same 350 of
366 slow drivers as run R10 and routed 1,148 nets once (1,689 s into the stage); the second round buffered no
further driver and rerouted 16 nets after its hold repair, and its route left 93 nets over the antenna ratio,
which three rounds took to 6, 2 and 1. Five full routes thus ran against run R10's eight, in 9,365 s against
10,527 s, times that do not compare directly, since the trial ran at lower priority on shared cores; the count
fell in every round, so the stop did not act, and one net stayed over the ratio as in run R10. The stage's
save renamed 71 nets, after which its own extraction read setup at slow +0.117 ns and hold +0.089 ns at slow
and +0.028 ns at fast (run R10, with those clock nets unannotated: +0.207, +0.071 and +0.027 ns). The trial's
shift-hold stage then stopped: after its repair, global_route -end_incremental ended with GRT-0116
(congestion) for the 66 nets to reroute, where run R11's same stage on run R10's ECO database had passed. The
cause was not looked into, so the change is not on the main line; it is kept as commit 98a3ac8 on the branch
eco-antenna-rounds, with eco_fix.tcl moved onto its procedures (that part has not run).

7. Not done and next steps
==========================

- Clock skew. The project's clock-tree targets are still missed (signoff/pending, clock_tree row), and
  none of this run's changes addressed them. Trial C11 (section 6) halved the skew over clk at the tree stage
  but put insertion over its limit; the next step is to find which group set its balance target 1.27 ns
  higher than run R10's, then to run the tree stage again and judge it with tests/clock_tree.py --placement
  before any routing.
- Clock nets named as their buffers. The rename when a stage is saved (section 6, branch eco-antenna-rounds)
  goes in with the next rebuild, together with any tree change, since both rerun the stages from the
  floorplan or the tree on.
- ECO run time. A rebuild to sign-off still takes about 6.5 h at run R10's stage times, 2 h 55 min of it in
  the ECO. Trial E11 (section 6) cut its full routes from eight to five; the antenna rounds still cost three
  of them. The eco_fix stage mended its one antenna net in a single route by a buffer at the gate pin, so
  the next step is to mend the ECO's antenna nets the same way, in place of the diode rounds, and to find
  why trial E11's shift-hold stage met congestion in its incremental global route.
- Doze and idle margins. The ratios keep 1.38 and 1.84 points below their limits at slow, short of the 2
  points aimed at; the breakdown by unit and group in doc/results_power.rst is where the search starts.
- The macro lead of frame 1's SRAM, 1.039 ns against at most 1.0 ns in the first pass, is a miss that run R9
  did not have; on run R10's tree-stage database the two frame macros led by 0.716 and 0.962 ns
  (tests/clock_tree.py --placement, estimates), so the lead grew by routing.
