.. ============================================================================
.. route-32.rst : layout run R32, metal fill to the extra rules
.. ============================================================================

===============================================
Run R32: metal fill held to the extra rules
===============================================

1. Cause and fix
================

The kit's extra rules (sg13g2_maximal.drc) want every Metal(n) filler at least 1 um wide (MFil.a1) and
0.42 um from the next (MFil.b). signoff leaves these rules out on a die of this size (decks.extra_rules), so
its DRC passed on run R31b's GDS, while flow/metal_fill.py kept fill pieces down to 0.3 um wide. On cuts of
run R31b's GDS the kit's two decks were reported to break M2Fil.a1 at (204.250, 404.250), (1001.760, 809.504)
and (1436.787, 828.658) um, and probably elsewhere. That GDS was not kept, so those markers were not read
again here. The same fill on the routed-like wiring of `make fill-rules` reproduces the fault.

metal_fill.py now opens the free room at 1 um, replaces each piece that still breaks width or space at its
corners by rectangles cut from it, starts its tiles on the 5 um gap grid and keeps 1 um from TRANS (4d303bf).
On that wiring the fill of 75ef798 reads as follows, and the new fill reads no marker:

.. code-block:: text

   CUT cut_00 (window 15.0,15.0,285.0,285.0, 19 s): M2Fil.a1 1550, M2Fil.b 4, M3Fil.a1 1379, M3Fil.b 4,
   M4Fil.a1 1466, M4Fil.b 7, M5Fil.a1 1076, M5Fil.b 3

tests/drc_cuts.py runs the kit's run_drc.py, main and extra rules, on cuts of the finished GDS: 39 windows of
100 um with a 20 um margin (markers judged inside the window only), the filler layers of the whole die, and
the seal ring's cell whole.

2. Run
======

Run R32 rebuilt main at 279c1f8 from synthesis in a fresh clone. Every stage up to eco_final read the same
figures as run R31b (runs/route-31.rst, section 2), so the placement, trees and routing are run R31b's.

======================  ==========  ==========  ==========  ==========  ==========  ==========
Stage, run R32          place       cts         route       detail      eco         eco_fix
======================  ==========  ==========  ==========  ==========  ==========  ==========
setup WNS (ns)          +0.227      +0.036      -0.683      -0.946      +0.164      +0.013
hold slow / fast (ns)   n/a         +0.080 /    +0.069 /    -0.067 /    +0.131 /    -0.194 /
                                    +0.075      -0.033      -0.002      +0.055      -0.096
time (s)                412         888         745         1,618       2,055       2,129
======================  ==========  ==========  ==========  ==========  ==========  ==========

======================  ==========  ==========  ==========
Stage, run R32          eco_close   eco_final   finish
======================  ==========  ==========  ==========
setup WNS (ns)          +0.155      +1.434      n/a
                                    (shift)
hold slow / fast (ns)   +0.097 /    +0.213 /    n/a
                        +0.039      +0.088
time (s)                1,819       1,017       747
======================  ==========  ==========  ==========

The finish stage's metal fill placed 133,596, 68,796, 87,241 and 91,811 pieces on Metal2 to Metal5 in 161 s.

3. Sign-off
===========

`make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record RUN=R32` at 279c1f8 reads SIGNOFF OPEN: 27 checks
pass, and electrical and routing stay open on their rows in signoff/pending. DRC passes 3 of 3 items in
2,835 s, the density rules among them, on the GDS with the new fill, and LVS 26 of 26 items in 3,313 s.
Slack, electrical, IR (0.275% on VDD, 0.264% on VSS), clocks, gate simulation (24 of 24), coverage and
mutants read as on run R31b: setup at slow +0.312 ns, hold at fast +0.083 ns, shift hold at least +0.117 ns,
and lane 1's quadrature macro A_DOUT[2] at 84.7 fF at slow (at most 64 fF).

tests/drc_cuts.py passes all 41 cuts. Each window's margin holds 306 to 1,850 markers of shapes clipped at
the cut's edge (in cut_16, for example, NW.e 117, NW.c 109, CntB.h1 83, M1.a 56), which are not judged, and the pad windows hold 8 to 37 Pad.fR markers at
the kit's pad cells, which are noted as in signoff. The extra rules deck crashed once in one window with
fifteen KLayout threads (signal 11), which the check reported as a cut it could not judge, and ran clean on
two (8a24c20).

.. code-block:: text

   CUT cut_01 (window 951.8,759.5,1051.8,859.5, 224 s): no marker; 1324 markers in the margin alone, not judged
   CUT fill_layers (whole die, 89 s): no marker; 0 markers in the margin alone, not judged
   CUT seal_ring (whole die, 22 s): no marker; 0 markers in the margin alone, not judged
   PASS no marker of the kit's main or extra rules in 41 cuts of firefinch.gds

The own checks read as on run R31b, with one addition. tests/antenna_layers.py, which had not finished on
run R31b's GDS, fails on run R32's:

.. code-block:: text

   FAIL 8 antenna items at 2 gate shapes, worst ratio 208.4 (Ant.b_TopMetal2) at 1817.06 635.98 um

Both gate shapes belong to one register input inside lane 1's quadrature macro (RSC_IHPSG13_DFNQMX2IX1 of
its row decoder), with a cumulative ratio of 208.4 from Metal4 up (at most 200). The routing is run R31b's,
so that GDS would have read the same. The miss stands in signoff/pending.

4. Not done
===========

- Lane 1's quadrature macro output A_DOUT[2] still drives 84.7 fF at slow (at most 64 fF), and afe_clk1's
  skew is still 0.761 ns (at most 0.5 ns). Both stand in signoff/pending with their causes, as on run R31b.
- The antenna miss at lane 1's quadrature macro was not repaired, and which of the macro's pins it is was not
  traced.
- The cuts judge 3.9% of the die under every rule of both decks, and the whole die under the filler rules
  and the seal ring's rules. The rest of the die has not been judged under the extra rules, which signoff
  leaves out.
