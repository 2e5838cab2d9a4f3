.. ============================================================================
.. route-2.rst : pin-timed ports, shift-mode hold and the first detailed route
.. ============================================================================

=============================================================
Run R2: pin-timed ports, shift-mode hold, first detailed route
=============================================================

1. Changes since run R1
=======================

Run R2 rebuilt the chip from a clean build folder with the flow of commit 69985e0 on the RTL of commit 5207127.
Four findings of run R1 and of the first sign-off checks on its database had been fixed.

* Every port budget of the specification is pin timing, so the SDCs now give the port delays against each
  clock at its pad. Run R1 had counted them from the registers' mean arrival, which left the SPI pin
  registers 1.45 ns early.
* The functional mode holds test_mode at 0, and repair_design left its net unbuffered (5.85 ns slew at the
  clock muxes' select pins). The stages release it for the electrical repair alone.
* Chain 3 ended on the SPI port's flops, and signoff's crossings check reported mosi_sample reaching
  scan_out[3]. Runs of link and SPI flops now sit between two clk flops.
* In the shift mode the link and SPI registers run on clk through the test clock muxes, 2 to 4 ns ahead of
  the clk leaves, and the scan inputs count from the clk pad. A scratch timing run of the shift mode on the
  run R1 database showed 712 hold failures, down to -5.10 ns at the slow corner. The new stage hold.tcl
  repairs hold with the shift constraints on the clock-tree database.

2. Results
==========

The figures of each stage are given in the following table. Setup is at the slow corner in the func mode;
hold is at the slow and fast corners.

==============================  ==============  ==============  ==============  ==============
Figure                          After CTS       After hold.tcl  Global route    Detailed route
==============================  ==============  ==============  ==============  ==============
setup WNS (ns)                  -0.012          n/a             -0.511          -1.244
setup TNS (ns)                  -0.018          n/a             -8.843          -44.596
hold WNS, slow / fast (ns)      +0.109 / +0.100 n/a             -0.004 / -0.005 +0.049 / +0.019
shift hold, slow / fast (ns)    -5.302 / -2.688 +0.153 / +0.124 n/a             n/a
overflow                        n/a             n/a             0               n/a
router violations               n/a             n/a             n/a             0
stage time, threads             476 s, 4        97 s, 4         629 s, 4        1,597 s, 10
==============================  ==============  ==============  ==============  ==============

Global route and detailed route figures rest on estimated and extracted parasitics. The placement gave a
core of 3,870.72 x 1,451.52 um at 53% (section 7.5 of the specification), 58% after placement and 60% after
the hold buffers, with WNS +0.303 ns (ideal clocks). The clock trees put every macro's clock 0.71 to 0.94 ns
ahead of its registers. Detailed routing took the global routes of 7.66 m to zero violations in eight
iterations (27,293, 7,630, 6,886, 237, 3, 1, 1 and 0 violations), after 4 minutes of pin access.

3. Diagnosis
============

The shift-mode repair inserted 1,178 buffers, and many of them sit on functional crossings into the scan
flops' D pins, which the shift mode times because every flop is on clk there. With extracted parasitics those
crossings broke their bound of one clk period. Lines from the report::

    u_core.access_address[4]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)         0.337
    hold40167/X (sg13g2_dlygate4sd3_1)                                0.981
    hold40091/X (sg13g2_dlygate4sd3_1)                                1.643
    hold40092/X (sg13g2_dlygate4sd3_1)                                2.604
    ...
    u_core.g_lane[0].u_lane.raw_shift[3]$_DFFE_PN0P_/D                9.531
    8.680   max_delay
    -1.244   slack (VIOLATED)

While scan_en is high no scan flop samples D, so hold on those pins means nothing in the shift mode. Commit
05a33cd sets a false path for hold to them in the shift SDC, with tests/shift_capture.py as its proof (each
scan flop's next state equals SCD whenever SCE is 1, and every SCE pin is fed from the scan_en pad through
buffers alone).

The timing report of detail.tcl showed hold at -1.58 ns and setup at -0.18 ns, while a fresh session that
read the written SPEF for both corners gave +0.049 ns and -1.244 ns. Extraction in the session annotated
one corner only, so the stages now read their SPEF back for both corners.

4. Not run
==========

Run R2 stopped after detailed routing, since its database carried the padded crossings. No ECO, GDS or
sign-off ran on it.
