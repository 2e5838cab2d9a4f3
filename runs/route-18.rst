.. ============================================================================
.. route-18.rst : antenna diodes at the SRAM inputs, trials T18a and T18b,
..                runs R18 to R20
.. ============================================================================

==========================================================================
Trials T18a and T18b, runs R18 and R19: antenna diodes at the SRAM inputs
==========================================================================

1. Why the diodes were added
============================

signoff's antenna check and the router's check_antennas read 0 antenna nets on run R17 (runs/route-17.rst).
Both take an SRAM input pin as a gate with the area its LEF gives, and neither adds the metal inside the
macro, which the SRAM views give as each input pin's ANTENNAMAXAREACAR (up to 82.4 on an address pin of the
two-port macro). The kit's own antenna deck on the GDS sees that metal, but it counts a diode on every layer
once any layer joins it to the gate, so a gate whose diode is reached only over a higher metal still passes
on its lower layers.

tests/antenna_layers.py (new) runs the kit's antenna deck in KLayout with three edits made at run time, so
that a diode counts on a layer only where the wires up to that layer join it; the kit's file is read from
the kit and not copied. On run R17's build/flow/firefinch.gds (eight threads, 1,982 s) it read 246 items at
58 gate shapes over the ratio of 200, all of them inside the SRAMs, from 200.8 to 271.3 (Ant.b_Metal3 the
worst). The cause on the nets read with check_antennas -verbose was the same each time: the ECO stages
reroute nets up to the ratio of 200 that check_antennas applies, for example lane 0's noise macro input
u_noise A_DIN[15] at 198.5 on Metal3, and the macro's own metal then takes the pin over 200.

tests/cases/antenna_gate.py (new) writes a GDS with a 0.13 um2 gate on 100 um of Metal1 and no diode (ratio
384.6); `make antenna-layers-case` expects the script to fail on it with 7 items at 1 gate shape, and it did.

2. The fix, and trials T18a and T18b
====================================

Trial T18a (commit f562b13) put an sg13g2_antennanp beside each SRAM input whose own ratio exceeds the
repair margin, 572 diodes, before global routing, on a copy of run R17's hold-stage database. The route
stage read +0.148 ns of setup at slow, hold +0.132 ns at slow and +0.037 ns at fast, no overflow and 233
antenna violations before repair; detailed routing (ten threads) left 0 DRC markers and 14 antenna nets, with
setup -0.001 ns and hold +0.133/+0.031 ns.

Trial T18b (commit cf63f0e) puts the diode beside every SRAM input that a non-tie cell drives, 1,443
diodes, just outside the 40 um halo, legalized with every other cell locked (largest move 56.9 um). The route
stage read +0.147 ns, hold +0.132/+0.044 ns, no overflow and 180 antenna violations before repair; detailed
routing left 0 DRC markers and 15 antenna nets, with setup -0.001 ns (TNS -0.005 ns) and hold +0.145/+0.004
ns. check_antennas -verbose on the detailed route showed the diodes joining mostly at Metal3 and Metal4,
with the wire below the diode's layer at most 46.2 on the six nets read. Commit cf63f0e kept T18b's rule.
Neither trial has a row in runs/runs.rst; run R18 repeats T18b's stages.

3. Run R18
==========

Run R18 rebuilt the chip in a fresh clone of commit cf63f0e from an empty build folder, with `make signoff
SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record RUN=R18`; the make took 9,241 s (2 h 34 min, peak memory 13.2 GB).
Its hold-stage database was the same as run R17's. The stages and their figures (the flow's own timing at
slow, hold at slow and fast) are given in the following tables.

=========================  ==============  ==============  ==============  ==============  ===============
Stage                      place           cts             hold            route           detail
=========================  ==============  ==============  ==============  ==============  ===============
setup WNS at slow (ns)     +0.230          +0.167          +1.131 (shift)  +0.147          -0.001
hold WNS slow / fast (ns)  n/a             +0.129/+0.095   +0.269/+0.105   +0.132/+0.044   +0.145/+0.004
time, threads              269 s, 4        395 s, 4        134 s, 4        308 s, 4        947 s, 14
=========================  ==============  ==============  ==============  ==============  ===============

=========================  ===============  ===============  ===============  ===============
Stage                      eco_shift        eco              eco_hold         eco_fix
=========================  ===============  ===============  ===============  ===============
setup WNS at slow (ns)     +1.964 (shift)   +0.197           +1.959 (shift)   +0.197
hold WNS slow / fast (ns)  +0.214/+0.100    +0.197/+0.045    +0.216/+0.101    +0.216/+0.042
time, threads              63 s, 4          1,207 s, 14      731 s, 14        907 s, 14
=========================  ===============  ===============  ===============  ===============

The ECO buffered 309 of 325 driver nets and rerouted 753 and 8 nets. The eco_fix stage buffered 4 SRAM
outputs and delayed 53 branches of lane 0's gate group (0.335 ns) and lane 3's log gate group (0.303 ns).
It left one antenna net: the clock leaf net clknet_3_2_0_u_core.g_lane[0].u_lane.clk_regs, where the buffer
fix_leaf_444699 had handed the long Metal3 wire on to fix_leaf_244697, whose A pin read 340.14.

signoff 1.6d (-j 14) read SIGNOFF FAIL on that net (the antenna check) with 26 checks passed; drc read 3 of 3
(2,077 s) and lvs 26 of 26 (2,198 s). Setup was +0.342 ns at slow (typical +0.985, fast +1.344 ns) and
+1.968 ns in shift; hold +0.073 ns at fast (slow +0.275, typical +0.151 ns); full-load power 63.24 mW; static
drop 0.283% (3.40 mV) on VDD; the worst clock pin slew 85.55 ps. Every own check passed but one: scan shift 4
of 4 chains, idle 8.96% and doze 27.63% at slow (typical 8.88% and 27.60%), the clock trees 94 of 94 (insertion
5.308 ns, skew over clk 0.732 ns against 0.8 ns, link clocks 0.311 to 0.356 ns, leads 0.700 to 0.894 ns),
pinout and signal layers (91,271 nets). tests/antenna_layers.py read 40 items at 8 gate shapes (4 gates),
against 246 at 58 on run R17:

============================================================  ==========  ===================================
Gate                                                          Ratio       Note
============================================================  ==========  ===================================
fix_leaf_244697/A                                             340.9       the net signoff's antenna check failed
lane 2 I accumulator macro, B_ADDR[7]                         215.7       own 82.4 and Metal4 128.7; its diode
                                                                          joins at Metal5
hold40468/A                                                   201.9       also over 200 on run R17
u_core.g_link[1].u_link.bad, its SCD pin                      200.1       just over the ratio
============================================================  ==========  ===================================

Commit 4d92e6b adds a last step to eco_fix: after its buffer rounds, each pin still over the ratio gets a
diode beside it (fix_antenna_diode_N), the changed cells are legalized and their nets rerouted. On a copy of
run R18's eco_fix database (trial T18c, eight threads, 491 s) the step left 0 antenna nets and 0 DRC markers.
Run R18 was carried on from its eco_fix stage with that commit in the same build folder, and that
continuation was ended by a restart of the machine before it finished; its build folder did not survive,
so it gave no figures. Run R18's row in runs/runs.rst is its first pass.

4. Run R19: the release run
===========================

Run R19 rebuilt the chip in a fresh clone of commit 6968e08 (the flow of commit 4d92e6b and a README line)
from an empty build folder, with `make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record RUN=R19`, from 06:50
on, four threads a stage and fourteen for detailed routing and the ECO routes; nothing else of weight ran
beside it. The make ended after 8,200 s (2 h 17 min) with status 2, from tests/antenna_layers.py alone
(section 4.2); the finish stage ended 1 h 30 min after the start. The stages up to eco_hold gave run R18's
figures. The stages and their figures (the flow's own timing at slow, hold at slow and fast) are given in the
following tables.

=========================  ==============  ==============  ==============  ==============  ===============
Stage                      place           cts             hold            route           detail
=========================  ==============  ==============  ==============  ==============  ===============
setup WNS at slow (ns)     +0.230          +0.167          +1.131 (shift)  +0.147          -0.001
hold WNS slow / fast (ns)  n/a             +0.129/+0.095   +0.269/+0.105   +0.132/+0.044   +0.145/+0.004
time, threads              263 s, 4        381 s, 4        147 s, 4        286 s, 4        909 s, 14
=========================  ==============  ==============  ==============  ==============  ===============

=========================  ===============  ===============  ===============  ===============  ==========
Stage                      eco_shift        eco              eco_hold         eco_fix          finish
=========================  ===============  ===============  ===============  ===============  ==========
setup WNS at slow (ns)     +1.964 (shift)   +0.197           +1.959 (shift)   +0.197           n/a
hold WNS slow / fast (ns)  +0.214/+0.100    +0.197/+0.045    +0.216/+0.101    +0.216/+0.042    n/a
time, threads              73 s, 4          1,147 s, 14      595 s, 14        947 s, 14        479 s, 4
=========================  ===============  ===============  ===============  ===============  ==========

The detailed route left 0 DRC markers and 15 antenna nets, and the route stage put 1,443 diodes beside the
SRAM inputs. The ECO buffered 309 of 325 nets over 1.20 ns of slew beside their drivers and rerouted 753 and
8 nets, then buffered 3 antenna pins. The eco_fix stage buffered 4 of 512 SRAM outputs over 90% of 0.064 pF,
delayed 53 branches of two leaf groups (lane 0's gate group, 0.335 ns, and lane 3's log gate group, 0.303
ns) and rerouted 109 nets. Its antenna buffer at fix_leaf_444699 left the clock leaf net
clknet_3_2_0_u_core.g_lane[0].u_lane.clk_regs over the ratio as in run R18, and the diode step of commit
4d92e6b then put 1 diode beside the pin, rerouted 1 net and left 0 antenna nets and 0 DRC markers.

4.1 Sign-off
------------

signoff 1.6d (-j 14, `--record`) read SIGNOFF OPEN: 27 checks passed, and only the routing check's top_layer
item is open, on the same 52 port nets ('tool:' row in signoff/pending). Its summary lines:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 68 s
   PASS  electrical   28 of 28 items passed, 187 s
   PASS  slack        57 of 57 items passed, 196 s
   PASS  clocks       39 of 39 items passed, 283 s
   PASS  gatesim      20 of 20 items passed, 408 s
   PASS  power        8 of 8 items passed, 592 s
   OPEN  routing      5 of 6 items passed, 600 s
   PASS  mutants      2 of 2 items passed, 635 s
   PASS  ir           2 of 2 items passed, 722 s
   PASS  drc          3 of 3 items passed, 1578 s
   PASS  lvs          26 of 26 items passed, 1703 s
   SIGNOFF OPEN firefinch (not signed off): 27 passed; open: routing; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Setup is +0.342 ns at slow in func and doze (typical +0.985 ns, fast +1.344 ns) and +1.968 ns in shift, with
no failing endpoint; hold is +0.275 ns at slow, +0.151 ns at typical and +0.073 ns at fast in every mode. The
worst clock pin slew at typical is 85.55 ps (limit 150 ps). signoff's full-load power at typical is 63.24 mW
with pads, and the static drop 0.283% (3.40 mV) on VDD and 0.230% (2.76 mV) on VSS (limit 1.6%).
doc/results_timing.rst and doc/results_power.rst were written from this run. Against run R17, setup at slow
fell by 0.032 ns and fast hold by 0.018 ns, from the diodes' load and the detours around them.

4.2 The project's own checks
----------------------------

Every own check of `make signoff` passed, each with its failing case, but tests/antenna_layers.py: floorplan,
scan shift (4 of 4 chains, 2,979 to 2,980 stages), shift-capture proof, signal layers (91,271 routed signal
nets), four-state reset, pinout (66 pads), the power ratios and the clock trees. tests/power_ratio.py read:

.. code-block:: text

   PASS idle 8.96% of full load at slow, limit 12%
   PASS doze 27.63% of full load at slow, limit 30%
   INFO idle 8.88% of full load at typ, limit 12% (judged at slow)
   INFO doze 27.60% of full load at typ, limit 30% (judged at slow)

Full load is 50.52 mW at slow, idle 4.53 mW and doze 13.96 mW: 3.04 and 2.37 points below the limits at
slow. tests/clock_tree.py read 94 of 94 figures within target: insertion 5.308 ns and skew over all leaves
0.732 ns at slow (at most 0.8 ns; run R17: 0.619 ns), the worst of 76 gate groups 0.288 ns (the image
engine's gate), the link clocks 0.311 to 0.356 ns and the macro leads 0.700 to 0.894 ns.

tests/antenna_layers.py (four threads, 32 min beside the sign-off) failed:

.. code-block:: text

   FAIL 30 antenna items at 6 gate shapes, worst ratio 215.7 (Ant.b_TopMetal2) at 2760.86 1104.39 um

The six gate shapes are three gates, each a pair of shapes, at the places and ratios of run R18's last three
(section 3): lane 2's I accumulator macro's B_ADDR[7] at 215.7, hold40468/A at 201.9 and the input of
u_core.g_link[1].u_link.bad's SCD pin at 200.1. check_antennas -verbose on run R19's eco_fix database read
hold40468/A at a cumulative ratio of 198.03 on Metal2 and the SCD pin at 197.69 on Metal3, each against 200,
so the deck reads these two gates 1 to 2% above the router's check, which the ECO stages use with no margin.
The macro's B_ADDR[7] was read on run R18's database (section 3): its diode joins only at Metal5, so the
macro's own metal and the Metal4 below the diode count without it. This check stays a listed miss
(signoff/pending, row antenna_layers).


5. Run R20: gates near the ratio
================================

Commit f98132a adds a step to eco_fix after its antenna rounds: check_antennas -verbose is read for every
gate pin whose cumulative ratio on some layer lies within 5% of a limit that no diode raises, and each such
pin gets a diode beside it, legalized, with its net rerouted. Run R20 carried run R19's build folder (a copy,
without its sign-off output) on from the eco_fix stage in a fresh clone of f98132a, with `make signoff
SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record RUN=R20`; make reran eco_fix and every stage and check after it, in
4,781 s. It is not a clean rebuild, so release 1.6 stays with run R19, and the generated documents in doc/
are run R19's.

The step found 13 pins from 190.28 to 198.03 (hold40468/A 198.03, u_core.g_link[1].u_link.bad's SCD pin
197.69), put 13 diodes, rerouted 12 nets and left 0 antenna nets and 0 DRC markers; the stage read setup
+0.200 ns at slow and hold +0.216/+0.042 ns (1,397 s, 14 threads). signoff 1.6d read SIGNOFF OPEN, 27 checks
passed, open only the top_layer item; setup +0.342 ns at slow, hold +0.073 ns at fast, 63.24 mW, drc 3 of 3
(1,665 s), lvs 26 of 26 (1,812 s). tests/power_ratio.py read idle 8.96% and doze 27.64% at slow;
tests/clock_tree.py, scan shift, signal layers and pinout passed as in run R19. tests/antenna_layers.py
failed on one gate:

.. code-block:: text

   FAIL 8 antenna items at 2 gate shapes, worst ratio 215.7 (Ant.b_TopMetal2) at 2760.86 1104.39 um

That is lane 2's I accumulator macro's B_ADDR[7], whose diode joins at Metal5 (section 3); the two logic
gates are mended.

6. Not done and next steps
==========================

- The top_layer item of signoff's routing check stays open as a fault of the check ('tool:' row in
  signoff/pending); signoff 1.6d read the same 52 port nets on run R17's database again and on runs R18 and
  R19, and tests/signal_layers.py stands in for it.
- check_antennas, which every ECO stage uses to find what to mend, judges a net against the ratio of 200
  with no margin and without the SRAM pins' own metal, so a net that it leaves just under 200 can read just
  over 200 in the kit's deck. Commit f98132a gives eco_fix a 5% margin (run R20, section 5), which mended
  two of the three gates; no diode was made to join an SRAM input below Metal5, which the third needs. No
  clean rebuild of f98132a has been run.
- Fast hold fell to +0.073 ns at sign-off and the clk skew over all leaves rose to 0.732 ns (at most 0.8 ns)
  with the diodes; both are met, with less margin than run R17's, and neither was raised.
- The peak memory of run R19 was not recorded.
