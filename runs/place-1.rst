.. ============================================================================
.. place-1.rst : first synthesis and placement at full size
.. ============================================================================

======================================
Run P1: first synthesis and placement
======================================

1. Setup
========

The run took the full-size RTL of commit fe67e72 (NUM_LANES = 4, twelve macros) through the flow of commit
3c00d09: synthesis with Kogge-Stone adders, floorplan with a core of 3,830.4 x 1,451.5 um (53% of the
synthesized cells plus macros), pad ring, macros, power grid, scan swap and global placement with
repair_design only. Timing is at the slow corner (1.08 V, 125 C) with ideal clocks and placement parasitics.
Four threads were used throughout.

2. Results
==========

The stage times and figures are given in the following table.

=========  ==========  ========================================================================
Stage      Time        Figures
=========  ==========  ========================================================================
synth      58 s        69,047 cells, of which 68,967 logic cells (11,362 flops, 10 clock gates),
                       1,141,137 um2 of standard cells (48.8% sequential)
floorplan  4 s         core 3,830.4 x 1,451.5 um, die 4,571 x 2,192 um
pads       2 s         66 pads; 24 link pads on the south edge in the previous part's order
macros     1 s         eight 2P macros in the Q and I rows, four 1P macros in the north row
pdn        5 s         TopMetal2/TopMetal1 ring and mesh, Metal5 straps over the macros
scan       11 s        11,270 flops in four chains of 2,818 to 2,819
place      314 s       57.9% utilization, lane columns 54/63/62/54% full, HPWL 4.66 m
=========  ==========  ========================================================================

The logic cell count is 2.2 times the plan's estimate of 32,000. The largest contributors are the four link
FIFOs (32 entries of 21 bits as flip-flops, about 3,240 cells per link), the lanes (about 10,000 cells each,
of which the two quarter-wave tables take 850 and the normalized squarers and log2 3,900) and the image
engine (about 7,200). The planned size in specification.rst is corrected from this run. Nothing was cut or
padded.

3. Timing
=========

Setup at the slow corner: WNS -1.816 ns, TNS -75.544 ns. The failing paths fall into four groups, given in
the following table.

=======================================================  ==========  ========  ==============================
Path                                                     Endpoints   Slack     Cause
=======================================================  ==========  ========  ==============================
spi_mosi to u_spi.address, access_address, byte_value    10          -1.82 ns  six gates behind a 2 ns window
spi_cs_n to the SPI frame resets (recovery)              28          -1.29 ns  reset tree of about 30 flops
u_image.read_select to u_base.result_base                55          -1.19 ns  frame mux into baseline math
u_log.inphase_square_q to readout_power                  9           -0.92 ns  square sum and log2 in one cycle
=======================================================  ==========  ========  ==============================

The SPI input has 5 ns between its 45 ns budget after the falling edge and the next rising edge, less 3 ns of
uncertainty, and the input pad alone takes 0.86 ns. Lines from the report::

    u_core.u_spi.address[6]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   96.61   98.43   -1.82 (VIOLATED)
    u_core.u_spi.address[2]$_DFFE_PN0P_/RESET_B (sg13g2_sdfrbpq_1)   96.78   98.07   -1.29 (VIOLATED)
    u_core.u_base.result_base[8]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.08    9.27   -1.19 (VIOLATED)
    u_core.g_lane[2].u_lane.readout_power[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.07    8.99   -0.92 (VIOLATED)

4. Fixes that followed
======================

All four groups need RTL changes, since no placement can shorten them. MOSI is captured straight into one
flop and used an edge later, spi_cs_n resets only a few flops, the selected delta-frame word is registered
before the baseline arithmetic, and the log-power stage is split. The flow also gains timing repair after
global placement. Run P2 records the result.

5. Not checked
==============

Hold, the clock tree, routing and IR drop were not run. The trial global route of this database was not kept.
