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

4. Run R12
==========

Run R12 rebuilt the chip in a fresh clone of commit eead9a7 (the two changes above merged on release 1.2's
flow) from an empty build folder, with `make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record RUN=R12`, from
00:00 on. Every stage ran on four threads but detailed routing (fourteen). Trial C13 (section 5) ran beside
it from the ECO on. The figures of each stage, on the flow's own estimates and extraction, are given in the
following table; from the detailed route on, the clock nets carry their extracted parasitics in the flow's
own timing for the first time.

=========================  =============  =============  ===============  ===============  ===============
Figure                     Placement      Tree           hold.tcl         Global route     Detailed route
=========================  =============  =============  ===============  ===============  ===============
setup WNS (ns)             +0.216         +0.125         +0.789 (shift)   -0.110           -0.811
setup TNS (ns)             0.000          0.000          0.000            -0.193           -1.354
hold WNS slow / fast (ns)  n/a            +0.103/+0.079  +0.143/+0.137    +0.023/-0.089    -0.197/-0.080
hold buffers               n/a            1,293          2,368            173              n/a
overflow                   n/a            n/a            n/a              0                n/a
stage time, threads        538 s, 4       978 s, 4       316 s, 4         747 s, 4         1,953 s, 14
=========================  =============  =============  ===============  ===============  ===============

Synthesis gave 68,209 logic cells and 1,176,225 um2 as before, in 81 s. The tree stage's figures equal trial
C12's, and tests/clock_tree.py --placement on its database read 91 of 91 figures within target. The detailed
route took 1,831 s on fourteen threads (run R10: 3,028 s on ten) and left no DRC marker.

On the detailed route's extraction, tests/clock_tree.py read the trees quite differently from the tree
stage's estimates: insertion 5.847 ns (estimate 6.619 ns), skew over all clk leaves 1.172 ns (estimate
0.385 ns), four gate groups over 0.35 ns (always-on 0.413 ns, lane 3's lane gate 0.467 ns) and link clock
skews of 0.255 to 0.449 ns (met). Leaf by leaf, the extraction at slow read every group earlier than the
estimate, by 0.80 ns (always-on registers) to 1.48 ns (lane 0's lane gate). The groups that the balance had
delayed least, behind the longest trunks, thus came earliest, and the skew that the balance had removed on
the estimates came back. The cause is the clock wire's estimate: 2.49 ohm/um from the platform, raised by
1.3 for every net here, against routed clock wires with about Metal4's resistance (0.63 ohm/um).

The worst setup path after the detailed route (-0.811 ns) runs from link 3's FIFO read pointer through five
sg13g2_buf_1 that placement put in (slews of 0.58 to 1.12 ns at slow) to merge_data[6]; the ECO's driver
buffers take such nets. The slow-corner hold misses (-0.197 ns) come with the routed skew.

The ECO then ran as in trial E12: the first round buffered 337 of 354 slow drivers and routed once (743 s of
routing on fourteen threads), leaving 75 antenna nets; the second round gave them 146 diodes with its hold
repair and routed once, leaving 5 nets, and one round of antenna buffers left none. The whole stage took
2,915 s (run R10: 10,527 s). Its own extraction read setup at slow -0.026 ns on one endpoint (link 3's
merge_data[6], the path above; every other endpoint +0.23 ns or more) and hold +0.089 ns at slow and
+0.051 ns at fast. The shift-hold stage repaired shift hold and rerouted 62 nets (3,542 s, held back for 17 minutes to give
trial C13's detailed route the cores): shift setup +1.588 ns, hold +0.221 ns at slow and +0.058 ns at fast,
no antenna net. The eco_fix stage buffered 4 of 512 SRAM outputs, resized no clock buffer and rerouted 8
nets (1,327 s): setup at slow -0.026 ns on the same path, hold +0.221 and +0.051 ns, no antenna net. The run
was stopped in the finish stage when the working session ended, and its sign-off did not run.

5. Trial C13: the clock wire's estimate
=======================================

The tree stage's database of run R12 was timed once more with the clock nets' wire RC set to candidate
values (flow/clock_tree.tcl with a set_wire_rc -clock override), and each result was compared leaf by leaf
with the detailed route's extraction at slow (the slow copy of detail.spef). The following table gives the
offset and spread of the routed arrivals against each estimate, over clk's register leaves.

===========================================  ============  ====================  ==================
Clock wire estimate (ohm/um, fF/um)          Mean offset   Spread of group means  Spread of leaves
===========================================  ============  ====================  ==================
platform x 1.3 and 1.1 (3.23, 0.159)         -0.950 ns     0.627 ns (sd 0.149)   0.963 ns (sd 0.163)
Metal3 (1.54, 0.183)                         -0.524 ns     0.298 ns (sd 0.072)   0.425 ns (sd 0.082)
1.2 and 0.160                                -0.253 ns     0.228 ns (sd 0.042)   0.332 ns (sd 0.053)
Metal4 (0.63, 0.166)                         -0.101 ns     0.194 ns (sd 0.033)   0.314 ns (sd 0.044)
===========================================  ============  ====================  ==================

Lower resistances, or capacitances raised to the slow corner's 1.12, did not narrow the spread further
(standard deviations 0.030 to 0.035 ns). flow/lib.tcl now estimates clock nets with Metal4's RC from the
platform's table, unscaled (clock_wire_layer in flow/config.tcl, commit db92cf8); signal nets keep the
scaled estimate that run R5 set.

Trial C13 ran the tree, hold, global-route and detailed-route stages of that change on a copy of run R12's
placed database (placement reads no clock estimate), the detailed route beside run R12's ECO stages. The
balance target fell from 6.416 to 4.798 ns. The following table gives tests/clock_tree.py on the tree
stage's estimate and on the detailed route's slow extraction, against run R12.

=============================  ====================  ====================  ====================
Figure at slow                 Run R12, routed       C13, tree estimate    C13, routed
=============================  ====================  ====================  ====================
clk insertion delay            5.847 ns              5.014 ns              4.977 ns
clk skew over all leaves       1.103 to 1.172 ns     0.440 ns              0.525 ns
gate groups over 0.35 ns       4                     none                  1 (0.368 ns)
link clock skew                0.255 to 0.449 ns     0.226 to 0.298 ns     0.275 to 0.441 ns
macro clock leads              0.541 ns and up       0.502 to 0.817 ns     0.514 to 0.855 ns
figures within target          86 of 91              91 of 91              90 of 91
setup WNS at slow, routed      -0.811 ns             n/a                   -0.219 ns
hold WNS slow / fast, routed   -0.197 / -0.080 ns    n/a                   -0.099 / +0.050 ns
=============================  ====================  ====================  ====================

Run R12's routed figures read detail.spef as is for the first skew figure and its slow copy for the second;
C13's routed figures read the slow copy. With the nominal file C13 read 91 of 91. The one group over the
limit is lane 3's log gate (331 leaves): its leaves spanned 0.196 ns on the tree stage's estimate, at the
edge of the leaf balance's 0.20 ns window, and the routed extraction put a few of them (readout_raw[3],
u_log.quadrature_magnitude_q[5]) up to 0.16 ns earlier still. The leads of lane 2's two accumulator macros,
0.514 and 0.523 ns, sit just above the 0.5 ns floor, which the tree stage does not hold.

6. Not done and next steps
==========================

- Run R12 was stopped in the finish stage and is not the release run: its trees miss the clock-tree
  targets on the routed extraction (section 4). The rebuild that is to be signed off
  starts from commit db92cf8 or later, in a fresh clone from an empty build folder.
- Clock trees. Before that rebuild, the leaf balance's window for clk wants a margin for routing (lane 3's
  log group at 0.368 ns against 0.35), and the tree stage wants a floor for the macro clock lead (lane 2's at
  0.514 ns), both judged on a routed trial as in C13.
- Setup at the detailed route. Trial C13 read -0.219 ns after its detailed route, against -0.811 ns in run
  R12; the ECO's 0.2 ns margin left run R12 at -0.026 ns on one path, whose five placement buffers of
  sg13g2_buf_1 came out slow on the extraction.
- Doze and idle margins. The new trees carry more balance cells (run R12's tree stage: 238 leaf-balance
  delay cells and 156 buffers more than run R10's), whose effect on the idle and doze ratios has not been
  measured.
- Run time. Run R12 reached the end of the ECO 2 h 17 min after synthesis began (run R10: about
  4 h 30 min); the shift-hold, eco_fix, finish and sign-off steps follow.
