.. ============================================================================
.. route-3.rst : first full pass to GDS and sign-off
.. ============================================================================

=========================================
Run R3: first full pass to GDS and sign-off
=========================================

1. Setup
========

Run R3 took the RTL of commit 5207127 with the flow of commit 05a33cd through every stage to the GDS with
seal ring and fill, and then through the full sign-off (section 4). It differs from run R2 in the shift
mode's false path to the scan flops' D pins, and in the ECO stage, which repairs timing with the extracted
parasitics and then mends antennas. The place, clock-tree, hold and route stages ran on four threads, the
detailed route and the ECO on ten.

2. Results by stage
===================

The figures of each stage are given in the following table. Setup is at the slow corner in the func mode,
hold at the slow and fast corners. The global route column rests on estimated parasitics, the later ones on
the SPEF that each stage extracts with the flow's nominal rules (read back for both corners).

=========================  ==========  ==============  ==============  ==============  ==============  ==============
Figure                     Placement   CTS             hold.tcl        Global route    Detailed route  ECO
=========================  ==========  ==============  ==============  ==============  ==============  ==============
setup WNS (ns)             +0.303      -0.012          n/a             -0.337          -0.201          -1.113
setup TNS (ns)             0.000       -0.018          n/a             -4.960          -0.868          -2.599
hold WNS slow / fast (ns)  n/a         +0.109 / +0.100 n/a             -0.017 / +0.001 +0.068 / +0.033 +0.062 / +0.088
shift hold slow / fast     n/a         -5.302 / -2.688 +0.153 / +0.124 n/a             n/a             n/a
overflow                   n/a         n/a             n/a             0               n/a             n/a
router violations          n/a         n/a             n/a             n/a             0               0
antenna nets               n/a         n/a             n/a             0               19              0
stage time, threads        373 s, 4    552 s, 4        98 s, 4         582 s, 4        1,499 s, 10     1,651 s, 10
=========================  ==========  ==============  ==============  ==============  ==============  ==============

The shift-mode repair found 517 endpoints and inserted 667 buffers, against 1,178 in run R2. Global routing
used 31.9% of Metal2, 34.2% of Metal3, 10.4% of Metal4 and 12.7% of Metal5 with no overflow, for 7.65 m of
wire. Detailed routing reached zero violations in five iterations (27,547, 7,636, 6,800, 225 and 0) after 4
minutes of pin access. Every macro's clock leads its registers by 0.71 to 0.94 ns.

The ECO resized 13 cells and rerouted 69 nets in four iterations (654, 49, 36 and 0 violations). Its antenna
rounds took 26 nets to 3 and then to none, with diodes beside the gates.

3. Diagnosis
============

The ECO left the BIST memory enables worse than it found them. Its repair_design put a single sg13g2_buf_1
(wire41223) on a net of nine loads and 0.29 pF, which the global-route estimate had shown lighter. Lines from
the report::

    hold39084/X (sg13g2_dlygate4sd3_1)                    0.680    6.206
    wire41223/X (sg13g2_buf_1)          9  0.289  1.820   1.310    7.807
    ...
    u_core.u_base.u_baselines.u_macro/A_BIST_MEN                   12.811
    -1.113   slack (VIOLATED)

The same start point also carries three delay cells from the shift-mode hold repair, which the shift mode
needs for the macro's BIST pins. The next pass needs a second ECO round on the ECO's own SPEF, with the wire
buffer sized to its load, before the GDS is written.

4. Sign-off
===========

make signoff ran `signoff run signoff/firefinch.toml -D stage=finish -j 10 --record` on the finished
database and GDS, and the project's own checks beside it (the make target was stopped once signoff's own run
had passed its last RTL check, and the own checks were run from their scripts, so that the next commit's RTL
could not restart the flow). The results are given in the following table.

=====================================  ========  ============================================================
Check                                  Result    Figure or first miss
=====================================  ========  ============================================================
lock, design, size, structure, equiv   pass
rtl, crossings (18 of 18)              pass
placement, macros, grid, antenna       pass
bench, coverage, gatesim, mutants      pass      gatesim 20 of 20 on the synthesized and final netlists
corners, parasitics, sdc, constrained  pass
exceptions                             pass
power                                  pass      80.9 mW at typical, pads included
ir                                     pass      0.36% on VDD and 0.29% on VSS, fed at the ten core pads
slack                                  fail      setup -1.588 ns (func and doze, slow, 17 endpoints); shift
                                                 hold -0.084 ns (2 to 4 endpoints)
electrical                             fail      84 slew and 42 capacitance misses at slow
clocks                                 fail      clock-pin slew 304 ps at typical on 6 pins
routing                                fail      1 VDD-VSS short; top_layer counts the bond pads' ports
lvs                                    fail      the same VDD-VSS short
drc                                    fail      TV2.a 321, TV2.b 481, Slt.c.TM2 3, TM1.b 1, metal density 45
tests/scan_shift.py                    pass      4 of 4 chains
tests/shift_capture.py                 pass      11,818 scan flops
tests/signal_layers.py                 pass      89,203 routed nets on Metal1 to Metal5
tests/reset_x.py                       pass
tests/power_ratio.py                   fail      idle 23.95%, doze 43.62% of 92.3 mW
flow/check_floorplan.py                pass      90 of 90 on the placed database
=====================================  ========  ============================================================

The VDD-VSS short and the Slt.c.TM2 and TM1.b markers sit where the supply pad straps of pdn.tcl touched or
came within spacing of pdngen's straps of the other supply. The TopVia2 markers are where the straps' via
arrays overlap pdngen's own. The density markers come from the routed metal together with the kit's metal
fill, which the placed databases had passed. Each item stands in signoff/pending.

The DRC figures are counted from the report files of the deck's parts that had finished. One part of the
extra rules was still running after 1 h 38 min when this record was written, so the run had not yet printed
its verdict or written runs/signoff.csv, and the record check had not run.
