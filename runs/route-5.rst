.. ============================================================================
.. route-5.rst : clock-gated RTL to GDS and sign-off
.. ============================================================================

========================================
Run R5: clock-gated RTL to GDS and sign-off
========================================

1. Setup
========

Run R5 took the RTL of commit 3b7cb9e, with its clock gates, through every stage to the GDS with seal ring
and fill, and then through `make signoff`. Its flow differs from run R3's in the clock-tree balance, the
shift-mode hold margins, the electrical margins of the route and ECO repairs, the pad straps' TopVia2
arrays and the Metal2 to Metal5 fill (commits 49bd62d to 459057a). Sign-off leaves the
kit's extra DRC rules out, as a release of this size does. The place, clock-tree, hold and route stages ran
on four threads, the detailed route and the ECO on ten.

2. Clock tree
=============

Run R4 had balanced only the always-on branch, against the mean of every gated leaf. The registers behind
the one-level gates of the register file and scheduler then arrived 2.7 ns before the rest, and the
performance counters and the slot gate's enable failed by up to 1.35 ns after the tree. In run R5 every
leaf is grouped by its nearest gate, and each branch that is early as a whole takes a chain of delay cells
ahead of its gate's clock pin. The balance figures are given in the following table.

=====================================  ===================  ===================
Figure                                 R4                   R5
=====================================  ===================  ===================
groups balanced                        2                    71
target (latest group, slow) (ns)       5.93                 8.19
far-leaf buffers                       n/a                  361
macro lead (ns)                        up to 1.33           0.79 to 0.92
CTS setup WNS / TNS (ns)               -1.345 / -62.556     -0.163 / -0.425
CTS hold slow / fast (ns)              +0.137 / +0.043      +0.082 / +0.088
=====================================  ===================  ===================

The first balance rounds chased their own overshoot: a delay cell in place came out slower than its
nominal step, the latest group moved, and the target rose by 0.1 ns a round. The target is now the first
round's, and no chain may pass it. A trial on run R4's placed database reached -0.036 ns after the tree;
the far-leaf buffers of run R5 cost 0.13 ns of that, for 0.17 ns of clock slew at the slow corner where
lane 0's scattered leaves had 0.54 ns.

3. Shift-mode hold
==================

The first hold stage of run R5 used a 0.30 ns margin everywhere. That put 10,850 scan endpoints under the
margin, and the repair stopped at 10,630 buffers (RSZ-0064) with the four chain heads still 6.76 ns short,
because the scan inputs count from the clk pad and the first flops now sit 7.8 ns down the tree. With
0.15 ns everywhere and 0.25 ns more on the plain flops (the first synchronizer stages), the stage found
1,997 endpoints and inserted 2,430 buffers, for +0.099 ns at slow and +0.119 ns at fast.

4. Results by stage
===================

The figures of each stage are given in the following table, in the same terms as run R3's record.

=========================  ==========  ==============  ==============  ==============  ==============  ==============
Figure                     Placement   CTS             hold.tcl        Global route    Detailed route  ECO
=========================  ==========  ==============  ==============  ==============  ==============  ==============
setup WNS (ns)             +0.234      -0.163          n/a             -0.533          -1.271          -0.405
setup TNS (ns)             0.000       -0.425          n/a             -1.798          -43.340         -0.985
hold WNS slow / fast (ns)  n/a         +0.082 / +0.088 n/a             -0.018 / -0.012 -0.091 / -0.054 +0.094 / +0.035
shift hold slow / fast     n/a         -7.358 / -3.733 +0.099 / +0.119 n/a             n/a             n/a
overflow                   n/a         n/a             n/a             0               n/a             n/a
router violations          n/a         n/a             n/a             n/a             0               0
antenna nets               n/a         n/a             n/a             0               n/a             30, 2, 0
stage time, threads        370 s, 4    693 s, 4        149 s, 4        506 s, 4        1,398 s, 10     1,769 s, 10
=========================  ==========  ==============  ==============  ==============  ==============  ==============

Global routing used 32.4% of Metal2, 34.8% of Metal3, 12.3% of Metal4 and 14.5% of Metal5 with no
overflow, for 8.13 m of wire. Its repair found 76 slew and 97 capacitance violations with the 20% margin.
Detailed routing reached zero violations in seven iterations (30,749, 8,068, 7,107, 165, 2, 2 and 0).

After detailed routing the worst paths were clock-gate enables: drive_frequency to lane 1's gate
(-1.271 ns) and the scheduler's collect_valid to the slot gate (-1.049 ns), whose long wires the global
routes had shown shorter.

The first ECO stopped at its repair with EST-0104 (inconsistent parasitics state), because it estimated
placement parasitics before reading the SPEF so that new nets would have a wire. That step was taken out,
and the ECO ran again from the same detailed route.

The ECO resized 3 cells and inserted 48 buffers in its electrical repair (44 slew, 11 fanout and 56
capacitance violations found with the 20% margin), resized 50 in its setup repair and inserted 98 hold
buffers, then rerouted 379 nets. Its antenna rounds took 30 nets to 2 and then to none. Its last paths on
the ECO's own extraction were the performance counter's carry (-0.405 ns) and a lane's stage-1 sample
register from drive_frequency (-0.075 ns).


5. Sign-off
===========

make signoff ran `signoff run signoff/firefinch.toml -D stage=finish -j 12 --record` on the finished
database and GDS, and then the project's own checks. The run took 43 minutes to its verdict, of which DRC
took 40 and LVS 43 in parallel with the rest. The results are given in the following table.

=====================================  ========  ============================================================
Check                                  Result    Figure or first miss
=====================================  ========  ============================================================
lock, design, size, structure, equiv   pass
rtl, crossings (18 of 18)              pass
placement, macros, grid, antenna       pass
bench, coverage, gatesim, mutants      pass      coverage 99.32% of lines and 97.99% of branches; gatesim 20
                                                 of 20; mutants 27 of 30 and 16 of 20
corners, parasitics, sdc, constrained  pass
exceptions, goals                      pass
power                                  pass      52.97 mW at typical, pads included
ir                                     pass      0.24% on VDD and 0.21% on VSS, fed at the ten core pads
slack                                  open      setup -0.553 ns, TNS -3.879 ns (func and doze, slow, 31
                                                 endpoints); shift hold -0.749 ns slow, -0.527 ns typical,
                                                 -0.443 ns fast (4 or 5 endpoints)
electrical                             open      slow: 15 slew and 5 capacitance pins; typical and fast: 1
                                                 slew pin (A_BIST_WEN of frame 1's SRAM)
clocks                                 open      clock-pin slew 183 ps at typical on 3 pins
routing                                fail      top_layer ('tool:' row); the pending row for shorts was stale
lvs                                    fail      clean; the pending row for shorts was stale
drc                                    open      TM2.b 3; density met; extra rules not run
tests/scan_shift.py                    pass      4 of 4 chains, 2,954 to 2,956 stages
tests/shift_capture.py                 pass      11,822 scan flops
tests/signal_layers.py                 pass      91,911 routed signal nets on Metal1 to Metal5
tests/reset_x.py                       pass      4,345 samples after reset, no unknown control output
tests/power_ratio.py                   pass      idle 8.53%, doze 29.39% of 61.52 mW
flow/check_floorplan.py                pass      53.0% outline, 57.9% placed
=====================================  ========  ============================================================

The verdict was SIGNOFF FAIL only because the pending list still held run R3's VDD-VSS short, which the pad
straps' spacing (commit 28543d1) had removed: routing and LVS find no short. The list was corrected after the
run, and `signoff run signoff/firefinch.toml -D stage=finish --only routing` on the same build then read
OPEN, with top_layer its only open item. The setup misses at slow, by endpoint, are given in the following table.

=============================================  =========  ==========================================
Endpoints                                      Count      Start
=============================================  =========  ==========================================
lanes' stage1_sample_q and stage1_valid_q      11         drive_frequency
frame SRAMs' A_DIN, A_WEN and A_MEN            11         u_base.accept_fetch_word[0]
u_regs.perf_live (counter carry)               4          merge_hold, worst -0.553 ns
clock-gate enables (lane 1, stage 1, event)    3          drive_frequency, readout_state
others                                         2
=============================================  =========  ==========================================

The performance counter's 32-bit carry is an AND chain that the repairs buffered with a string of
rebuffer cells. Removing that chain, and counting perf_work one cycle later in the RTL if that is not
enough, are the next steps. drive_frequency fans out to every lane's stage-1 registers and gates across the
die, so it wants a copy per lane, and u_base.accept_fetch_word[0] steers both frame SRAMs' inputs from
the baseline unit. The shift-mode misses are hold checks at the GATE pins of the link FIFOs'
forward gates, from FIFO entries on the link clocks that the test muxes put early; hold.tcl cleared them at
placement, and neither the route stage nor the ECO repairs the shift mode.

6. Not run
==========

flow/config.tcl still sets lead_rounds, which cts.tcl no longer reads since its macro lead loop runs up to
eight rounds; it stays until the next full run, so that this build's stage stamps hold.

The kit's extra DRC rules were not run (decks.extra_rules). The shift-mode misses were not examined path by
path. The density figures of the fill step on run R3's GDS were measured with a KLayout script that is not
part of the repository; the run's own figures are signoff's.
