.. ============================================================================
.. route-24.rst : closing ECO on run R23's database, run R24
.. ============================================================================

=====================================================
Run R24: the closing ECO on run R23's routed database
=====================================================

1. Cause
========

Run R23 (runs/route-22.rst, section 3) left three misses on the eco_fix stage's routed database:

- Hold at fast in func and doze, -0.000187 ns at u_core.g_link_reset[1].u_front_reset.released, with five
  more afe_clk1 endpoints between +0.003 and +0.028 ns. The eco_fix stage's own timing read -0.028 ns at fast
  there after its antenna rounds and does not repair hold again.
- Clock-pin slew at typical, 203.53 ps at u_core.tracks_clear's CLK and 197.5 ps at core_host_irq's (at most
  150 ps). Both flops hang at the far end of net45254, about 900 um from its driver wire45255, an
  sg13g2_buf_16, which the eco_fix stage cannot size up. The net carries 0.229 pF of wire.
- afe_clk1's skew in tests/clock_tree.py, 0.512 ns at slow (at most 0.5 ns), from 2.977 ns at
  u_fifo.memory[334] to 3.490 ns at memory[8]. eco_fix's leaf balance had taken the spread under its bound,
  but its antenna buffers on the FIFO entries' leaf nets (g_entry[0], [5], [9] and others) then made some
  leaves later again.

2. Fix
======

A new stage, flow/eco_close.tcl (commit 68a531f), runs on the eco_fix database ahead of finish and changes
only the cells it adds and the nets they touch:

- the register clock pins of one net over 0.19 ns of slew at slow get an sg13g2_buf_4 of their own at their
  centre;
- a link clock whose leaves spread over 0.44 ns takes the leaf balance once more, with a window of 0.44 ns;
- hold is repaired with a margin of 0.06 ns, and once routed and extracted, each endpoint still under
  0.03 ns at fast takes a delay cell if its setup allows.

3. The run
==========

The run used a clone of commit 68a531f with a copy of run R23's build folder. The stamps of every stage up to
eco_fix matched their inputs, so `make eco_close` ran only the new stage, and `make finish` and then `make
signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record RUN=R24` followed. The stage's log reads:

.. code-block:: text

   SLACK slow setup: WNS 0.272 ns, TNS 0.000 ns
   SLACK fast hold: WNS -0.028 ns, TNS -0.073 ns
   CLOSE clock slew u_core.tracks_clear$_DFF_PN0_/CLK                            0.254 ns on net45254
   CLOSE 2 clock buffers put in at 2 far ends
   CLOSE link clock afe_clk1     756 leaves, spread 0.512 ns
   CLOSE 1 link clocks over their bound, 21 branches delayed with 22 cells
   [INFO RSZ-0032] Inserted 68 hold buffers.
   ECO_CLOSE 177 nets rerouted
   ANTENNA round 0: 0 nets left
   ECO_CLOSE no hold endpoint under 0.03 ns at fast
   SLACK slow setup: WNS 0.272 ns, TNS 0.000 ns
   SLACK slow hold: WNS 0.139 ns, TNS 0.000 ns
   SLACK fast hold: WNS 0.032 ns, TNS 0.000 ns
   TIME eco_close 919 s, 4 threads

The second clock buffer went to three afe_clk1 FIFO registers on fix_leaf_7651419 at 0.196 ns of slew at slow.
The antenna round buffered 6 pins on 5 nets, and the finish stage took 685 s.

The results of run R23 and run R24 are given in the following table.

===============================================  ====================  ====================
Figure                                           run R23               run R24
===============================================  ====================  ====================
setup at slow, func and doze (ns)                +0.465                +0.465
hold at fast, func and doze (ns)                 -0.000187             +0.039
hold at fast, shift (ns)                         +0.006                +0.054
hold at slow (ns)                                +0.064                +0.162
worst clock-pin slew at typical (ps)             203.53                117.36
afe_clk1 skew at slow, tests/clock_tree.py (ns)  0.512                 0.486
doze power, tests/power_ratio.py (slow)          29.98%                29.98%
full-load power at typical (mW)                  67.82                 67.83
static IR drop, VDD                              0.304%                0.304%
===============================================  ====================  ====================

3.1 signoff
-----------

signoff 1.6d (-j 12) read SIGNOFF FAIL, 24 checks passed:

.. code-block:: text

   FAIL  slack        57 of 58 items passed
         fail pending/hold/*/fast_1p32V_m40C: nothing fails under the pending row firefinch:slack:hold/*/fast_1p32V_m40C: remove the row
   FAIL  clocks       39 of 40 items passed
         fail pending/slew/*/typ_1p20V_25C: nothing fails under the pending row firefinch:clocks:slew/*/typ_1p20V_25C: remove the row
   OPEN  routing      5 of 6 items passed
   OPEN  mutants

Both failures were pending rows that nothing failed under any more. With the rows removed (commit 645889a),
`signoff run ... -D stage=finish --only slack,clocks` on the same database passed 57 of 57 and 39 of 39. The
routing item is the top_layer 'tool:' row, with the same 52 port nets as before. The mutants item is open on
its 'tool:' row: its run with no mutant on fails the hop run ("group 4 not rejected in the hop frame") on its
Verilog of the RTL, as in run R23.

Its other figures: recovery at slow +0.465 ns (spi_cs_n), setup +0.476 ns; drc 3 of 3 (2,499 s), lvs 26 of
26 (2,731 s), antenna 0 nets, electrical 28 of 28, gatesim 22 of 22, coverage 99.37% of lines and 98.01% of
branches, bench 57.6 MS/s, hop 341 cycles, image 1,130 cycles; crossings, equivalence and structure pass.

3.2 Sign-off at the release's testbench
---------------------------------------

The bench's new cases (commits ea88a93 and 2d3b4de) change no layout. `signoff run signoff/firefinch.toml -D
stage=finish -j 12 --record` at commit 2d3b4de on the same build folder read:

.. code-block:: text

   OPEN  mutants      0 of 1 items passed, 389 s
   OPEN  routing      5 of 6 items passed, 972 s
   PASS  drc          3 of 3 items passed, 2287 s
   PASS  lvs          26 of 26 items passed, 2502 s
   SIGNOFF OPEN firefinch (not signed off): 26 passed; open: mutants, routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures equal those above; the bench's eleven runs took 36.1 s in its bench check under load.

3.3 The project's own checks
----------------------------

- tests/clock_tree.py: 94 of 94 within target; afe_clk1 0.486 ns, clk insertion 5.582 ns, skew over all
  leaves 0.678 ns, worst of 76 groups 0.252 ns, macro leads 0.790 to 0.876 ns.
- tests/power_ratio.py: idle 10.92% and doze 29.98% at slow, typical 10.86% and 29.98%. The doze ratio keeps
  0.02 points below its limit, as in run R23.
- tests/scan_shift.py: 4 of 4 chains (3,246 to 3,248 stages); flow/check_floorplan.py, tests/shift_capture.py,
  tests/signal_layers.py (103,731 routed signal nets on Metal1 to Metal5), tests/reset_x.py and
  flow/pinout.py passed, each with its failing case.
- tests/antenna_layers.py: no antenna item in the GDS with diodes joined layer by layer, about 51 min on
  four threads beside the sign-off; its failing case passed.

4. Not done
===========

- The doze ratio's margin of 0.02 points was not widened; that needs a change to the RTL and a new layout.
- The mutants item stays open on its 'tool:' row. tests/mutants.py stands in for it on the RTL; it first
  read FAIL 3 of 14 mutants survived (commit a970fc9), and with the bench cases of ea88a93 it reads PASS 14
  of 14.
- The resets run's case for those survivors found a fault of tsc_sched that this layout keeps: a link 0
  reset that rises in the cycle of a readout launch leaves merge_hold high, and clean links then overflow
  (verification notes, section 4.1). Its repair needs an RTL change and a new layout.
