.. ============================================================================
.. route-1.rst : first clock tree and global route
.. ============================================================================

==============================================
Run R1: clock trees and global route on P3
==============================================

1. Setup
========

Run R1 took the placed database of run P3 (RTL 5207127, flow 5024c69, a clean build) through flow/cts.tcl
and flow/route.tcl of commit 4216509, on four threads. Timing is at the slow corner with propagated clocks,
hold at slow and fast, and parasitics estimated from the global routes.

2. Results
==========

The figures of each stage are given in the following table.

==============================  ==================  ==================
Figure                          After CTS           After global route
==============================  ==================  ==================
setup WNS, slow (ns)            -1.279              -1.029
setup TNS, slow (ns)            -5.892              -6.646
worst clk endpoint (ns)         -0.01               -0.21
hold WNS, slow / fast (ns)      +0.109 / +0.100     +0.011 / +0.026
overflow                        n/a                 0 on every layer
Metal2 to Metal5 usage          n/a                 32% / 34% / 10% / 13%
wire length                     n/a                 7.63 m
stage time                      472 s               513 s
==============================  ==================  ==================

All twelve macros' clock pins lead the registers that face them by 0.71 to 0.94 ns, inside the 0.5 to 1.0 ns
window of the specification, with insertion delays of 4.7 to 5.7 ns. Antenna repair left no violation.

3. Diagnosis
============

The worst paths are again the SPI pins. Holding their first cells beside the pads shortened the data path
to 1.35 ns (pad 0.80 ns), but the budget now counts from the mean spi_sck arrival, and the registers near the
pads see the clock 1.45 ns earlier than that mean. Lines from the report::

    3.511   53.511   clock network delay (propagated)      (launch, the mean arrival)
    2.058  102.058   clock network delay (propagated)      (capture at bit_count[2])
    -1.279   slack (VIOLATED)

The spi_sck tree must be balanced so that the pin registers sit at the mean arrival, for example by keeping
the whole SPI port beside its pads. The clk paths that fail after global route (u_base.result_base, -0.21 ns)
follow long routes that the placement estimate did not show.

4. Not run
==========

Detailed routing of the earlier P2 database was stopped after two iterations with about 7,250 violations,
nearly all Metal2 spacing, so no routed database, GDS, DRC or LVS exists yet. Power, IR drop and the full
sign-off were not run.
