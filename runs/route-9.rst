.. ============================================================================
.. route-9.rst : release run to GDS and sign-off
.. ============================================================================

=========================================
Run R9: release run to GDS and sign-off
=========================================

1. Setup
========

Run R9 rebuilt the chip in a fresh clone from an empty build folder, on four threads for every stage but the
detailed route and the ECO stages' routing (ten). Its RTL is that of e03cc20, as in run R6. It started at
commit 5bedb06 with `make build/flow/finish.odb`. The ECO fixes of run R8 were committed while it ran, and
each was pulled into the clone before the ECO stage started; make was then started again in the same build
folder, and redid only the stages whose inputs' content had changed:

- 5fe2377 was pulled once the route stage had written its database; the first make was stopped before the
  detailed route began, and the second make ran from the detailed route on.
- 763a497 (the second round's bounds) was pulled six minutes into the ECO stage, whose run was stopped and
  started again.

No stage before the ECO has an input that those commits changed, so every stage's inputs are those of
763a497, and its placed database came out byte for byte the same as run R6's. The views and the steps of
`make signoff` then ran on the finished build at the release commit, which changes only documents and
signoff/pending (section 5).

2. Results by stage
===================

The figures of each stage, on the flow's own estimates and extraction, are given in the following table. The
ECO stages time the func mode with scan_en free, eco_shift and eco_hold the shift mode; signoff's own figures
follow in section 3. Stage times ran beside run R8's trials on the same cores, and so are longer than run R6's.

=========================  ===============  ===============  ===============  ===============  ===============
Figure                     Placement        CTS              hold.tcl         Global route     Detailed route
=========================  ===============  ===============  ===============  ===============  ===============
setup WNS (ns)             +0.213           -0.052           +1.256 (shift)   -0.401           -0.497
setup TNS (ns)             0.000            -0.052           0.000            -0.401           -0.725
hold WNS slow / fast (ns)  n/a              +0.087 / +0.081  +0.118 / +0.068  +0.065 / +0.003  -0.093 / -0.060
hold buffers               n/a              1,032            2,470            162              n/a
overflow                   n/a              n/a              n/a              0                n/a
stage time, threads        556 s, 4         715 s, 4         336 s, 4         876 s, 4         1,941 s, 10
=========================  ===============  ===============  ===============  ===============  ===============

=========================  ===============  ================================  ===============
Figure                     eco_shift        ECO (two rounds)                  eco_hold
=========================  ===============  ================================  ===============
setup WNS (ns)             +1.528 (shift)   -0.497 before, +0.337 after       +1.642 (shift)
hold WNS slow / fast (ns)  +0.109 / +0.050  +0.048 / +0.052 after             -0.433 / -0.167 before,
                           (shift)                                            +0.164 / +0.085 after
changes                    114 cells        275 driver buffers, 31 hold       2 hold buffers, 44 nets
                                            buffers, 18 buffers and resizes   rerouted
                                            of repair_design; 892 nets
                                            rerouted; antenna rounds of 65,
                                            6 and 0 nets; second round: no
                                            driver, hold met, 10 nets
                                            rerouted
stage time, threads        90 s, 4          4,307 s, 4 and 10                 654 s, 4 and 10
=========================  ===============  ================================  ===============

The tree stage cloned 14 clock buffers to keep eight loads each, and inserted 1,032 hold buffers against run
R6's 2,214. Global routing used 32.5% of Metal2 with no overflow, for 8.23 m of wire. The ECO's first round
buffered 275 of the 290 nets whose driver's slew at slow was over 1.2 ns on the detailed route's extraction
(the 15 left are pads' outputs facing the board); its second round found no core net over 2.0 ns and no SRAM
input over 0.5 ns, and hold at fast was already +0.001 ns on the extraction.

3. Sign-off of run R9
=====================

`make views` and the steps of `make signoff` ran on the finished build at commit 483ec73, side by side as in
run R6: `signoff run signoff/firefinch.toml -D stage=finish -j 10 --record` beside the project's own checks,
then `make results RUN=R9`. The results are given in the following table.

=============================  ========  =================================================================
Check                          Result    Figure or first miss
=============================  ========  =================================================================
design, size, structure,       pass      coverage 99.33% of lines and 98.04% of branches; mutants 27 of 30
equiv, rtl, crossings, bench,            and 16 of 20; gatesim 20 of 20; crossings 18 of 18
coverage, mutants, gatesim
placement, macros, grid,       pass      die area 10,098,544 um2 (goal met); 93,042 placed cells
antenna, corners, parasitics,
sdc, constrained, exceptions,
goals
electrical                     pass      28 of 28 items: slew, capacitance and fanout met in every mode
                                         and corner (run R6: 10 slew, 4 capacitance, 10 clock fanout)
clocks                         pass      clock-pin slew 113 ps at typical (at most 150); port skew met
power                          pass      65.16 mW at typical, 1.93 mW of it in the pads, over the bench's
                                         full-load window (162,562 to 552,537 ns)
ir                             pass      0.29% (3.51 mV) on VDD and 0.25% on VSS at that power, fed at the
                                         core pads
lvs                            pass      clean
drc                            pass      no marker (run R6: M2.a 2, M2.b 5); density met; pad markers
                                         (Pad.fR) not counted; extra rules not run
routing                        open      every rule item passes (run R6: 19,511 markers); top_layer
                                         ('tool:' row, tried again with signoff 1.6d)
slack                          open      setup at slow in func and doze -0.206 ns on 2 endpoints, TNS
                                         -0.253 ns; typical +1.249 ns, fast +1.528 ns; shift
                                         setup +1.424 ns; hold met everywhere, worst +0.075 ns (fast)
=============================  ========  =================================================================

The verdict was SIGNOFF OPEN: 26 checks passed, and routing (its 'tool:' row) and slack are open with
rows in signoff/pending. The sign-off took 46 min on ten cores beside the own checks. The run's figures are in runs/signoff.csv.

The project's own checks gave the results in the following table. Each own check's failing case ran in the
same run and failed as it should (check_floorplan.py's runs in CI).

=======================  ========  ===================================================================
Check                    Result    Figure
=======================  ========  ===================================================================
check_floorplan.py       pass      92 items; outline 4,607 x 2,192 um; 53.1% outline, 58.1% placed
scan_shift.py            pass      4 of 4 chains, 2,978 to 2,980 stages
shift_capture.py         pass      scan flops of both drives (sg13g2_sdfrbpq_1 and _2, which the
                                   ECO may now use) and 201 clock gates
signal_layers.py         pass      92,381 routed signal nets, none above Metal5
reset_x.py               pass      4,345 samples after reset, no unknown control output
power_ratio.py           pass      slow: idle 9.93%, doze 28.82% of 51.78 mW; typical: 9.86% and
                                   28.81% of 63.79 mW; doze keeps 1.18 points, short of the 2 aimed at
pinout.py                pass      66 pads in the specified order
clock_tree.py            fail      clk insertion 6.772 ns at slow (at most 7.5, met); skew over all
                                   leaves 1.397 ns (at most 0.8); 10 of 73 groups over 0.35 ns (worst
                                   lane 0's gate, 0.626 ns); afe_clk1 0.845 ns and afe_clk3 1.083 ns
                                   (at most 0.5); macro leads 0.466 to 0.938 ns, lane 2's two macros
                                   under 0.5 ns
=======================  ========  ===================================================================

4. The two setup endpoints
==========================

Both misses start at lane 1's second_q and end at the scheduler's judge_bad registers. The excerpt below is
from the sign-off's setup report at slow.

::

    Startpoint: u_core.g_lane[1].u_lane.second_q$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_core.u_sched.judge_bad[0]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by clk)
    Fanout       Cap      Slew     Delay      Time   Description
         2   81.2215    0.5172    0.5142    4.7732 ^ u_core.g_lane_gate[1].u_gate.u_gate/GCLK (sg13g2_slgcp_1)
         6   35.4023    0.0593    0.2902    5.0634 ^ clk_split_3/X (sg13g2_buf_16)
       ...
                    0.0768    0.0038    6.6629 ^ u_core.g_lane[1].u_lane.second_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         4  116.6621    0.6060    0.7938    7.4567 v u_core.g_lane[1].u_lane.second_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         1   51.0452    1.0379    1.0975    8.5542 ^ _066185_/Y (sg13g2_nor3_1)
         1  129.8265    0.7791    1.0343    9.5885 v _066187_/Y (sg13g2_a21oi_2)
       ...
         4  201.6682    1.2676    0.9262   12.1003 ^ _066202_/Y (sg13g2_inv_1)
         7   25.6727    0.4351    0.8043   12.9046 v _066204_/Y (sg13g2_nand2_1)
         1   44.5754    0.7100    0.7666   13.6712 ^ _077464_/Y (sg13g2_o21ai_1)
                    0.7101    0.0074   13.6786 ^ u_core.u_sched.judge_bad[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)

Three causes add up on this path:

- Extraction. The ECO's own extraction read the path at +0.337 ns. signoff's slow corner takes the rule set's
  capacitance times 1.12 (its corners note: the rules are nominal only), and the finish stage's metal fill
  adds coupling: signoff read the same path at -0.136 ns on the database before finish and at -0.206 ns on
  the filled one. Its weak cells drive long wires (an sg13g2_inv_1 into 202 fF at 1.27 ns of slew) that
  stayed under the ECO's 1.2 ns bound on the nominal extraction.
- Launch clock. Lane 1's gate output (sg13g2_slgcp_1) now drives its output buffer and that buffer's clone,
  which the fanout split put at its own group's centre: 81 fF at 0.517 ns of slew and 0.514 ns of delay,
  against 17 fF and 0.229 ns at lane 3's gate in run R6. The launch clock comes about 0.3 ns later.
- Capture clock. judge_bad sits on the always-on tree, which the balance delays to the latest group's
  arrival; the path gains nothing from it.

Run R8's first part, the same kind of ECO on run R6's tree without clones, read setup +0.179 ns at slow in
signoff (runs/route-8.rst). That suggests that the launch clock, which the new tree changed, is the larger
part; the two were not tried apart.

5. Not done and next steps
==========================

Run R9 is not signed off. What is known and not yet repaired in a run:

- Setup at slow on two endpoints (section 4). The fixes are a clone beside its original where a clock gate
  drives the buffer (cts.tcl), and an ECO that reads the extraction as signoff does at the slow corner (the
  capacitance times 1.12), or keeps a setup margin of that size on long-wire paths. A last timing ECO on the
  filled database, as a stage of its own, would mend what remains.
- Clock skew: the tree builder's levels inside the large groups (image gate, the lanes' log gates) and the
  link clocks' trees, as in run R6; lane 2's two macros now lead their registers by 0.466 and 0.468 ns,
  under the 0.5 ns bound.
- Doze keeps 1.18 points below its limit, not the 2 aimed at. The ungated register trees (core_clk_regs,
  the lanes' clk_regs, clk_link_regs) draw about 3 of its 15 mW at slow (run R6's breakdown).

The kit's extra DRC rules were not run. A rebuild of the release commit in one pass, without the restarts of
section 1, was not run.
