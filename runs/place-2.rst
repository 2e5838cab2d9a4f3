.. ============================================================================
.. place-2.rst : placement after the RTL stages, and SPI port cells
.. ============================================================================

==============================================
Runs P2 and P3: placement after the RTL stages
==============================================

1. Changes since run P1
=======================

Commit 5207127 added the RTL stages that run P1 called for (MOSI into one plain flop, chip select resetting
five flops, a register after the delta-frame mux, two more log-power stages). The place stage gained setup
repair at the slow corner after repair_design. Synthesis then gave 70,347 cells (70,267 logic cells) and
1,172,062 um2, 2.7% more than P1.

2. Run P2
=========

Run P2 placed that netlist with the same floorplan, at 58% utilization. Every clk path met, and the two SPI
pins were left. Lines from the report::

    slow corner setup: WNS -0.943 ns, TNS -4.080 ns
    u_core.u_spi.bit_count[2]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)   96.78   97.72   -0.94 (VIOLATED)
    u_core.u_spi.mosi_sample$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   96.58   96.89   -0.31 (VIOLATED)
    u_core.u_base.result_base[55]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.09    7.81    0.27 (MET)

Both SPI paths run from the pad (0.86 to 0.95 ns) through two sg13g2_buf_16 repeaters (0.6 to 0.8 ns), so the
flops sat far from their pads on the east edge. The RTL had already left nothing between the pad and the
MOSI flop, so the fix is physical.

3. Run P3
=========

Commit 5024c69 holds the cells that spi_mosi and spi_cs_n reach within two stages at the core's east edge,
beside their pads, while global placement runs, and releases them for legalization. The results of both runs
are given in the following table.

=====================================  ===========  ===========
Figure                                 P2           P3
=====================================  ===========  ===========
WNS, slow, func (ns)                   -0.943       +0.182
TNS, slow, func (ns)                   -4.080       0.000
worst clk endpoint (ns)                +0.27        +0.30
spi_cs_n recovery (ns)                 -0.94        +0.18
spi_mosi to mosi_sample (ns)           -0.31        +0.56
placed utilization                     58%          58%
place stage time, 4 threads            343 s        355 s
=====================================  ===========  ===========

The clocks are still ideal and the parasitics are placement estimates, so these figures judge the placement
only. Hold, the clock tree and routing were not part of either run.
