.. ============================================================================
.. route-30.rst : layout run R30 of the carry and launch repairs
.. ============================================================================

====================================================
Run R30: layout run of the carry and launch repairs
====================================================

1. Cause
========

Runs R27 to R29 (runs/route-27.rst) left the link FIFO rows without a free site once the clock trees were in,
and trial T35 gave them room: eight soft placement blockages, one row high and one in every four rows over the
core's lowest 130 um, held during global placement alone. T35's detailed route read -0.791 ns (run R27:
-1.549 ns), bound by the placement's rebuffer chains in the carry pass's divider and by link 2's merge paths,
which the eco stage repairs.

The RTL and testbench are those of 9809041 in every run and trial below; only the flow changed.

2. Run R30
==========

Run R30 is trial T35 carried on: the same clone and build folder (main at 7660b95 with T35's placement lines,
which commit 3316458 put on main unchanged; synthesis to scan copied from run R27, placement to detailed route
T35's own), continued with `make finish` from the eco_shift stage. The eco_close stage ran the script of
4b71c49 (section 3). Setup is the func mode's at slow; the eco_shift and eco_hold stages time the shift mode.

======================  ==========  ==========  =========  ==========  ==========
Stage                   place       cts         hold       route       detail
======================  ==========  ==========  =========  ==========  ==========
setup WNS (ns)          -0.485      -0.515      +1.419     -0.737      -0.791
setup TNS (ns)          -0.870      -0.927      0.000      -1.748      -4.326
hold slow / fast (ns)   n/a         +0.129 /    +0.187 /   -0.035 /    -0.099 /
                                    +0.092      +0.136     -0.029      -0.007
time, threads           293 s, 4    576 s, 4    129 s, 4   463 s, 4    1,101 s, 14
======================  ==========  ==========  =========  ==========  ==========

======================  ==========  ==========  ==========  ==========  ==========
Stage                   eco_shift   eco         eco_hold    eco_fix     eco_close
======================  ==========  ==========  ==========  ==========  ==========
setup WNS (ns)          +2.265      -0.648      +2.275      -0.648      +0.090
setup TNS (ns)          0.000       -1.167      0.000       -1.167      0.000
hold slow / fast (ns)   +0.155 /    +0.158 /    +0.158 /    -0.173 /    +0.155 /
                        +0.101      +0.049      +0.089      -0.089      +0.007
time, threads           86 s, 4     1,786 s,    532 s, 14   1,522 s,    2,280 s,
                                    14                      14          14
======================  ==========  ==========  ==========  ==========  ==========

After eco_fix the only clk endpoints under 0 at slow were the divider's remainder[101] (-0.648 ns) and
remainder[99] (-0.519 ns), both behind one chain of 45 rebuffer cells from the placement's setup repair:

.. code-block:: text

   _121674_     sg13g2_o21ai_1   (1925.28, 1508.22)   driver
   rebuffer48383 .. rebuffer48338 (45 cells, sg13g2_buf_8 and sg13g2_buf_2, 0.003 to
                                   0.031 pF each, all within 55 um of the driver), about 5.2 ns
   _121676_     sg13g2_a22oi_1   (1909.44, 1512.00)   the chain's load, 16 um from the driver

The chain is no repeater: its driver and load stand 16 um apart. eco_fix's leaf balance had delayed 288
branches of five groups with 335 cells, and its hold read -0.173 ns (slow) and -0.089 ns (fast), which
eco_close repairs.

3. The eco_close stage
======================

Commit f96d1f9 adds a section to eco_close: each rebuffer chain of four or more cells whose cells all lie within
100 um of its driver is taken down to its last cell, so that the driver feeds that cell over a short wire. On
run R30's database it found one chain (45 cells, 55.0 um) and removed 44 cells. Tests on a copy of the
eco_fix database chose the way: remove_buffers after the incremental route had started stopped with GRT-0703
(no route segment at a pin); with the cells removed before the start, the joined net kept its old guides,
and with the last cell's input joined only after the start the route gave it guides that reach the last
cell. In that test setup read +0.084 ns after the reduction, on the old wires.

The old stage, started first from the eco_fix database, was stopped in its repair once the chain had been
found. The new stage was then started eight times on the same database:

- first, remove_buffers after the route's start: GRT-0703;
- second, remove_buffers before it: the first route finished, and the stage crashed (signal 11) in its
  hold-on-extraction section, which asked for a pin's setup slack between two of find_timing_paths' path
  ends. A test on the eco_fix database crashed the same way on the second path end (signal 6) and passed with
  the path ends read out first and the setup search brought up to date before (67 path ends);
- third, the cells taken out by the database: an error in the script's own check (a chain net checked before
  its last cell was gone);
- fourth, that check mended: the same crash in the hold section;
- fifth, with the hold section's new order: stopped at once on a corrupt eco_fix_slow.spef, which the test
  above had rewritten in the same build folder while the stage read it;
- sixth (f96d1f9): finished, and its finish stage too; this database is run R30a;
- seventh, with the weak-buffer step in its first round only: stopped, since that round could not see a path
  that appears only after the route (below);
- eighth (4b71c49): run R30.

Run R30a's own timing read -0.031 ns at link 2's merge_data[2] after the stage, on
the link FIFO read path through the placement's fanout buffers (sg13g2_buf_1 and sg13g2_buf_2 at 0.27 to
1.12 ns of slew, one sg13g2_buf_1 on 0.177 pF taking 0.91 ns), with hold at +0.155 ns (slow) and +0.013 ns
(fast).

Commit 4b71c49 adds the weak-buffer step: on each path that ends within 0.10 ns at slow, each sg13g2_buf_1
or sg13g2_buf_2 over 0.25 ns of output slew becomes an sg13g2_buf_4, once before the hold repair and once on
the routed extraction, together with the hold mends. On run R30a's finished database it chose 9 buffers on 3
paths and read +0.090 ns on the old wires. The eighth start (4b71c49) is run R30's eco_close:

- the compact chain of 45 cells taken down to its last cell (44 removed);
- 2 weak buffers sized on the accept pass (accept_hold[14] at +0.084 ns);
- 10 clock buffers at far ends of clock nets (39 register clock pins over 0.19 ns at slow);
- afe_clk1 (spread 0.494 ns) and afe_clk2 (0.779 ns) over the 0.44 ns bound: 155 branches delayed with 235
  cells;
- 609 nets rerouted, antenna repair in two rounds (26 pins buffered, 0 nets left);
- on the extraction: 12 hold endpoints mended with a delay cell (link 2 FIFO scan inputs, -0.077 to
  +0.029 ns at fast) and 7 weak buffers sized on merge_data[2] (-0.030 ns), 37 nets rerouted.

It ended at +0.090 ns setup (TNS 0) at slow, and hold +0.155 ns (slow) and +0.007 ns (fast), on the flow's
own extraction. The finish stage followed (546 s).

4. Sign-off of run R30
======================

`make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record RUN=R30` ran in the same clone, checked out at 4b71c49
(every stage's input hash equal to its stamp), on run R30's finished database:

.. code-block:: text

   SIGNOFF FAIL firefinch (not signed off): 26 passed; failed: clocks; open: routing
   FAIL  clocks   36 of 39 items passed
         slew/{func,doze,shift}/typ_1p20V_25C: 236.81 ps (at most 150),
         u_core.g_link[2].u_link.u_fifo.memory[444]$_DFF_PN0_/CLK; 19 of 13034 pins over
   OPEN  routing  5 of 6 items passed (top_layer, the 'tool:' row)
   PASS  slack 57 of 57, electrical 28 of 28, drc 3 of 3 (1,807 s), lvs 26 of 26 (1,949 s),
         antenna, ir, gatesim 22 of 22, coverage, mutants, bench 19 of 19

Setup at slow read +0.288 ns (lane 2's quadrature macro output to its BIST capture register), hold at fast
+0.034 ns (link 2's FIFO memory[161] to memory[21]'s scan input), IR drop 0.288%, power 72.41 mW at typical.

The own checks beside it:

- tests/power_ratio.py: idle 11.53% of 55.39 mW at slow (limit 12%), doze 30.51% (limit 30%): FAIL. At
  typical, doze drew 20.84 mW and full load 68.30 mW (release 1.8: 20.23 and about 67.5 mW); the clock root
  and always-on tree drew 3.63 mW in doze (release 1.8: 3.41 mW).
- tests/clock_tree.py: 91 of 94 figures within target. clk's skew over all leaves 0.825 ns (at most 0.8),
  afe_clk2's 0.820 ns (at most 0.5; four registers of one link 2 FIFO entry at 4.23 ns, the next latest
  leaf at 4.00 ns, the earliest at 3.41 ns), and lane 2's quadrature macro's clock lead 0.407 ns (0.5 to
  1.0): FAIL.
- tests/scan_shift.py 4 of 4 chains (3,234 to 3,236 stages), tests/reset_x.py, tests/signal_layers.py
  (107,574 routed signal nets on Metal1 to Metal5), flow/pinout.py, flow/check_floorplan.py (55.9% of the
  core after synthesis, 61.7% placed) and each one's failing case: passed.
- tests/antenna_layers.py: no antenna item on the GDS (PASS), and its failing case.

Run R30a, the database of the fourth eco_close start (f96d1f9), had the same own-check misses (doze 30.51%,
afe_clk2 0.805 ns, clk 0.825 ns, lead 0.407 ns) in a sign-off that was stopped once run R30's eco_close had
finished.

5. Trials T36 and T37
=====================

Both ran on run R27's scan database (synthesis to scan copied), in clones of 6a9ffc4, four threads a stage and
14 for routing, beside run R30. Neither finished, and neither is on main.

- T36: T35's blockages, and sg13g2_buf_1 kept out of the whole placement stage from its first line (as T30).
  Placement read +0.108 ns, with 25 rebuffer cells left (T35: 57). The tree stage's setup repair, which has
  sg13g2_buf_1, strung 150 rebuffer sg13g2_buf_1 cells, 34 in one chain on the accept pass, each driving under
  0.01 pF: -1.035 ns at accept_hold[3]. The route stage kept those chains (its own repair removed 3 cells)
  and read -1.680 ns; it was stopped in the detailed route.
- T37: T36's placement database, and a tree stage that keeps sg13g2_buf_1 out of its setup repair and takes
  out the rebuffer chains that this repair made, as the route stage does (remove_buffer_chains): 96 cells in
  5 chains removed, tree stage -0.002 ns, route stage -0.372 ns (the best route stage so far), detailed route
  -0.990 ns at link 2's merge_data[3] (an sg13g2_a21oi_1 on 0.117 pF), eco stage -0.247 ns at accept_hold[13]
  behind a 12-cell chain from the placement (within 25.2 um of its driver), eco_fix -0.246 ns with hold at
  -0.470 ns (slow) and -0.193 ns (fast). Its eco_close (f96d1f9's stage) reduced that chain (11 cells
  removed), put in 30 far-end clock buffers and 509 link leaf delay cells, and was stopped in its first
  detailed route so that run R30's eco_close had the machine.

6. Not done
===========

- Run R30 is not signed off: signoff fails on 19 clock pins over 150 ps of slew at typical, and the own
  checks miss the doze ratio and three clock-tree targets (section 4). None of these was repaired.
- Clock-pin slew: read after sign-off on the finished database with the flow's own extraction, 28 register
  clock pins stand over 0.19 ns at slow (memory[444] at 0.354 ns). All hang on eco_close's own cells: six of
  its far-end clock buffers (close_slew_4 to close_slew_9) and two link leaf delay cells (close_leaf_*), each
  an sg13g2_buf_4 whose registers lie up to 234 um apart and which stands 185 to 309 um from the farthest
  of them. close_slew_9 drives link 2's memory[444], [452] and [457] (x = 2,567 to 2,767 um, y = 748 to
  752 um) from (2,660, 888) um, 137 um from their centre, at which the stage inserted it. Nothing checks
  clock-pin slew again on the routed extraction. Not repaired.
- Link clock balance: afe_clk2's spread grew from 0.547 ns before eco_fix's leaf balance to 0.779 ns after
  it, and eco_close's balance (145 branches) left 0.820 ns. Both stages' delay cells go into the link FIFO
  rows; where they landed was not measured.
- Doze power: the always-on clock tree, with about 700 sg13g2_buf_16 on the link FIFO entry clocks, is the
  first place to look; smaller tree buffers (trial T33 of runs/route-27.rst) were not run to the end.
- Lane 2's quadrature macro lead (0.407 ns) was not looked into.
- The pads drew 3.77 mW at slow and 4.58 mW at typical at full load (release 1.8: 0.80 and 0.98 mW); they are
  left out of the power ratios, and the rise was not looked into.
- T37's placement and tree-stage changes gave the best tree and route stages so far and are not on main;
  run R30's place.tcl lines are trial T35's, unchanged, so that the run's stamps hold, and carry no comment of
  their own (commit 3316458 gives the reason).
- Global placement with the blockages and the placement's setup repair still leaves sg13g2_buf_1 fanout trees
  on the link FIFO read paths (run R30's merge_data[2] path, sized up by eco_close).
