.. ============================================================================
.. verification.rst : Firefinch-TSC test plan and results
.. ============================================================================

=============================
Firefinch-TSC verification
=============================

1. Approach
===========

The top-level testbench (tb/firefinch_tb.sv) is written from interface.rst and drives only the chip's pins. It
models the four drivers, which build each sample set from drv_slot, drv_grp and drv_freq at the set's strobe,
and an SPI host at 10 MHz. The bench computes every expected value itself from what it sent, with the exact
arithmetic of interface.rst sections 4.4 to 4.7 and 6.3, and compares every report, status register and
counter that a run reads. The Python reference model (model/tsc_model.py) follows the same rules and was used
to cross-check the bench's arithmetic.

The bench's drive table gives every node the same raw value at frequencies 0 to 3 at N = 2, because their
double-frequency terms cancel, while at frequencies 4 to 7 a node's raw value depends on its channel's phase,
equally in every group. The carry pass therefore sees a different change of response on each channel. The carry
run also gives each channel its own gain at one frequency and each row its own sensitivity, which the other
runs leave at 1. In the hop run's forced hop from frequency 6 to 2, 11 of 144 channels are scaled by 4 or more,
and channels 36 and 108 have ten nodes whose baselines at frequency 6 are no more than TOUCH_THRESHOLD. None of
them was touched in the previous frame, so they restart from their raw values (interface specification, section
4.5), and the hop run checks that this hop reports nothing but the up of the finger that lifts in its frame. In
the rescan run's first hop, three nodes under the finger that lands in the hop frame read a raw value of 65535
and are left out of their channels' sums. The carry run carries channels with no scale, old baselines of 65535
and a touched node whose baseline is no more than TOUCH_THRESHOLD. Checks that the signoff command makes
(bench, coverage, mutants, gate simulation, equivalence, timing, layout and decks) are run by that command
alone.

2. Runs
=======

The bench has twelve runs, chosen by +test=NAME. They are given in the following table.

=========  ===================================================================================================
Run        What it checks
=========  ===================================================================================================
workload   Full load: all links, eight frequencies, back-to-back N = 2 slots, image engine every frame, four
           moving fingers. Prints demod_msps from PERF_SAMPLES and PERF_WORK_CYCLES (checked against the samples
           sent) and image_cycles from PERF_IMAGE_MAX. Also prints load_start_ns and load_end_ns, the times of
           the second and fifth listen slot's drv_slot, which bound the full-load window of signoff's power
           and of tests/power_ratio.py.
idle       Stop mode, reports read over SPI with the root gate closed, host_irq, and sync mode (nothing
           before pnl_vsync or on pnl_hsync alone, each slot after its own pnl_hsync, no frame after a frame's
           end without pnl_vsync). Each pnl_hsync is placed 12 to 16 clk cycles before the end of a drive
           window that started after a gap, or 20 to 24 before the end of one that followed back to back (its
           drv_slot rise plus N x 576), every lead at N = 2 and one of each kind at N = 3 and 8; the next slot
           must follow that edge or the next one.
doze       One group at the drive frequency, a touch on a node near 90 degrees of phase, doze_touch and
           DOZE_NODE, DOZE_GROUP clamp and change at the next frame. Then a scan frame stopped after slots
           made noisy by a tone at a frequency that doze leaves off, and doze with a finger on DOZE_GROUP:
           the doze slot is accepted (FRAME_REJECT 0) and doze_touch is set.
bist       A start during traffic refused, March C- passing on all macros, the seeding frame after BIST
           reporting nothing false, rst_n during BIST.
spi        Reset values over the whole map, read and write of every configuration register, clamps (SLOT_SETS
           written 1 reads 2), read-only and unused addresses, W1C and W1P bits, reads of changing counters.
resets     Link 0 resets (LINK_CTRL = 0x1F, released about 200 clk cycles later) in the first frame after
           rst_n at N = 2 on clean links, at 22, 23 and 24 clk cycles after the last sample of group 0's drive
           slot at the pads and at 23, 24 and 25 after a listen slot's, around the readout launch cycle. The
           slot after each reset must be issued within 4,608 cycles with no LINK_ERR bit, and the frame
           that completes must have FRAME_REJECT 0 and no LINK_ERR bit, link_error, dropped sample or rescan.
           Then a core reset mid-frame, each link reset alone mid-slot, an SPI frame cut by spi_cs_n, each
           with an access in the first cycle after it ends (for the core reset, the earliest that SPI can
           make). A second link 0 reset lands in a readout while the next slot's samples wait in the link
           FIFOs, and PERF_SAMPLES must then grow by exactly the samples sent. Then three link 0 resets at
           N = 3, 4 and 5, each landing just after the sets of links 1 to 3 begin and held 700 to 1,400 clk
           cycles, on clean links: no LINK_ERR bit, link_error, dropped sample or rescan. A last link 0
           reset, with links 2 and 3 held in reset, lands just after link 1 begins the first set of group
           1's slot while group 0 still waits for its readout, so link 1 alone writes the rest of a set
           whose slot is no longer open and the next slot's samples must not wait: the same checks.
linkerr    Misplaced strobe, missing strobes on links 0 and 3, a link stopped mid-slot and for a whole frame,
           FIFO overflow; flags, exact rescans, final rejection, reports from the good links, link0_stop.
           Then a stop while the slots in flight lose one strobe on every link, at N = 2 followed by a scan
           frame and at N = 3 followed by BIST: framing errors alone, and no error, dropped sample or rescan
           afterwards.
hop        Back-to-back N = 2 slots ending with a listen slot; hop latency at the pads (FIGURE hop_cycles);
           drv_grp and drv_freq changing only while drv_slot is low; HOP_MARGIN at its exact boundary. The
           baselines carried across its hops are compared through the reports. Group 4 loses a strobe in the
           first hop frame and is rejected at RESCAN_LIMIT 0, so the next frame carries it with the kept
           scales, under a finger that landed in the hop frame and must be reported there. The finger lifts
           in the frame of the forced hop from 6 to 2, which scales some channels by 4 or more and restarts
           nodes whose old baselines are no more than TOUCH_THRESHOLD from raw: an up report and no touch.
rescan     A noisy group rescanned alone; a natural hop from frequency 0 to 6 with one finger resting through
           it and one landing in its frame, then in the next frame a hop forced by DRV_FREQ to the same
           frequency, in whose frame the first finger lifts (an up report, and no touch afterwards) while the
           other rests. Then, after rst_n at N = 4, TOUCH_THRESHOLD 500, RAW_SHIFT 10, NOISE_THRESHOLD 0xFF
           and HOP_MARGIN 0xFFFF, a panel that responds five times as strongly at frequency 2 as at 0 on every
           channel: two fingers land in frame 2, DRV_FREQ = 2 makes frame 3 hop with every scale between 4.2
           and 6, both fingers must be reported at their places in the hop frame, and in frame 4 one rests
           and the other lifts (2 down, 3 move and 1 up reports in all).
links      Link 2 disabled from rst_n and enabled after the other links' channels were seeded: its channels
           are seeded in the next accepted slot and report no touch. Link 3 disabled for a moment in stop mode
           after its channels were seeded, while its driver's gain rises by 30%: STATUS bit 2 is set once it
           is enabled again, and its channels are seeded in the next frame with no false touch. Link 1 held
           in reset from rst_n at RESCAN_LIMIT 1: no rescan, FRAME_REJECT 0, its channels at delta 0 under a
           finger, and seeded once released. STATUS bit 2 is compared with the bench's seeding flags
           throughout.
touch10    Ten fingers, an eleventh ignored, releases, report FIFO overflow when the host stops reading for two
           frames, a read overlapping a push, links whose sets start 44 nibbles apart. Two of the fingers lie
           three nodes apart on row 3 (x = 24 and 27), so one frame word holds two peaks, and the run fails
           unless the model found such a pair. Each report's cx and cy are compared with no tolerance. The
           pair holds the word's nodes 0 and 3; no run puts two peaks two nodes apart in one word.
carry      Carry passes after hops forced by DRV_FREQ, each after rst_n with TOUCH_THRESHOLD 500,
           NOISE_THRESHOLD 0xFF and HOP_MARGIN 0xFFFF on clean links, and one finger resting through every
           hop. At N = 2 a stop (CTRL = 0x00, then 0x01) lands about 1,000 clk cycles into one hop frame's
           carry pass, and a link 0 reset (LINK_CTRL = 0x1F, then 0x0F) about 1,600 cycles into another's,
           while the next frame's listen slot runs. Each hop frame and the two complete frames after it must
           report the finger alone. A hop from frequency 0 to 5, which raises each channel's response 4.5 to 6
           times, clips the raw values of 68 channels to 65535 in every group and of 9 in some (RAW_SHIFT 6,
           row sensitivities from 0.96 to 1.04, no sample noise): the finger alone in the hop frame and the
           next, and in the hop frame back to frequency 0, which carries 707 old baselines of 65535. A finger
           on node (8, 17), whose baseline of about 3,250 is below TOUCH_THRESHOLD 3,985, rests through a hop
           to 4.7 times the response and must be reported in the hop frame and the next, with no other touch.
=========  ===================================================================================================

3. Results
==========

The bench, coverage and mutant results of commit 47e2eb8 are given in the following table (`signoff run
signoff/firefinch.toml --only lock,design,bench,coverage,mutants -j 3`). The bench passed 20 of 20 items.

=====================  ==============  =================================================
Figure                 Result          Limit
=====================  ==============  =================================================
bench_demod_msps       57.6            at least 57.6
bench_hop_cycles       341             at most 384
bench_image_cycles     1130            at most 1,600
line coverage          99.53%          at least 90%
branch coverage        98.33%          at least 90%
mutants, all           26 of 30        at least 26 (85%)
mutants, control       15 of 20        at least 14 (70%)
=====================  ==============  =================================================

The check's Verilog of the RTL passes every run with no mutant on, so the check draws and judges its mutants.
The twelve runs simulate 14.57 ms together, of which the carry run takes 2.89 ms. On an idle machine they take
about 37 s together (`--only design,bench -j 4`, load average 15 to 20 from other work); under a full layout
run's load the same check took 1,716 s for all its items and repeats, so the bench is close to the 40 s that
keeps gate simulation and mutants practical.

4. Mutants left alive
=====================

The survivors of the draw at commit 47e2eb8 are given in the following table. Those seen in earlier draws
keep the reason found then. The two carry-pass survivors (30 and 99) are equivalent, as explained below the
table.

==================================================  ========================================================
Mutant                                              Reason
==================================================  ========================================================
6: lane 2 readout_pipe_q never reset                The gates are open during reset, so a core reset
                                                    flushes the pipe; after rst_n the stray valid pulses
                                                    reach no unit that is listening.
16: link 2 FIFO entry 24's gate clocked by the      The late write carries the same data and is read at
inverted afe_clk2                                   least 26 ns after the due edge (see below).
17: lane 2 cosine sign inverted                     I becomes -I, and the readout uses only abs(I).
30: tsc_base sum_add window (steps 5 to 23) stuck   The added terms fall where carry_links reads as 0,
at 1                                                or after the sums have been used.
95: tsc_base link mask loaded on the inverse of     The scheduler changes the mask one cycle before
base_start                                          base_start, before its first use.
99: tsc_sched carry_guard[1] inverted               The guard runs 2, 1, 0, 3 in place of 0, 1, 2, 3 and
                                                    reaches 3 in the same cycle.
101: tsc_sched next_started set at advance          next_started is read only with next_valid, which is 0
                                                    after an advance.
105: tsc_sched next_timer bit 13 stuck at 0         A started next slot waits at most about 3,000 cycles,
                                                    so the timer never reaches 8,192.
107: tsc_sched work_idle ignores next_valid         next_valid is set only while collect_valid is set, so
                                                    the term is redundant.
==================================================  ========================================================

The sum_add mutant (30) adds to the sums at every odd step, in every state. Each addition is still gated by
carried(sum_group, carry_word), where sum_group is (step - 5) / 2 cut to four bits. At steps 1 and 3 of a
word column it is 14 and 15, and at steps 25 to 35 it is 10 to 15, so the bit-select reaches bits 40 to 63
of the 40-bit carry_links. Such a bit-select is x in SystemVerilog, and the Verilog that the mutants check
simulates ties those bits to 0, so nothing is added there. Steps 37 to 79 add groups 0 to 9 again, but only
after the exponent (step 24), the division (step 25) and the zero test of the base sum (step 35) have read
the sums, and step 0 of the next column clears them. Every carry pass starts at step 0, so additions made
outside the pass are cleared before use as well. The mutant is therefore equivalent and no check at the pins
can catch it. The same change made by hand in a copy of the RTL fails the hop and rescan runs with false
down reports in the hop frame, but only because the Verilator model of the RTL reads the out-of-range bits
as 1 and adds the held raw word and baseline twice at steps 1 and 3. The hop run then ends with the
following message.

::

  ERROR 692881.8 ns: hop from frequency 6 to 2 with no finger on the panel: 11 down and 5 up reports in all, expected 1 and 1

carry_guard (99) counts from 0 to 3 after rst_n and after each carry start, and is read only by comparisons
with 3 (the end of the carry pass, the clear of carry_links and its own increment). With bit 1 inverted at the
register's output, the value seen is the stored value with bit 1 flipped. From the same clear it then runs 2,
1, 0, 3 where the design runs 0, 1, 2, 3, and both hold at 3. The map from 0, 1, 2, 3 to 2, 1, 0, 3 commutes
with the saturating increment and keeps 3 in place, so every comparison gives the same result in every cycle
and the mutant is equivalent. Made by hand in a copy of the RTL, it passes the hop and rescan runs. For both
mutants the check's equivalence proofs stopped at their CPU limits without a result, so they are counted as
survivors.

The draw on the clock-gated RTL of commit 3b7cb9e keeps the survivors above but the baseline gate's, and
adds the one in the following table. With the bench of that commit it caught 27 of 30 and 15 of 20; the
bench's second link 0 reset, added for the mutant below it, catches 27 of 30 and 16 of 20 (signoff mutants,
bench of the commit that added it).

=======================================  ===================================================================
Mutant                                   Reason
=======================================  ===================================================================
link FIFO entry gate's test_enable       It reaches the SCE pin of lane 2's gate and holds that gate open in
inverted at lane 2's gate                function mode, which changes power and no output.
=======================================  ===================================================================

The draw on the RTL with the register and front-end gates of section 4.2 of the specification (u_regs.u_perf_high_gate,
u_perf_event_gate and u_flag_gate, and the link front-end gate u_front_gate) catches 27 of 30 and 16 of 20
with the bench unchanged (signoff mutants, run on that RTL before it was committed). Its survivors are those
of the draw at 3b7cb9e, except that the link FIFO entry gate's test_enable mutant is no longer drawn and the
one in the following table takes its number.

=======================================  ===================================================================
Mutant                                   Reason
=======================================  ===================================================================
link 2 FIFO entry 24's gate clocked by   Entry 24 is written on the falling edge of afe_clk2 that follows
the inverted afe_clk2 (draw number 16)   the rising edge it was due on, with the same data. The read side
                                         sees the entry's pointer through two clk synchronizer stages and
                                         read_empty, at least 26 ns after that rising edge, against 17.4 ns
                                         for the late write, so every read finds the same data and no bench
                                         run can tell the two apart. It changes only the entry's clock
                                         timing, which sign-off's timing checks see on the netlist.
=======================================  ===================================================================

The mutant that holds collect_open at 1 in link 2's head_usable (draw number 110) is caught by the resets
run. It forwards samples of the next slot that wait in link 2's FIFO after a link 0 reset lands in a
readout, so link 2's channel count is off at the next listen slot, which then ends as bad, and PERF_SAMPLES
falls 71 short of the samples sent.

Two weaknesses of the bench remain. After the first link reset of the resets run, the model compares
reports with a tolerance of 3 and skips FRAME_REJECT for the rest of that run, so its end rests mainly on
the sample count and LINK_ERR. Only the workload, idle and resets runs check PERF_SAMPLES exactly; linkerr
checks only that PERF_DROPPED is above zero and a lower bound on rescans.

5. Cases from the second review
===============================

The cases of the second review of the plan (design_review.rst rows 16 to 21) were built into the first RTL.
Each is covered by a run, given in the following table.

=====  ==============================================================  =========  ===================
Case   Rule                                                            Status     Run
=====  ==============================================================  =========  ===================
a      Slots judged on their own errors, rescans limited, final        held       linkerr
       rejection, disabled links excluded
b      Baselines carried across a hop keep a resting finger            held       rescan
       reported, and report one landing or lifting in the hop frame
c      Slots defined by set tags; next-slot samples held until the     held       hop, workload
       readout ends; the clk count only a timeout
d      Baselines change only in a pass after acceptance                held       rescan
e      Each domain's reset clears both sides of its crossings          held       resets
f      A frame's reports pushed all or nothing, host view kept         held       touch10
=====  ==============================================================  =========  ===================

6. Gate-level simulation
========================

signoff's gatesim check ran every bench run on the synthesized netlist and on the final netlist of run R3
(the routed database after its ECO, with clock trees, hold buffers, antenna diodes and fill), each from random
starts and from all ones: 20 of 20 items passed within the sign-off run of `make signoff`. The earlier run on
the placed database of run P3 (commit 4fbd863) passed 20 of 20 as well.

7. Not run
==========

The RTL of commit 092c8a8 (the idle and doze clock gates) has passed the bench, coverage (99.33% of lines,
98.05% of branches), mutants (27 of 30, 16 of 20), crossings, equivalence and structure in the sign-offs of
runs R15 to R21, and tests/reset_x.py in each. Gate simulation of run R21's final netlist passed 20 of
20 items there. The RTL of commit e03cc20 has passed the bench, coverage (99.33% of lines, 98.04% of branches), mutants (27
of 30, 16 of 20, with the same survivors as 3b7cb9e), crossings, equivalence and structure in the sign-off
of run R9 (as in run R6's), and tests/reset_x.py. Gate simulation of run R9's final netlist passed 20 of 20
items there.

The RTL of commit e6f867f, which counts PERF_SAMPLES one cycle late, has passed the bench (18 of 18 items),
coverage (99.33% of lines, 98.04% of branches) and mutants (27 of 30, 16 of 20) in the sign-off of run R11,
with crossings (18 of 18), equivalence, structure and rtl, and gate simulation of run R11's final netlist
passed 20 of 20 items there; tests/reset_x.py passed on it in the same run (runs/route-11.rst).

8. Own checks
=============

Checks of the project's own cover what signoff does not trace or measure. Their results on run R11's
finished database are given in the following table.

===========================  ====================================================  ===============================
Check                        Result                                                Failing case
===========================  ====================================================  ===============================
tests/scan_shift.py          all four chains shift a random pattern at 20 MHz on   --break 2 fails chain 2
                             the finished database of run R11 (2,979 to 2,980
                             stages)
tests/reset_x.py             no X or Z on drv_*, spi_miso, host_irq or scan_out    --drop-reset tsc_drvctl.drv_freq
                             after rst_n in a four-state Icarus run of the RTL     fails on drv_freq
                             (e6f867f, 4,345 samples)
tests/signal_layers.py       no signal or clock wire above Metal5 in the routed    tests/cases/bad_signal_layer.def
                             DEF (run R11, 91,963 routed signal nets)              fails
tests/shift_capture.py       every scan flop's next state is SCD, and every clock  tests/cases/bad_scan_cell.lib
                             gate's latch is set in each low phase, whenever SCE   (select inverted) and
                             is 1, and every SCE pin is fed from the scan_en pad   tests/cases/bad_clock_gate.lib
                             through buffers alone (11,920 flops, 201 gates, run   (test enable ignored) fail
                             R11)
tests/power_ratio.py         idle and doze power against full load, cells plus     idle and full-load activity
                             SRAMs, judged at the slow corner (section 9)          swapped fails
tests/clock_tree.py          insertion delay, skew and macro lead against the      a copy with one gate branch
                             specification's clock tree targets; run R11 misses    delayed (make clock-tree-case)
                             the skew targets and one macro lead (section 4.2 of   fails
                             the specification); --placement judges a tree
                             stage's database on wire estimates
flow/pinout.py               the pad order of the finished database against the    two link pads swapped (make
                             specification's (66 pads, run R11)                    pinout-case) fails
flow/check_floorplan.py      outline, macros, pads, keep-outs, scan chains and     tests/cases/bad_floorplan.tcl
                             layers of the placed database (92 items, run R11)     fails five ways
tests/antenna_layers.py      the kit's antenna deck on the finished GDS, each      tests/cases/antenna_gate.py (a
                             diode counted only from the layer that joins it;      gate on 100 um of Metal1, no
                             run R21 passes (run R19: 3 gates over 200, worst      diode) fails with 7 items
                             215.7 at an SRAM address input)
tests/drc_cuts.py            the kit's main and extra DRC rules (run_drc.py) on    a Metal2 filler 0.5 um wide
                             cuts of the GDS: windows judged inside a 20 um        (make drc-cuts-case) fails
                             margin, the filler layers of the whole die and the    with M2Fil.a1
                             seal ring; run R32 passes 41 cuts, and make
                             fill-rules passes the metal fill of routed-like
                             wiring in CI
===========================  ====================================================  ===============================

The scan simulation runs in Verilator with cells modelled from the kit's Liberty, so it has no unknown values
and no delays, and it checks each chain's length and flops but not their order. The four-state run covers
rst_n on the RTL only, and Icarus treats an unknown condition as false, which can hide an unknown. The shift
proof is what the shift mode's false paths for hold to the scan flops' D pins and the clock gates' GATE pins
rest on. It reads the cells' functions from the typical Liberty and traces SCE through buffers only, so an
inverter on the scan enable would fail it. The memory BIST run of the bench covers all twelve macros, and
signoff's gatesim runs it on the final netlist with the rest of the bench.

9. Power ratios
===============

tests/power_ratio.py simulates the netlist with the bench's workload, idle and doze runs in Verilator, with
cells from Liberty and the kit's SRAM models, and writes SAIF for one window of each state: three frames
after the seeding one for full load (the bench's load_start_ns to load_end_ns), the time between frames after
the host stops scanning for idle, and four doze frames for doze. OpenSTA then reports cells plus SRAMs at the
slow corner, which judges the limits, and at the typical corner, with the netlist's SPEF and the func or doze
SDC. Pads are printed but left out of the ratio. Glitches are not counted, since the simulation has no
delays. Runs before R6 were reported at the typical corner only.

The results are given in the following table. Full load is cells plus SRAMs, at the typical corner unless
the row says otherwise.

==================================  ============  ==========  ==========  ===============================
Netlist                             Full load     Idle        Doze        Parasitics
==================================  ============  ==========  ==========  ===============================
run R3, final (RTL 5207127)         92.3 mW       23.95%      43.62%      SPEF of the finished database
run R4, placed (RTL 3b7cb9e)        42.5 mW       4.84%       22.80%      placement estimate (estimate)
run R5, final (RTL 3b7cb9e)         61.5 mW       8.53%       29.39%      SPEF of the finished database
run R6, final, slow (RTL e03cc20)   51.6 mW       9.95%       28.84%      SPEF of the finished database
run R6, final, typical              63.6 mW       9.88%       28.84%      SPEF of the finished database
run R9, final, slow (RTL e03cc20)   51.8 mW       9.93%       28.82%      SPEF of the finished database
run R9, final, typical              63.8 mW       9.86%       28.81%      SPEF of the finished database
run R11, final, slow (RTL e6f867f)  52.0 mW       10.16%      28.62%      SPEF of the finished database
run R11, final, typical             64.1 mW       10.10%      28.60%      SPEF of the finished database
run R14, final, slow (RTL e6f867f)  52.1 mW       10.17%      28.62%      SPEF of the finished database
run R16, final, slow (RTL 092c8a8)  50.4 mW       8.99%       27.66%      SPEF of the finished database
run R16, final, typical             62.1 mW       8.90%       27.63%      SPEF of the finished database
run R17, final, slow (RTL 092c8a8)  50.4 mW       8.98%       27.65%      SPEF of the finished database
run R17, final, typical             62.1 mW       8.90%       27.62%      SPEF of the finished database
run R19, final, slow (RTL 092c8a8)  50.5 mW       8.96%       27.63%      SPEF of the finished database
run R19, final, typical             62.2 mW       8.88%       27.60%      SPEF of the finished database
run R21, final, slow (RTL 092c8a8)  50.5 mW       8.96%       27.64%      SPEF of the finished database
run R21, final, typical             62.2 mW       8.88%       27.61%      SPEF of the finished database
==================================  ============  ==========  ==========  ===============================

The RTL before the clock gates misses the limits of 12% and 30%. The clock-gated RTL meets both on the
final netlist of run R5, doze with 0.61 points to spare. With the frame and timer gates of e03cc20, run R6
meets both at the slow corner, doze with 1.16 points to spare, which is short of the 2 points kept for later
changes; run R9, with the ECO's 275 driver buffers, keeps 1.18, and run R11, with its ECO's 350, keeps 1.38
for doze and 1.84 for idle (run R14: 1.38 and 1.83). Run R16, with the register-file and link front-end
gates of 092c8a8, keeps 2.34 for doze and 3.01 for idle, run R17, with the layer estimates of 6899a4e,
2.35 and 3.02, run R19, with the SRAM input diodes of cf63f0e, 2.37 and 3.04, and run R21, with the
antenna diodes and buffer of eco_fix, 2.36 and 3.04. The placed netlist of run R4 had no clock tree and
only estimated wires.
