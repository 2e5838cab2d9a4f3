.. ============================================================================
.. route-15.rst : idle and doze gating, runs R15 and R16, release 1.4
.. ============================================================================

============================================================================
Runs R15 and R16: clock gates for idle and doze, the macro lead, release 1.4
============================================================================

1. Why the RTL changed
======================

Run R14 (release 1.3, runs/route-13.rst) met every target, but tests/power_ratio.py printed two warnings:

.. code-block:: text

   WARN idle 10.17% at slow keeps 1.83 points below its limit, less than 2
   WARN doze 28.62% at slow keeps 1.38 points below its limit, less than 2

Two points below each limit is the margin that a later ECO needs. Run R14's breakdown by unit
(doc/results_power.rst of release 1.3) named the always-on tree, the register file, the scheduler and the
link back ends in idle, and lane 0 and the same always-on units in doze. Its build folder was lost with the
machine, so the breakdown by register was made again on the synthesized netlist of 03d5da2 with the bench's
activity (tests/power_ratio.py's simulation, timed in OpenSTA at the slow corner with no parasitics and no
clock tree; an estimate, not kept in the repository). It showed clocks that those states do not need:

- the performance counters, 160 bits behind one gate, were all clocked on every counted sample and work
  cycle, about 0.31 mW in doze at that level;
- the link and interrupt flags, the report FIFO pointers and the core reset count of the register file were
  clocked on every clk cycle, about 0.2 mW in idle and doze;
- each link front end clocked its nibble shift, sample word and 32 FIFO entry gates on every afe_clk edge,
  also between slots, when no sample is kept, about 0.04 mW a link in idle.

Commit 092c8a8 gates them (specification, section 4.2): u_perf_gate (low bytes of the sample and work
counts), u_perf_high_gate (their upper 24 bits, on a carry out of the low byte), u_perf_event_gate (the other
counters), u_flag_gate (flags, pointers, core reset count) and u_front_gate in each link. Each gate removes
only clock edges on which nothing would load. On the synthesized netlist full load went from 33.08 to
32.51 mW, idle from 2.37 to 1.98 mW and doze from 7.58 to 7.04 mW. The bench (18 of 18), coverage (3 of 3)
and mutants (27 of 30, 16 of 20) passed in signoff on that RTL before it was committed; one survivor is new
to the draw and is explained in doc/verification.rst, section 4.

2. Run R15
==========

Run R15 rebuilt the chip in a fresh clone of commit 092c8a8 from an empty build folder, with `make signoff
SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record RUN=R15`, from 18:39 on, four threads a stage and fourteen for
detailed routing and the ECO routes; nothing else of weight ran beside it. The stages and their figures (the
flow's own timing at slow, hold at slow and fast) are given in the following tables.

=========================  ===========  ==============  ==============  ==============  ===============
Stage                      synthesis    place           cts             hold            route
=========================  ===========  ==============  ==============  ==============  ===============
setup WNS at slow (ns)     n/a          +0.230          +0.167          +1.131 (shift)  -0.047
hold WNS slow / fast (ns)  n/a          n/a             +0.106/+0.095   +0.222/+0.129   +0.115/+0.045
time, threads              39 s, 1      264 s, 4        293 s, 4        118 s, 4        266 s, 4
=========================  ===========  ==============  ==============  ==============  ===============

=========================  ===============  ===============  ===============  ===============  ===============
Stage                      detail           eco_shift        eco              eco_hold         eco_fix
=========================  ===============  ===============  ===============  ===============  ===============
setup WNS at slow (ns)     -0.272           +2.017 (shift)   +0.126           +2.017 (shift)   +0.126
hold WNS slow / fast (ns)  +0.046/-0.025    +0.232/+0.100    +0.095/+0.049    +0.177/+0.100    +0.177/+0.054
time, threads              783 s, 14        60 s, 4          1,168 s, 14      392 s, 14        413 s, 14
=========================  ===============  ===============  ===============  ===============  ===============

The ECO rerouted 777 nets and 12 in its second round; no route left a DRC marker or an antenna net. The
eco_fix stage buffered 2 SRAM outputs and balanced one clk group over its bound (lane 0's gate group, 0.310
ns, 8 cells). The finish stage took 526 s, and the build from synthesis to the GDS with seal ring and fill
took 1 h 21 min; the sign-off and own checks ended at 20:23, 1 h 45 min after the start.

signoff 1.6d read SIGNOFF OPEN, 27 checks passed and only the routing check's top_layer item open (the same
52 port nets). Setup at slow read +0.305 ns in func and doze (typical +1.001, fast +1.354) and +2.025 ns in
shift; hold +0.245 ns at slow and +0.090 ns at fast. drc passed 3 of 3 items in 1,601 s and lvs 26 of 26.
Full-load power at typical with pads was 63.15 mW, and the static drop 0.282% on VDD and 0.231% on VSS.

tests/power_ratio.py read:

.. code-block:: text

   PASS idle 9.00% of full load at slow, limit 12%
   PASS doze 27.60% of full load at slow, limit 30%
   INFO idle 8.92% of full load at typ, limit 12% (judged at slow)
   INFO doze 27.57% of full load at typ, limit 30% (judged at slow)

Full load was 50.44 mW at slow (R14: 52.05), idle 4.54 mW (5.29) and doze 13.92 mW (14.90): 3.00 and 2.40
points to spare, against 1.83 and 1.38. Every other own check passed but the clock-tree report, which read 90
of 94 figures within target:

.. code-block:: text

   FAIL macro clock lead u_core.g_lane[1].u_lane.u_inphase.u_macro at slow: 0.383 ns (0.5 to 1.0 ns)
   FAIL macro clock lead u_core.g_lane[1].u_lane.u_quadrature.u_macro at slow: 0.426 ns (0.5 to 1.0 ns)
   FAIL macro clock lead u_core.g_lane[2].u_lane.u_inphase.u_macro at slow: 0.473 ns (0.5 to 1.0 ns)
   FAIL macro clock lead u_core.g_lane[2].u_lane.u_quadrature.u_macro at slow: 0.456 ns (0.5 to 1.0 ns)

So run R15 is not a release. The tree stage had already given those macros 0.41 to 0.51 ns of lead. The
macros' clock buffers hung on the buffer ahead of each lane gate's own registers (clk_leaves_N), and the
branch balance delayed those registers alone by chains ahead of that buffer, 0.35 ns on lane 1 and 0.21 ns
on lane 2, which took the macros along. The registers that face the macros are behind the lanes' stage
gates, which the chains do not reach, so the lead fell by the chains' delay. Which lanes take such a chain
follows from where the trees end, so run R14 could miss it and run R15 not.

3. Trials C16 and C16b: macro clock buffers on the gate's net
=============================================================

Commit ac54f87 keeps each macro's clock buffer on its gate's net when the own-register buffer is made, so
that the balance no longer delays it, and the lead loop then brings leads over 0.85 ns back towards that
bound. Trial C16 ran the tree stage so changed on a copy of run R15's placed database (5 min 27 s, four
threads): every lead came out between 0.583 and 0.800 ns, the lane 3 macros at 0.583 and 0.592 ns after one
sg13g2_dlygate4sd1_1 each (about 0.3 ns) took them down from about 0.9 ns. Trial C16b, with the lead step
sg13g2_buf_1 (about 0.1 ns), gave every lead between 0.697 and 0.849 ns, with setup +0.167 ns and hold
+0.129/+0.095 ns as in run R15. Run R15's routed leads moved by -0.04 to +0.08 ns from the tree stage's, so
0.70 to 0.85 ns keeps within 0.5 to 1.0 ns routed. Both trials were judged at the tree stage and have no row.

4. Run R16: the release run
===========================

Run R16 rebuilt the chip in a fresh clone of commit ac54f87 from an empty build folder, with `make signoff
SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record RUN=R16`, from 20:37 on, with the threads of run R15. The stages
before the tree stage have run R15's inputs and gave its figures (placement +0.230 ns). The stages after it
are given in the following tables.

=========================  ==============  ==============  ==============  ===============
Stage                      cts             hold            route           detail
=========================  ==============  ==============  ==============  ===============
setup WNS at slow (ns)     +0.167          +1.131 (shift)  +0.013          -1.368
hold WNS slow / fast (ns)  +0.129/+0.095   +0.269/+0.105   +0.126/-0.004   +0.126/+0.008
time, threads              324 s, 4        111 s, 4        255 s, 4        810 s, 14
=========================  ==============  ==============  ==============  ===============

=========================  ===============  ===============  ===============  ===============
Stage                      eco_shift        eco              eco_hold         eco_fix
=========================  ===============  ===============  ===============  ===============
setup WNS at slow (ns)     +1.981 (shift)   +0.239           +1.979 (shift)   +0.239
hold WNS slow / fast (ns)  +0.236/+0.101    +0.107/+0.053    +0.237/+0.085    +0.203/+0.056
time, threads              64 s, 4          1,178 s, 14      398 s, 14        416 s, 14
=========================  ===============  ===============  ===============  ===============

The tree stage's macro leads were those of trial C16b (0.697 to 0.849 ns). The detailed route left no DRC
marker, but its setup fell to -1.368 ns (TNS -35.402 ns) from +0.013 ns at global route, on the scheduler's
judge registers (u_sched.judge_bad, judge_group, noise_seen and the event gate's enable); run R15 fell only to
-0.272 ns there. The ECO mended it (682 nets rerouted, 6 in its second round) to +0.239 ns; the cause of the
drop, a detour of some net into the scheduler most likely, was not looked into. The eco_fix stage buffered 2
SRAM outputs and balanced lane 0's gate group (0.315 ns, 9 cells). No stage left an antenna net. The finish
stage took 610 s, and the make ended 1 h 50 min after the start.

4.1 Sign-off
------------

signoff 1.6d (-j 14, `--record`) read SIGNOFF OPEN: 27 checks passed, and only the routing check's top_layer
item is open, on the same 52 port nets ('tool:' row in signoff/pending). Its summary lines:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 223 s
   PASS  slack        57 of 57 items passed, 230 s
   PASS  clocks       39 of 39 items passed, 361 s
   PASS  gatesim      20 of 20 items passed, 419 s
   PASS  power        8 of 8 items passed, 664 s
   PASS  mutants      2 of 2 items passed, 698 s
   OPEN  routing      5 of 6 items passed, 747 s
   PASS  ir           2 of 2 items passed, 829 s
   PASS  drc          3 of 3 items passed, 1776 s
   PASS  lvs          26 of 26 items passed, 1928 s
   SIGNOFF OPEN firefinch (not signed off): 27 passed; open: routing; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Setup at slow is +0.381 ns in func and doze (typical +1.009 ns, fast +1.359 ns) and +1.988 ns in shift, with
no failing endpoint anywhere; hold is +0.226 ns at slow and +0.080 ns at fast in func and doze, and +0.295
and +0.124 ns in shift. The worst clock pin slew at typical is 82.90 ps (limit 150 ps). signoff's full-load
power at typical is 63.13 mW with pads, and the static drop 0.282% (3.38 mV) on VDD and 0.230% (2.76 mV) on
VSS (limit 1.6%). doc/results_timing.rst and doc/results_power.rst were written from this run.

4.2 The project's own checks
----------------------------

Every own check of `make signoff` passed, each with its failing case: floorplan, scan shift (4 of 4 chains,
2,979 to 2,980 stages), shift-capture proof, signal layers, four-state reset, pinout, the power ratios and
the clock trees. tests/power_ratio.py read:

.. code-block:: text

   PASS idle 8.99% of full load at slow, limit 12%
   PASS doze 27.66% of full load at slow, limit 30%
   INFO idle 8.90% of full load at typ, limit 12% (judged at slow)
   INFO doze 27.63% of full load at typ, limit 30% (judged at slow)

Full load is 50.42 mW at slow, idle 4.53 mW and doze 13.95 mW: 3.01 and 2.34 points below the limits at
slow, and 3.10 and 2.37 at typical, against 1.83 and 1.38 in run R14. tests/clock_tree.py read 94 of 94
figures within target (run R14: 91 of 91; the register file's new gates add clk gate groups):

.. code-block:: text

   PASS clk insertion delay at slow: 5.191 ns (at most 7.5 ns)
   PASS clk skew over all leaves at slow: 0.581 ns (at most 0.8 ns)
   PASS clk skew in group u_core.g_lane_gate[0].u_gate.u_gate at slow: 0.268 ns (at most 0.35 ns)
   PASS afe_clk1 skew at slow: 0.332 ns (at most 0.5 ns)
   PASS macro clock lead u_core.g_lane[0].u_lane.u_quadrature.u_macro at slow: 0.920 ns (0.5 to 1.0 ns)
   PASS macro clock lead u_core.u_image.g_frame[1].u_frame.u_macro at slow: 0.719 ns (0.5 to 1.0 ns)

The macro leads read 0.719 to 0.920 ns routed, up to 0.10 ns above the tree stage's.

5. Not done and next steps
==========================

- The top_layer item of signoff's routing check stays open as a fault of the check (signoff 1.6d, runs R11,
  R13, R14, R15 and R16), with tests/signal_layers.py standing in for it.
- The per-register breakdown behind the RTL change was made on the synthesized netlist without a clock tree
  or parasitics, and its figures are estimates; the routed figures are tests/power_ratio.py's above.
- The new mutant survivor (a FIFO entry gate clocked on the inverted link clock) is equivalent in function at
  the RTL and has no test that can catch it there (doc/verification.rst, section 4).
