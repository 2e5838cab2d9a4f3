.. ============================================================================
.. route-25.rst : carry and launch repairs from synthesis, runs R25 and R26
.. ============================================================================

===========================================================
Runs R25 and R26: the carry and launch repairs from synthesis
===========================================================

1. Cause
========

The RTL changed after release 1.8 in tsc_sched and tsc_base:

- cad7582: a link 0 reset holds back a readout launch in its own cycle, and the carry_links write of a judged
  group is a loop with constant part-selects;
- f1ada30 and 1ddbb1d: the carry pass scales each channel by m x 2^e / 256 (interface specification, section
  4.5) instead of seeding a channel whose raw values grew fourfold or more;
- 9809041: a carried node whose old baseline is no more than TOUCH_THRESHOLD restarts from its raw value.

Each change needs a new layout, so both runs start from synthesis in a fresh clone with an empty build
folder and `make -j 4 finish`. Neither run reached the finish stage, and no sign-off was run on either.

2. Run R25
==========

The first start, at f1ada30 (81,342 cells after synthesis), was stopped in the tree stage. Its placement read
-0.734 ns at slow into u_base's apply_scaled registers and the tree stage -1.139 ns. The path ran from the
product halves through their add, the 52-bit exponent shift and the saturation OR, and a chain of 40
sg13g2_buf_1 ("rebuffer" cells of the placement's repair) sat between two cells of the
add, about 4.3 ns of the path:

.. code-block:: text

   0* |  0 |  0 |   0 | 0 |  0 | +0.0% | -0.823 | -11.2 | -28.6 | 142 | u_core.u_base.apply_scaled\[63\]$_DFFE_PN0P_/D
   SLACK slow setup WNS -0.734 ns TNS -10.296 ns

Commit 1ddbb1d registers the product whole, tests saturation with a mask beside the shift, and takes the
exponent from the sums' leading ones alone. The second start, at that commit (79,607 cells), closed to the
detailed route as before, with no rebuffer chain:

======================  =========  ==========  ==========
Stage (func, slow)      setup      hold slow   hold fast
======================  =========  ==========  ==========
place                   +0.041     n/a         n/a
cts                     +0.002     +0.137      +0.078
route (no overflow)     +0.022     +0.057      +0.036
detail                  -0.805     +0.040      +0.022
eco                     -1.803     +0.097      +0.050
eco_fix                 -1.797     -0.097      -0.049
======================  =========  ==========  ==========

The eco stage left -1.803 ns at link 2's merge_data[0]. An sg13g2_o21ai_1 drove 0.225 pF to its two drive
buffers (eco_drive, eco_drive2), which the stage had put beside it, but legalization with every other cell
locked had placed them 379 to 427 um away in full rows, while the load stood 215 um from the driver. Two
more endpoints of the same back end missed by 0.106 and 0.080 ns through placement buffers (sg13g2_buf_1
and sg13g2_buf_2) driving up to 0.307 pF. The later stages repair no setup.

The eco_close stage was given a setup section on trial (commits 7407e7b, 2132917 and 1e7d08d): sizing alone
on the paths under 0.05 ns, and each drive buffer on such a path standing more than 50 um from its driver
taken out ahead of the incremental global route. Run outside make on run R25's eco_fix database, it found the
four far buffers and sized 25 cells, and then:

- a placement buffer sized up found no site with every other cell locked (DPL-0036); 2132917 freed the
  unchanged cells within about 10 um of each changed place (1,188 cells, 1,095 nets rerouted);
- the section's loop variable overwrote the flow's global root, so the stage routed and then stopped at its
  extraction (STA-0340); 1e7d08d renamed it;
- the third trial routed (1,387 s) and extracted, and read worse than it started, then stopped with a
  segmentation fault in its hold-on-extraction section after the first endpoint:

.. code-block:: text

   SLACK slow setup: WNS -1.985 ns, TNS -96.696 ns
   SLACK slow hold: WNS -0.535 ns, TNS -1.119 ns
   SLACK fast hold: WNS -0.200 ns, TNS -0.406 ns
   u_core.g_link[1].u_link.merge_data[13]$_DFFE_PN0P_/D    -1.99 (VIOLATED)
   CLOSE hold u_core.g_link[1].u_link.u_fifo.memory[494]$_DFF_PN0_/SCD     -0.200 ns, setup 33.479 ns
   Signal 11 received

The new worst paths run from link 1's FIFO through placement buffers (sg13g2_buf_1) and an sg13g2_a21oi_1
driving up to 0.147 pF, in the rows where the room legalization had moved cells. Commit 2a8c2f6 returns the
stage to release 1.8's.

3. Run R26
==========

Run R26 started at 9809041 (80,177 cells after synthesis). Its placement read -0.315 ns at slow
on the accept pass (base_shift to accept_hold), where the placement's setup repair had strung two chains of
about 17 rebuffer cells each. The route stage removed 3 chains of 46 rebuffer cells (flow/chains.tcl), which left
sg13g2_o21ai_1 cells driving up to 0.110 pF over the wires the chains had spanned, and its repair may not
buffer there:

.. code-block:: text

   CHAINS 3 chains of 46 rebuffer cells removed
   SLACK slow setup: WNS -2.526 ns, TNS -31.425 ns
   _092372_/Y (sg13g2_o21ai_1)   fanout 2   0.110 pF   slew 1.646 ns   delay 1.310 ns

The run was stopped in the detailed route as not converging: release 1.8's accept pass read +0.165 ns at
the same stage of run R23, and run R25 +0.022 ns.

Three trials on run R26's scan database, none committed, looked for the chains' source (flow run by hand,
four threads):

===========================================================  =========  =========  ================
Trial                                                         place      tree       global route
===========================================================  =========  =========  ================
run R26 as committed                                          -0.315     -0.547     -2.526
global placement keeping none of its resizing                 -1.361     not run    not run
(-keep_resize_below_overflow 0)
chains counted after global placement and after setup repair  -0.315     not run    not run
sg13g2_buf_1 kept out of the placement's setup repair         +0.009     -0.076     -2.777
===========================================================  =========  =========  ================

Global placement leaves no chain of four or more rebuffer cells; the placement's setup repair makes three. Kept
from sg13g2_buf_1, it still made three chains, and the route stage removed 3 chains of 42 rebuffer cells on
the same accept pass, after which global route read -2.777 ns. The chains stand in for repeaters on long
wires between the accept pass's cells, and taking them out without buffering those wires again is what
leaves the weak drivers.

4. Not done
===========

- No layout of the RTL after release 1.8 has been finished or signed off. The next run has two problems to
  solve first: the rebuffer chains that the placement's setup repair strings on the accept pass's long
  wires, which the route stage takes out without buffering the wires again (run R26), and setup
  misses that the eco stage leaves where legalization puts its drive buffers far from their drivers (run
  R25). Neither has a fix in the flow yet.
- The segmentation fault in eco_close's hold section was not looked into; it came after the trial section's
  remove_buffers, and release 1.8's stage ran that section without fault on run R23's database.
