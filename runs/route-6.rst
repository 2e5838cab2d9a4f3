.. ============================================================================
.. route-6.rst : closure run to GDS and sign-off
.. ============================================================================

=======================================
Run R6: closure run to GDS and sign-off
=======================================

1. Setup
========

Run R6 rebuilt the chip from an empty build folder in a fresh clone, with `make signoff RUN=R6
SIGNOFF_FLAGS=--record`, on four threads for every stage but the detailed route and the ECO's routing (ten).
It started at commit a0fbe5b. Two flow fixes were committed while it ran and pulled into the clone before the
stage that reads them, and make was started again each time from the last finished stage: b3563c5 (rebuffer
chains, before the route stage) and c4d83ab (the ECO's setup margin, before the ECO). After its first
sign-off the finish stage ran once more with the net renaming of 0cad15b (section 6). Every stage's inputs
are therefore those of commit 041fe3a, whose flow the release keeps; a rebuild of it in one pass from an
empty build folder was not run. Its RTL is that of commit
e03cc20: the frozen RTL of 3b7cb9e with the three setup fixes and the two narrower clock gates that run R5's
reports called for.

The changes against run R5 are given in the following table.

=====================================  =======================================================================
Change                                 Cause in run R5
=====================================  =======================================================================
perf_work registered before the        perf_live[63] from merge_hold, -0.553 ns
counter
a drive_frequency copy per lane        stage-1 registers and lane gates from drive_frequency, 307 fF
frame port registered beside the       frame SRAM inputs from accept_fetch_word[0], 11 endpoints
frame macros
u_frame_gate and u_sched.u_timer_gate  doze at 29.39% of full load
trunks, gate output buffers and        clk insertion 8.19 ns at slow, registers under the lane gates up to
own-register buffers in the clk tree   1.9 ns early
wire RC +30% R, +10% C in estimates    placement estimate 0.27 ns better than the extraction (median)
rebuffer chains removed                32 to 49 rebuffer cells in a row after run R6a's route repair
GATE false path in shift, proved       shift hold -0.749 ns at the link FIFOs' forward gates
shift hold repaired on the routed      hold.tcl repaired shift at placement only
database (eco_shift.tcl)
ECO: electrical repair last, then a    15 slew and 5 capacitance pins at slow
second round on the extraction
ECO setup margin 0.20 ns               ECO -0.405 ns against sign-off -0.553 ns
VDD pad straps start at the pad's bar  TM2.b 3 at the VDD pad straps
power window on the bench's figures    sign-off averaged the whole run (52.97 against 61.52 mW)
=====================================  =======================================================================

Run R6a, a trial on the RTL of the timing fixes alone (before the narrower gates), went through the route
stage, where repair_timing had strung 32 to 49 sg13g2_buf_1 rebuffer cells in a row on four side paths of the
lanes (-0.99 ns at global route). Removing them on that database took setup from -0.533 to +0.296 ns on
placement estimates; flow/chains.tcl now does this after the route and ECO repairs, and the route repair
leaves sg13g2_buf_1 out.

2. Clock tree
=============

The tree builder ran as before, and flow/cts.tcl then took 61 gates off their parents' clustered trees onto
trunks of 60 sg13g2_buf_8 cells, buffered 10 gate outputs and 10 gates' own registers with sg13g2_buf_16
cells, and split far leaves with 262 buffers. The balance target at the slow corner, on the corrected wire
estimate, was 6.906 ns against run R5's 8.193 ns on the platform's estimate, and the latest group after
balancing stood at 7.028 ns. The macro leads came out at 0.605 to 0.874 ns. Setup after the tree and its
repair read -0.029 ns against run R5's -0.163 ns, and hold +0.076 ns at slow and +0.082 ns at fast.

The tree still leaves skew inside the groups: the image gate's 834 registers spread over 0.75 ns, and all
leaves of clk over 0.88 ns (6.567 to 7.449 ns) on the estimate. The tree builder's own levels, which the
balance does not touch, make most of that spread. The register groups that arrive early now pay for it in
hold repair: the tree stage inserted 2,214 hold buffers.

3. Results by stage
===================

The figures of each stage, on the flow's own estimates and extraction, are given in the following table.

=========================  =========  ===============  ===============  ===============  ===============  ===============
Figure                     Placement  CTS              hold.tcl         Global route     Detailed route   eco_shift
=========================  =========  ===============  ===============  ===============  ===============  ===============
setup WNS (ns)             +0.213     -0.029           n/a              -0.763           -0.684           n/a
setup TNS (ns)             0.000      -0.029           n/a              -1.999           -2.651           n/a
hold WNS slow / fast (ns)  n/a        +0.076 / +0.082  n/a              +0.038 / -0.036  -0.127 / -0.102  n/a
shift hold slow / fast     n/a        n/a              +0.125 / +0.066  n/a              n/a              +0.023 / +0.010
overflow                   n/a        n/a              n/a              0                n/a              n/a
router violations          n/a        n/a              n/a              n/a              0                n/a
stage time, threads        282 s, 4   438 s, 4         140 s, 4         443 s, 4         1,519 s, 10      108 s, 4
=========================  =========  ===============  ===============  ===============  ===============  ===============

Global routing used 32.5% of Metal2, 35.4% of Metal3, 12.4% of Metal4 and 14.6% of Metal5 with no
overflow, for 8.22 m of wire. Detailed routing reached zero violations from 7,806 after its first pass (run
R5: 30,749). Its worst paths were clock-gate enables: the scheduler's collect_started to the slot gate
(-0.684 ns), the frame gate (-0.327 ns), then lane 3's log estimate register (-0.308 ns). The shift-mode
stage found 140 hold endpoints, repaired them with 126 cells, and mended the two that repair_timing left with a
delay cell each.

4. Sign-off of run R6
=====================

The ECO of commit c4d83ab took setup to +0.097 ns on its estimate before routing and -0.333 ns on its
extraction afterwards. `make signoff` on that build gave the results in the following table (the checks that
passed are lock, design, size, placement, bench, antenna, coverage, grid, corners, macros, exceptions,
constrained, sdc, mutants and lvs; drc found the 7 Metal2 markers of section 6).

=============  ========  =====================================================================================
Check          Result    Figure or first miss
=============  ========  =====================================================================================
parasitics     fail      all 60 trunk nets with partial parasitics: each net had its buffer's name
slack          fail      setup -0.441 ns at slow in func and doze, collect_started to the slot gate's GATE, 16
                         endpoints, TNS -3.205 ns; shift hold met (its pending row was stale)
electrical     open      slow: 10 slew pins (worst 3.845 ns, an sg13g2_o21ai_1 across the I macro row), 4
                         capacitance pins (worst 320 fF); 10 clock drivers over the fanout limit of 8 at every
                         corner (tree buffers with 32 loads, gate output buffers with 12 to 14)
clocks         fail      met; its pending row for clock-pin slew was stale
routing        fail      15,464 Metal2, 2,734 Metal3 and 1,299 Metal4 Min_Area markers: the ECO extracted
                         before its second round and saved after it, and the extraction drops the router's
                         patches; top_layer as before ('tool:' row)
=============  ========  =====================================================================================

The failures of gatesim, equiv, rtl, structure, crossings, power and ir, the parasitics item and the
project's scan-shift, power-ratio and clock-tree checks had one cause: cts.tcl named each trunk buffer's
output net after the buffer, so yosys and Verilator refused the netlist (a cell with the name of a signal)
and the SPEF readers took the buffer's pin for a node of the net. The finish stage now renames such nets
(commit 0cad15b), and run R6's finish stage was run again with it on the same ECO database (section 6).

5. Run R7: an ECO that was not kept
===================================

Run R7 carried run R6's build on from its shift-mode ECO with the ECO of commit 71b9ae6. That ECO split the
ten clock drivers over the fanout limit into groups of eight (24 buffers), let the repair size scan flops up
to sg13g2_sdfrbpq_2, buffered every net longer than 300 um, and wrote its database before the extraction.
The long-wire repair found 2,779 nets and inserted 4,308 buffers (+1.6% area, RSZ-0065 warned that lengths
below 1,204 um add delay), the ECO rerouted 7,526 nets in 4,232 s, and its extraction read setup -3.193 ns
(TNS -187.6 ns, reset synchronizers' recovery and the scheduler's timers) and hold -1.463 ns at slow and
-1.512 ns at fast (TNS -2,744 ns). The run was stopped before its finish stage and its flow was taken back
(commit 54ee831). Which of its changes made the hold misses was not found out. The long-wire buffering alone
is the likeliest, since the clock trunks are nets longer than 300 um as well.

6. Sign-off of run R6 with the renamed nets
===========================================

Run R6's finish stage ran again on its ECO database with the renaming of commit 0cad15b, which renamed the 60
trunk nets, and `make views` and the steps of `make signoff` ran on that build in a clone of commit 041fe3a:
`signoff run signoff/firefinch.toml -D stage=finish -j 10 --record` beside the project's own checks, then
`make results RUN=R6`. The results are given in the following table.

=============================  ========  =================================================================
Check                          Result    Figure or first miss
=============================  ========  =================================================================
design, size, structure,       pass      coverage 99.33% of lines and 98.04% of branches; mutants 27 of 30
equiv, rtl, crossings, bench,            and 16 of 20; gatesim 20 of 20; crossings 18 of 18
coverage, mutants, gatesim
placement, macros, grid,       pass      die area 10,098,544 um2 (goal met)
antenna, corners, parasitics,
sdc, constrained, exceptions,
goals
clocks                         pass      clock-pin slew 110.9 ps at typical (at most 150)
power                          pass      64.99 mW at typical, 1.92 mW of it in the pads, over the bench's
                                         full-load window (162,562 to 552,537 ns)
ir                             pass      0.29% (3.51 mV) at that power, fed at the core pads
lvs                            pass      clean
slack                          open      setup -0.441 ns at slow in func and doze (16 endpoints, TNS
                                         -3.205 ns); typical +1.233 ns, fast +1.516 ns; shift setup
                                         +1.184 ns; hold met everywhere, worst +0.068 ns (fast)
electrical                     open      slow: 10 slew pins (worst 3.845 ns against 2.507) and 4
                                         capacitance pins (worst 320.3 fF against 300); every corner: 10
                                         clock drivers over the fanout limit of 8 (worst 32)
routing                        open      15,464 Metal2, 2,734 Metal3 and 1,299 Metal4 Min_Area markers,
                                         13 Metal2 spacing and 1 NS_Metal; top_layer ('tool:' row)
drc                            open      M2.a 2 and M2.b 5; TM2.b none; density met; extra rules not run
=============================  ========  =================================================================

The verdict was SIGNOFF OPEN: 24 checks passed, and routing, drc, slack and electrical are open with rows in
signoff/pending. The run's figures are in runs/signoff.csv.

The project's own checks gave the results in the following table.

=======================  ========  ===================================================================
Check                    Result    Figure
=======================  ========  ===================================================================
check_floorplan.py       pass      92 items; outline 4,607 x 2,192 um; 53.1% outline, 58.1% placed
scan_shift.py            pass      4 of 4 chains, 2,978 to 2,980 stages
shift_capture.py         pass      11,919 scan flops and 201 clock gates
signal_layers.py         pass      no signal or clock wire above Metal5
reset_x.py               pass      4,345 samples after reset, no unknown control output
power_ratio.py           pass      slow: idle 9.95%, doze 28.84% of 51.65 mW; typical: 9.88% and
                                   28.84% of 63.63 mW; doze keeps 1.16 points, short of the 2 aimed at
pinout.py                pass      66 pads in the specified order
clock_tree.py            fail      clk insertion 6.399 ns at slow (at most 7.5, met); skew over all
                                   leaves 1.371 ns (at most 0.8); 9 of 73 groups over 0.35 ns (worst
                                   lane 0's log gate, 0.659 ns); afe_clk1 0.801 ns and afe_clk3
                                   1.215 ns (at most 0.5); macro leads 0.519 to 0.865 ns (met)
=======================  ========  ===================================================================

Each own check's failing case ran in the same run and failed as it should (check_floorplan.py's runs in
CI).

The worst setup paths at slow are clock-gate enables, whose gate takes its clock at its own level of the tree
while the register that drives the enable takes it at a leaf: collect_started to the slot gate (-0.441 ns),
then the frame, timer and root gates. The excerpt below is from the sign-off's setup report.

::

    Startpoint: u_core.u_sched.collect_started$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_core.u_sched.u_slot_gate.u_gate (rising clock gating-check end-point clocked by clk)
    Fanout       Cap      Slew     Delay      Time   Description
                    0.0806    0.0017    6.3762 ^ u_core.u_sched.collect_started$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
         3   19.2899    0.1469    0.4239    6.8000 ^ u_core.u_sched.collect_started$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         4   21.6860    0.1467    0.1890    6.9890 v _056311_/Y (sg13g2_inv_1)
         1  260.6389    3.8420    2.9929    9.9819 ^ _065813_/Y (sg13g2_o21ai_1)
         1    8.4307    0.6149    0.9565   10.9384 v _065820_/Y (sg13g2_nand4_1)
       ...
                    0.1512    0.0195   14.0286 ^ u_core.u_sched.u_slot_gate.u_gate/GATE (sg13g2_slgcp_1)
                                       14.0286   data arrival time

The path spends 3.0 ns in one net: an sg13g2_o21ai_1 at y = 1,002 um drives 261 fF to a load at y = 1,349 um
across the I macro row, at 3.84 ns of slew, which is also the worst slew miss. The ECO's repair did not buffer
it (RSZ-0075, makeBufferedNet failed), and the same net sets the frame gate's enable path. A buffer on that
net is the first repair for the next run.

7. Not done and next steps
==========================

Run R6 is not signed off. The causes of its misses are known and not yet repaired in a run:

- Routing markers (Min_Area on Metal2 to Metal4): the ECO extracts before it saves; saving first, as the
  detail stage does, removes them (run R7 did so, in an ECO that failed for other reasons).
- Clock fanout: the tree builder's sg13g2_buf_16 levels drive up to 32 loads and the gate output buffers 12
  to 14 trunks. The split of run R7's ECO brought every clock driver to 8 loads, but belongs in cts.tcl
  before the balance.
- Slew and capacitance at slow: nets across the macro rows from small cells, which the ECO's repair does not
  buffer (RSZ-0075).
- Setup at slow: the worst path's 3.0 ns sit in the one unbuffered net of section 6; beyond it, useful skew
  on the enable registers, or gates nearer their enable logic.
- Clock skew: the tree builder's levels inside the large groups (image gate, the lanes' log gates) and the
  link clocks' trees.
- Doze keeps 1.16 points below its limit, not the 2 aimed at.

The kit's extra DRC rules were not run. A clean rebuild of the release commit in one pass, from an empty build
folder without restarts, was not run.
