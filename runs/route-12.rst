.. ============================================================================
.. route-12.rst : tree balance, faster ECO stages and rebuild R12
.. ============================================================================

===============================================================
Run R12: tree balance, faster ECO stages and a clean rebuild
===============================================================

1. What changed since run R11
=============================

Run R11 met every item of signoff but the routing check's 'tool:' row, and missed the project's clock-tree
targets (runs/route-11.rst, section 7). A rebuild to sign-off took about 6.5 h, 2 h 55 min of it in the ECO.
Three changes went in before run R12, each tried first on a copy of an earlier run's database.

- Tree stage (flow/cts.tcl, commits 77aa6dd to aa9b085). Far-leaf buffers hang beside their driver, on the
  driver's input net, and only register clock pins count as far loads. Clock buffers over the fanout limit
  are cloned in place before the branch balance, and a delay put ahead of a buffer goes ahead of its clones.
  A new leaf balance runs before the branch balance: within each clk gate group and each link clock, every
  branch or set of register pins that ends more than a window (0.20 ns for clk, 0.30 ns for the link
  clocks) before the group's latest leaf takes a chain of delay cells to the window's middle. The tree
  stage's macro lead bound is 0.85 ns (was 0.95 ns).
- ECO stages (flow/eco.tcl, eco_hold.tcl, eco_fix.tcl, eco_lib.tcl, commits 067932e and d94cfba). Each round
  runs one detailed route. The ECO's second round gives the first round's antenna nets their diodes together
  with its own repairs, so that one route serves both. A gate pin still over the antenna ratio after a
  stage's route gets a buffer beside it (sg13g2_buf_8), and such a round runs only while the last one lowered
  the count. The incremental global route is allowed past an overflowing gcell edge, which the detailed
  router resolves. Detailed routing runs on 14 threads (route_threads in flow/config.tcl).
- Net names (flow/lib.tcl, save_stage). A net that bears an instance's name is renamed when a stage is saved,
  so that the flow's own extraction annotates it (runs/route-11.rst, section 6). This change reruns every
  stage from the floorplan.

2. Trial C12: tree stage on run R10's placed database
=====================================================

The tree stage ran on a copy of run R10's placed database, on three threads beside other runs, and
tests/clock_tree.py --placement judged each result on the placer's wire estimates. The following table gives
the unchanged stage (run R10's code) and the stage of aa9b085 at the slow corner. Every figure is an
estimate.

==================================  ===================================  ====================================
Figure                              Run R10's tree stage                 aa9b085
==================================  ===================================  ====================================
clk insertion delay                 7.195 ns                             6.619 ns
clk skew over all leaves            1.292 ns                             0.385 ns
gate groups over 0.35 ns            10 (always-on 0.883 ns worst)        none (always-on 0.260 ns worst)
afe_clk0 to afe_clk3 skew           0.448, 0.932, 0.582, 0.764 ns        0.244, 0.309, 0.223, 0.309 ns
macro clock leads                   0.550 to 0.962 ns                    0.609 to 0.843 ns
figures within target               77 of 91                             91 of 91
branch balance target               6.312 ns                             6.416 ns
setup WNS / TNS at slow             -0.046 / -0.154 ns                   +0.125 / 0.000 ns
hold WNS slow / fast                +0.105 / +0.072 ns                   +0.103 / +0.079 ns
hold buffers of the stage           487                                  1,293
stage time                          851 s                                1,041 s
==================================  ===================================  ====================================

The leaf balance put 238 delay cells (57 sg13g2_buf_1, 177 sg13g2_dlygate4sd1_1, 4 sg13g2_dlygate4sd3_1) and
156 sg13g2_buf_4 ahead of register sets into the trees; the branch balance added 224 cells (193 before) and
the lead loop 16 (5 before). In place, a sg13g2_buf_1 ahead of a clock buffer came out at 0.18 ns at slow,
three times the step that the branch balance assumes for it, so the leaf balance has its own table of steps
(leaf_delays). The skew over all clk leaves at the fast corner, which the targets do not judge, fell from
1.102 to 0.720 ns; the larger hold repair follows from it.

Causes found on the way, from the check's arrivals: with far-leaf splitting on every clock net, far buffers
of one net became far loads of the net above and climbed to the pad's tree, which put the root gate's clock
0.85 ns later; the link FIFOs' per-entry gates drive memory registers spread over about 400 um, which came
1 to 1.4 ns after the link's ungated registers (for example afe_clk1: 1.815 ns at a pointer synchroniser,
3.200 ns at u_fifo.memory[614]); and trial C11's balance target rose because its clones moved to the centres
of their load groups, away from the weak gate outputs that drive them.

3. Trial E12: ECO stages on run R11's database
==============================================

The ECO stages of this change ran on a copy of run R11's shift-stage ECO database (eco_shift.odb and the
detailed route's SPEF), on twelve threads for routing, beside trial C12. The first round buffered the same
350 of 366 slow drivers as runs R10 and R11, repaired hold and electrical misses, and routed 1,148 nets once
(1,154 s of routing); 92 nets then broke the antenna ratio. A first form of the second round buffered all 101
of their pins (sg13g2_buf_4, the setting then) and left 21 nets over the ratio, most of them on the new
buffers' own inputs at ratios of 202 to 429: on the longest nets a buffer's gate is too small. The second
round was then run again from the first round's saved database with diodes in place of those buffers, by a
script outside the repository that holds eco.tcl's second round alone.

=========================================  ================================  ================================
Figure                                     Run R10's ECO (eight routes)      Trial E12 (three routes)
=========================================  ================================  ================================
antenna nets after the first round         92                                92
after the second round's route             6, 1 and 1 (diode rounds)         3 (163 diodes, one route)
after the antenna buffers                  1 (net45710, to eco_fix)          0 (3 pins, one route)
setup WNS at slow (own extraction)         +0.207 ns                         +0.122 ns
hold WNS slow / fast                       +0.071 / +0.027 ns                +0.089 / +0.052 ns
stage time                                 10,527 s                          about 3,500 s
=========================================  ================================  ================================

The trial's figures come from its own extraction, in which the renamed clock nets carry their parasitics,
so its setup does not compare directly with run R10's (trial E11 read +0.117 ns on the same footing). The
stage time adds the first round (1,355 s into the stage) and the second round's run (2,137 s); it is an
estimate of one pass, since the two parts ran in two sessions.

The trial's shift-hold and eco_fix stages ran next, each with one route and no antenna round.

=========================  ===============================  ===============================
Figure                     eco_hold                         eco_fix
=========================  ===============================  ===============================
changes                    hold repair, 66 nets rerouted    2 SRAM outputs buffered, 2 clock
                                                            buffers resized, 8 nets rerouted
antenna nets after route   0                                0
setup WNS at slow          +1.621 ns (shift)                +0.122 ns (func)
hold WNS slow / fast       +0.215 / +0.082 ns (shift)       +0.138 / +0.057 ns (func)
stage time                 925 s (run R11: 1,304 s)         966 s (run R11: 1,613 s)
=========================  ===============================  ===============================

The shift-hold stage rerouted the same 66 nets on which trial E11's stopped with GRT-0116. That error came
from a single Metal2 gcell edge over by one track (the incremental route's final congestion report), and the
stage now passes it to the detailed router, whose DRC report was empty. Together, the three ECO stages took
about 5,400 s against about 13,400 s in runs R10 and R11.
