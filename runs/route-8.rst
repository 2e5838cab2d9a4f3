.. ============================================================================
.. route-8.rst : ECO trials on run R6's database
.. ============================================================================

===========================================
Run R8: ECO trials on run R6's routed build
===========================================

1. Setup
========

Run R8 tried the repairs for run R6's sign-off misses on run R6's own routed database (its eco_shift.odb and
detail.spef, RTL e03cc20), so that each change could be judged by signoff's checks in about an hour instead of
a whole rebuild. The clock-tree change ran on run R6's placed database in the same way. Each part ran in a
worktree of its own with four threads a stage and ten for the detailed route. Signoff was signoff 1.6d, run
with --only on the group in question and an --out of its own.

=====  =========================================  ===========================================================
Part   Flow                                       On
=====  =========================================  ===========================================================
R8a    eco.tcl of 5bedb06 before its second       run R6's eco_shift.odb; then finish.tcl of 5bedb06, and
       round was added                            signoff --only routing (stage eco), --only drc, antenna,
                                                  slack, electrical, clocks (stage finish)
R8b    eco.tcl of 5bedb06                         run R6's eco_shift.odb
R8c    the second round of eco.tcl of 5fe2377     R8b's first-round database and its extraction
R8d    eco_hold.tcl of 5fe2377                    R8a's eco.odb and eco.spef
R8e    cts.tcl and route.tcl of 5bedb06, then     run R6's place.odb; the database that run R9 rebuilt
       hold, detail and eco_shift                 (section 4)
=====  =========================================  ===========================================================

2. The ECO
==========

Run R6's ECO could not buffer any net on the extracted wires: repair_timing reported RSZ-0075
(makeBufferedNet failed) on every driver it tried, among them the sg13g2_o21ai_1 that spent 3.0 ns of the worst
path driving 261 fF across the I macro row, and lane 3's quadrature_delayed_q[0] flop driving 270 fF on the
second worst. The ECO now inserts an sg13g2_buf_8 beside each driver whose output slew at the slow corner is
over 1.2 ns (flow/drivers.tcl) before its repairs.

R8a buffered 174 nets and took setup on the stale wires from -0.520 to +0.206 ns, rerouted 743 nets with
three antenna rounds (52, 4 and 0 nets), and saved the database before extracting it. Its own extraction then
read setup +0.247 ns at slow and hold +0.117 ns at slow and -0.019 ns at fast. signoff gave the results in the
following table.

===========  ========  ======================================================================================
Check        Result    Figure or first miss (run R6 in brackets)
===========  ========  ======================================================================================
routing      open      every rule item passes (19,511 markers); top_layer as before ('tool:' row)
drc          pass      no marker (M2.a 2, M2.b 5); the R6 markers had the same cause as the Min_Area ones
antenna      pass
clocks       pass      39 of 39 items
slack        fail      setup met in every mode and corner, +0.179 ns at slow (-0.441 ns); shift hold -0.486 ns
                       at slow, -0.253 ns at fast, lane 3's nibble[3] to link 2's merge_data[12] SCD
                       (+0.068 ns)
electrical   open      slow: 1 slew pin, an SRAM A_REN at 0.602 ns against 0.595 (10 pins, worst 3.845 ns);
                       1 capacitance pin, link 1's sample_tag[1] Q at 318.5 fF (4 pins); 10 clock drivers
                       over the fanout limit (unchanged: R6's tree)
===========  ========  ======================================================================================

signoff 1.6d's routing check states the cause of the Min_Area markers itself: no wire had a patch, because
extract_parasitics drops them. It still counts the 52 signal ports on the bond pads' TopMetal2 as nets above
Metal5, so the 'tool:' row stays, tried again with this version.

Three faults of R8a were found in these results and mended in commit 5fe2377:

- The drivers were looked up by the timer's pin names, which lose the database's escapes, so every net with
  a bus index was skipped: link 1's sample_tag[1] Q, at 1.758 ns of slew, stayed unbuffered and missed the
  capacitance limit. Looked up through the timer's net object, 274 of 289 nets are buffered on the same
  database.
- The SRAM input pins have a tighter slew limit (0.595 ns at slow) and the ECO's extraction reads lower than
  signoff's (0.539 against 0.602 ns on the A_REN above), so their nets are taken at 0.45 ns.
- The faster drivers cost shift-mode hold, which the ECO does not time. A stage after the ECO,
  flow/eco_hold.tcl, repairs it on the ECO's extraction with the shift constraints.

R8b added the second round (save, extract in a session of its own, repair on the extraction). Its first
round buffered 170 nets and its extraction read setup +0.253 ns, hold +0.094 ns at slow and +0.005 ns at fast.
The round's repair_design then stopped with RSZ-0074 (no tree from the global routes of a routed net). The
round now buffers the drivers that are still slow on the extraction and repairs hold instead.

R8c ran that round on R8b's first-round database: 90 more nets were buffered (the ones that the name fault had
skipped), hold was repaired with 3 buffers, and 188 nets were rerouted.

R8d ran flow/eco_hold.tcl on R8a's ECO database: shift hold on the ECO's extraction went from -0.640 ns at
slow and -0.265 ns at fast to +0.117 and +0.049 ns, with 40 nets rerouted in 1,077 s; shift setup read
+1.574 ns.

3. Clock fanout
===============

cts.tcl now clones each clock buffer with more than eight loads once the branches are balanced: its loads are
cut into groups of at most eight along the longer side of their spread, and each further group gets a copy of
the buffer at its centre, driven from the same net. R8e cloned 14 buffers. The tree stage read setup -0.052 ns
and hold +0.087 ns at slow and +0.081 ns at fast (run R6: -0.029, +0.076, +0.082), and the route stage's report
lists no clock driver over the limit; its setup at global route read -0.401 ns (run R6: -0.763 ns).

4. What carried on
==================

Commit 5fe2377 holds every change above. Run R9 rebuilt the chip with it from an empty build folder
(runs/route-9.rst). Its placed database came out byte for byte the same as run R6's, and its tree, hold and
route databases the same as R8e's (compared with cmp), so the flow runs repeat exactly on pinned threads.
