.. ============================================================================
.. route-21.rst : an antenna buffer at a block pin near the ratio, trial T21a,
..                run R21
.. ============================================================================

=======================================================================
Trial T21a and run R21: an antenna buffer at a block pin near the ratio
=======================================================================

1. The last gate over the ratio
===============================

Run R20 (runs/route-18.rst, section 5) left one gate for tests/antenna_layers.py: lane 2's I accumulator
macro's B_ADDR[7], 8 items at 2 gate shapes, worst 215.7 (Ant.b_TopMetal2) at 2760.86 1104.39 um. Its net,
net27913, was read from run R20's finished database with odb's wire decoder and with check_antennas
-verbose -net net27913:

- The net joins the driver place27913 (sg13g2_buf_4 at 2769.12 1005.48 um), the diodes sram_diode_499 (at
  2767.68 1005.48 um, 45 um below the I macro's pin) and sram_diode_602, and B_ADDR[7] of both lane 2
  accumulator macros (I at 2759.4 1050.84 um, Q at 2759.4 688.5 um): the two macros share the address.
- The driver's pin rises through Via1 to Via4 to a 12 um Metal5 jog at y 1006.32 um, and sram_diode_499
  joins the driver on Metal3. The I macro's pin is reached from the Metal5 jog by a Metal4 run at x 2756.16
  um from 921.48 to 1050.42 um (129 um), Metal3 and Metal2 stubs; the Metal4 run also meets Metal5 at its
  lower end, towards the Q macro.
- check_antennas read the I macro's pin at a cumulative ratio of 132.91 on Metal4 against 200 (no diode
  joins below Metal5) and 145.82 on Metal5, where the diodes join. The pin's LEF gives ANTENNAMAXAREACAR
  82.44 on Metal2, the macro's own metal, which check_antennas does not add: 132.91 + 82.44 + 0.36 (the vias)
  is the 215.7 of the kit's deck.

So the SRAM diode stood beside the pin, but the router joined it to the pin over Metal5. The eco_fix stage's
step for gates near the ratio (commit f98132a) did not see the pin, since it read check_antennas' 132.91
alone, and a second diode beside the pin could have been joined the same way.

2. The fix
==========

Commit 58c3b3a changes that step in flow/eco_fix.tcl:

- macro_pin_ratios reads each cell LEF of the configuration (config.tcl's cell_lefs) for ANTENNAMAXAREACAR,
  as master/pin to its largest value; a line of that keyword that it cannot parse stops the stage.
- near_antenna_pins adds that ratio to the cumulative ratio that check_antennas -verbose gives for a block's
  pin on each layer, before it compares the sum with the limit less 5%.
- Each block pin so found gets an antenna buffer (sg13g2_buf_8, buffer_antenna_pins in flow/eco_lib.tcl)
  that drives it alone, put level with the pin just outside the halo (beside_macro_pin, which route.tcl's
  SRAM diodes now share); the pin's net is then the short wire across the halo. Gate pins found by the step
  get a diode as before.

Read with the changed procedures on run R20's finished database, the step found that one pin and no other
(near_antenna_pins, 77 s on eight threads).

3. Trial T21a
=============

Trial T21a ran the changed step alone on a copy of run R20's eco_fix database (the stage's setup with the
step after it, in a copy of the flow with ten routing threads; not committed), then flow/finish.tcl and
tests/antenna_layers.py (six threads):

- The step found the one pin (132.91 and 82.44 in the block), put the buffer at 2758.08 986.58 um (legalized
  21.9 um from the place level with the pin), rerouted 2 nets, and the detailed route ended with 0 DRC
  markers and 0 antenna nets (490 s). The stage read setup +0.200 ns at slow and hold +0.216/+0.042 ns at
  slow/fast, as run R20's eco_fix did.
- The finish stage took 529 s; tests/antenna_layers.py on its GDS passed (2,047 s):

  .. code-block:: text

     PASS no antenna item in firefinch.gds with diodes joined layer by layer

The buffer is named fix_near_diode_buffer_<n> after the step's diode prefix.

4. Run R21: the release run
===========================

Run R21 rebuilt the chip in a fresh clone of commit 58c3b3a from an empty build folder, with `make signoff
SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record RUN=R21`, from 12:18 on, four threads a stage and fourteen for
detailed routing and the ECO routes; trial T21a (ten routing threads, then six for tests/antenna_layers.py)
ran beside its first hour. The make ended after 8,148 s (2 h 16 min) with status 0; the finish stage ended
4,851 s after the start. The stages up to eco_hold gave run R19's figures: their inputs differ from
run R19's only in route.tcl and flow/eco_lib.tcl, where beside_macro_pin now gives the place of the 1,443
SRAM diodes, as before. The stages and their figures (the flow's own timing at slow, hold at slow and fast) are
given in the following tables.

=========================  ==============  ==============  ==============  ==============  ===============
Stage                      place           cts             hold            route           detail
=========================  ==============  ==============  ==============  ==============  ===============
setup WNS at slow (ns)     +0.230          +0.167          +1.131 (shift)  +0.147          -0.001
hold WNS slow / fast (ns)  n/a             +0.129/+0.095   +0.269/+0.105   +0.132/+0.044   +0.145/+0.004
time, threads              211 s, 4        292 s, 4        116 s, 4        252 s, 4        770 s, 14
=========================  ==============  ==============  ==============  ==============  ===============

=========================  ==============  ==============  ==============  ==============  ===============
Stage                      eco_shift       eco             eco_hold        eco_fix         finish
=========================  ==============  ==============  ==============  ==============  ===============
setup WNS at slow (ns)     +1.964 (shift)  +0.197          +1.959 (shift)  +0.200          n/a
hold WNS slow / fast (ns)  +0.214/+0.100   +0.197/+0.045   +0.216/+0.101   +0.216/+0.042   n/a
time, threads              59 s, 4         1,145 s, 14     571 s, 14       1,261 s, 14     511 s, 4
=========================  ==============  ==============  ==============  ==============  ===============

The eco_fix stage (setup +0.197 ns and hold +0.216/+0.052 ns before it) buffered fix_leaf_444699/A and
then put one diode for the clock leaf net of lane 0 as in run R19, 0 nets left. Its near-ratio step found 14 pins within 5% of the ratio, one of them a block pin:

.. code-block:: text

   ANTENNA near u_core.g_lane\[2\].u_lane.u_inphase.u_macro/B_ADDR[7] on net27913: 132.91 and 82.440129 in the block, of 200.00
   ANTENNA 14 pins within 5% of the ratio, 1 of them block pins
   ANTENNA 13 diodes, 1 block pins buffered, 14 nets rerouted
   ANTENNA 0 nets left after the near diodes

4.1 signoff
-----------

signoff 1.6d (-j 14) read SIGNOFF OPEN, 27 checks passed, open only routing (5 of 6 items): top_layer, the 52
signal ports on the bond pads' TopMetal2 counted as nets above Metal5, as in runs R11 and R13 to R20 ('tool:'
row in signoff/pending). Its figures:

- Setup, func and doze: +0.342 ns at slow, +0.985 ns typical, +1.344 ns fast, TNS 0 (38,525 endpoints);
  shift +1.994 ns at slow. Hold in every mode: +0.275 ns at slow, +0.151 ns typical, +0.073 ns at fast, TNS
  0. Clock-pin slew 85.55 ps at typical (0 of 12,009 pins over 150 ps). Electrical 28 of 28.
- Power 63.24 mW at typical with pads over the full-load window; static IR drop 0.283% (3.40 mV) on VDD and
  0.230% (2.76 mV) on VSS.
- drc 3 of 3 (1,637 s; the kit's extra rules not run), lvs 26 of 26 (1,836 s; 228,583 instances, 92,584
  nets), antenna 1 of 1 (0 nets), gatesim 20 of 20, coverage 99.33% of lines and 98.05% of branches,
  mutants 27 of 30 and 16 of 20.

4.2 The project's own checks
----------------------------

Every own check passed, each with its failing case:

- tests/antenna_layers.py (four threads, 32 min beside the sign-off):

  .. code-block:: text

     PASS no antenna item in firefinch.gds with diodes joined layer by layer

- tests/power_ratio.py: idle 8.96% and doze 27.64% of 50.52 mW at slow (3.04 and 2.36 points below 12% and
  30%); typical 8.88% and 27.61%.
- tests/clock_tree.py: 94 of 94 within target; clk insertion 5.308 ns, skew over all leaves 0.731 ns (at most
  0.8 ns), worst of the other 76 groups 0.286 ns, link clocks 0.311 to 0.356 ns, macro leads 0.701 to 0.893
  ns.
- tests/scan_shift.py: 4 of 4 chains (2,979 to 2,980 stages); tests/signal_layers.py: 91,272 routed signal
  nets, all on Metal1 to Metal5; tests/reset_x.py, tests/shift_capture.py, flow/check_floorplan.py and
  flow/pinout.py passed.

Against run R19, setup in shift rose from +1.968 to +1.994 ns and the other slack figures moved by 2 ps at
the most; the antenna buffer and the 13 diodes added 0.01 mW (63.2412 against 63.2406 mW).

5. Not done
===========

- The top_layer item stays open as a fault of the check; tests/signal_layers.py stands in for it.
- The buffer's name carries the diode prefix (fix_near_diode_buffer_<n>); not renamed, to keep run R21's
  inputs.
- The kit's extra DRC rules are still not run; the peak memory of run R21 was not recorded.
