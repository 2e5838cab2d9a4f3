.. ============================================================================
.. route-10.rst : release run R10 to GDS and sign-off
.. ============================================================================

===========================================
Run R10: release run to GDS and sign-off
===========================================

1. What changed since run R9
============================

Run R9's sign-off missed setup at the slow corner on two endpoints (-0.206 ns), which the ECO's own
extraction had read at +0.337 ns (runs/route-9.rst, section 4). Two causes were found and fixed before run
R10.

Extraction corners (commit 11c11cb). signoff's slow and fast SPEF files (build/signoff/firefinch/
parasitics/) were compared with the flow's own extraction of the same database: apart from the header line
``*C_UNIT``, which reads 1.12 PF at slow and 0.88 PF at fast, they are the same files. Every capacitance of the
slow corner is therefore 12% larger in signoff than in the flow, which read the nominal file at every corner.
flow/lib.tcl now writes a copy of the extraction for each corner with its own unit (``read_corner_spefs``, the
factors in flow/config.tcl as ``spef_c_unit``), and the detailed route, every ECO stage, the Liberty views and
tests/clock_tree.py read the copy of their corner. The procedure stops on an extraction whose unit is not
1 PF, and was seen to do so on a file with another unit.

Trial E10 ran the ECO stages of 11c11cb on a copy of run R9's detailed-route database. Read with the slow
copy, setup before the ECO was -1.043 ns at slow (run R9's nominal reading: -0.497 ns); the ECO's first round
buffered 424 of 439 drivers over its 1.2 ns slew bound, its second round 1 of 16 at 2.0 ns, and its own
figures after the ECO were setup +0.015 ns at slow, hold +0.075 ns at slow and +0.050 ns at fast; the
shift-hold stage after it left shift setup at +1.552 ns and hold at +0.235 and +0.082 ns. The trial's finish
stage and sign-off did not complete: the machine was shut down during them, and the trial's build folder was
lost with it. Its figures above are those that its logs showed while it ran.

Sample counter (commit e6f867f, RTL). Trial E10's worst endpoint was u_regs.perf_live[31] at +0.015 ns: the
32-bit PERF_SAMPLES counter's carry chain (22 levels of AND) behind lane 0's sample_valid, the merger's
perf_sample and a 0.646 ns hold delay cell on that net; perf_live[30] followed at +0.18 ns and every other
endpoint was at +0.26 ns or more. The issue list of run R5 had already named this class (u_regs.perf_live
carry). PERF_SAMPLES is now counted one cycle late, as PERF_WORK_CYCLES was: perf_sample is registered beside
the counter, and the counter and the perf clock gate's enable read the register (doc/interface.rst gives the
one-cycle lag at a read of 0x48). signoff's bench, coverage and mutants ran on e6f867f before run R10 started
(`signoff run signoff/firefinch.toml --only lock,design,bench,coverage,mutants`): 18 of 18 bench items,
99.33% of lines and 98.04% of branches, and mutants 27 of 30 and 16 of 20 with the same seven survivors as
e03cc20 (doc/verification.rst, section 4).

2. Setup
========

Run R10 rebuilt the chip in a fresh clone of commit e6f867f from an empty build folder, with `make signoff
SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record RUN=R10`, in one pass with no restart and no commit pulled in. Every
stage ran on four threads but the detailed route and the ECO stages' routing (ten). Nothing else ran on the
machine during the run but the CI job of e6f867f (24 min, during synthesis and placement).

3. Results by stage
===================

The figures of each stage, on the flow's own estimates and extraction, are given in the following tables.
From the detailed route on, the flow reads each corner's copy of the extraction (section 1), so these
figures are not comparable with run R9's nominal ones. The ECO stages time the func mode with scan_en free,
eco_shift and eco_hold the shift mode; signoff's own figures follow in section 4. Times are from the TIME
lines of each stage's log.

=========================  ===============  ===============  ===============  ===============  ===============
Figure                     Placement        CTS              hold.tcl         Global route     Detailed route
=========================  ===============  ===============  ===============  ===============  ===============
setup WNS (ns)             +0.216           -0.046           +0.789 (shift)   +0.044           -0.413
setup TNS (ns)             0.000            -0.154           0.000            0.000            -0.721
hold WNS slow / fast (ns)  n/a              +0.105 / +0.072  +0.153 / +0.075  +0.028 / -0.001  +0.023 / -0.002
hold buffers               n/a              487              2,263            45               n/a
overflow                   n/a              n/a              n/a              0                n/a
stage time, threads        487 s, 4         661 s, 4         344 s, 4         558 s, 4         3,028 s, 10
=========================  ===============  ===============  ===============  ===============  ===============

=========================  ===============  ================================  ===============
Figure                     eco_shift        ECO (two rounds)                  eco_hold
=========================  ===============  ================================  ===============
setup WNS (ns)             +1.425 before,   -0.413 before, +0.207 after       +1.596 before;
                           +0.801 after                                       not finished
                           (shift)                                            (shift)
hold WNS slow / fast (ns)  -0.169 / -0.111  +0.071 / +0.027 after             +0.071 / +0.027 before;
                           before, +0.216                                     not finished
                           / +0.073 after
changes                    171 cells        350 driver buffers, 13 hold       no hold buffer: 37 endpoints
                                            buffers, 33 buffers and 4         inside the margin, and
                                            resizes of repair_design, 9       repair_timing -hold ended at
                                            resizes of repair_timing; 1,148   +0.069 ns with no change
                                            nets rerouted; antenna rounds of  (RSZ-0064); 30 cells moved,
                                            92, 6 and 1 nets; second round:   60 nets rerouted
                                            no driver over 2.0 ns, 2 hold
                                            buffers, 18 nets rerouted,
                                            antenna rounds of 1, 1 and 1 net
stage time, threads        155 s, 4         10,527 s, 4 and 10                over 60 min, 4 and 10,
                                                                              not finished
=========================  ===============  ================================  ===============

Synthesis took about 1.5 min and the floorplan, pad ring, macro, grid and scan stages 4 min together. The
tree stage cloned 10 clock buffers to keep eight loads each (run R9: 14) and inserted 487 hold buffers (run
R9: 1,032). Global routing used 32.3% of Metal2 and 35.4% of Metal3 with no overflow, for 8.17 m of wire
(run R9: 8.23 m). Setup at global route read +0.044 ns against run R9's -0.401 ns. No perf_live endpoint
is among the ten worst of clk at slow before or after the ECO (build/flow/eco_before_timing.rpt and
eco_timing.rpt); the worst after it are the image engine's port_data and candidate_a_center registers, at
+0.21 to +0.26 ns.

The worst path after the ECO, from build/flow/eco_timing.rpt (slow corner, the flow's extraction), is given
below, shortened. Its launch clock arrives 1.14 ns after its capture clock (5.660 against 4.520 ns), so the
clock skew of section 5 costs this path more than its margin.

::

    Startpoint: u_core.u_sched.base_pass[2]$_DFF_PN0_ (clk)
    Endpoint:   u_core.u_image.port_data[7]$_DFFE_PN0P_ (clk)
                                5.660    5.660   clock network delay (propagated)
         4    0.131    0.827    0.898    6.558 ^ u_core.u_sched.base_pass[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         2    0.042    0.828    1.030    7.588 v _079772_/Y (sg13g2_nand4_1)
       ...
         7    0.074    0.386    0.438   10.670 v _104780_/X (sg13g2_and4_1)
         7    0.023    0.133    0.321   10.991 v place25721/X (sg13g2_buf_1)
         8    0.030    0.162    0.257   11.248 v place25720/X (sg13g2_buf_1)
         1    0.090    1.167    0.983   12.231 ^ _104970_/Y (sg13g2_a21oi_1)
         1    0.004    0.234    0.242   12.473 v _104971_/Y (sg13g2_a21oi_1)
                                4.520   13.200   clock network delay (propagated)
                               -0.260   12.940   clock uncertainty
                                0.147   13.087   clock reconvergence pessimism
                               -0.408   12.680   library setup time
                                         0.207   slack (MET)

The ECO's first round buffered 350 of the 366 nets whose driver's slew at slow was over 1.2 ns on the slow
copy of the extraction; of the 16 left, 15 are pads' outputs facing the board (build/flow/eco_drive_pins.rpt
lists them), and the sixteenth was not looked into. Its detailed routing took 5,235 s of the stage's 10,527 s, against 4,307 s for the whole ECO of
run R9: each of the five antenna rounds reruns the router's passes on the whole die. One net
(net45710, into a nor2_1) stays over the antenna ratio after the third round of the second pass, at 218.6
against 200 on Metal2 (build/flow/eco_antennas.rpt).

4. Sign-off of run R10
======================

No sign-off ran on run R10. At 15:46, 5 h 30 min after synthesis began, the shift-hold stage was still in
its antenna rounds for net45710 (the repair itself had ended: 30 cells moved, 60 nets rerouted), and the
finish stage, the views, the sign-off and the own checks were still to come. The run was stopped there, when
the working session ended, and its build folder is not kept. A `signoff run --only slack,electrical,antenna,
routing -D stage=eco_hold` had been set to start on the shift-hold stage's database and did not start.

The figures of this record are therefore the flow's own. They read each corner's extraction as sign-off does
(section 1), which trial E10 found to move setup at slow by about 0.5 ns against the nominal reading, but
sign-off's own slack on them, with the fill's coupling that the finish stage adds (about 0.07 ns on run R9's
worst path), is not known.

Correction (runs/route-11.rst, section 2): the shift-hold stage's repair did change cells. Its table read no
buffer, but the stage's database in run R11, which ran the same repair on this run's ECO database, holds 30
sg13g2_dlygate4sd3_1 that the ECO's does not; those were the 30 cells that legalizing moved. This build folder
was kept on the machine after all, and run R11 carried it on.

5. Not done and next steps
==========================

Run R10 has no full sign-off yet, so release 1.1 (run R9) stands, and the README, doc/results_*.rst,
doc/pinout.rst and signoff/pending still give run R9's figures. What is known and not yet done:

- The full `make signoff` of run R10 (views, sign-off on the finished GDS, own checks, results documents).
  At the stage times above, a rebuild of e6f867f to sign-off takes about 6.5 h, longer than a working session
  leaves for a run; the ECO stage alone took 2 h 55 min and the detailed route 50 min (run R9: 72 and 32 min).
  Cutting the ECO's routing time comes first: the antenna rounds below, and routing the first round's
  buffers once rather than in each round.
- ECO run time. Each antenna round reruns the detailed router's passes over the whole die, 6 to 10 minutes a
  round, and the stage ran six rounds for 92, 6, 1, 1, 1 and 1 nets; the shift-hold stage ran further rounds
  for the same net45710. A net that one round does not mend should get a diode by hand, or a jumper, rather
  than another round.
- Clock skew, and doze at 1.18 points from its limit against the 2 aimed at, as in run R9
  (runs/route-9.rst, section 5): no change in this run addressed them.
