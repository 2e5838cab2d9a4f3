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
