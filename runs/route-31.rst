.. ============================================================================
.. route-31.rst : layout runs R31 and R31b of the carry-pass repairs
.. ============================================================================

================================================
Runs R31 and R31b: layout of the carry repairs
================================================

1. Changes
==========

Both runs lay out the RTL of ddd7208, whose carry pass runs to its end through a stop or a link 0 reset,
leaves saturated raw values and baselines out of its scales and keeps a resting finger on a low baseline
(interface specification, section 4.5). Synthesis gives 79,742 cells (run R30: 80,177). The flow differs from
run R30's in its eco_close stage:

- far register clock pins over 0.19 ns of slew at slow are grouped by place (80 um) and each group takes an
  sg13g2_buf_8 at its centre, and the pins still over the bound on the routed extraction take a larger
  driver or buffers of their own (5967cac);
- before the leaf balance, leaves later than a link clock's ninetieth percentile shed leaf delay cells that
  serve late leaves alone (af84c2f).

Run R31 runs main's flow. Run R31b adds one change to the tree stage: the tree levels take sg13g2_buf_8 and
the sink clusters sg13g2_buf_4, where the builder left to itself takes sg13g2_buf_16 for both (e964b2d), to cut
the clock network's share of doze power. Run R31b took run R31's build up to placement (stamps equal).

Both runs started with the eco_close of 5967cac, without the trim, and were stopped in it once run R31b's
eco_fix database had shown the cause of section 3; each then ran the stage of af84c2f. Run R31b's first
sign-off (section 4) led to the eco_final stage (4706583), which ran on a copy of run R31b's build, followed by
the finish stage and the sign-off of the result.

2. Stages
=========

Setup is the func mode's at slow, and the eco_shift and eco_hold stages time the shift mode. Each stage's
figures are its own, on the placer's estimates up to the route stage and on its own extraction after it. The
two runs shared the machine, so their times are longer than either alone.

======================  ==========  ==========  ==========  ==========  ==========  ==========
Stage, run R31          place       cts         hold        route       detail      eco
======================  ==========  ==========  ==========  ==========  ==========  ==========
setup WNS (ns)          +0.227      -0.022      +1.399      -0.362      -0.951      +0.156
setup TNS (ns)          0.000       -0.087      0.000       -3.331      -24.637     0.000
hold slow / fast (ns)   n/a         +0.099 /    +0.271 /    +0.173 /    +0.075 /    +0.206 /
                                    +0.073      +0.082      -0.020      +0.005      +0.046
time (s)                239         506         120         412         1,588       1,903
======================  ==========  ==========  ==========  ==========  ==========  ==========

======================  ==========  ==========  ==========  ==========  ==========
Stage, run R31          eco_shift   eco_hold    eco_fix     eco_close   finish
======================  ==========  ==========  ==========  ==========  ==========
setup WNS (ns)          +1.798      +2.068      +0.067      +0.065      n/a
hold slow / fast (ns)   +0.204 /    +0.207 /    -0.183 /    +0.192 /    n/a
                        +0.101      +0.099      -0.104      +0.046
time (s)                108         974         2,749       2,630       470
======================  ==========  ==========  ==========  ==========  ==========

======================  ==========  ==========  ==========  ==========  ==========  ==========
Stage, run R31b         place       cts         hold        route       detail      eco
======================  ==========  ==========  ==========  ==========  ==========  ==========
setup WNS (ns)          +0.227      +0.036      +1.399      -0.683      -0.946      +0.164
setup TNS (ns)          0.000       0.000       0.000       -13.556     -27.235     0.000
hold slow / fast (ns)   n/a         +0.080 /    +0.275 /    +0.069 /    -0.067 /    +0.131 /
                                    +0.075      +0.115      -0.033      -0.002      +0.055
time (s)                (R31's)     534         96          562         1,586       1,856
======================  ==========  ==========  ==========  ==========  ==========  ==========

======================  ==========  ==========  ==========  ==========  ==========
Stage, run R31b         eco_shift   eco_hold    eco_fix     eco_close   finish
======================  ==========  ==========  ==========  ==========  ==========
setup WNS (ns)          +1.761      +2.070      +0.013      +0.155      n/a
hold slow / fast (ns)   +0.103 /    +0.173 /    -0.194 /    +0.097 /    n/a
                        +0.100      +0.095      -0.096      +0.039
time (s)                103         568         2,267       2,342       448
======================  ==========  ==========  ==========  ==========  ==========

3. afe_clk1
===========

At the tree stage the leaf balance held afe_clk1 against its latest leaf, 3.725 ns on the placer's estimates
in run R31b (3.647 ns in run R31), while its earliest came at 1.96 ns, and delayed 170 of its branches; the
other link clocks spread 1.1 to 1.3 ns and took 14 to 32 branches each. Routed, afe_clk1's chains came apart.
On run R31b's eco_fix database, read with the flow's extraction after eco_fix's own balance, its 756 leaves
came at 4.56 to 5.79 ns at slow, while the other links came at 2.7 to 3.2 ns with a spread of 0.34 ns and no
chain. The latest three registers (framing_event, tag_synced[2] and u_tag_sync.stage[2]) hung behind three
tree-stage delay cells, eco_fix's own chain (sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd1_1 and sg13g2_buf_1,
legalized about 190 um from them) and an antenna buffer that eco_fix had put on that detour:

.. code-block:: text

   5.785 u_link.framing_event/CLK  buf_16:3 < dlygate4sd1 < dlygate4sd3 < dlygate4sd3 < buf_8 (antenna)
                                   < buf_1 < dlygate4sd1 < dlygate4sd3 < buf_8:4 < buf_8:4 < buf_16 < buf_16 < mux2

eco_close's trim (af84c2f) took 16 cells out of afe_clk1 on run R31b (4.22 ns nominal) and 15 on run R31,
and its balance then delayed 94 and 15 branches. After the finish stage tests/clock_tree.py reads
afe_clk1 at 4.61 to 5.38 ns (0.766 ns) on run R31b and 0.923 ns on run R31. The trimmed group came out as
the earliest: its removals took the detours with them and gained more than their nominal delay. The
antenna repair after eco_close's route again buffered link 1's FIFO entry clock nets behind the balance.

4. Sign-off
===========

The first sign-offs ran `make signoff SIGNOFF_FLAGS=--record` on each run's finished database, run R31's at
af84c2f and run R31b's at e964b2d, side by side.

- Run R31: stopped once its own checks had been read. Its judge had failed antenna (net37967, ratio 272.77 on
  Metal3 at an eco antenna buffer), electrical (slew 0.72 ns at the baseline macro's A_BIST_ADDR[0] at slow,
  at most 0.595 ns) and slack (shift hold -0.110 ns at fast into link 1's tag_synced[2] SCD). Its clocks
  check passed.
- Run R31b: 28 checks passed, routing open on its top_layer 'tool:' row, and two failed. Electrical read
  66.45 fF at lane 1's quadrature macro A_DOUT[2] at slow (at most 64), and slack read shift hold at -0.503 ns
  at slow from lane 1's quadrature_high_q[20] to link 1's sample_word[3] SCD, on 6 to 7 endpoints of link 1 in
  each corner. Clock-pin slew passed in every mode (clocks, 39 of 39).

The project's own checks on the two finished databases are given in the following table, beside run R30.

==================================  ==============  ==============  ==============
Check                               run R30         run R31         run R31b
==================================  ==============  ==============  ==============
full load at slow (mW)              55.39           54.98           51.00
idle, share of full load (slow)     11.53%          10.53%          9.63%
doze, share of full load (slow)     30.51%          29.67%          28.71%
clock-tree figures within target    91 of 94        92 of 94        93 of 94
clk skew over all leaves (ns)       0.825           0.876           0.760
worst link clock skew (ns)          0.820 (afe2)    0.923 (afe1)    0.766 (afe1)
macro clock lead (ns)               0.407 to 0.865  0.677 to 0.903  0.667 to 0.897
==================================  ==============  ==============  ==============

Run R31b's smaller tree buffers took 4.0 mW off full load and 1.7 mW off doze at slow against run R31, and
brought the doze ratio under its limit with 1.29 points to spare. Run R31b was carried on. After its
eco_final stage the own checks read full load 51.01 mW, idle 9.64% and doze 28.71% at slow, 93 of 94
clock-tree figures within target, clk skew 0.788 ns, afe_clk1 0.761 ns and leads 0.667 to 0.895 ns.

The eco_final stage (4706583) reads the shift constraints and eco_close's extraction, buffers SRAM outputs
over 80% of their 64 fF limit at slow (17 outputs on run R31b), repairs shift hold with eco_hold's margins
and routes the changed nets (188). Its own shift timing read +0.213 ns hold at slow and +0.088 ns at fast
(-0.632 and -0.367 ns before), and setup +1.434 ns; it took 954 s, and the finish stage 525 s after it.

`make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record RUN=R31b` at cfd6a1c on the database after eco_final
reads SIGNOFF FAIL. Slack passes 57 of 57 items: setup at slow +0.312 ns (access_address[0] to
access_read_data[6]), typical +1.172 ns and fast +1.452 ns; hold at fast +0.083 ns (u_drive's acknowledge
synchronizer), typical +0.131 ns and slow +0.193 ns; shift setup +1.443 ns and shift hold at least +0.117
ns. Clock-pin slew passes in every mode (clocks, 39 of 39). Electrical fails 9 of 28 items on one pin: lane 1's
quadrature macro A_DOUT[2] drives 84.7 fF at slow, 76.25 fF typical and 67.82 fF fast (at most 64 fF), in
every mode. eco_final had buffered that output (66.6 fF on eco_close's extraction), but its sg13g2_buf_4
(final_cap_3) was legalized 246.5 um from the pin, so the macro now drives the wire to it. Of the 17 outputs
it buffered, 11 buffers stand 50 to 70 um from their pin, just outside the macros' halo, and six 84 to 247 um.
DRC passes (3 of 3 items, 2,121 s), as do IR, power, gate simulation (24 of 24), coverage, mutants,
crossings, equivalence and the rest; routing stays open on its top_layer 'tool:' row. LVS passes (26 of 26 items, 2,652 s). The verdict reads SIGNOFF FAIL: 26 checks passed, electrical failed, routing open. The electrical miss now stands in signoff/pending.

5. Not done
===========

- afe_clk1's skew (0.766 ns at slow, at most 0.5 ns) is not repaired; section 3 gives the cause, and
  signoff/pending lists it. The tree stage's leaf balance was not changed, since that needs a new run from the
  tree stage.
- The antenna repair after eco_close's route buffers link 1's FIFO entry clock nets behind the leaf balance;
  no stage balances those buffers.
- eco_close's leaf balance still reads the link clocks on stale parasitics for the nets that its trim joins.
- Run R31's sign-off was stopped after its judge had failed three checks (section 4); its DRC, LVS and IR
  were not read, and the antenna and slew misses seen there were not looked into, since run R31b was carried
  on.
- The bench's carry run checks cases 2 and 3 at N = 2 with the drive levels set for raw values like those of
  N = 8 and 7, to keep the bench within its 40 s, and without sample noise in case 2.
- The trial eco_close without the trim was stopped in both runs, so the trim's own gain is judged by its
  nominal delays and by the finished databases only.
