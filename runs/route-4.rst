.. ============================================================================
.. route-4.rst : clock-gated RTL through the clock trees
.. ============================================================================

=============================================
Run R4: clock-gated RTL through the clock trees
=============================================

1. Setup
========

Run R4 took the RTL with the clock gates of commit "Clock gates for the register file, link FIFO entries,
scheduler and doze" through the flow of commit 05a33cd, in a build folder of its own, on four threads, while
run R3 was in sign-off. The gates answer the power ratios that tests/power_ratio.py measured on the placed
netlist of run R2's RTL (idle 27.7% and doze 46.9% of full load, estimates).

2. Results
==========

The figures are given in the following table, with run R3's for the RTL before the gates.

=================================  ==================  ==================
Figure                             R3 (RTL 5207127)    R4 (clock gates)
=================================  ==================  ==================
logic cells at synthesis           70,267              67,926
cell area at synthesis (um2)       1,172,048           1,168,616
core width at 53% (um)             3,870.72            3,866.40
placement WNS, ideal clocks (ns)   +0.303              +0.234
always-on balance rounds           5                   6
CTS setup WNS / TNS (ns)           -0.012 / -0.018     -1.345 / -62.556
CTS hold slow / fast (ns)          +0.109 / +0.100     +0.137 / +0.043
shift hold before hold.tcl (ns)    -5.302              -5.700
global route setup WNS (ns)        -0.337              -2.153, 370 endpoints
=================================  ==================  ==================

The power ratios on the placed netlist of this RTL were 4.84% for idle and 22.80% for doze, with full load
at 42.53 mW (typical corner, placement parasitics, no clock tree, so estimates).

3. Diagnosis
============

After the clock trees the worst endpoints were the performance counters (u_regs.perf_live, -1.35 ns) and the
enable of the scheduler's slot gate (u_sched.u_slot_gate, -1.02 ns). A gate's enable must settle before the
gate's own clock edge, which arrives earlier than the registers' edge, and the slot gate's enable is an OR of
several events. At global route 370 endpoints failed, worst at the same gate's GATE pin (-2.153 ns), and the
setup repair then stopped with::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (331, 188) usage=65525 limit=3400

The gated RTL meets the power ratios, but these two paths need work before the RTL can freeze. Registering
the slot gate's enable one cycle ahead, and a stage in the counters' carry, are the candidates.

4. Not run
==========

Run R4 stopped at global route. No detailed route, GDS or sign-off ran on the clock-gated RTL.
