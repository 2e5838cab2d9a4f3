.. ============================================================================
.. route-13.rst : leaf balance margin, runs R13 and R14, release 1.3
.. ============================================================================

=====================================================================
Runs R13 and R14: the leaf balance's routing margin and release 1.3
=====================================================================

1. What changed since run R12
=============================

Run R12's trees missed the clock-tree targets on the routed extraction because the clock wire estimate was
too resistive (runs/route-12.rst, section 4). Trial C13 of Metal4's RC left one clk gate group over its
target, lane 3's log gate at 0.368 ns against 0.35, whose leaves had spanned 0.196 ns on the tree stage's
estimate, at the edge of the leaf balance's 0.20 ns window. The following changes went in before run R13 or
after it.

- Clock wire estimate (flow/lib.tcl, commit db92cf8): clock nets estimated with Metal4's RC, unscaled.
- Leaf balance window (flow/cts.tcl, commit 0632886): 0.16 ns over each clk gate group (was 0.20 ns), so
  that routing has 0.19 ns of the 0.35 ns target; link clocks keep 0.30 ns.
- Liberty views (flow/views.tcl, commit 6e9e10a): each corner's view is written, in a session of its own,
  from a copy of the functional constraints without set_driving_cell, since write_timing_model counted the
  input ports' driver into every arc. On run R11's finished database the fast view's first clock-to-output
  arc read 1.607 ns without it and 1.704 ns with it.
- Leaf balance procedures (flow/leaf_lib.tcl, commit 651fcbc), taken out of flow/cts.tcl so that a stage on
  the routed database can share them.
- Leaf balance on the extraction (flow/eco_fix.tcl, commit 11b803c), after run R13 (section 4).

2. Trial C14: the window of 0.16 ns
===================================

The tree stage of 0632886 ran on a copy of run R12's placed database and was judged with
tests/clock_tree.py --placement (estimates). Lane 3's log group read 0.093 ns, and 91 of 91 figures were
within target: insertion 5.111 ns, skew over all clk leaves 0.413 ns; setup +0.127 ns, hold +0.112 ns at slow
and +0.092 ns at fast; the leaf balance put 281 cells into the trees (229 at 0.20 ns). Trial C14b ran the
tree stage of 651fcbc on the same database, and its database was byte for byte equal to run R13's tree
stage output, so that the move of the procedures changed nothing.

3. Run R13
==========

Run R13 rebuilt the chip in a fresh clone from an empty build folder: `make place RUN=R13` at commit 1c42c30,
whose placement inputs 0632886 leaves unchanged (its placed database was byte for byte equal to run R12's),
then `make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record RUN=R13` at 0632886. Every stage ran on four
threads but detailed routing and the ECO routes (fourteen). Its build folder did not survive a shutdown of the
machine before the record was written, so its figures below are those read from its logs and reports while
it ran, and no report excerpt of it is kept. Run R14 (section 5) repeats it stage for stage up to the
shift-hold stage, with equal figures.

=========================  =============  ==============  ==============  ==============  ===============
Figure                     Placement      Tree            hold.tcl        Global route    Detailed route
=========================  =============  ==============  ==============  ==============  ===============
setup WNS (ns)             +0.216         +0.127          +0.837 (shift)  -0.046          -0.104
setup TNS (ns)             0.000          0.000           0.000           -0.073          -0.147
hold WNS slow / fast (ns)  n/a            +0.112/+0.092   +0.179/+0.134   +0.126/+0.019   -0.057/+0.017
hold buffers               n/a            1,258           2,329           60              n/a
overflow                   n/a            n/a             n/a             0               n/a
stage time, threads        535 s, 4       740 s, 4        219 s, 4        676 s, 4        1,998 s, 14
=========================  =============  ==============  ==============  ==============  ===============

The detailed route left no DRC marker. The ECO (3,240 s) ended at +0.211 ns of setup, hold +0.146 ns at slow
and +0.052 ns at fast, and no antenna net; the shift-hold stage (990 s) at shift setup +0.789 ns and hold
+0.212 and +0.090 ns; the eco_fix stage of 0632886 (1,132 s) rerouted 2 nets and ended at setup +0.211 ns,
hold +0.212 and +0.052 ns. The sign-off (signoff 1.6d) read SIGNOFF OPEN with 27 checks passed and only the
routing check's top_layer item open (the same 52 port nets); drc passed 3 of 3 items in 3,904 s and lvs 26 of
26. At signoff's slow corner setup read +0.395 ns in func and doze and hold +0.245 ns; at fast, hold
+0.083 ns.

tests/clock_tree.py read 90 of 91 figures within target on the finished database: insertion 5.006 ns, skew
over all clk leaves 0.481 ns, link clocks 0.266 to 0.415 ns, macro leads about 0.59 to 0.79 ns, and lane 0's
log gate group at 0.364 ns against 0.35 (on the detailed route's extraction 0.370 ns, against 0.181 ns on the
tree stage's estimate). Lane 3's log group, the miss of trial C13, read 0.256 ns. The window leaves routing
0.19 ns, and the extraction moved one branch of lane 0's log group 0.10 ns later and another 0.07 ns earlier
than estimated: the placer's wire estimate of a single branch errs by more than the margin that a window can
give. The idle and doze ratios read 10.17% and 28.62% at slow (limits 12% and 30%), 1.83 and 1.38 points to
spare.

4. Trial F13: leaf balance on the routed extraction
===================================================

Since the tree stage cannot see the routed arrivals, the eco_fix stage now reads them on its extraction and
gives a group that spreads over its bound (0.30 ns for clk, 0.45 ns for a link clock) the tree stage's leaf
balance once, against the group's latest leaf, with a window of 0.20 ns (0.30 ns for a link clock); its hold
repair follows. Trial F13 ran this stage on a copy of run R13's detailed-route database in place of its
shift-hold output, on four threads beside run R13. It found lane 0's log group at 0.370 ns, as the check had,
and delayed 31 branches with 31 cells. On its finished database and slow extraction tests/clock_tree.py read
91 of 91 figures within target. The trial's setup, -0.154 ns at slow, and fast hold, +0.047 ns, are those of
a database that had not been through the ECO (the detailed route's -0.104 ns): the stage has no setup repair,
and the leaf delays moved setup by about 0.05 ns there. Its routing took 7,069 s on four threads among
other runs, since that base carried the ECO's changes as well. Run R14 is the check of the change on the
real base.

5. Run R14: the release run
===========================

Run R14 rebuilt the chip in a fresh clone of commit 11b803c from an empty build folder, with `make signoff
SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record RUN=R14`, from 11:43 on. Every stage ran on four threads but
detailed routing and the ECO routes (fourteen, route_threads in flow/config.tcl), and nothing else ran on
the machine. The stages before eco_fix have the inputs of run R13, and each reported the figures of run
R13's table above; their times are given in the following table.

=========================  ===========  ===========  ===========  ===========  ===========  ===========
Stage                      synthesis    pdn          place        cts          hold         route
=========================  ===========  ===========  ===========  ===========  ===========  ===========
time, threads              about 70 s    246 s, 4     492 s, 4     668 s, 4     204 s, 4     655 s, 4
=========================  ===========  ===========  ===========  ===========  ===========  ===========

=========================  ===============  ===============  ===============  ===============  ===============
Stage                      detail           eco_shift        eco              eco_hold         eco_fix
=========================  ===============  ===============  ===============  ===============  ===============
setup WNS at slow (ns)     -0.104           +0.783 (shift)   +0.211           +0.789 (shift)   +0.211
hold WNS slow / fast (ns)  -0.057/+0.017    +0.211/+0.100    +0.146/+0.052    +0.212/+0.090    +0.156/+0.051
time, threads              1,866 s, 14      88 s, 4          2,552 s, 14      851 s, 14        1,557 s, 14
=========================  ===============  ===============  ===============  ===============  ===============

The detailed route and every ECO route left no DRC marker, and no stage left an antenna net. The eco_fix stage
read the routed database as run R13's had (setup +0.211 ns, hold +0.212 and +0.052 ns), buffered one SRAM
output (lane 1's quadrature read data bit 4, 60.3 fF against 90% of 64 fF), found one group over its bound,
lane 0's log gate group (331 leaves, spread 0.364 ns, latest leaf 5.006 ns), and delayed 30 of its branches
with 30 cells. One of those cells' inputs broke the antenna ratio after the route and took an antenna buffer;
the stage's hold repair added one buffer, and 55 nets were rerouted. It ended at setup +0.211 ns, hold
+0.156 ns at slow and +0.051 ns at fast. The finish stage took 1,242 s; the whole build, synthesis to the
GDS with seal ring and fill, 2 h 56 min, and the views, sign-off and own checks ended 4 h 38 min after the
start.

5.1 Sign-off
------------

signoff 1.6d (-j 14, `--record`) read SIGNOFF OPEN: 27 checks passed, and only the routing check's
top_layer item is open, on the same 52 port nets as before ('tool:' row in signoff/pending). Its log's
summary lines:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 500 s
   PASS  slack        57 of 57 items passed, 536 s
   PASS  clocks       39 of 39 items passed, 757 s
   PASS  gatesim      20 of 20 items passed, 884 s
   OPEN  routing      5 of 6 items passed, 1313 s
   PASS  power        8 of 8 items passed, 1394 s
   PASS  ir           2 of 2 items passed, 1664 s
   PASS  lvs          26 of 26 items passed, 3168 s
   PASS  drc          3 of 3 items passed, 3771 s
   SIGNOFF OPEN firefinch (not signed off): 27 passed; open: routing; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Setup at slow is +0.395 ns in func and doze (typical +1.243 ns, fast +1.522 ns) and +0.798 ns in shift, with
no failing endpoint anywhere; hold is +0.196 ns at slow and +0.076 ns at fast in every mode. The worst clock
pin slew at typical is 105.84 ps (limit 150 ps). Static IR drop at full load (65.51 mW at typical) is
0.293% on VDD and 0.234% on VSS (limit 1.6%). doc/results_timing.rst and doc/results_power.rst give the
figures in full; they were written from this run.

5.2 The project's own checks
----------------------------

Every own check of `make signoff` passed, each with its failing case: floorplan, scan shift (4 of 4 chains,
2,979 to 2,980 stages), shift-capture proof, signal layers, four-state reset, pinout (66 pads in the
specified order), the power ratios and the clock trees. tests/clock_tree.py read 91 of 91 figures within
target at slow:

.. code-block:: text

   PASS clk insertion delay at slow: 5.003 ns (at most 7.5 ns)
   PASS clk skew over all leaves at slow: 0.477 ns (at most 0.8 ns)
   PASS clk skew in group u_core.u_noise_gate.u_gate at slow: 0.257 ns (at most 0.35 ns)
   PASS afe_clk1 skew at slow: 0.415 ns (at most 0.5 ns)
   PASS macro clock lead u_core.g_lane[3].u_lane.u_inphase.u_macro at slow: 0.801 ns (0.5 to 1.0 ns)

Lane 0's log group read 0.224 ns (run R13: 0.364 ns). tests/power_ratio.py read idle 10.17% and doze 28.62%
of 52.05 mW at slow, and 10.11% and 28.61% at typical: both met, with 1.83 and 1.38 points to spare at slow,
less than the 2 points aimed at. The leaf delays of the eco_fix stage did not move the ratios against run
R13's.

6. Not done and next steps
==========================

- The top_layer item of signoff's routing check stays open as a fault of the check (signoff 1.6d, runs R11,
  R13 and R14), with tests/signal_layers.py standing in for it.
- Doze and idle margins. 1.38 and 1.83 points at slow, short of the 2 aimed at. In doze, lane 0 (5.1 mW of
  14.9 mW at slow, run R11's breakdown) and the clock root and always-on tree (2.3 mW) dominate; in idle, the
  always-on tree (2.2 mW of 5.3 mW) and the four link back ends (0.36 to 0.47 mW each). Finding what of
  these the states do not need, and gating it, is an RTL change after the freeze; none has been made.
- Fast hold ends at +0.051 ns in the flow's own timing after eco_fix, and signoff's reads +0.076 ns: the
  hold margin of the ECO stages (0.05 ns) is what is left.
- Run R13's build folder was lost with the machine's shutdown, so its record keeps figures read during the
  run and no report excerpts.
