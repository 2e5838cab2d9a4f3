.. ============================================================================
.. route-17.rst : the global-route estimate per layer, trial T17, run R17
.. ============================================================================

==========================================================================
Trial T17 and run R17: each routing layer's RC from the extraction
==========================================================================

1. Why the estimate changed
===========================

Run R16 (runs/route-15.rst, section 4) read +0.013 ns of setup at slow on its global routes and -1.368 ns
(TNS -35.402 ns) after detailed routing, and its ECO mended the miss to +0.239 ns. The ECO is meant to mend
tens of picoseconds, not the main miss. The worst path of run R16's detailed route was read again on both
databases (build/flow/route.odb with its global routes estimated, and build/flow/detail.odb with
detail.spef read at slow). It runs from lane 3's u_core.g_lane[3].u_lane.stage4_valid_q to the scheduler's
u_core.u_sched.judge_bad[2], and the same path read +0.216 ns on the global routes. Its long wires and their
capacitance at slow are given in the following table (pin capacitance included).

===========  =============  ==========================  ===============  ================
Net          Driver         Wire                        Global route     Detailed route
===========  =============  ==========================  ===============  ================
_018149_     sg13g2_nor3_2  502 um, 488 um on Metal5    0.061 pF         0.132 pF
_018151_     sg13g2_a21oi_2 676 um, 673 um on Metal5    0.069 pF         0.141 pF
net27135     sg13g2_buf_4   848 um, 833 um on Metal5    0.092 pF         0.178 pF
_018170_     sg13g2_nand2_1 7 pins, 1,008 um            0.166 pF         0.215 pF
===========  =============  ==========================  ===============  ================

The first three wires took no detour (each is as long as its pins' half perimeter). The fourth, whose pins
span 351 um north to south, is 1,008 um long routed, and its capacitance rose by less than the others'. The capacitance per micron of
Metal5 is what the estimate missed. flow/rc_correlation.py (new) reads a routed DEF and the nominal SPEF of
the same database, and gives each layer's resistance and capacitance per micron over the nets of 100 um and
more that run 90% of their length on that layer. On run R16's build/flow/firefinch.def and firefinch.spef
it read the following figures, against the estimate that flow/lib.tcl made until then (the platform's
layer values, resistance times 1.3 and capacitance times 1.1).

=======  ======  ===================  ==================  ==============  ==============
Layer    Nets    Extraction, ohm/um   Extraction, fF/um   Estimate ohm/um  Estimate fF/um
=======  ======  ===================  ==================  ==============  ==============
Metal2   12      1.169                0.1254              3.296           0.186
Metal3   487     1.366                0.1686              2.006           0.201
Metal4   177     1.182                0.1550              0.821           0.183
Metal5   1,138   0.983                0.1735              0.889           0.094
=======  ======  ===================  ==================  ==============  ==============

The script's least-squares cross-check over the 3,746 nets of 300 um and more gave 0.144, 0.166, 0.150 and
0.176 fF/um. The long nets of the chip run on Metal5, whose capacitance the estimate read at 54% of the
extraction, so every long path read fast on global routes; the lower layers read 19 to 48% slow. Which paths
met the difference after detailed routing depended on where the router laid them, so run R15 fell 0.319 ns
and run R16 1.381 ns. Run R5's correction (the uniform factors 1.3 and 1.1, taken from the median of its
worst endpoints) had left the long enable wires up to 1.9 ns fast, the same cause.

flow/config.tcl now holds the extracted values (layer_rc), and read_wire_rc sets them for each corner with
that corner's capacitance factor (1.12 at slow, 0.88 at fast, as the SPEF is read). Placement and the clock
trees keep their own wire values, so every stage up to the hold stage gives the database it gave before.

2. Trial T17
============

Trial T17 ran the route stage (four threads) and the detail stage (fourteen) of commit 6899a4e's flow on a
copy of run R16's hold-stage database. The global route read the scheduler path at -0.995 ns before repair
(164 endpoints below the margin), and the repair ended at +0.202 ns with 55 buffers inserted and 60 cells
resized; after the antenna repair the stage read +0.148 ns. The detailed route then read +0.037 ns at slow,
a fall of 0.111 ns, with hold +0.076 ns at slow and -0.029 ns at fast (one endpoint), no DRC marker and 28
antenna nets (run R16: 25) for the ECO. Run R17 below repeats these two stages with the same figures, so
the trial has no row of its own in runs/runs.rst.

3. Run R17: the release run
===========================

Run R17 rebuilt the chip in a fresh clone of commit 6899a4e from an empty build folder, with `make signoff
SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record RUN=R17`, from 23:47 on, four threads a stage and fourteen for
detailed routing and the ECO routes; nothing else of weight ran beside it. The stages up to the hold stage
gave run R16's figures, as the estimate change leaves them alone. The stages and their figures (the flow's
own timing at slow, hold at slow and fast) are given in the following tables.

=========================  ==============  ==============  ==============  ==============  ===============
Stage                      place           cts             hold            route           detail
=========================  ==============  ==============  ==============  ==============  ===============
setup WNS at slow (ns)     +0.230          +0.167          +1.131 (shift)  +0.148          +0.037
hold WNS slow / fast (ns)  n/a             +0.129/+0.095   +0.269/+0.105   +0.124/+0.000   +0.076/-0.029
time, threads              243 s, 4        364 s, 4        139 s, 4        259 s, 4        845 s, 14
=========================  ==============  ==============  ==============  ==============  ===============

=========================  ===============  ===============  ===============  ===============
Stage                      eco_shift        eco              eco_hold         eco_fix
=========================  ===============  ===============  ===============  ===============
setup WNS at slow (ns)     +1.926 (shift)   +0.273           +1.934 (shift)   +0.273
hold WNS slow / fast (ns)  +0.206/+0.101    +0.138/+0.056    +0.224/+0.084    +0.224/+0.057
time, threads              67 s, 4          1,231 s, 14      448 s, 14        505 s, 14
=========================  ===============  ===============  ===============  ===============

From global route to detailed route, setup fell by 0.111 ns (run R16: 1.381 ns). The detailed route left no
DRC marker and 28 antenna nets. The ECO started from a routed chip whose setup was already met, buffered 286
of 303 nets over 1.20 ns of slew beside their drivers (run R16: 287 of 303), mended the one fast hold
endpoint, and rerouted 695 nets and 10 in its second round; it took setup from +0.037 to +0.273 ns. The
eco_fix stage buffered 5 SRAM outputs over 90% of their 0.064 pF and balanced lane 0's gate group (0.312
ns, 9 branches). No stage left an antenna net or a DRC marker. The finish stage took 616 s, and the make
ended 1 h 55 min 28 s after the start (peak memory 13.3 GB).

3.1 Sign-off
------------

signoff 1.6d (-j 14, `--record`) read SIGNOFF OPEN: 27 checks passed, and only the routing check's top_layer
item is open, on the same 52 port nets ('tool:' row in signoff/pending). Its summary lines:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 263 s
   PASS  slack        57 of 57 items passed, 276 s
   PASS  clocks       39 of 39 items passed, 407 s
   PASS  gatesim      20 of 20 items passed, 523 s
   OPEN  routing      5 of 6 items passed, 718 s
   PASS  power        8 of 8 items passed, 722 s
   PASS  mutants      2 of 2 items passed, 748 s
   PASS  ir           2 of 2 items passed, 859 s
   PASS  drc          3 of 3 items passed, 1755 s
   PASS  lvs          26 of 26 items passed, 1922 s
   SIGNOFF OPEN firefinch (not signed off): 27 passed; open: routing; not applicable: lock, frozen,
   rebuilt, levels, faults, record

Setup is +0.374 ns at slow in func and doze (typical +1.003 ns, fast +1.355 ns) and +1.943 ns in shift,
with no failing endpoint; hold is +0.280 ns at slow, +0.168 ns at typical and +0.091 ns at fast in func and
doze, and +0.291, +0.193 and +0.110 ns in shift. The worst clock pin slew at typical is 85.88 ps (limit 150
ps). signoff's full-load power at typical is 63.10 mW with pads, and the static drop 0.282% (3.38 mV) on VDD
and 0.231% (2.77 mV) on VSS (limit 1.6%). doc/results_timing.rst and doc/results_power.rst were written from
this run.

3.2 The project's own checks
----------------------------

Every own check of `make signoff` passed, each with its failing case: floorplan, scan shift (4 of 4 chains,
2,979 to 2,980 stages), shift-capture proof, signal layers, four-state reset, pinout, the power ratios and
the clock trees. tests/power_ratio.py read:

.. code-block:: text

   PASS idle 8.98% of full load at slow, limit 12%
   PASS doze 27.65% of full load at slow, limit 30%
   INFO idle 8.90% of full load at typ, limit 12% (judged at slow)
   INFO doze 27.62% of full load at typ, limit 30% (judged at slow)

Full load is 50.40 mW at slow, idle 4.53 mW and doze 13.93 mW: 3.02 and 2.35 points below the limits at
slow, and 3.10 and 2.38 at typical. tests/clock_tree.py read 94 of 94 figures within target:

.. code-block:: text

   PASS clk insertion delay at slow: 5.211 ns (at most 7.5 ns)
   PASS clk skew over all leaves at slow: 0.619 ns (at most 0.8 ns)
   PASS clk skew in group u_core.u_image_gate.u_gate at slow: 0.270 ns (at most 0.35 ns)
   PASS afe_clk1 skew at slow: 0.328 ns (at most 0.5 ns)
   PASS macro clock lead u_core.g_lane[0].u_lane.u_quadrature.u_macro at slow: 0.920 ns (0.5 to 1.0 ns)
   PASS macro clock lead u_core.u_image.g_frame[1].u_frame.u_macro at slow: 0.708 ns (0.5 to 1.0 ns)

The macro leads read 0.708 to 0.920 ns routed.

4. Not done and next steps
==========================

- The top_layer item of signoff's routing check stays open as a fault of the check (signoff 1.6d, runs R11,
  R13 to R17), with tests/signal_layers.py standing in for it.
- The layer values rest on one chip's extraction, averaged over each layer; the critical nets in the crowded
  Metal5 channels between the macro rows read up to 0.224 fF/um on run R16 (its first table's nets, pin
  capacitance taken off), against the 0.1735 of the average. The route stage's 0.20 ns setup margin covers
  that difference on run R17 (0.111 ns fell); a denser routing may need the channel value.
- Fast hold after the ECO stages stays thin in the flow (+0.057 ns) and at sign-off (+0.091 ns), met with
  no margin target beyond zero; it was not raised.
- The placement estimate (one wire value for every layer, from the platform's, scaled) was not correlated
  again, since placement met (+0.230 ns) and every long path is repaired at global route.
